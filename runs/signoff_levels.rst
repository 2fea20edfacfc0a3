Sign-off of every level
=======================

``make signoff`` signs off four levels, one after another, each from its own flow:
``base`` (the ``wolin_fau`` level, release 1.1's flow on ``rtl/`` under
``signoff/wolin_fau.toml``), ``grade`` (release 1.3.2), ``bin1060`` (release 1.2.2) and
``dense`` (the derivative). This record holds the runs of each level's target at commit
868e9dd, whose flow inputs for the grade and the derivative are those of commit 5b5aaec.
Each ran in a clean clone with an empty build folder, at 8 threads for the flows.

The wolin_fau level
-------------------

``make base-signoff SIGNOFF_OPTIONS=--record`` in a clean clone of 868e9dd: the flow from
synthesis to the GDS of its post-route ECO took about 7 minutes, and the sign-off command
36 minutes at 8 threads. Its figures are the ``wolin_fau`` rows of ``runs/signoff.csv``.

.. image:: images/routed_wolin_fau_level.png
   :width: 480
   :alt: Routed layout of the wolin_fau level: the macros of release 1.1's floorplan, Z1 banks along the north edge, Z2 banks and the constant table along the south edge, the E banks in the east and the empty keep-out in the north-east corner

The picture was made by ``make base-layout-image`` from the run's final DEF.

Excerpt of the sign-off command's output::

    FAIL  electrical   11 of 13 items passed, 1058 s
            fail slew/func/SS: 1 pins over; worst load_slew20192/A 0.3288 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst load_slew20192/A 0.3288 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 1063 s
    FAIL  clocks       11 of 13 items passed, 1911 s
            fail slew/func/TT: 61.414 ps (at most 60), u_arbiter.coefficient_data[138]$_DFF_P_/CLK; 2 of 17949 pins over
            fail slew/shift/TT: 61.414 ps (at most 60), u_arbiter.coefficient_data[138]$_DFF_P_/CLK; 2 of 17949 pins over
    figures: ... cell_area_um2=12430 wire_length_um=1.3266e+06 power_mw=34.99 period_ns=0.943
      setup_slack_ns=0.006022 hold_slack_ns=0.002737 ...
    SIGNOFF FAIL wolin_fau (not signed off): 25 passed; failed: clocks, electrical;
      not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The layout: 73,631 placed standard cells (SLVT 5.3%), utilization 53.8% of the core less
the keep-out, 16 scan chains of 1,121 to 1,122 flip-flops, drop at 1.25 times the
workload's power 12.91 mV VDD and 11.97 mV VSS (limit 19 mV); the clock report passed in
both modes, whose sign-off constraints set no clock-path slew limit. Every project check of the level passed and
each test failed on its bad input, but for two that could not run:

::

    ECO patch: 1109 cells added, 2651 removed, 22 clock buffers removed, 2673 nets removed, 3101 nets rerouted
    [WARNING RCX-0572] Net _049448_ touches metal of another net.
    [ERROR RCX-0577] 275 faults of the layout; no parasitics are kept.
    Error: clock.tcl, 10 RCX-0577
    make[2]: Target 'check-eco-frozen' not remade because of errors.
    make[2]: Target 'test-eco-frozen' not remade because of errors.

Release 1.2's ECO, made for release 1.1's routed database, stops at its clock stage on this
layout, after its patch stage reroutes 3,101 nets. The two sign-off failures and the two
checks stand in ``signoff/pending``; no fix was tried. The slew buffer load_slew20192 was
inserted by the flow's repair before routing, and the post-route ECO left its input over
the limit; the level's flow has neither the routed clock slew stage nor the clock-pin
slew target of the grade's and the derivative's flows.

The grade, release 1.2.2 and the derivative
-------------------------------------------

In clean clones of 868e9dd, ``make grade-close-final`` and ``make dense-close-final`` at
8 threads built the grade's and the derivative's layouts (74,434 and 71,488 placed
standard cells, as in the clean builds of commit 5b5aaec), then ``make grade-signoff`` and
``make dense-signoff`` ran side by side with ``FLOW_THREADS=4``, without ``--record``, so
that the record check compared their figures with ``runs/signoff.csv``:

::

    SIGNOFF PASS wolin_fau_1150: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wolin_fau_dense: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Their figures equal the recorded ones: setup +12.3 ps and hold +2.6 ps for the grade,
+25.5 ps and +1.9 ps for the derivative. Every project check of both levels passed, and
each test failed on its bad input. The lock check had nothing to compare in those clones,
which have no copy of the locked files beside them; ``signoff lock`` in the project
passes.

Release 1.2.2 was not run whole here, for lack of time: ``make bin1060-signoff-route``
(slack, electrical and clocks of ``signoff/wolin_fau_eco.toml``) on the grade's layout
above passed, setup +85.3 ps at SS and hold +2.6 ps at FF, equal to its recorded figures.
Its last whole run is the clean build of commit 5b5aaec (run record *Releases 1.2.2 and
1.3.2 and the derivative's later passes*), which ended SIGNOFF PASS.

No single ``make signoff`` ran all four levels in one go.
