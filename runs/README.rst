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

The throughput figure comes from the bench, not from a layout: 30.39 cycles a product at
three lanes and 45.01 at two (RTL of 0fb32c1), 45.05 at two after the timing fixes (RTL of
dd6e7c5), and 44.80 once the vector banks reopen when the walk is done, against the goal of
at most 45.0. Opening the banks during the walk instead makes the bench run test=order
fail on T, which shows that run guards the reopening.

The mutant figures come from the sign-off command's mutant check: 26 of 30, and 19 of 20
in control logic, in both whole runs on the ECO layout, and 29 of 30 and 19 of 20 once
``test=corners`` was added (commit eb69412, section "Bench additions after the runs" of
the post-route ECO record), and 29 of 30 and 19 of 20 in the whole run on commit a041dd3.
