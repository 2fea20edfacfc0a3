Sign-off of every level
=======================

``make signoff`` signs off four levels, one after another, each from its own flow:
``base`` (the ``wolin_fau`` level, the plain targets' flow on ``rtl/`` under
``signoff/wolin_fau.toml``), ``grade`` (release 1.3.2), ``bin1060`` (release 1.2.2) and
``dense`` (the derivative), and exits 0 only if every level ends SIGNOFF PASS and every
project check passes. This record holds the wolin_fau level's first layout, at commit
868e9dd, which did not sign off, the causes and the mend, and the whole ``make signoff
SIGNOFF_OPTIONS=--record`` from a clean clone of commit 655c16e, which lays the level out
anew with the mend. Every flow ran at 8 threads.

The wolin_fau level at commit 868e9dd
-------------------------------------

``make base-signoff SIGNOFF_OPTIONS=--record`` in a clean clone of 868e9dd built release
1.1's flow on ``rtl/`` to the GDS of its post-route ECO (about 7 minutes) and signed it
off (36 minutes):

::

    FAIL  electrical   11 of 13 items passed, 1058 s
            fail slew/func/SS: 1 pins over; worst load_slew20192/A 0.3288 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst load_slew20192/A 0.3288 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 1063 s
    FAIL  clocks       11 of 13 items passed, 1911 s
            fail slew/func/TT: 61.414 ps (at most 60), u_arbiter.coefficient_data[138]$_DFF_P_/CLK; 2 of 17949 pins over
            fail slew/shift/TT: 61.414 ps (at most 60), u_arbiter.coefficient_data[138]$_DFF_P_/CLK; 2 of 17949 pins over

Setup was +6.0 ps at SS and hold +2.7 ps at FF, on 73,631 placed standard cells.
Release 1.2's ECO, which the level's checks then ran on this layout, stopped at its clock
stage: after its patch stage rerouted 3,101 nets, extraction found 275 layout faults
(RCX-0577), so ``check-eco-frozen`` and ``test-eco-frozen`` could not run. The four
sign-off items and the two checks stood in ``signoff/pending``.

Causes
~~~~~~

The same flow rebuilt in a work clone of 5de297c gave the same layout and the same
post-route ECO figures (setup +1.5 ps and hold +5.1 ps by the router's extraction).

- Slew at SS. ``load_slew20192`` (BUFx2, at 178.4, 5.9 um) and its driver
  ``load_slew20193`` (BUFx10, at 214.7, 6.2 um) are slew buffers that repair inserted
  before routing, on either side of the Z2 bank ``u_z2_bank2`` along the south edge. Their
  net, 36 um between pins, was routed 317.9 um long, over the bank on M6 and M7 as far as
  y = 122 um, with 55 fF of wire. The router's extraction read 317.6 ps at the buffer's
  input, inside the 320 ps limit but over the repair's aim of 288 ps (the limit less
  ``ECO_SLEW_MARGIN``, 10%); sign-off read 328.8 ps. The router's repair on extracted
  parasitics calls ``repair_design`` only where a pin is over the limit that the session
  holds, so its slew margin never acted below 320 ps and the pin was left.
- Clock-pin slew at TT. The level's flow had no routed clock slew stage, which the
  grade's and the derivative's flows have, and no clock-pin target.

The mend
~~~~~~~~

- The routed clock slew stage (flow variant ``slew``) runs in the level's flow between
  routing and the post-route ECO, with a clock-path target of 94 ps at SS (a tenth of the
  period, ``flow/clock_slew.sdc``, since the level's constraints set no clock-path limit)
  and register and macro clock pins held to sign-off's 60 ps (``ECO_CLOCK_PIN_SLEW``), each
  less the 10% margin.
- The post-route repair holds the Liberty's 320 ps (``ECO_SLEW_LIMIT``) less the margin as
  the session's slew limit while it runs, and 320 ps again after it.

Tried alone on the routed database above, the repair's aim took ``load_slew20192/A`` from
317.6 ps to 94.1 ps by the router's extraction, at setup +1.1 ps and hold +5.1 ps. The
mended flow's stages in the clean run below gave:

::

    ECO clock slew: limit 94.0 ps, target 84.6 ps, 115 clock pins over the target, worst 173.4 ps at u_z2_bank1_u_macro_clock_buffer/A
    ECO clock slew: register and macro clock pins limit 60.0 ps, target 54.0 ps, worst 69.1 ps at u_arbiter.coefficient_data[138]$_DFF_P_/CLK
    ECO clock slew latency clk slow: 17046 registers, min/mean/max 248.7/273.6/338.0 ps before, 239.0/270.8/349.5 ps after, skew 89.3 ps before, 110.5 ps after
    ECO clock slew setup slack slow: -18.0 ps before, -36.7 ps after
    ECO clock slew: 50 buffers added, worst clock slew 173.4 ps before, 82.2 ps after at clkbuf_leaf_1__020943_/A
    ECO clock slew: worst register or macro clock pin 51.5 ps at u_stream_out.head_data[71]$_DFF_P_/CLK
    ECO slew aim: 288.0 ps, the limit of 320 ps less 10%
    ECO cells: 80910 before, 82424 after
    ECO slew violations: 0
    ECO worst setup slack: 7.4 ps
    ECO worst hold slack: 5.1 ps

After the post-route ECO no pin was over 288 ps by the router's extraction (worst
287.7 ps, at ``u_z1_bank3.u_macro/wd_in[93]``). The stage's buffers widen the core clock's
skew at SS from 89.3 to 110.5 ps by the router's extraction (109.0 ps in the clock report
of the final layout); the post-route ECO repaired the setup that this cost.

A first sign-off of this layout in the work clone, with the four rows still in
``signoff/pending``, passed every item of the electrical and clocks checks and failed
only on the rows ("nothing fails under the pending row ...: remove the row"), so the rows
were removed, with those of the two ECO checks, which left the build with release 1.2's
ECO (commit 84fc82a). Its final DEF equals the clean run's byte for byte.

The whole make signoff at commit 655c16e
----------------------------------------

The run cloned commit 655c16e into an empty folder with a copy of the locked files beside
it, so that the lock check compared them, and ran ``make signoff SIGNOFF_OPTIONS=--record``
with an empty home folder, from 00:51 to 04:32 UTC (220 minutes). Each level's sign-off
command and project checks ran as the level's ``X-signoff`` target; the level's report
and its project checks ended as follows, with the verdict step and the shell's time and
exit status at the end (the lines of the run that start with ``===`` or carry a verdict,
each list of project checks shortened to its count; no line reads ``FAILED``):

::

    === level base
    SIGNOFF PASS wolin_fau: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    base: SIGNOFF PASS
    === project checks: 16 checks (the level's SIGNOFF_CHECKS)
    === level grade
    SIGNOFF PASS wolin_fau_1150: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    grade: SIGNOFF PASS
    === project checks: 29 checks (the level's SIGNOFF_CHECKS)
    === level bin1060
    SIGNOFF PASS wolin_fau_eco: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    bin1060: SIGNOFF PASS
    === project checks: 29 checks (the level's SIGNOFF_CHECKS)
    === level dense
    SIGNOFF PASS wolin_fau_dense: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    dense: SIGNOFF PASS
    === project checks: 28 checks (the level's SIGNOFF_CHECKS)
    === verdicts
    base: SIGNOFF PASS
    grade: SIGNOFF PASS
    bin1060: SIGNOFF PASS
    dense: SIGNOFF PASS
    real 220m10.976s
    make signoff exit status: 0

The recorded figures of the grade, release 1.2.2 and the derivative came out equal to
those already in ``runs/signoff.csv``, whose only changed rows are the ``wolin_fau``
level's: setup +27.3 ps at SS (was +6.0), hold +3.0 ps at FF (was +2.7), 35.14 mW (was
34.99), 12,566.6 um² of standard cells (was 12,429.8) and 1.3304e6 um of wire.

The wolin_fau level
~~~~~~~~~~~~~~~~~~~

.. image:: images/routed_wolin_fau_level.png
   :width: 480
   :alt: Routed layout of the wolin_fau level: the macros of release 1.1's floorplan, Z1 banks along the north edge, Z2 banks and the constant table along the south edge, the E banks in the east and the empty keep-out in the north-east corner

The picture was made by ``make base-layout-image`` from the level's final DEF, which the
work clone's build and the clean run's share byte for byte. The flow from synthesis to the
GDS took about 8 minutes and the sign-off command 39 minutes:

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    figures: ... cell_area_um2=12567 wire_length_um=1.3304e+06 power_mw=35.138 period_ns=0.943
      setup_slack_ns=0.027301 hold_slack_ns=0.003039 ...
    SIGNOFF PASS wolin_fau: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The electrical check's worst slew is 295.5 ps at SS (``load_slew21121/A``) against
320 ps, and the clocks check's worst register clock pin 42.9 ps at TT
(``u_stream_out.head_data[71]``) against 60 ps; port registers lie within 22.0 ps of the
``clk`` mean at SS (at most 47.15). Setup is +27.3 ps at SS, +143.0 ps at TT and +204.6 ps
at FF in the functional mode and +701.8 ps in shift; hold +3.0 ps at FF in both modes.
The layout: 75,098 placed standard cells (SLVT 7.5%), utilization 54.1% of the core less
the keep-out, 16 scan chains of 1,121 to 1,122 flip-flops, drop at 1.25 times the
workload's power 12.92 mV VDD and 11.96 mV VSS (limit 19 mV). The clock report passed in
both modes; the level's sign-off constraints set no clock-path limit, and the worst tree
pin is 84.0 ps at SS, under the flow's 94 ps target, with 109.0 ps of skew over the core
registers at SS. Every project check of the level passed, and each test failed on its bad
input. Mutants: 29 of 30 caught, 19 of 20 in control logic.

The grade, release 1.2.2 and the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Their flows and sign-off configurations are as at commit 5b5aaec, but that each flow's
routed clock slew stage now comes from the Makefile (the same commands, with the grade's
empty and the derivative's 60 ps clock-pin target as before). The grade laid out to
74,434 placed standard cells and signed off at setup +12.3 ps and hold +2.6 ps; release
1.2.2, the same layout at 943 ps, at +85.3 ps and +2.6 ps; the derivative laid out to
71,488 placed standard cells and signed off at setup +25.5 ps and hold +1.9 ps. Every
project check of each level passed, and each test failed on its bad input.

Release 1.2's ECO (``eco.mk``) is no longer in the build: it ran neither here nor in CI,
and runs at commit 793d6ca.

CI on commit 655c16e (``bash .ci/run`` in a clean clone, empty home folder): 13 passed,
0 failed in 459 s, ``test-signoff-verdict`` among them.
