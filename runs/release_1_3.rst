Release 1.3, the 1.15 GHz grade
===============================

Release 1.3 is not signed off yet. It adds a second grade of the block: release 1.2's
function, outline, pins and targets with ``clk`` at 870 ps (1.15 GHz) at SS and ``lite_clk``
at 1,740 ps, built from synthesis with its own constraints, flow settings, build folder and
sign-off configuration (*Wolin-FAU specification*, The 1.15 GHz grade). Release 1.2 (commit
793d6ca) stays as it was.

From a clean clone of commit c6772d8, with an empty build folder and an empty HOME, at 8
threads, ``make grade-signoff SIGNOFF_OPTIONS=--record`` built the grade from synthesis to
the GDS in about 25 minutes and signed it off under ``signoff/wolin_fau_1150.toml``. The
sign-off command took 90 minutes, with a second sign-off run and CI beside it, and ended::

    SIGNOFF FAIL wolin_fau_1150 (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail port_skew/func/SS/clk: 0.063426 ns (at most 0.0435), u_fold.u_adder.direct_sums0[160]$_DFF_P_/CLK at 0.3866, mean 0.3232; 131 of 1121 port registers over
    fail port_skew/func/TT/clk: 0.045232 ns (at most 0.0435), u_fold.u_adder.direct_sums0[160]$_DFF_P_/CLK at 0.2844, mean 0.2391; 1 of 1121 port registers over

The two items stand in ``signoff/pending``. The project's checks ran after it in the same
run (see Checks). ``signoff run --release`` was started on a second checkout of c6772d8 whose
final DEF is byte for byte that of the clean run; with the clocks item failing it cannot
pass, and its verdict is not recorded here. The hand-off views, the pictures and the power
breakdown were made from the clean run's build.

Trial
-----

Release 1.2's RTL was synthesized and placed at 870 ps under the grade's constraints, with
scan flip-flops, clock gates, 5% OCV and 28 ps of setup uncertainty (commit e93b880, an empty
grade patch). Synthesis gave 59,269 standard cells and 17,945 registers, and estimated the
clock met with 0 ps to spare. Placement met setup at SS with +55.5 ps and ideal clocks, so no
end failed, which is within the 5% of the period (43.5 ps) that the placement stage may
miss by. The ends below +100 ps lay in the adders' sum stages and the lanes' multipliers
(runs/trial_1_3, ``1_trial_3_place``):

.. list-table:: Placed ends below +100 ps at SS, ideal clocks
   :header-rows: 1

   * - unit
     - +50 to +75 ps
     - +75 to +100 ps
     - +100 to +125 ps
     - all
   * - lanes
     - 8
     - 46
     - 1
     - 55
   * - cross-term unit
     - 19
     - 114
     -
     - 133
   * - fold unit
     - 23
     - 103
     -
     - 126
   * - row accumulator
     -
     - 13
     -
     - 13
   * - commit port, stream input, top
     - 2
     - 3
     -
     - 5
   * - all
     - 52
     - 279
     - 1
     - 332

Because nothing failed at placement, the trial went on through the clock tree. There the
flow's repair left -18.1 ps, and the tree's estimate timed in OpenROAD gave 467 ends below
+50 ps (``2_trial_4_cts``):

.. list-table:: Ends after the trial's tree, worst of each class, SS, estimated wires
   :header-rows: 1

   * - class
     - ends below 0 / below +50 ps
     - worst (ps)
     - worst path: cells, cell / wire ps
     - cause
     - fix planned
   * - enables of the stream and commit queues' clock gates
     - 4 / 9
     - -32.0 (``u_stream_in.u_tail_gate``, from ``s_axis_tvalid``)
     - 3, 63 / 48
     - each gate fed about 260 registers through a tree of its own and saw its clock
       about 110 ps before them, against an enable that comes from a port 470 ps into the
       period
     - RTL: eight gates of 32 bits each, with the same enable
   * - modular adders' sum stages (fold, row accumulator, cross-term)
     - 2 / 403
     - -2.1 (``u_fold.u_adder.corrected_high``, from ``u_arbiter.z2_data``)
     - 19, 607 / 51
     - 16 to 19 cells and about 600 ps of logic, with the capture clock 52 ps before the
       launch clock (the flow's path report): the launching registers sit on gated
       branches that leave the tree later than the adders' gates
     - clock: delay the adders' gates; RTL: a shorter sum stage
   * - SRAM inputs from the stream input
     - 0 / 10
     - +15.3 (``u_e_bank1``)
     - 4, 316 / 157
     - a long wire from the west edge to the E banks
     - none; kept in view
   * - the rest (dispatch, lanes, commit index)
     - 0 / 45
     - +4.1
     - 7 to 18
     - logic depth
     - none

Changes and their figures
-------------------------

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - before
     - after
   * - a52e002
     - the stream and commit queues clocked by eight gates of 32 bits each
     - gate enables -32.0 to -17.0 ps after the tree
     - +5.0 ps at worst, by the tree's estimate, with the next change
   * - abe00a2
     - two BUFx2 ahead of each adder's sum gate, one ahead of its result gate
     - adders' worst -2.1 ps after the tree, capture 52 ps before launch
     - +22.0 ps after the tree; the flow's repair left +18.3 ps at worst
   * - (first routed layout)
     - route, post-route ECO, sign-off of slack, electrical and clocks
     - 
     - setup -82.6 ps at SS in func mode (106 ends: the fold adder's low halves from
       ``u_arbiter.z2_data`` and ``u_prime_add``, the Z2 and E read register from its bank
       select), ``scan_out`` -9.5 ps; hold passed in both modes at every corner;
       electrical passed. 265 SLVT swaps left -48.1 ps, with 48 ends that had no LVT cell
       left on their paths
   * - 63f18d3
     - the adders' sum stage in 64-bit quarters; copies of the fold and arbiter selects
     - the classes above
     - see the runs below
   * - 2041819
     - timing repair after the tree aims at +40 ps
     - the late classes lost 40 to 124 ps from the tree's estimate to the routed extraction
     - see the runs below
   * - ffdad8d, 13057c4
     - the post-route ECO's repair with more rounds (-rounds 8 -more_rounds -all_gains),
       and the closing stages (setup swaps to +20 ps, checked in shift)
     - the ECO stopped after a round or two at -91 to -141 ps
     - see the runs below
   * - 4e610d3
     - hold repair under the shift mode's own constraints on the routed database
     - the flow no longer saw the tester's launch of the AXI4-Lite inputs
     - no end under 5 ps in shift on a grade layout, no cell added

The routed slack of near-identical runs differed by up to 76 ps, so each change was judged
on more than one routed layout. All figures are the router's extraction at SS, which read
about 8 ps worse than sign-off's on the first layout.

.. list-table:: Routed layouts, worst setup at SS by the router's extraction (ps)
   :header-rows: 1

   * - layout
     - routed
     - after the post-route ECO
     - after the setup swaps
   * - gates and adder delay (abe00a2)
     - not kept
     - -90.9
     - -48.1
   * - the same with the +40 ps repair aim, placement reused
     - -104.7
     - +5.7
     - +20.1
   * - the same from synthesis
     - -116.2
     - -114.6, then +2.3 with the new ECO repair
     - 
   * - select copies, no aim
     - -66.0
     - +1.2
     - 
   * - select copies with the aim
     - -142.3
     - -141.3
     - -66.3
   * - release run: select copies, adder quarters, aim, clock slew stage, new ECO repair
     - -116.0
     - +0.3
     - +13.5

The adder quarters cut the routed total negative slack from -11,481 to -2,786 ps at the
same worst slack, so more of the late ends lay within the ECO's reach. Macros did not move:
no class of late ends pointed at the floorplan, and the SRAM paths kept their slack.

The release run's routed database went through the clock slew stage (19 BUFx12f, worst
clock pin 228.9 ps before, 76.1 ps after, by the router's extraction), the post-route ECO
(from -116.0 ps to +0.3 ps in 12 rounds, hold +5.1 ps, no pin over a limit, 928 port
buffers kept), the hold repair in scan shift (five ends from -8.5 ps up to at least +5.1
ps) and one SLVT swap (+13.5 ps by the router, the last end a stream output gate slice
with no LVT cell left on its path). A development checkout of the same commit built a
byte-identical final DEF beforehand, so the stages repeat exactly at 8 threads.

Sign-off figures
----------------

From ``build/signoff/wolin_fau_1150/report.json`` of the clean run; release 1.2's in brackets.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, func (ps)
     - +7.3 (+31.0)
     - +106.6 (+138.6)
     - +151.1 (+197.9)
   * - hold, func (ps)
     - +15.7 (+14.3)
     - +9.4 (+9.0)
     - +3.7 (+3.3)
   * - setup / hold, shift (ps)
     - +745.1 / +12.2
     - / +9.4
     - / +3.7

- Clocks: clk insertion 323.2 ps mean at SS (285.8), sign-off skew 141.1 ps (78.6),
  port skew 72.8 ps (51.9), clock-pin slew 50.6 ps at TT (54.7). The port skew fails (see
  Open). ``make grade-clock-report`` on the same layout, func mode: clk 267.1 / 323.2 /
  393.2 ps at SS, skew 126.1 ps; lite registers 339.8 ps mean, 16.6 ps after the core at
  SS and 15.4 ps at FF (release 1.2: 17.8 and 21.4); worst clock-network slew 77.5 ps at
  SS against 87 ps.
- Power at TT over the workload: 37.72 mW, of which 11.22 mW standard cells (10.01) and
  26.51 mW the SRAM estimate (24.44); the breakdown is runs/power_1_3.rst. The clock
  network draws 6.00 mW of the cells' 11.22 mW.
- Drop at 1.25 times the workload's power: 14.3 mV on VDD and 13.1 mV on VSS (12.0, 13.1),
  estimates.
- 76,028 placed cells (71,861): 59,430 of synthesis (18,397 registers), 1,489 of the clock
  network (1,241 tree buffers, 198 clock gates, 19 slew buffers, 9 adder delay buffers),
  5,149 hold buffers (3,784), 9,027 of repair, 913 port buffers. Utilization 54.5% (53.6%),
  SLVT 9.0% (5.9%), wire 1.404 m (1.356), router and DRC violations 0.
- Function: bench 44.80 cycles a product, lines 100%, branches 99.4%, mutants 90% and 90%
  in control logic; equivalence, rtl, gate-level simulation, crossings, LVS and DRC pass.

Pictures
--------

Made by ``make grade-layout-image``, ``grade-unit-placement`` and ``grade-drop-maps`` from the
clean run's build.

.. image:: images/routed_grade.png
   :width: 600
   :alt: The grade's routed layout, with the macros where release 1.2 has them

.. image:: images/placement_units_grade.png
   :width: 600
   :alt: The grade's placement by unit

.. image:: images/drop_vdd_grade.png
   :width: 600
   :alt: VDD static drop of the grade at 1.25 times the workload's power, an estimate

.. image:: images/drop_vss_grade.png
   :width: 600
   :alt: VSS static drop of the grade at 1.25 times the workload's power, an estimate

Checks
------

The project's checks ran after the sign-off command in the same run, four at a time. When
this record was written, these had ended:

::

    check_floorplan: all passed   (utilization 54.5%, 16 chains of 1,149 to 1,150 flip-flops)
    cell report: PASS, 76028 placed standard cells   (SLVT 9.01%)
    scan shift: PASS, 16 chains in 592 s
    ir report: PASS   (VDD 14.32 mV, VSS 13.09 mV at 1.25 times, limit 19.0 mV)
    simulator: 13 runs pass (four-state, random start and every bench run)
    clock gate mutants: 9 of 9 caught in every run, and the ECO RTL passes
    test-control-regs: the unit testbench passes on the ECO RTL
    control register proof: pass in 752 ms: EQUIVALENT (exit 0)
    control register lockstep: 15000000 clk cycles in all, no mismatch
    test-modular-adder: the grade's modular adder matches (a + b) mod q and (a - b) mod q
    test-cell-report, test-scan-shift, test-ir-report, test-closure, test-clock-report,
    test-control-regs-mutant, test-control-regs-proof-mutant,
    test-control-regs-lockstep-mutant, test-modular-adder-mutant: each failed on its bad input as it must
    test-closure-constant: the report did not fail on the untimed scan enable pins (exit 0)

``test-closure-constant`` fails on the grade's layout: its bad input needs a hold buffer
whose only loads are scan enable pins, which release 1.2's layout has and the grade's does
not, so the report passes where the test expects it to fail. It stays in as a listed miss;
the test needs a bad input that does not depend on the layout. ``make grade-clock-report``
and ``make grade-closure`` ended after this record was first written: the clock report
passed in both modes (worst clock-network slew 77.5 ps at SS), and the closure report wrote
its summary. The whole ``make grade-signoff`` took 144 minutes and exited 2, for the clocks
item of sign-off and ``test-closure-constant``.

Open
----

- Port skew, the one failing sign-off item: the stream output's head registers behind their
  gate slices are clocked up to 56 ps before the clk mean, since each slice's shallow tree
  comes out early within the tree builder's 60 ps skew bound, and the fold adder's sum
  registers 63 ps after it, since their gate is delayed and some of them begin or end scan chains
  whose ``scan_in`` and ``scan_out`` are ports in func mode. A fix is to balance the slice trees to the mean
  and to keep the delayed adders' registers off the chains' ends; it is not tried yet.
- Setup +7.3 ps at SS against the grade's aim of +10 ps, at a stream output gate slice's
  enable from ``m_axis_tready``; the router's extraction read +13.5 ps there.
- The lite clock match is 16.6 ps at SS against the specification's 6 ps: the tree's match
  (-0.0 ps) was spent by the clock slew stage and the ECO, and the ECO's trim swaps only the
  chain's threshold voltages.
- ``signoff run --release`` has no verdict on the grade; views, pictures and power were made
  from the failing run's layout.
- The review's findings 33, 38 and 40 (*Wolin-FAU design review*, Review of the 1.15 GHz
  grade) stay open.
- ``make test-closure-constant`` fails on the grade's layout (see Checks).
- The power breakdown's clock network leaves out the 19 slew buffers and 9 adder delay
  buffers (28 cells), which its section list does not name, though its total counts them.

