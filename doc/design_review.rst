Wolin-FAU design review
=======================

The plan was reviewed against the requirements before any design work, by working
concrete cases through it and recomputing its budgets. A second review followed the
changes to the lane, the resets and the modes. Rows 17 to 19 were found later, in
synthesis and placement. Every finding below was fixed and is carried by the
specification, except where the fix column says otherwise.

The last column names the bench run, sign-off check or make target that covers the
case. Bench runs are named by their plusargs, as in ``test=workload``. Layout figures
come from the final routed layout (commit a041dd3) and the whole sign-off run on it
(``make signoff``), which passed every check of the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Row 0 has products and row 1 only unit entries. Row 1's sums finish first, so T[1] leaves before T[0], the host returns T in arrival order, and the fold forms E'[0] from T[1].
     - high
     - T leaves both ports strictly in row order and returns in row order.
     - ``test=order`` (rows that finish out of order), and the row order assertion in every run
   * - 2
     - r is hashed from the commitment to T over every row, so with two windows a slice the second window's load overwrites W1, W2 and E before r exists. Commit indices 0 to 127 repeat in every window.
     - high
     - Two passes started by the host, the fold reloading W1, E, W2 and T. A ROW_BASE register, and commit index = ROW_BASE + i.
     - ``test=workload`` (three windows with distinct row bases), and the commit index assertion in every run
   * - 3
     - ``rst_n`` falls while ``s_axis_tvalid`` and ``s_axis_tready`` are high. The registered ``tready`` still takes the beat at the next edge, and the beat is lost.
     - high
     - Every ready and valid output is also gated by its domain's reset (see 14).
     - ``test=reset_core``, ``test=reset_lite``, ``test=reset_both``, ``test=reset_done``
   * - 4
     - r is held in the AXI4-Lite domain. A lite reset mid-fold zeroes it and later products use r = 0, and a host rewrite of r mid-fold mixes old and new words.
     - high
     - r, u1, the row base and the pass command are copied into core registers at pass start. Writes to them during a pass answer SLVERR with no effect. A lite reset alone leaves a running pass intact.
     - ``test=reset_lite`` (results exact after a lite reset mid-fold), ``test=registers`` (writes refused during both passes)
   * - 5
     - 3,052 SRAM inputs each need 50 ps of hold. With macro clocks balanced to the registers or behind them, each needs 3 to 5 buffers at FF, 9,000 to 15,000 cells against about 7,000 for all repair and clock buffers.
     - high
     - Each macro's clock pin is hung on the register tree 40 ps ahead of its drivers. HB delay cells are allowed. LANES is set from the first placed cell count.
     - ``make clock-report`` and the sign-off slack and clocks checks on the routed layout. At SS the SRAM clock pins arrive at 216.3 to 246.2 ps and the registers at 277.7 to 332.8 ps, and the worst hold slack is +4.1 ps at FF in func mode. The final layout holds 2,520 hold buffers, 13 of them on SRAM inputs; with padding of ends that met the margin, the layout of 06d894e held 7,462. LANES = 2 was set from the placed cell count (``make place``).
   * - 6
     - 136 / 3 = 45.3 cycles a product already exceeds 45, and load gaps and pass tails add more. Measured over one fold, the figure passes while the slice never sustains it.
     - medium
     - The figure spans several windows back to back, both passes each, with a goal of at most 45. The lane is made faster (see 16).
     - ``test=workload``, goal ``bench_product_cycles``, which reads 44.80 at LANES = 2
   * - 7
     - Six fold results are committed and ``m_axis_tready`` stays low for 300 cycles. A two-entry skid buffer overflows and results are lost.
     - medium
     - A lane holds its result, and the dispatch issues a product only against space reserved at its destination.
     - ``test=backpressure`` with ``seed=1`` and ``seed=2`` (each output stalled for 400 cycles, both for 300)
   * - 8
     - The fakeram Liberty files carry about 3 mW a macro of their own. Adding 2.0 and 1.2 mW on top gives 63 mW of SRAM power instead of 24.4 mW.
     - medium
     - Power and drop use a run-time copy of those files with the power groups removed. ``macro_power_mw`` must read 24.4 mW.
     - the sign-off power check on the routed layout, which reports 24.4 mW of SRAM power beside 16.6 mW of standard cells
   * - 9
     - With ``scan_en`` held at 1, ASAP7 clock gates pass no edge in the timer, so the flow repairs no shift hold on gated registers and sign-off then finds it.
     - medium
     - The flow constraints leave ``scan_en`` and ``test_mode`` free. Only the sign-off constraints of each mode set them.
     - the sign-off slack check in shift mode at SS and FF, with no failing path on the routed layout
   * - 10
     - A 16 um M9 pad exceeds the deck's 2 um width limit, joins the VDD and VSS straps, and pads at y = 117 to 133 um reach 5 um into the keep-out at H = 192 um.
     - medium
     - No pad is drawn. The feed points are the own-rail M9 strap segments inside each 16 um footprint, clipped at the keep-out edge.
     - the bump map written by ``make floorplan``, and the sign-off drc, lvs and ir checks, which pass on the routed layout
   * - 11
     - Sign-off's ``utilisation_pct`` divides by the whole core and reads about 49% for the planned outline.
     - medium
     - None. The keep-out can hold no cells, so the specification's utilization is taken over the core less the keep-out, and the project measures it with its own check.
     - ``make check-floorplan`` (53.5% at the first placement at LANES = 3, 54.3% on the first routed layout, 54.1% after the post-route ECO), and ``make test-check-floorplan``
   * - 12
     - Shift sign-off with ``scan_en`` = 1 stops the clock at every clock gate, so every register behind one is unclocked, and capture is timed in neither mode.
     - high
     - The shift constraints set only ``test_mode`` = 1 and leave ``scan_en`` free, which times shift and capture at the shift clock. With ``scan_en`` held at 1, 8,183 endpoints of the synthesized netlist lose their clock.
     - the sign-off constrained check in both modes, which passes in ``make early`` on the placed design in CI and on the routed layout
   * - 13
     - The next window's vectors can overwrite banks that the running pass still reads.
     - high
     - ``stream_in`` holds ``s_axis_tready`` low for a beat whose destination is closed (interface, Input stream).
     - ``test=order`` (the next window's vectors held during the walk, a third entry chunk held while both buffers are full)
   * - 14
     - An asynchronously asserted reset reaches synchronous data inputs and running neighbours in the middle of a cycle.
     - high
     - Both resets are asserted and released through two-stage synchronizers. The synchronized reset clears the state and gates the ready and valid outputs. The minimum lengths are derived from the synchronizers and from the control logic.
     - ``test=reset_core``, ``test=reset_lite``, ``test=reset_both``, ``test=reset_done`` at the minimum lengths, ``test=reset_both`` from a random start state in the simulator, the four-state ``test=xcheck``, and the sign-off crossings check
   * - 15
     - After gaps in the input, W' and E' can leave out of index order.
     - high
     - Products retire in issue order, with lanes used strictly in turn and one retire register.
     - ``test=order`` (gaps in W2), ``test=backpressure`` (W2 and T interleaved)
   * - 16
     - A 135-cycle lane cannot meet 45 cycles a product once load gaps are counted (46.4 at the plan's workload).
     - medium
     - The lane uses m = −t0 and skips the multiplier issues for the modulus limbs equal to 0 or 1, with q7 = 2^30 as a shift. A product takes 88 issues, and the restart interval is held to at most 128 cycles.
     - ``montgomery_lane_tb`` (restart interval 88 cycles, latency 99), ``test=workload``
   * - 17
     - The core reset synchronizer drove about 16,000 loads directly, which put −57 ps on the ``m_axis_tvalid`` path after placement.
     - medium
     - The synchronizer output loads ``core_reset_state`` for the core and two low-load copies that gate the west and east handshakes. The core reset now takes effect and ends one edge later, and the first transfer completes on the 4th edge after ``rst_n`` rises (interface, Resets).
     - ``test=reset_core``, ``test=reset_both``, ``test=reset_done`` (first transfer on the 4th edge), and the sign-off slack check, whose worst func setup slack on the routed layout is +30.3 ps
   * - 18
     - The first placements missed setup by 90 ps at LANES = 3 and 99.6 ps at LANES = 2.
     - high
     - The modular adder was rebalanced into two stages, which doubled its registers, and the word multiplier gained a register stage. The throughput figure moved from 45.01 to 45.05, and back to 44.80 once the vector banks reopen when the walk is done.
     - ``montgomery_lane_tb``, ``modular_adder_tb``, ``test=workload``, and the sign-off slack check, with no negative slack on the routed layout
   * - 19
     - The flow timed ``scan_en`` at the functional 380 ps budget into every scan and SRAM enable pin, which made it the worst start point into the macros, although the functional mode holds it at 0 and the shift mode times it at 10 ns.
     - low
     - The flow constraints time ``scan_en`` from a 3 ns input delay with a multicycle setup of 10 and hold of 9 core periods, which leaves 6.4 ns against the shift mode's 7 ns.
     - the sign-off slack check in shift mode, whose worst setup slack on the routed layout is +531 ps

Review of the ECO's RTL change
------------------------------

Release 1.2 changes the RTL once, by the ECO's patch (eco/rtl.patch), which puts 880
registers of ``u_control`` behind 85 clock gates (see the specification, Clock gates). The
change was read against the specification and the lite clock scheme by a reviewer who had
no part in it. The review's proof and lockstep run are project targets.
``make check-control-regs-proof`` proves the patched ``control_regs`` equal to release 1.1's,
every register and every output, from a common start state with ``scan_en`` held at 0, and so
for any waveforms of both clocks. The equivalence checker takes each clock gate as the enable
of its registers and does not look for glitches. ``make check-control-regs-lockstep`` drives
both copies with the same random AXI4-Lite traffic, core inputs and resets for 5 million
``clk`` cycles each at the 2:1 ratio, at the 1:1 ratio of test mode and with free clocks, and
compares every output and register in every cycle. Both fail on a narrowed clock gate enable
(``make test-control-regs-proof-mutant``, ``make test-control-regs-lockstep-mutant``).
The rows below are the review's findings, numbered on from the plan's review.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 20
     - The unit testbench of the control registers leaves the new ``scan_en`` port open. On the patched RTL every idle gate's enable is then unknown and its registers load on every lite edge: 394 errors, yet the simulator exits 0 and no make target ran the bench.
     - high
     - The test change eco/tests/control_regs_tb.patch ties ``scan_en`` low in a copy of the bench, which stays locked. ``make test-control-regs`` runs the copy on the ECO's RTL and fails unless the bench prints its PASS line with no error.
     - ``make test-control-regs`` (160,903 checks, 0 errors), part of ``make signoff``
   * - 21
     - The top-level testbench offers write address and data together, so the held address and data never feed a write. The sign-off mutant check on the ECO's RTL leaves ``held_data[15]`` inverted as a survivor.
     - medium
     - The top-level testbench is locked. The unit testbench of row 20 holds a data beat alone and catches the mutant. The survivor is listed in the specification.
     - ``make test-control-regs-mutant`` (the unit testbench fails on held data bit 15 inverted)
   * - 22
     - A fault in one of the 64 byte-gate decodes of R and U1 opens a gate of another word. The bench writes words in ascending order and overwrites the spurious load before reading it. The sign-off mutant check leaves ``write_word[2]`` stuck at 1 in the U1 enables as a survivor.
     - medium
     - The clock gate check compares every gate's clock pulses with a write model of the AXI4-Lite ports and fails on a gate opened by another word's write. The survivor is listed in the specification.
     - ``make test-clock-gates`` (the review's mutant that opens U1 word 5 on writes to word 1 fails it)
   * - 23
     - The specification listed two mutant survivors; the mutant check on the ECO's RTL has three.
     - low
     - The specification lists the three, with rows 21 and 22 as their answers.
     - the sign-off mutant check on the ECO's RTL
   * - 24
     - The enables of the R, U1 and ROW_BASE gates also depend on the core's pass state and on the core reset, so they are ``clk`` to ``lite_clk`` paths of one ``clk`` period, checked at the gate's clock pin, which is earlier than that of its registers.
     - low
     - The specification says so under Clock gates.
     - the sign-off slack check, which times the gates' enable checks in both modes on the ECO's layout
   * - 25
     - The integration notes' ``lite_clk`` arrival window and the lite insertion delays came from release 1.1's layout.
     - medium
     - Measured again on the ECO's layout by ``make clock-report``: ``lite_clk`` may arrive 22.9 ps before to 22.4 ps after ``clk`` at the pins (−21.7 to +29.4 ps in release 1.1), and the integration notes give the new window and insertion delays.
     - ``make clock-report`` in ``make signoff``
   * - 26
     - The held registers' data inputs now come straight from the ports, without the hold multiplexer. On the ECO's first timing trial ``held_word[3]`` missed hold by 107 ps under the flow's constraints.
     - medium
     - The ECO repairs hold on extracted wires after the patch, and its hold stage then removes the buffers that only the flow's ``clk`` launch on the AXI4-Lite inputs needs. The layout holds 3,784 hold buffers against release 1.1's 3,634, after 403 of the old cones' hold buffers were swept.
     - the sign-off slack check (hold at FF in both modes), and the run record *Release 1.2, the ECO on release 1.1*
   * - 27
     - The specification said that a gate opens in every cycle in which release 1.1 changed its registers. It opens in every cycle in which release 1.1 loaded them, a reload of the same value included.
     - low
     - Reworded. The conclusion, the same register values cycle by cycle, stands.
     - ``make check-control-regs-proof`` (every register and output proved equal to release 1.1's) and ``make check-control-regs-lockstep`` (5 million ``clk`` cycles each at 2:1, at 1:1 and with free clocks, no mismatch)
   * - 28
     - The specification's counts of clock gates (79 gates in Modes and constraints, 71 in the placed cells) were those of release 1.1.
     - low
     - The counts name their release, and the ECO's netlist has 156 gates.
     - the cell report of ``make signoff``
   * - 29
     - The clock gate check ran only the workload and register runs of the bench.
     - low
     - It also runs ``test=reset_lite``, ``test=reset_both`` and ``test=reset_done``.
     - ``make test-clock-gates``
   * - 30
     - In four-state simulation a gate with an unknown enable loads, where release 1.1 held its value. This shows only where a domain is never reset and is no difference in silicon.
     - remark
     - None. Every bench run resets both domains.
     - ``test=xcheck`` in four states (``make sim``)
   * - 31
     - The enables of 80 gates include the lite reset, which comes from a synchronizer kept off the scan chains, so some enable faults may need the tester to drive ``lite_rst_n``.
     - remark
     - None. The project has no stuck-at fault list for the gates' enables.
     - not covered

Review of the 1.15 GHz grade
----------------------------

The grade's budget, trial, RTL changes, constraints and flow settings (see the
specification, The 1.15 GHz grade) were read against the requirements and the specification
by a reviewer who had no part in them. The reviewer recomputed the period, port, SRAM, power
and drop budgets and found them right, and reasoned that each changed module (the modular
adder, the fold unit, the stream input, the stream output, the commit port and the bank
arbiter) keeps release 1.2's function, latency and restart interval. No project run
compares the grade's RTL with release 1.2's, so that equality rests on the review's
reasoning alone. The project's runs judge the grade's RTL against the testbench's model,
the modular sums and the gates' load conditions instead. Each runs in ``make
grade-signoff``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - what it checks on the grade's RTL
   * - ``make grade-sim``
     - the locked testbench's 11 runs in two states with registers from zero,
       ``test=xcheck`` in four states and ``test=reset_both`` from a random start state.
       Each run passes only on the testbench's PASS line with no error, and the testbench
       checks every result at the ports against its own model.
   * - the sign-off command in ``make grade-signoff``
     - the testbench, coverage and mutants on the RTL, the testbench on the synthesized and
       final netlists, and the final netlist proved equal to the synthesized one and to the
       RTL. The bench reads 44.80 cycles a product, as in release 1.2.
   * - ``make grade-test-modular-adder``
     - the grade's ``modular_adder`` alone over 200,000 operations with operands below q,
       among them values at and around 0, 1, q − 1 and the carry boundaries of every 64-bit
       quarter. Each result must come two cycles after its operation and equal (a + b) mod q
       or (a − b) mod q. The block's own adder testbench then runs on the grade's adder
       with its scan enable tied low, which adds corner operands and a reset with
       operations in flight. Neither testbench applies an operand of q or more.
   * - ``make grade-test-modular-adder-mutant``
     - both adder testbenches must fail, with their errors counted, on a copy of the adder
       whose upper quarters of the corrected sum never take a carry in
   * - ``make grade-test-clock-gates``
     - the testbench's ``workload``, ``registers``, ``reset_lite``, ``reset_both`` and
       ``reset_done`` runs with the clock gate check beside them, which judges every gated
       clock edge of the three modular adders' sum and result gates against the adders'
       valid inputs, and of the ``u_control`` gates against a model of the AXI4-Lite
       transfers. It takes release 1.2's period (943 ps), which a zero-delay run does not
       feel.
   * - ``make grade-test-clock-gates-mutants``
     - each of the nine gate kinds (the adders' sum and result gates and seven of
       ``u_control``) held at 1 in a copy of the RTL must stop the ``workload`` and
       ``registers`` runs on a miss that names that gate
   * - ``make grade-test-queue-gates``
     - the same five runs and the two ``backpressure`` runs with the queue gate check
       beside them, which judges each of the 48 slice gates of ``u_stream_in``,
       ``u_stream_out`` and ``u_commit`` in every ``clk`` cycle after the first reset
       against the load condition that it derives from the queue's valid bits and
       handshakes (every gate loads in scan shift). Every gate kind must load in at least
       one run.
   * - ``make grade-test-queue-gates-mutants``
     - each of the six gate kinds (the head and tail gates of each queue) held at 1 must
       stop all seven runs on a miss that names that kind
   * - ``make grade-check-control-regs-proof``, ``make grade-check-control-regs-lockstep``
     - the grade's ``control_regs``, which the grade's patch leaves as release 1.2's,
       proved equal to release 1.1's with ``scan_en`` at 0, and run in lockstep with it for
       5 million ``clk`` cycles in each of three clock schemes, each with its mutant run
       (``grade-test-control-regs-proof-mutant``,
       ``grade-test-control-regs-lockstep-mutant``). They cover no module that the grade
       changes.

The rows below are the review's findings, numbered on.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 32
     - The grade's layout broke the 87 ps clock-path slew limit at SS: the SRAM clock buffers' inputs and some trunk wires, up to 229 ps on the routed tree of the first whole run (c6772d8). The flow had no step that meets the limit, since the tree builder's 50 ps aim does not reach those wires.
     - high
     - Release 1.2's clock stage runs on the grade's routed database (flow variant ``slew``) ahead of the post-route ECO. On the first whole run's layout 19 BUFx12f took every clock pin under 78.3 ps, and on the release layout 18 took the worst pin from 226.8 ps to 75.7 ps by the router's extraction.
     - ``make grade-clock-report`` in ``make grade-signoff`` (worst 77.5 ps at SS in func mode on the first whole run's layout, 77.0 ps on the release layout)
   * - 33
     - The enables of the sliced queue gates stayed the latest port paths: after the tree 41 of the 68 ends under +50 ps were slice gates, and on the first routed layout ``u_stream_out.gen_gate_slice[3].u_tail_gate`` missed by 6.2 ps from ``m_axis_tready``. The commit port's gates had not failed in the trial.
     - medium
     - None in the RTL for this release. The slice gates stay the grade's worst ends: +7.3 ps at sign-off on the first whole run's layout (a stream output slice from ``m_axis_tready``), and +3.3 ps on the release layout (a commit port slice from ``commit_ready``), once the port clock balance had brought the slices' registers from up to 56 ps before the clk mean to within 35.1 ps of it. An enable multiplexer on the port-facing entries in place of a gate would remove the port from the gate enables.
     - the sign-off slack check (setup at SS, func mode)
   * - 34
     - The adders' clock delay buffers raise insertion and skew, delay the paths out of the result registers by 21 to 31 ps, and add hold on the short paths into the sum registers and on scan hops into them; ``scan_out[15]`` missed by 9.5 ps from a delayed accumulator register on the first routed layout.
     - medium
     - The repairs after the tree and after routing take these paths with the rest, and the hold buffers by class are in the closure report. On the first whole run's layout the delayed sum registers that began or ended scan chains failed the port skew item of sign-off; the tree hook now moves every chain end that lies more than 20 ps from the clk mean, and the release layout's port registers lie within 35.1 ps of it at SS.
     - the sign-off slack check, ``make grade-closure`` and ``make grade-clock-report``
   * - 35
     - The trial tables' skew column read 0 after the tree, because the script did not find the registers' clock pins and fell back to 0 without saying so, so the tables do not show the 52 ps by which the adders' capture came first.
     - medium
     - scripts/endpoint_slack.tcl now fails when it cannot find a register's clock pin, and writes ``-`` where a path has no two registers. The 52 ps comes from the flow's own path report; runs/trial_1_3 says that the column was not measured.
     - the run record *Release 1.3, the 1.15 GHz grade*, Trial. The script runs in ``make grade-endpoint-table``, and no run shows it failing on a missing clock pin.
   * - 36
     - Without the ``clk`` launch on the AXI4-Lite inputs in the flow's constraints, their shift hold was left to the end, and the three texts that describe what replaces it disagreed.
     - medium
     - Closing stage 7_0_shift_hold repairs hold under the shift constraints alone to the flow's 5 ps margin; on the first whole run's layout (c6772d8) it found five ends down to -8.5 ps and left none under the margin, and on the release layout it found four ends from -4.7 ps. The specification describes it (The 1.15 GHz grade, Grade clock tree and flow); the flow constraints' comment, which speaks of the hold stage after global routing, was left as it stands so as not to restart the release run.
     - the sign-off slack check (hold at FF, shift mode)
   * - 37
     - With an operand of q or more, the adder returns an unreduced result, in the grade as in release 1.2, and the register ``corrected_top`` is constant 0 while both operands are below q, so no test can see its loss.
     - low
     - None. The interface keeps every word below q. That the grade's adder equals release 1.2's for every input, operands of q or more included, rests on the review's reasoning alone, since no project run compares the two adders or applies such an operand.
     - open: ``make grade-test-modular-adder`` covers operands below q only, against (a + b) mod q and (a − b) mod q. An operand of q or more is covered only by the review's reasoning.
   * - 38
     - The adder's unit testbench has no reset during traffic and no comparison with release 1.2's adder, and the 48 queue gates are not in the clock gate check: a commit-port slice with its enable held at 1 was caught by only one of five bench runs.
     - low
     - ``make test-modular-adder`` also runs the block's own adder testbench, whose locked copy resets the adder with operations in flight, on the grade's adder with its scan enable tied low (15,305 operations). A check beside the testbench judges each of the 48 queue slice gates in every clk cycle against the load condition that it derives from the queue's own state and handshakes. The clock gate check of the adders and ``u_control`` still takes its period from release 1.2's design description (943 ps), which a zero-delay run of the RTL does not feel. No run compares the grade's adder with release 1.2's, and both adder testbenches compare it with the modular sums for operands below q instead (see 37).
     - ``make grade-test-modular-adder`` and its mutant run (86 errors from the block's testbench), ``make grade-test-queue-gates`` (seven bench runs) and ``make grade-test-queue-gates-mutants`` (each of the six gate kinds held at 1 caught in every run). The comparison with release 1.2's adder is covered by no run (see 37).
   * - 39
     - scripts/cell_split.py failed on the grade's layout on the adders' delay buffers, which fit none of its classes.
     - low
     - A class for ``adder_clock_delay*`` under the clock tree.
     - the cells by origin in the run record *Release 1.3, the 1.15 GHz grade*
   * - 40
     - Text: the specification's cell and register counts of the trial and the sum stage were off by one or two, the bank arbiter's comment in the grade's patch names ``e_bank_q`` and ``z2_bank_q``, which the patch removes, and the interface and integration notes still speak of 943 ps only.
     - low
     - The specification's counts are mended, and the interface says that its periods are release 1.2's and points to the grade's figures in the integration notes. The arbiter's comment is left for a later release, since a change of the RTL restarts the grade's build from synthesis.
     - the arbiter's comment: not covered
   * - 41
     - ``make test-closure-constant`` did not fail on the grade's layout: its bad input needs a hold buffer whose only loads are scan enable pins, which release 1.2's layout has and the grade's does not.
     - low
     - The test now names, in a copy of the layout, the first buffer that drives only scan enable pins as a hold buffer, so its bad input exists on any layout of the block.
     - ``make grade-test-closure-constant`` (the report fails on ``hold_scan_enable_test``)

Review of the dense-memory derivative
-------------------------------------

The derivative's plan (the specification, The dense-memory derivative) was read against
the requirements alone by a reviewer who had no part in it. The reviewer recomputed the
macro area, the outline formula, the outline and keep-out, the channels, the pin spans
and densities, the track use on the east edge, the bump count and the SRAM power, and
found them right. The findings follow, and each has its row.

.. list-table::
   :header-rows: 1

   * - row
     - finding
     - severity
     - change
     - covered by
   * - 42
     - The plan's arbitration table did not say whether Z1 reopens in a fold pass, and read as written a next window's Z1 beat could overwrite W1 before the fold reads it.
     - high (text)
     - The table and its paragraph now give the interface's rule: in a fold pass the Z1 / W1 destination closes once 256 W1 elements are written and stays closed to the pass's end. The RTL keeps release 1.2's destination logic unchanged.
     - the locked testbench on the derivative's RTL (``make dense-sim``) and the lockstep check of the derivative against release 1.2 (``make dense-check-dense-lockstep``)
   * - 43
     - The 4.0 mW of fakeram7_256x256 has no source in the requirements or the platform's views, and the drop estimate rests on it; at the four banks' 8.0 mW the block would draw release 1.2's 34.4 mW over fewer bumps.
     - medium
     - The specification names the sign-off limits' estimate as the source and gives the drop at 8.0 mW (about 17 mV) beside that at 4.0 mW.
     - sign-off's static drop at 4.0 mW on the first full pass; the 8.0 mW case is an estimate only, not run
   * - 44
     - With the bump columns at x = 25 to 225 um the east edge lay 47 um from the last column and the farthest point 53 um from a site, against 41 um in release 1.2, so scaling release 1.2's drop by power density did not bound it.
     - medium
     - The columns move one M9 strap pitch east, to x = 37.5 to 237.5 um (``BUMP_FIRST_COLUMN``), which keeps the straps under every footprint; the farthest point is about 45 um from a site.
     - sign-off's static drop and ``make dense-drop-maps`` on the first full pass
   * - 45
     - The bump site nearest the keep-out's south edge has a footprint that reaches into the keep-out.
     - low
     - Its feed points are clipped at the keep-out edge, as release 1.2's site at (225, 175) is; the specification says so.
     - the bump map of the flow (``bump_map.csv``) and sign-off's static drop
   * - 46
     - The plan's centred coordinates would put the E banks' and entry buffers' M4 pins half a track off.
     - low
     - The macro placement rounds every macro's y origin to a multiple of 2.16 um (E banks at 36.72 um, entry buffers at 112.08 um), and the specification gives those coordinates.
     - the detailed router's pin access on the first full pass (no violation) and ``make dense-check-floorplan``
   * - 47
     - E's read data crosses from the E banks to the Z2 and E read register beside the read channel and back to the fold adder within the five-cycle read-modify-write.
     - low
     - None in the RTL. The specification names the paths, and the placement puts the shared register where the timing drives it.
     - the sign-off slack check of the first full pass (setup at SS)
   * - 48
     - At LANES = 2 a product cannot issue every 44 cycles if a lane takes 136 cycles a product.
     - rejected
     - None. The lane restarts every 88 cycles (the specification, Throughput, and the Montgomery lane), so two lanes give 44 cycles a product.
     - the testbench's ``test=workload`` (44.80 product cycles on the derivative's RTL)
   * - 49
     - Centring the bump rows changes the block's alignment to the chip's bump grid without saying so.
     - low
     - The integration notes give the derivative's first site at (37.5, 15.72) um against release 1.2's (25, 25) um.
     - the integration notes, The dense-memory derivative

The same reviewer then read the derivative's RTL change (dense/rtl.patch, the wrapper
``sram_256x256`` and the project's model of fakeram7_256x256) against the specification
and the interface. It found no fault: the addresses and widths give element j at
address j, the priorities and the wait are those of the Arbitration table, the 156 clock
gates are kept, the four removed bank-select registers had no reset, the wrapper holds
the macro idle in scan shift, and the locked testbench's logs on the derivative's RTL
equal release 1.2's. Its two remarks follow.

.. list-table::
   :header-rows: 1

   * - row
     - finding
     - severity
     - change
     - covered by
   * - 50
     - The wait of a stream write behind a read of the same macro never occurs for streams of the interface's lengths, since the stream input keeps writes off a vector that a pass reads, so no bench run exercises it and a mutant of ``z1_blocked``, ``z2_blocked`` or of the read-over-write order survives every run. Release 1.2's per-bank rule has the same gap.
     - low
     - None in the RTL. The logic stays as a guard of the interface's rule.
     - not covered by any run: such a mutant is equivalent at the ports as long as the stream input keeps its destination rules, which the locked testbench's ``test=order`` run and the lockstep check against release 1.2 cover
   * - 51
     - The closure report's class table named only release 1.2's banks as SRAMs, so it would label the paths of ``u_z1`` and ``u_z2`` as plain units.
     - low
     - scripts/closure_classes.py also names ``u_z1`` and ``u_z2``.
     - ``make dense-closure`` on the first full pass
   * - 52
     - A run outside the interface shows one case where the derivative differs from release 1.2 at the ports: after a fold pass whose W2 stream has 257 beats, the extra product returns after the pass's end, the fold unit reads W1 for it, and a next window's Z1 beat then waits one cycle (``s_axis_tready`` low for a cycle in the derivative, high in release 1.2). Both designs also send a 257th W' beat after u'.
     - low
     - None in the RTL, since the interface does not define a W2 stream of another length and release 1.2 behaves the same up to the one cycle. The specification limits the cycle-for-cycle claim to streams of the interface's lengths and describes the case.
     - a scratch bench of the over-long W2 stream (not in the project); ``make dense-check-dense-lockstep`` covers the interface's streams only

Six more findings came after releases 1.2 and 1.3: three from runs outside the
testbench's cases, for each of which the testbench took a test, and three from layout
runs.

.. list-table::
   :header-rows: 1

   * - row
     - finding
     - severity
     - change
     - covered by
   * - 53
     - A stream beat taken on the edge after an accepted start write leaves the input queue before the passes' busy flags rise, and is handled as if no pass ran. A next window's Z1 beat taken then is written into the vector that the cross-term pass reads, so T is wrong, and a fold's first W1 beat taken then is written but not counted, so the fold never ends.
     - high
     - The queue tags each beat taken while a start is on its way to the core and holds it at the head until the pass has started, and it holds the start pulse to the passes while a beat taken on or before the write's edge can still be written (releases 1.2.1 and 1.3.1, the specification's Start and done transfers).
     - ``test=start_edges``; ``make test-start-queue`` and its four mutants
   * - 54
     - The reason given for the surviving mutant of the start request's core-reset term did not hold for the term removed: a fold start then outlives a core reset and starts on its own once the reset ends, and no bench run put a fold start against a core reset.
     - medium
     - None in the RTL. The survivor table gives the reason of the mutant that survives, the term stuck at 0.
     - ``test=fold_start_reset`` (the fold start's term removed), ``test=reset_core`` (the cross-term start's term removed)
   * - 55
     - On a layout of the grade's RTL built at 943 ps, the router's repair in the tree stage put an inverter of ``u_fold.u_adder.corrected_low_carry`` where the placed netlist inverted ``u_accumulator.u_adder.direct_low_carry``, so 64 result registers of the accumulator's adder read the wrong carry. Nothing in the flow compares a netlist after the tree stage with the RTL; CI proves the placed netlist only.
     - high
     - None in the flow. Releases 1.2.2 and 1.3.2 take a layout that passes every check; the fault is open, and row 57 is the same fault on another layout.
     - sign-off's equiv, rtl and gatesim checks, which failed on that layout and pass on the released one
   * - 56
     - A lite reset that takes effect two edges after a start write, while the input queue holds the start pulse back for a beat taken on the write's edge, clears R, U1 and ROW_BASE before the passes copy them, so the pass runs with u1 = 0, r = 0 and commit indices without the row base (releases 1.2.1 and 1.3.1).
     - high
     - The cross-term unit, the fold unit and the commit port copy u1, r and the row base from the core's own start pulse, on edge a + 2, and start on the held pulse (releases 1.2.2 and 1.3.2, the specification's Start and done transfers).
     - ``test=start_edges``, its last two cases
   * - 57
     - On the grade's layout with one buffer ahead of each of the input queue's head gates, the router's repair in the tree stage changed the cones of ``u_stream_in.head_data[29]`` and ``[50]``; the tree stage's netlist is not equivalent to the RTL.
     - high
     - None in the flow. The buffers were taken out again and the released layout passes every check; no flow step compares a netlist after the tree stage with the RTL.
     - sign-off's equiv check, which failed on that layout
   * - 58
     - Sign-off limits the slew at register clock pins to 60 ps at TT, but the routed clock slew stage held only the constraints' 94 ps tree limit at SS, so the derivative's fourth full pass left three fold registers' clock pins at 62.1 ps at TT.
     - medium
     - The stage holds the clock pins of registers and macros to the limit set by ``ECO_CLOCK_PIN_SLEW`` at SS, with the ECO's slew margin; the derivative sets 60 ps. The grade leaves it unset, and its worst clock pin is 40.1 ps at TT.
     - sign-off's clocks check, which failed on the fourth full pass and passes on the fifth
