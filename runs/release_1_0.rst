Release 1.0
===========

Release 1.0 is commit 36d259e. Its RTL (fcdf469), flow and layout are those of commit
a041dd3, whose closure is recorded in *Closure by class on the frozen outline*. The
commits between the two add the hand-off views, the pictures and the documents, and
change no flow input.

From a clean clone of 36d259e, with an empty build folder and an empty HOME, at 8
threads, ``make signoff SIGNOFF_OPTIONS=--record``, ``make views`` and ``make test-views``
ran one after another on an otherwise idle machine. ``make signoff`` took 74.7 minutes
(flow, sign-off command and project checks), ``make views`` 3.2 minutes and ``make
test-views`` 5 seconds, and each exited with 0. The flow rebuilt the layout from
synthesis, and its final netlist and DEF are byte for byte those of the whole run on
a041dd3. CI on the release commit passed in a clean clone with an empty HOME, 8 of 8 steps
in 10.9 minutes.

Verdicts
--------

::

    SIGNOFF PASS wolin_fau: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    check_floorplan: all passed
    cell report: PASS, 72734 placed standard cells
    scan shift: PASS, 16 chains in 300 s
    ir report: PASS
    Clock report: mode func passed
    Clock report: mode shift passed
    Closure report: build/closure/summary.rpt
    load check: PASS, abstract sdc netlist physical gds
    test-views: the load check failed on the broken liberty view as it must
    test-views: the load check failed on the broken pin view as it must
    test-views: the load check failed on the broken sdc view as it must

Every run that shows a project check failing on a bad input failed as it must, and the
simulator's 11 runs passed. ``record`` is not applicable because the run wrote its
figures to ``runs/signoff.csv``; they equal those of the run on a041dd3, so the file is
unchanged.

Figures against the previous whole run
--------------------------------------

Of the sign-off command's 94 figures, all but the bench's simulation time (11.5 s
against 12.4 s) are equal to those of the whole run on a041dd3.

.. list-table::
   :header-rows: 1

   * - figure
     - a041dd3
     - release 1.0 (36d259e)
   * - worst setup slack, func SS / TT / FF (ps)
     - +30.3 / +157.8 / +202.7
     - +30.3 / +157.8 / +202.7
   * - worst hold slack, func SS / TT / FF (ps)
     - +14.6 / +9.6 / +4.1
     - +14.6 / +9.6 / +4.1
   * - worst slack, shift: setup SS / hold FF (ps)
     - +691.9 / +3.0
     - +691.9 / +3.0
   * - clock latency, skew, port skew at SS; clock-pin slew at TT (ps)
     - 298.0, 55.1, 35.4; 31.6
     - 298.0, 55.1, 35.4; 31.6
   * - placed standard cells, of them hold buffers
     - 72,734, 2,520
     - 72,734, 2,520
   * - utilization over the core less the keep-out, SLVT share
     - 53.8%, 7.7%
     - 53.8%, 7.7%
   * - power at TT over the workload (cells + SRAM estimate)
     - 41.1 mW (16.6 + 24.4)
     - 41.1 mW (16.6 + 24.4)
   * - drop at 1.25 times the workload's power, VDD / VSS (estimates)
     - 12.2 / 13.3 mV
     - 12.2 / 13.3 mV
   * - lite_clk arrival window at the pins
     - −23.1 to +26.1 ps
     - −23.1 to +26.1 ps
   * - mutants, all / control; lines, branches
     - 29 of 30 / 19 of 20; 100%, 99.4%
     - 29 of 30 / 19 of 20; 100%, 99.4%
   * - die area (locked goal 63,160 to 63,161 um²)
     - 63,160.56 um²
     - 63,160.56 um²
   * - hand-off views
     - not built
     - every view loads

Not run
-------

- ``signoff run --release``, the sign-off command's release bars, was not run. Under them
  nothing may be open, and ``signoff/pending`` holds two project rows (the mutant
  survivors); whether the bars count those rows was not tried.
- The hand-off views are checked by loading each one once in OpenROAD and KLayout. They
  were not used to time or place the block inside a chip, and the SRAM-dependent arcs
  of the timing views are estimates, since the SRAM views are typical only.
- The drop maps and the placement picture were drawn from the run on a041dd3, whose
  layout and drop results are the same.
