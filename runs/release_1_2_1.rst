Releases 1.2.1 and 1.3.1, the start-edge mend
=============================================

Releases 1.2.1 and 1.3.1 mend the input stream's start edges. In every earlier level, a
stream beat taken on the edge after an accepted start write left the input queue in the
cycle of the core's start pulse, before the passes' busy flags rose, and was handled as
if no pass ran. The next window's Z1 beat was then written into the vector that the
cross-term pass read, and a fold's first W1 beat was written without being counted, so
the fold never ended. The locked testbench's new run ``test=start_edges`` shows both, and
its run ``test=fold_start_reset`` sweeps ``rst_n`` across a fold start.

This record covers the mend, its tests, the layout runs on the mended RTL, the sign-off of
both releases and the mutant check. Release 1.2.1 is the 1.06 GHz grade laid out anew in
the grade's RTL; release 1.3.1 is the 1.15 GHz grade laid out anew.

The mend
--------

The queue tags each beat taken while a start is on its way to the core, from the
accepted write to the pulse that reaches the passes, and holds a tagged beat at the head
until the pass has started. A beat taken on or before the write's edge belongs before the
pass: while such a beat can still leave the head, the queue holds the pulse back, so the
beat is written, and a Z1 beat not counted as W1, before the pass reads the vectors (at
most two beats, up to eight cycles). ``control_regs`` gains one output,
``start_requested``, and no input, so the locked unit testbench of the control registers
still connects. Without such beats the passes see the start on the same edge as before,
and the bench keeps 44.80 cycles a product.

The first form held a tagged beat while the start window was open, with the window's
sources in the AXI4-Lite control logic. On the grade's first layout on it (commit
c626585) the input queue's ready register and head gate enables ended 7.3 ps short of
setup at SS by the router's extraction, 12 ends under the 20 ps target. The hold now reads
the tag register alone, which lasts one cycle past the window (commit 8deae40), and the
grade's layout on it ended +12.0 ps after its swaps.

.. list-table::
   :header-rows: 1

   * - check
     - before the mend
     - after the mend
   * - ``test=start_edges`` (release 1.2's RTL, Verilator)
     - wrong T on ``m_axis`` and on the commit port, then the fold's watchdog at 150,000
       cycles
     - passes, 40,829 cycles, 2 passes
   * - ``test=fold_start_reset``
     - passes
     - passes
   * - ``make test-start-queue``, 7 cases
     - 147 errors in 14,562 checks (cases 1, 2, 3, 4 and 7 fail)
     - 14,171 checks, 0 errors; each of four mutants fails
   * - every bench run at every level (12 runs each: release 1.2.1's, the grade's and the
       derivative's RTL)
     - 
     - pass

The sign-off command takes at most twelve bench runs, so the backpressure test keeps only
its first seed.

Layout runs
-----------

Each run is at 8 threads in a checkout of its own. Slack is setup at SS in the functional
mode by the router's extraction after the closing stages' threshold-voltage swaps unless
named otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and flow
     - result
   * - c626585
     - first form of the mend; release 1.1's flow and release 1.2's ECO
     - release 1.1's layout +1.9 ps; after the ECO -11.5 ps, 79 ends under the 34 ps
       target, all at the ECO's R and U1 byte-gate enables fed from the AXI4-Lite inputs
   * - c626585
     - first form; the grade
     - -7.3 ps at ``u_stream_in.ready`` and the head gate enables, 12 ends under 20 ps
   * - aad1895
     - the mend; release 1.1's flow
     - post-route repair ended at -110.7 ps (TNS -12,630 ps); stopped before the ECO
   * - aad1895
     - the mend; the grade (release 1.3.1)
     - +12.0 ps, 8 ends under 20 ps; signed off at +13.4 ps
   * - 7fb0e4b
     - the mend; release 1.2's RTL with the grade's tree, clock slew and closing stages at
       943 ps
     - -14.9 ps, 59 ends under 20 ps, all in the modular adders' sum stage
   * - 91f6e34
     - the same with the grade's delays ahead of the adders' clock gates
     - -12.9 ps, 84 ends under 20 ps, all in the adders' sum stage; worst path a 36-level
       carry of 856 ps from ``u_accumulator.select_sum``, launched 17 ps after the capture
   * - 03f64e0
     - the mend; the grade's RTL at 943 ps
     - +19.2 ps, 1 end under 20 ps; the whole sign-off run failed equiv, rtl and gatesim:
       64 registers of the accumulator adder's result (bits 64 to 127) read the fold
       adder's carry (see below), one output port's buffer slewed 326.5 ps against the
       320 ps limit, the power and ir runs, which simulate the final netlist, could not
       run, and the run was stopped in its routing check
   * - 7fb0e4b
     - the mend; the derivative
     - -7.8 ps at ``u_stream_out``'s head gate enable, 15 ends under 20 ps

Release 1.1's flow, on which release 1.2's ECO stood, no longer closes on the mended RTL,
and the ECO's AXI4-Lite gate enables lost 35 ps against the released layout on its first
base. Release 1.2's RTL with the grade's stages left the paths for which the grade's RTL
splits the adders' sum stage into 64-bit quarters and copies the select registers. The
grade's RTL keeps release 1.2's function, latency and restart interval.

The grade's RTL laid out at 943 ps met its setup target, but its whole sign-off run
failed the equivalence of the final netlist with the synthesized one: 64 registers of
``u_accumulator.u_adder.result`` had other next states. Sign-off's equiv check on a DEF
of each stage passes on the placed database (3_place) and fails from the tree stage's
first database (4_1_cts) on. There the router's repair had put an inverter,
``rebuffer24647``, on the output of ``u_fold.u_adder.corrected_low_carry``, and connected
it where the placed netlist had an inverter of
``u_accumulator.u_adder.direct_low_carry``, the select of the accumulator's second
quarter. The inverter and its net carry the repair's own names, which no project script
uses; the cause in the router is not known. The grade's own layout of the same RTL passes
every check, so release 1.2.1 is that layout signed off at 943 ps (``make
bin1060-signoff``). The ECO's scripts and frozen table stay in the tree for commit
793d6ca and are run by neither the build nor CI.

Release 1.2.1
-------------

``make bin1060-signoff SIGNOFF_OPTIONS=--record`` ran in the checkout of the release
1.3.1 run, on its build. At commit d743735 it failed only the lock check, on the lane's
unit testbench, a locked file, which had taken the directed carry runs in place (commit
50af41f); commit 6954478 moved them into a patch of a copy. Pulled to 6954478, with no
flow input changed, the run took 67 minutes at 8 threads with every project check::

    SIGNOFF PASS wolin_fau_eco: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project check passed, and each test-* run failed on its bad input. Its figures
equal those of the run at d743735.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (793d6ca)
     - release 1.2.1
   * - setup at SS / TT / FF, func
     - +31.0 ps at SS
     - +86.4 / +181.2 / +234.3 ps
   * - hold at FF, both modes
     - +3.3 ps
     - +3.1 ps
   * - shift setup at SS
     - +461.0 ps
     - +844.4 ps
   * - port registers from the clk mean, SS (limit 47.15 ps)
     - 51.9 ps
     - 38.2 ps
   * - worst clock-network slew at SS (limit 94 ps)
     - 85.0 ps
     - 78.3 ps
   * - lite registers against the clk mean, SS
     - 17.8 ps after
     - 2.4 ps before
   * - power at TT, cells + SRAM estimate
     - 10.01 + 24.44 mW
     - 10.40 + 24.43 mW
   * - drop at 1.25 times, VDD / VSS
     - 12.0 / 13.1 mV
     - 11.02 / 13.34 mV
   * - placed cells, SLVT share, utilization
     - 71,861, 5.9%, 53.6%
     - 74,289, 9.2%, 54.2%

Release 1.2.1's standard cells draw 0.39 mW more than release 1.2's, the one figure in
which it falls behind. The ECO's aim of at most 10.2 mW was release 1.2's and is not met
here.


Release 1.3.1
-------------

``make grade-signoff SIGNOFF_OPTIONS=--record`` in the checkout of commit aad1895 whose
layout the grade's flow had just built from synthesis on the mended RTL, at 8 threads, in
49 minutes with every project check::

    SIGNOFF PASS wolin_fau_1150: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project check passed, and each test-* run failed on its bad input.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.3.1
   * - setup at SS / TT / FF, func
     - +3.3 / +100.9 / +141.6 ps
     - +13.4 / +108.2 / +161.3 ps
   * - hold at FF, both modes
     - +3.7 ps
     - +3.1 ps
   * - shift setup at SS
     - +730.9 ps
     - +771.4 ps
   * - port registers from the clk mean, SS / TT / FF
     - 35.1 / 26.0 / 21.2 ps
     - 38.2 / 30.8 / 26.6 ps
   * - clk insertion at SS, min / mean / max
     - 272.7 / 314.3 / 410.7 ps
     - 278.4 / 322.5 / 415.4 ps
   * - lite registers against the clk mean, SS
     - 23.9 ps after
     - 2.4 ps before
   * - worst clock-network slew at SS (limit 87 ps)
     - 77.0 ps
     - 78.3 ps
   * - lite_clk at the pins against clk, both corners
     - 50.7 ps before to 24.5 ps after
     - 28.8 ps before to 30.7 ps after
   * - power at TT, cells + SRAM estimate
     - 11.25 + 26.51 mW
     - 11.26 + 26.50 mW
   * - drop at 1.25 times, VDD / VSS
     - 14.3 / 13.1 mV
     - 11.95 / 14.47 mV
   * - placed cells, SLVT share, utilization
     - 76,568, 8.1%, 54.5%
     - 74,289, 9.2%, 54.2%

The grade now meets its aim of +10 ps of setup at SS, which release 1.3 missed by 6.7 ps.

Mutant check
------------

The sign-off command draws its mutants from the RTL, so each level draws its own set.

.. list-table::
   :header-rows: 1

   * - RTL
     - caught
     - survivors
   * - release 1.2.1 (the grade's RTL)
     - 27 of 30, 19 of 20 in control logic (the same draw as the grade)
     - the grade's four
   * - the grade (release 1.3.1)
     - 27 of 30, 19 of 20 in control logic
     - ``held_data[15]`` inverted; ``write_word[2]`` stuck at 1 in the U1 byte-gate
       decodes; a lane's ``group_propagate[375]`` stuck at 0; the cross-term start
       request's core-reset term stuck at 0
   * - the derivative
     - 28 of 30, 18 of 20
     - ``held_data[15]``, ``write_word[2]``, the cross-term start request's core-reset
       term stuck at 0, and the T beat's ready prediction in ``stream_in`` (see The
       derivative)
   * - release 1.2's RTL with the mend (``make signoff-function``, not a release)
     - 28 of 30, 19 of 20
     - ``held_data[15]``, ``write_word[2]``, the cross-term start request's core-reset
       term stuck at 0

The release 1.2 draw had left the fold start request's core-reset term stuck at 0, with a
reason that did not hold for the opposite mutant, the term removed. Built by hand in
Verilator on the mended RTL, that mutant of the fold line fails ``test=fold_start_reset``
with 19 errors (at ``rst_n`` 3 cycles before the write, STATUS reads busy after the
reset) and passes ``test=reset_core``; the same mutant of the cross-term line fails
``test=reset_core`` before and after the mend. The term stuck at 0, built the same way
on the cross-term line, passes ``test=reset_core``, ``test=fold_start_reset`` and
``test=reset_both``: the request then lasts one ``lite_clk`` cycle, in which the core
takes the start unless it is in reset or sees the AXI4-Lite reset in both of its
``clk`` cycles, and in that case the design drops the request at the same edge. The
term decides no outcome, and no bench can catch that mutant.

The lane's ``group_propagate[375]`` needs a carry to ripple through half-sum bits 32 to
50 of a lane's final prefix add, which the block's bench never makes. The lane's own
testbench failed on it already (422 errors, first in its corner products), and it now
also drives 96 directed carry runs; ``make test-lane-prefix-mutants`` fails on seven
group-propagate nets held at 0 (bit 63 of prefix levels 0 to 4, bits 50 and 63 of level
5). Of the tree's 455 group-propagate nets, 320 change a product when held at 0 and the
bench fails on each; the other 135 feed only the dropped carry out of bit 64 or nets that
no carry reaches.

The derivative
--------------

The derivative's RTL takes the mend through the shared RTL, with dense/rtl.patch
regenerated for the new line numbers only. Its second full pass ran the same flow on the
mended RTL (commit 7fb0e4b, 8 threads, 8 minutes 44 seconds), and ``make dense-signoff
SIGNOFF_OPTIONS=--record`` in that checkout pulled to commit 222a240 (no flow input
changed) gave::

    SIGNOFF FAIL wolin_fau_dense (not signed off): 26 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack failed on one endpoint, setup at SS -6.9 ps from ``m_axis_tready`` to the output
stream's head gate enable, the first pass's worst path (+7.3 ps then). Clocks failed only
on its five pending rows, under which nothing failed any more: the port registers lay
within 41.5 ps of the clk mean at SS (84.5 ps on the first pass) and the worst clock pin
had 55.8 ps of slew at TT (61.3 ps). Commit 88923a8 replaces the five rows with the setup
miss; the run has not been repeated since. Other figures: hold +3.5 ps at FF, shift
setup +876.5 ps, 9.88 mW of standard cells at TT (26.34 mW with the SRAM estimate),
73,364 placed cells with 13.9% SLVT, 53.4% utilization, drop at 1.25 times 14.16 mV on
VDD and 16.58 mV on VSS, mutants 93% and 90% in control logic. Every project check of
that run passed: the clock report in both modes (worst clock-network slew 85.8 ps at SS,
lite registers 4.5 ps after the clk mean at SS and 9.7 ps after it at FF), the lockstep
check against release 1.2's RTL (817,411 cycles, 17,096 products, 10 cross-term and 26
fold passes, no difference) and its mutant, the unit benches, the start-edge and lane
prefix benches with their mutants, and each test-* run failed on its bad input.

The derivative's mutant draw leaves four survivors: the grade's ``held_data[15]``,
``write_word[2]`` and the cross-term start request's core-reset term stuck at 0, and
in ``stream_in`` the case match of the T beat's ready prediction inverted
(``USER_T: predicted_open = fold_busy & e_reached[queued_e]``). That mutant predicts T
open whenever no earlier case matches, so a T beat can enter the queue while T is closed
and waits at its head, and a reserved beat is predicted open only with E complete; it
changes when ``s_axis_tready`` rises, not what the block computes. No test of the project
catches it yet; the same line stands in every level's RTL.

CI
--

CI on commit 88923a8, in a clean clone with an empty HOME: 12 passed, 0 failed in 566 s.
The run before it, on commit c5d81ca, failed only the grade's equivalence proof of its
placed netlist, which read release 1.1's RTL as its reference and ended without an
answer; commit 13a1e5c gives the proof its level's own design description, and the proof
of the grade's placed netlist then passed in 37 s.

Open
----

- Releases 1.2.1 and 1.3.1 were signed off with ``--record`` runs. ``signoff run
  --release`` has not been run on them.
- Release 1.2.1's standard cells draw 10.40 mW at TT against release 1.2's 10.01 mW.
- The router's repair in the tree stage connected an inverter to the wrong carry register
  on the layout of the grade's RTL at 943 ps (design review row 55); no flow check before
  sign-off compares a routed netlist with the RTL, and the cause in the router is not
  known.
- Release 1.1's flow on the mended RTL no longer closes, so release 1.2's ECO cannot be
  rebuilt on today's RTL; it runs at commit 793d6ca.
- The derivative misses setup at SS by 6.9 ps (signoff/pending), and its sign-off has not
  been repeated with the new pending rows.
- The mutant survivor of the cross-term start request's core-reset term stuck at 0 has
  no test, since no bench can tell it from the design.
- Hold at FF is +3.1 ps on both releases, against +3.3 ps and +3.7 ps before.
- The derivative's draw leaves the T beat's ready-prediction mutant in ``stream_in`` with
  no test that catches it.

