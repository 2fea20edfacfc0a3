Runs
====

Each row is one run that decided something. Slack is setup at the SS corner, with ideal
clocks before the clock tree, in ps. Cells are placed standard cells without taps, fill
and macros. Utilization is the specification's figure (cells, taps and macros over the
core less the keep-out) where the floorplan check measured it, else the placer's figure
over the whole core, marked "whole core".

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - LANES
     - cells
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - utilization
   * - `first placement <first_placement.rst>`__ (synthesis)
     - first full RTL, before 0fb32c1
     - synthesis
     - 3
     - 57,119 synthesized
     - -203 (synthesis estimate)
     - -54,640
     - not run
     - not run
     - not run
     - not run
   * - `first placement <first_placement.rst>`__
     - first full RTL, before 0fb32c1
     - detailed placement and repair
     - 3
     - 72,695
     - -90
     - -5,800
     - not run
     - not run
     - not run
     - 53.5%
   * - `first placement <first_placement.rst>`__, two lanes
     - 0fb32c1
     - detailed placement and repair
     - 2
     - 64,858
     - -99.6
     - -8,290
     - not run
     - not run
     - not run
     - 47.1% whole core
   * - `placed timing <placed_timing.rst>`__
     - dd6e7c5 (RTL as in b404075)
     - detailed placement and repair
     - 2
     - 73,645
     - +37.9
     - 0
     - not run
     - not run
     - not run
     - 53.6%

   * - `first route <first_route.rst>`__
     - 41fa982
     - GDS, whole sign-off run
     - 2
     - 76,898
     - +13.9 (sign-off, func SS, extracted)
     - 0
     - +7.7 (FF)
     - 1,888 tracks on 1,610 edges after global routing
     - 0 (router); sign-off drc passes
     - 54.3%
   * - `post-route ECO <eco_route.rst>`__
     - 06d894e (RTL of fcdf469)
     - GDS after the ECO, whole sign-off run
     - 2
     - 76,900
     - +12.8 (sign-off, func SS, extracted)
     - 0
     - +7.6 (FF)
     - 2,975 tracks on 2,245 edges after global routing
     - 0 (router); sign-off drc passes
     - 54.1%
   * - `closure by class <closure.rst>`__, whole sign-off from a clean checkout
     - a041dd3 (RTL of fcdf469)
     - GDS after the ECO, whole sign-off run and every project check
     - 2
     - 72,734
     - +30.3 (sign-off, func SS, extracted)
     - 0
     - +3.0 (shift, FF)
     - 2,455 tracks on 2,065 edges after global routing
     - 0 (router); sign-off drc passes
     - 53.8%
   * - `release 1.0 <release_1_0.rst>`__, whole sign-off and views from a clean checkout
     - 36d259e (layout of a041dd3)
     - GDS, whole sign-off run, every project check, make views
     - 2
     - 72,734
     - +30.3 (sign-off, func SS, extracted)
     - 0
     - +3.0 (shift, FF)
     - 2,455 tracks on 2,065 edges after global routing
     - 0 (router); sign-off drc passes
     - 53.8%
   * - `power and area recovery <power_recovery.rst>`__, run 1 (modular adders gated)
     - 8560fd0
     - GDS after the ECO; sign-off slack, electrical, clocks and power
     - 2
     - 73,882
     - +22.1 (sign-off, func SS, extracted)
     - 0
     - −5.4 (shift, FF)
     - not recorded
     - not recorded
     - not measured
   * - `power and area recovery <power_recovery.rst>`__, runs 2 to 6
     - 8560fd0 with the flow of 533ba8a to 232a1cf
     - GDS after the ECO (run 3 stopped in detailed routing)
     - 2
     - 72,705 to 77,487
     - +1.1 to +6.0 (router's extraction after the ECO)
     - not recorded
     - +5.1 (router's extraction)
     - not recorded
     - 0 (router) in runs 2, 4, 5 and 6
     - not measured
   * - `release 1.1 <release_1_1.rst>`__, whole sign-off and views from a clean checkout
     - 232a1cf (RTL of 8560fd0)
     - GDS, whole sign-off run, every project check, make views, signoff --release
     - 2
     - 72,705
     - +11.2 (sign-off, func SS, extracted)
     - 0
     - +3.8 (func and shift, FF)
     - not recorded
     - 0 (router); sign-off drc passes
     - 53.7%
   * - `release 1.2 <release_1_2.rst>`__, ECO development runs without and with the clock stage
     - ECO of ce9e2c0 to 174d119 on release 1.1's database
     - GDS after the ECO; sign-off frozen, equivalence, slack, electrical, power and ir (and clocks on the second)
     - 2
     - 71,861 (second)
     - +1.9 (first, before the swaps), +31.0 (second; sign-off, func SS)
     - 0
     - +3.6, +3.3 (FF)
     - not recorded
     - 0 (router)
     - not measured
   * - `release 1.2 <release_1_2.rst>`__, whole sign-off, views and signoff --release from a clean checkout
     - 793d6ca (ECO of eco/rtl.patch on release 1.1's database)
     - GDS, whole sign-off run, every project check, make views, signoff --release
     - 2
     - 71,861
     - +31.0 (sign-off, func SS, extracted)
     - 0
     - +3.3 (func and shift, FF)
     - not recorded
     - 0 (router); sign-off drc passes
     - 53.6%
   * - `release 1.3 <release_1_3.rst>`__, the 1.15 GHz grade's first whole sign-off run
     - c6772d8 (release 1.2's RTL with grade/rtl.patch)
     - GDS, whole sign-off run (clocks failed on port skew), every project check (test-closure-constant failed)
     - 2
     - 76,028
     - +7.3 (sign-off, func SS, extracted, 870 ps)
     - 0
     - +3.7 (func and shift, FF)
     - not recorded
     - 0 (router); sign-off drc passes
     - 54.5%
   * - `release 1.3 <release_1_3.rst>`__, the grade with the port clock balance, whole sign-off and signoff --release
     - 7386311 (the same RTL)
     - GDS, whole sign-off run, every project check, make grade-views, signoff --release
     - 2
     - 76,568
     - +3.3 (sign-off, func SS, extracted, 870 ps)
     - 0
     - +3.7 (func and shift, FF)
     - not recorded
     - 0 (router); sign-off drc passes
     - 54.5%
   * - `release 1.4 <release_1_4.rst>`__, the dense-memory derivative's trial
     - 629da21 (release 1.2's RTL with dense/rtl.patch)
     - detailed placement and repair
     - 2
     - 58,372 synthesized
     - +75.4
     - 0
     - not run
     - not run
     - not run
     - 51.7%
   * - `release 1.4 <release_1_4.rst>`__, the derivative's first full pass
     - 629da21 (the same RTL), signed off at f0b2274
     - GDS, whole sign-off run (clocks and record failed), every project check
     - 2
     - 71,840
     - +7.3 (sign-off, func SS, extracted)
     - 0
     - +2.4 (func and shift, FF)
     - 1,789 tracks over the adjusted capacity, all with free tracks
     - 0 (router); sign-off drc passes
     - 53.1%
   * - `release 1.2.1 <release_1_2_1.rst>`__, release 1.2's RTL at 943 ps with the grade's stages
     - 7fb0e4b, 91f6e34 (the start-edge mend)
     - closing stages
     - 2
     - not recorded
     - -14.9, -12.9 with the adder clock delays (router's extraction, func SS)
     - not recorded
     - +5.1 (router's extraction, FF)
     - not recorded
     - not recorded
     - not recorded
   * - `release 1.2.1 <release_1_2_1.rst>`__, the grade's RTL laid out at 943 ps
     - 03f64e0
     - GDS, whole sign-off run (equiv, rtl, gatesim and electrical failed, power and ir could not run; stopped in its routing check)
     - 2
     - not recorded
     - +19.2 (router's extraction, func SS)
     - not recorded
     - +5.1 (router's extraction, FF)
     - not recorded
     - not recorded
     - not recorded
   * - `release 1.4 <release_1_2_1.rst>`__, the derivative's second full pass, on the mended RTL
     - 7fb0e4b, signed off at 222a240
     - GDS, whole sign-off run (slack failed, clocks only on its stale pending rows), every project check
     - 2
     - 73,364
     - -6.9 (sign-off, func SS, extracted)
     - -6.9
     - +3.5 (func and shift, FF)
     - not recorded
     - 0 (router); sign-off drc passes
     - 53.4%
   * - `releases 1.2.1 and 1.3.1 <release_1_2_1.rst>`__, the grade's layout on the mended RTL
     - aad1895 (the grade's RTL with the start-edge mend)
     - GDS, whole sign-off runs at 870 ps and at 943 ps, every project check
     - 2
     - 74,289
     - +13.4 at 870 ps, +86.4 at 943 ps (sign-off, func SS, extracted)
     - 0
     - +3.1 (func and shift, FF)
     - not recorded
     - 0 (router); sign-off drc passes
     - 54.2%
   * - `releases 1.2.2 and 1.3.2 <release_1_2_2.rst>`__, the grade's first layout on the RTL with the copy at the core's start
     - 37b0652
     - GDS, whole sign-off run at 870 ps, every project check
     - 2
     - 74,194
     - +8.2 (sign-off, func SS, extracted)
     - 0
     - +2.6 (func and shift, FF)
     - not recorded
     - 0 (router); sign-off drc passes
     - 54.1%
   * - `releases 1.2.2 and 1.3.2 <release_1_2_2.rst>`__, clock delays on the input queue's head gates
     - dd4fc71
     - GDS, sign-off run stopped after equiv failed
     - 2
     - not recorded
     - +16.6 (sign-off slack check, func SS)
     - 0
     - +3.3 (FF)
     - not recorded
     - 0 (router)
     - not recorded
   * - `releases 1.2.2 and 1.3.2 <release_1_2_2.rst>`__, the layout of both releases
     - 7d1c12a; a clean build at 5b5aaec gives the same final DEF
     - GDS, whole sign-off runs at 870 ps and at 943 ps, every project check
     - 2
     - 74,434
     - +12.3 at 870 ps, +85.3 at 943 ps (sign-off, func SS, extracted)
     - 0
     - +2.6 at 870 ps, +2.6 at 943 ps (func and shift, FF)
     - not recorded
     - 0 (router); sign-off drc passes
     - 54.2%
   * - `release 1.4 <release_1_2_2.rst>`__, the derivative's third full pass
     - 88d6c4b
     - GDS, whole sign-off run (electrical failed), every project check
     - 2
     - 71,123
     - +19.0 (sign-off, func SS, extracted)
     - 0
     - +1.6 (func and shift, FF)
     - not recorded
     - 0 (router); sign-off drc passes
     - 52.9%
   * - `release 1.4 <release_1_2_2.rst>`__, the derivative's fourth full pass
     - 6d06df2
     - GDS, whole sign-off run (clocks failed), every project check
     - 2
     - 71,507
     - +26.2 (sign-off, func SS, extracted)
     - 0
     - +1.0 (func and shift, FF)
     - not recorded
     - 0 (router); sign-off drc passes
     - 53.0%
   * - `release 1.4 <release_1_2_2.rst>`__, the derivative's fifth full pass
     - 5b5aaec, clean build
     - GDS, whole sign-off run (SIGNOFF PASS), every project check
     - 2
     - 71,488
     - +25.5 (sign-off, func SS, extracted)
     - 0
     - +1.9 (func and shift, FF)
     - not recorded
     - 0 (router); sign-off drc passes
     - 53.0%
   * - `the wolin_fau level <signoff_levels.rst>`__, release 1.1's flow on ``rtl/``
     - 868e9dd, clean build
     - GDS, whole sign-off run (electrical and clocks failed), every project check
       (release 1.2's ECO stops at its clock stage)
     - 2
     - 73,631
     - +6.0 (sign-off, func SS, extracted)
     - 0
     - +2.7 (FF)
     - not recorded
     - 0 (router); sign-off drc passes
     - 53.8%
   * - `the wolin_fau level <signoff_levels.rst>`__, with the routed clock slew stage and the ECO's slew aim, in the whole ``make signoff``
     - 655c16e, clean build
     - GDS, whole sign-off run (SIGNOFF PASS), every project check
     - 2
     - 75,098
     - +27.3 (sign-off, func SS, extracted)
     - 0
     - +3.0 (func and shift, FF)
     - not recorded
     - 0 (router); sign-off drc passes
     - 54.1%

The throughput figure comes from the bench, not from a layout: 30.39 cycles a product at
three lanes and 45.01 at two (RTL of 0fb32c1), 45.05 at two after the timing fixes (RTL of
dd6e7c5), and 44.80 once the vector banks reopen when the walk is done, against the goal of
at most 45.0. Opening the banks during the walk instead makes the bench run test=order
fail on T, which shows that run guards the reopening.

The mutant figures come from the sign-off command's mutant check: 26 of 30, and 19 of 20
in control logic, in both whole runs on the ECO layout, and 29 of 30 and 19 of 20 once
``test=corners`` was added (commit eb69412, section "Bench additions after the runs" of
the post-route ECO record), and 29 of 30 and 19 of 20 in the whole run on commit a041dd3. On the grade's RTL with the
start-edge mend, which releases 1.2.1 and 1.3.1 share, the check catches 27 of 30 and 19
of 20 (run record *Releases 1.2.1 and 1.3.1, the start-edge mend*), and the same on the
RTL of releases 1.2.2 and 1.3.2; on the derivative's fifth pass it catches 28 of 30 and 18
of 20 (run record *Releases 1.2.2 and 1.3.2 and the derivative's later passes*).

The outline is fixed at 307.80 x 205.20 um (*Wolin-FAU specification*, RTL and outline
freeze). The RTL changed after release 1.0 at commit 8560fd0, and for release 1.2 through
the ECO's patch, each for a reason from a power breakdown, for releases 1.2.1 and 1.3.1
by the start-edge mend and for releases 1.2.2 and 1.3.2 by the copy of R, U1 and ROW_BASE
when the core takes the start write, each for a failing test. An RTL change still needs a
reason from a sign-off report, a review finding or a failing test.

Make targets
------------

The runs above were made with the targets below. ``make grade-signoff`` runs the grade's
flow from synthesis, its sign-off under ``signoff/wolin_fau_1150.toml`` and then, four at
a time, the project's checks that need the routed layout: the floorplan check with its
routed layers, the cell and Vt report, the scan shift of the final netlist, the clock
report, the drop report at 1.25 times the workload's power, the closure report by class,
the simulator's runs, the clock gate and queue gate checks, the control register unit
bench, proof and lockstep run, the modular adder check, the input queue's start-edge
bench and the lane's prefix-adder bench, each beside a run that shows it failing on a bad
input. ``make bin1060-signoff`` runs the same on the same layout at 943 ps under
``signoff/wolin_fau_eco.toml`` (release 1.2.2). ``make base-signoff`` runs the flow on
``rtl/`` (the plain targets' flow), its sign-off under ``signoff/wolin_fau.toml`` and the
project's checks of that layout. ``make signoff`` runs the four, one level after another,
prints each level's verdict and passes only if every level ends SIGNOFF PASS and every
project check passes. Release 1.2's ECO (``eco.mk``, its stages, patch test and
frozen-table checks) is outside the build and CI and runs at commit 793d6ca, where ``make
final`` built it on release 1.1's routed database and ``make signoff`` signed it off.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make bench``
     - builds the testbench in Verilator and runs every run of ``design.json``
   * - ``make sim``
     - the same runs in the simulator, a four-state run and a random-start run
   * - ``make synth``
     - synthesis into ``build/synth``
   * - ``make floorplan``, ``make place``, ``make cts``, ``make global-route``, ``make route``
     - the flow into ``build/flow``, each stage from the one before
   * - ``make slew``
     - the routed clock slew stage in the flow variant ``slew``: buffers on the clock
       wires whose pins are over the clock-path limit, or register and macro clock pins
       over the clock-pin target, at the slow corner
   * - ``make eco``, ``make finish``, ``make final``
     - the post-route ECO on the slew stage's database (repair on extracted wires, the
       touched nets routed again), then fill, the final report and the GDS, in the flow
       variant ``eco``, whose layout is the final one
   * - ``make test-clock-gates``, ``make test-clock-gates-mutants``, ``make test-control-regs``
     - the clock gate check and the control register unit bench on release 1.2's RTL, with
       the runs that show them failing on a mutant
   * - ``make check-floorplan``
     - the floorplan and scan check on the placed design
   * - ``make equivalence NETLIST=...``
     - proves a netlist equal to the RTL
   * - ``make early``
     - the sign-off command's early run on the placed DEF
   * - ``make clock-report``, ``make ir-report``, ``make scan-shift``, ``make cell-report``
     - the project's own checks of the final layout
   * - ``make closure``
     - the closure report by class on the final layout (worst paths, hold buffers by
       endpoint class, scan hops, SRAM clocks) in ``build/closure``
   * - ``make synth-units``, ``python3 scripts/cell_split.py DEF``
     - cells and flip-flops by unit after synthesis, and a layout's placed cells by origin
   * - ``make views``, ``make test-views``
     - the hand-off views of the final layout in ``build/views/handoff``, each loaded once
       (*Wolin-FAU integration notes*, Views)
   * - ``make power-breakdown``, ``make test-power-breakdown``
     - the standard-cell power of the last sign-off run by class, unit and origin, with
       leakage at SS and FF, in ``build/power`` (about 20 minutes)
   * - ``make drop-maps``, ``make unit-placement``, ``make layout-image``
     - pictures of the drop on each rail, of the placement by unit and of the layout in
       ``build/images``
   * - ``make signoff``
     - the whole sign-off of every level (``base``, ``grade``, ``bin1060``, ``dense``),
       each from its own flow, then each level's verdict; it fails unless every level
       ends SIGNOFF PASS and every project check passes. At commit 793d6ca, release 1.2's
       whole sign-off and the project's own checks
   * - ``make signoff-verdict``, ``make test-signoff-verdict``
     - a level's last verdict, which fails unless it is SIGNOFF PASS, and the run that
       shows it failing on SIGNOFF OPEN
   * - ``make base-X``
     - target X for the ``wolin_fau`` level, the plain targets' flow on ``rtl/`` with its
       routed clock slew stage and post-route ECO, ``constraints/``, ``design.json`` and
       ``signoff/wolin_fau.toml``, with its checks' folders under ``build/base``
       (``base.mk``); for example ``make base-signoff``, ``base-clock-report``
   * - ``make bin1060-X``
     - target X for release 1.2.2: the grade's build with release 1.2's sign-off
       constraints, ``bin1060/design.json`` and ``signoff/wolin_fau_eco.toml``
       (``bin1060.mk``); for example ``make bin1060-early``, ``bin1060-clock-report``,
       ``bin1060-views``, ``bin1060-signoff``
   * - ``make test-start-queue``, ``make test-start-queue-mutants``
     - the input queue's unit testbench of the start-edge rule on a level's RTL, and the
       runs that show it failing on four mutants
   * - ``make test-lane-prefix``, ``make test-lane-prefix-mutants``
     - the lane's unit testbench with its directed carry runs on a level's RTL, and the
       runs that show it failing with seven group-propagate nets of the final prefix add
       held at 0
   * - ``make grade-X``
     - target X for the 1.15 GHz grade, with its RTL, constraints, flow settings, build
       folder ``build/grade`` and sign-off configuration (``grade.mk``); for example
       ``make grade-synth``, ``grade-place``, ``grade-close-final`` (the grade's layout:
       flow, clock slew stage, post-route ECO and closing stages), ``grade-early``,
       ``grade-clock-report``, ``grade-closure``, ``grade-views``
   * - ``make grade-signoff``
     - the grade's whole sign-off and the project's own checks on its layout
   * - ``make grade-endpoint-table``
     - the grade's setup ends at SS by unit and slack bin on a stage's DEF
       (``ENDPOINT_STAGE``, ``ENDPOINT_SLACK``)
   * - ``make test-modular-adder``, ``make test-modular-adder-mutant``
     - the grade's modular adder against (a + b) mod q and (a - b) mod q, and the run that
       shows the testbench failing on a mutant
   * - ``make grade-test-queue-gates``, ``make grade-test-queue-gates-mutants``
     - the check of the grade's 48 queue slice gates beside the testbench, and the runs
       that show it failing with each gate kind's enable held at 1
   * - ``make check-control-regs-proof``, ``make check-control-regs-lockstep``
     - release 1.2's control registers proved equal to release 1.1's, and both run in
       lockstep, each with a mutant run (``test-control-regs-proof-mutant``,
       ``test-control-regs-lockstep-mutant``)
   * - ``make test-closure-constant``
     - that the closure report fails on a hold buffer whose loads are untimed but not held
       constant
   * - ``make dense-X``
     - target X for the dense-memory derivative, with its RTL, constraints, flow settings,
       build folder ``build/dense`` and sign-off configuration (``dense.mk``); for example
       ``make dense-synth``, ``dense-place``, ``dense-close-final``, ``dense-early``,
       ``dense-signoff``
   * - ``make dense-check-dense-lockstep``, ``make dense-test-dense-lockstep-mutant``
     - the derivative and release 1.2 run side by side on every testbench run, every output
       compared in every cycle, and the run that shows the check failing on a mutant
   * - ``make dense-slack-correlation``, ``make dense-global-route-trials``
     - the worst 100 setup ends of the routed layout timed on the tree's estimate and on
       the global route, and the global route of the tree's database again under each
       settings file of ``tests/global_route``
   * - ``make ci``
     - what CI runs
