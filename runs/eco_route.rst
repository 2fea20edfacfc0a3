Post-route ECO and the whole sign-off run
=========================================

The first routed layout (run record *First routed layout and the first whole sign-off
run*) missed the 320 ps slew limit on 30 pins at SS
once its wires were extracted, and one input port, ``commit_ready``, met logic with no
buffer between. The flow gained three changes and a scripted ECO stage, and the whole
sign-off run on the result passed every check. The layout is that of commit 06d894e
(RTL of fcdf469), built with 8 threads.

Changes to the flow
-------------------

.. list-table::
   :header-rows: 1

   * - change
     - cause
     - effect
   * - repair keeps 20% of each slew and capacitance limit in hand (``SLEW_MARGIN``,
       ``CAP_MARGIN``)
     - the repairs before routing time estimated wires; extracted, 30 pins were up to
       40% over the limit
     - not measured alone: the ECO began with 63 pins at or over its own limits (10%
       in hand) and ended with none
   * - port buffers marked dont_touch from global placement on, missing input buffers
       put back there, and freed for resizing in the repair after global routing
     - the timing-driven placement took out the buffers of ``commit_ready`` and
       ``m_axis_tready``, and timing repair later removes buffers that do not help it;
       the buffers at output ports could not be resized and drove long wires to the pins
     - a buffer or an inverter at every switching port; the slowest output buffers are
       resized
   * - the scan reorder frees the old ``scan_out`` buffers before it removes them
     - it stopped on a dont_touch buffer once port buffers were kept from placement on
     - none beyond the fix
   * - post-route ECO (``make eco``, ``flow/route_eco.tcl``), a flow variant of its own
       that starts from the routed database before fill
     - nothing repaired the layout on extracted wires
     - see below

The ECO loads ``5_2_route.odb``, frees the port buffers for resizing, and repairs slew,
capacitance, setup and hold on extracted parasitics in rounds: each round buffers and
resizes, routes the touched nets again and extracts again, and a round that loses is
taken back. It then checks that every port keeps its buffer, writes the database, and
the flow's fill cells, metal fill, final report and GDS merge follow in the same
variant. From the log of the ECO (``build/flow/logs/asap7/wolin_fau/eco/5_2_eco.log``),
by the router's own extraction::

    [INFO RCX-0910] Routed: setup slack -69.894, total -198.947, hold slack 7.806, pins at or over limits 63.
    [INFO RCX-0911] Round 2 kept: setup slack 5.217, total 0.000, hold slack 7.806, pins at or over limits 43.
    [INFO RCX-0911] Round 6 kept: setup slack 5.217, total 0.000, hold slack 7.806, pins at or over limits 0.
    ECO port buffers: 932 before, 932 after
    ECO cells: 84174 before, 84226 after
    ECO slew violations: 0
    ECO capacitance violations: 0

The last detailed route of the ECO ended with no violation. The stage took about three
minutes, and the flow from the floorplan to the GDS about 14 minutes.

An earlier trial of the same flow without the two put-back input buffers (and otherwise
equal) was judged by the sign-off command's slack and electrical checks alone: slack
passed at +8.3 ps setup and +7.7 ps hold, every slew and capacitance limit was met, and
the port-buffer item failed on ``commit_ready`` and ``m_axis_tready``. That led to the
put-back buffers.

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - global route
     - 2,975 tracks over the adjusted capacity on 2,245 gcell edges, all with free tracks
       left, after the repair
     - ``5_1_grt.log``
   * - detailed route
     - 0 violations, in the base route and after the ECO
     - ``5_2_route.log``, ``5_2_eco.log``
   * - utilization over the core less the keep-out
     - 54.1% (12,822 um2 of cells and taps, 18,522 um2 of macros)
     - ``make check-floorplan``
   * - placed standard cells, SLVT share
     - 76,900, 9.1%
     - ``make cell-report``
   * - hold buffers
     - 4,187 after the tree, 3,271 after global routing
     - ``4_1_cts.log``, ``5_1_grt.log``
   * - clk insertion at SS, min / mean / max, skew
     - 143.5 / 176.8 / 197.7 ps, 54.3 ps; SRAM clock pins 87.3 to 143.0 ps
     - ``make clock-report``
   * - clk insertion at FF
     - 82.8 / 103.6 / 115.5 ps, 32.7 ps; SRAM clock pins 49.8 to 82.4 ps
     - ``make clock-report``
   * - lite_clk insertion at SS and FF, mean
     - 164.5 ps and 97.5 ps, 12.3 ps and 6.1 ps ahead of clk
     - ``make clock-report``
   * - worst clock-pin slew, SS
     - 45.3 ps
     - ``make clock-report``
   * - scan shift of the final netlist
     - 16 chains of 1,121 to 1,122 flip-flops pass
     - ``make scan-shift``
   * - drop at 1.25 times the workload's power
     - 11.60 mV on VDD at (68.96, 123.39) um, 13.32 mV on VSS at (16.62, 23.09) um,
       against 19 mV (estimates, through the SRAM power assumption)
     - ``make ir-report``

The delay chain ahead of the lite clock mux has two stages in this layout and brings
lite_clk to the mux 5.5 ps before clk at SS by the tree builder's estimate; after
routing the lite registers are clocked 12.3 ps before the mean of the core registers.
That is inside the core tree's own spread of 54 ps, so paths between the two domains see
no more skew than paths within one, and the sign-off clocks and slack checks pass, but
it is wider than the 1 ps of the first routed layout.

.. image:: images/routed_06d894e.png
   :width: 600
   :alt: The routed layout of commit 06d894e after the ECO

Sign-off
--------

``make signoff SIGNOFF_OPTIONS=--record`` on commit 06d894e: the flow was up to date,
the sign-off command ran in both modes at SS, TT and FF with extracted parasitics, and
the project's own checks followed. Every check of the command passed. Seven printed
FAIL only because signoff/pending still held rows for routing, clocks, electrical, sdc,
constrained, exceptions and record, which nothing failed under; those rows are removed
(commit af583a3), and the figures are in runs/signoff.csv. Excerpt::

    PASS  size         2 of 2 items passed, 78 s
    PASS  structure    7 of 7 items passed, 86 s
    PASS  design       14 of 14 items passed, 87 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 238 s
    PASS  bench        14 of 14 items passed, 283 s
    PASS  equiv        6 of 6 items passed, 292 s
    PASS  crossings    6 of 6 items passed, 330 s
    PASS  coverage     3 of 3 items passed, 403 s
    PASS  rtl          6 of 6 items passed, 684 s
    PASS  lvs          7 of 7 items passed, 825 s
    PASS  grid         7 of 7 items passed, 853 s
    PASS  gatesim      20 of 20 items passed, 1296 s
    PASS  macros       11 of 11 items passed, 1450 s
    PASS  parasitics   3 of 3 items passed, 1480 s
    FAIL  electrical   13 of 14 items passed, 1480 s
            fail pending/*: nothing fails under the pending row wolin_fau:electrical: remove the row
    PASS  slack        36 of 36 items passed, 1485 s
    PASS  corners      11 of 11 items passed, 1485 s
    PASS  power        4 of 4 items passed, 1591 s
    PASS  ir           2 of 2 items passed, 2028 s
    PASS  drc          3 of 3 items passed, 2602 s
    PASS  mutants      2 of 2 items passed, 2610 s
    FAIL  exceptions   3 of 4 items passed, 3223 s
    FAIL  clocks       13 of 14 items passed, 3224 s
    FAIL  constrained  19 of 20 items passed, 3224 s
    FAIL  sdc          23 of 24 items passed, 3226 s
    FAIL  routing      6 of 7 items passed, 3806 s
    PASS  goals        1 of 1 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
            note: 16 figures were written to runs/signoff.csv, not compared

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack, func: SS / TT / FF
     - +12.8 / +143.6 / +204.3 ps
   * - worst hold slack, func: SS / TT / FF
     - +17.6 / +13.1 / +7.6 ps
   * - worst setup slack, shift: SS / TT / FF
     - +531.2 / +660.7 / +719.4 ps
   * - worst hold slack, shift: SS / TT / FF
     - +17.6 / +13.1 / +7.6 ps
   * - clock latency (SS), skew, port skew, clock-pin slew at TT
     - 283.6 ps, 52.2 ps, 32.5 ps, 34.3 ps
   * - power at TT over the workload's busy window
     - 40.9 mW: 16.5 mW of standard cells (4.5 mW of it clock) and 24.4 mW of SRAM
       power by the specification's estimate
   * - static drop at that power, worst rail
     - 10.66 mV (1.52%), an estimate
   * - wire length, vias
     - 1,346,741 um, 1,034,046
   * - router violations, drc violations
     - 0, 0 (the deck ran on 131 of 651 windows)
   * - lines, branches, mutants caught
     - 100%, 99.4%, 86.7% (control mutants 95%)

The run took 63 minutes at ``-j 8``. The project's own checks after it (floorplan, cells,
scan shift, clock report, drop report, the simulator's runs) all passed.

Confirming run
--------------

``make signoff`` on commit af583a3, with the pending rows removed and the figures of
runs/signoff.csv in place, judged the same layout again. Every check passed, the figures
came out equal to the recorded ones, and the verdict is SIGNOFF PASS::

    PASS  electrical   13 of 13 items passed, 1622 s
    PASS  slack        36 of 36 items passed, 1634 s
    PASS  exceptions   3 of 3 items passed, 3387 s
    PASS  clocks       13 of 13 items passed, 3389 s
    PASS  constrained  19 of 19 items passed, 3389 s
    PASS  sdc          23 of 23 items passed, 3391 s
    PASS  routing      6 of 6 items passed, 3858 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS wolin_fau: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The checks that are not applicable have nothing to judge here: no view is frozen or
rebuilt, the kit has no antenna rules, no macro is a hardened block, and no
project-specific fault is listed. The project's own checks after the run passed again.

Bench additions after the runs
------------------------------

The mutant check of both runs left four survivors in the whole draw and one in control
logic. Commit eb69412 adds ``test=corners`` and widens the ``test=reset_core`` sweep, with
no change to the RTL or the layout. Each new check was seen to fail with its mutation
applied by hand to a copy of the RTL, and to pass without it. The sign-off command's
bench, coverage and mutant checks were then run alone on that bench (in a clone of
af583a3 with the change applied)::

    PASS  bench        15 of 15 items passed, 234 s
    PASS  coverage     3 of 3 items passed, 293 s
    PASS  mutants      2 of 2 items passed, 759 s
          all: 29 of 30 caught (96.7 %); control: 19 of 20 caught (95 %), 1 set aside

.. list-table::
   :header-rows: 1

   * - mutant
     - before
     - after
   * - lane chaining condition (``chain_now``)
     - survived
     - caught by ``test=corners``: the result leaves 92 cycles after the lane's last one, not 88
   * - one propagate term of the cross-term adder's prefix tree
     - survived
     - caught by ``test=corners``: the long borrow run gives a wrong T
   * - E-bank hazard stage of the fold unit
     - survived
     - caught by ``test=corners``: an early ``tlast`` on T updates E row 0 twice back to back
   * - inverted clock at one accumulator sum's clock gate
     - survived
     - survives: the register loads the same value half a cycle early, which no port shows
   * - core-reset term of the start request
     - survived
     - survives: only an ``rst_n`` pulse shorter than its 4-cycle minimum shows it

The whole sign-off run was not repeated for the bench change. gatesim, which runs every
bench run again on the synthesized and the final netlist, passed on eb69412 with the
bench and the workload's figures unchanged, and the simulator's runs (``make sim``),
``test=corners`` among them, passed too. The power check takes its activity from
``test=workload``, which the change leaves as it was::

    PASS  bench        15 of 15 items passed, 246 s
    PASS  gatesim      22 of 22 items passed, 658 s
    figures: bench_product_cycles=44.8 bench_busy_start_ns=977 bench_busy_end_ns=1.3852e+05
