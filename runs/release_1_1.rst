Release 1.1
===========

Release 1.1 is commit 232a1cf. It keeps release 1.0's outline, locked limits, clocks,
constraints' uncertainties, derates and port budgets, hold margin and electrical margins,
and recovers power and area (run record *Power and area recovery for release 1.1*).
The commits after 232a1cf add records and documents and change no flow input. Release
1.0 (commit 36d259e) stays buildable from its own checkout.

From a clean clone of 232a1cf, with an empty build folder and an empty HOME, at 8
threads, ``make signoff SIGNOFF_OPTIONS=--record`` ran first and took 87.3 minutes (flow,
sign-off command and project checks, with CI of the same commit sharing the machine for
12 minutes), and ended without an error. ``signoff run --release`` with its own
``--out`` started in the same checkout once the flow had finished and the sign-off
command of ``make signoff`` was running, and ``make views`` (3.0 minutes, exit 0) and
``make test-views`` (4 seconds, exit 0) followed ``make signoff``. The flow rebuilt the
layout from synthesis, and its final DEF is byte for byte that of the earlier run 6 of
the recovery record. CI passed in clean clones with an empty HOME, 8 of 8 steps, in
11.9 minutes on 232a1cf and in 12.0 minutes on commit 599f599, which adds the records.

Verdicts
--------

::

    SIGNOFF PASS wolin_fau: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wolin_fau: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (signoff run --release)
    check_floorplan: all passed
    cell report: SLVT share 5.39% is within the limit of 25%
    cell report: PASS, 72705 placed standard cells
    scan shift: PASS, 16 chains in 379 s
    ir report: PASS
    Clock report: mode func passed
    Clock report: mode shift passed
    Closure report: build/closure/summary.rpt
    load check: PASS, abstract sdc netlist physical gds
    test-views: the load check failed on the broken liberty view as it must
    test-views: the load check failed on the broken pin view as it must
    test-views: the load check failed on the broken sdc view as it must

The first line is from ``make signoff``, the second from ``signoff run --release``,
which took 87.7 minutes at 4 jobs. Under the release bars nothing may be open, and
nothing was: the project keeps no ``signoff/pending``, and the release run's ``record``
check passed, since its figures equal those that ``make signoff`` had just written to
``runs/signoff.csv`` (the two runs differ only in the bench's simulation time, 11.2
against 10.4 s). In ``make signoff``, ``record`` is not applicable because that run
writes the figures. Every run that shows a project check failing on a bad input failed
as it must, and the simulator's 13 runs passed.

Figures against release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (36d259e)
     - release 1.1 (232a1cf)
   * - worst setup slack, func SS / TT / FF (ps)
     - +30.3 / +157.8 / +202.7
     - +11.2 / +125.1 / +173.7
   * - worst hold slack, func SS / TT / FF (ps)
     - +14.6 / +9.6 / +4.1
     - +11.5 / +9.3 / +3.8
   * - worst slack, shift: setup SS / hold FF (ps)
     - +691.9 / +3.0
     - +455.4 / +3.8
   * - clock latency, skew, port skew at SS; clock-pin slew at TT (ps)
     - 298.0, 55.1, 35.4; 31.6
     - 291.0, 53.8, 27.1; 38.9
   * - lite registers against the core mean, SS / FF (ps)
     - 5.8 before / 4.2 after
     - 3.3 before / 3.9 after
   * - lite_clk arrival window at the pins
     - −23.1 to +26.1 ps
     - −21.7 to +29.4 ps
   * - placed standard cells
     - 72,734
     - 72,705
   * - utilization over the core less the keep-out, SLVT share
     - 53.8%, 7.7%
     - 53.7%, 5.4%
   * - power at TT over the workload, cells + SRAM estimate (mW)
     - 41.07 (16.64 + 24.44)
     - 35.01 (10.57 + 24.44)
   * - drop at the workload's power, VDD / VSS (estimates)
     - 9.8 / 10.7 mV
     - 9.6 / 10.5 mV
   * - drop at 1.25 times the workload's power, VDD / VSS (estimates)
     - 12.2 / 13.3 mV
     - 12.0 / 13.1 mV
   * - wire length, router and DRC violations
     - 1.339 m, 0, 0
     - 1.347 m, 0, 0
   * - mutants, all / control; lines, branches
     - 29 of 30 / 19 of 20; 100%, 99.4%
     - 29 of 30 / 19 of 20; 100%, 99.4%
   * - die area (locked goal 63,160 to 63,161 um²)
     - 63,160.56 um²
     - 63,160.56 um²
   * - bench_product_cycles
     - 44.80
     - 44.80

Power breakdown before and after
--------------------------------

Both tables come from ``make power-breakdown`` on each release's sign-off run (run
records *Power breakdown of release 1.0* and *Power breakdown of release 1.1*), in mW
at TT over the workload.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0
     - release 1.1
   * - tree buffers
     - 4.420 (1,207 cells)
     - 2.110 (973 cells)
   * - SRAM clock buffers, clock gates, lite mux and chain
     - 0.284
     - 0.298
   * - register clock parts (17,945 registers)
     - 7.331
     - 3.655
   * - register data parts
     - 1.022
     - 0.935
   * - combinational logic of synthesis
     - 2.778
     - 2.773
   * - cells added by the flow
     - 0.801
     - 0.800
   * - standard cells
     - 16.635
     - 10.570
   * - leakage at TT / SS / FF
     - 0.157 / 1.316 / 0.091
     - 0.139 / 1.210 / 0.079

Placed cells by origin before and after
---------------------------------------

.. list-table::
   :header-rows: 1

   * - origin
     - release 1.0
     - release 1.1
   * - logic from synthesis
     - 59,005
     - 58,774
   * - clock tree (tree buffers)
     - 1,291 (1,207)
     - 1,065 (973)
   * - hold buffers
     - 2,520
     - 3,634
   * - repair (rebuffer, load_slew, remap, wire)
     - 8,982 (7,461, 632, 883, 6)
     - 8,287 (6,577, 578, 1,118, 14)
   * - port buffers, scan, tie
     - 917, 16, 3
     - 926, 16, 3
   * - placed standard cells
     - 72,734
     - 72,705

The drop maps, the placement picture and the layout picture in ``runs/images`` were
drawn again from this run's layout and drop results. Release 1.0's layout picture is kept
as ``routed_a041dd3.png``.

Not run
-------

- A mutant that holds one of the modular adders' new clock-gate enables at 1 would
  survive, since it only brings back the ungated loads, which no port shows. The mutant
  check's samples of 30 and 20 drew none, so its figures are unchanged, and no bench
  change was made, because the bench is locked.

- The hand-off views are checked by loading each one once in OpenROAD and KLayout. They
  were not used to time or place the block inside a chip, and the SRAM-dependent arcs
  of the timing views are estimates, since the SRAM views are typical only.
- Release 1.0 was not rebuilt from its own checkout in this run. Its flow inputs are
  unchanged in its commit, and its own run record gives its rebuild.
