Releases 1.2.2 and 1.3.2 and the derivative's later passes
==========================================================

Releases 1.2.2 and 1.3.2 keep the values of a pass through a lite reset that meets a held
start. Since the start-edge mend (run record *Releases 1.2.1 and 1.3.1, the start-edge
mend*), the input queue can hold the start pulse to the passes for up to eight cycles
while a beat taken on or before the start write's edge is written. The cross-term unit,
the fold unit and the commit port copied u1, r and the row base from ``control_regs`` on
that held pulse, and those registers are cleared by the AXI4-Lite reset. A lite reset
that took effect two edges after the write, while an entry chunk beat taken on the
write's edge was still being written, therefore cleared R, U1 and ROW_BASE before the
copy. The pass ran with u1 = 0 and r = 0, and the commit indices lost the row base (row 6
of a window written at ROW_BASE 0x1080 left with index 0x6). The interface's reset table
says that the pass starts with the values from before the reset.

This record covers the mend, its test, the layout runs on the mended RTL, the sign-off of
releases 1.2.2 and 1.3.2 and of the derivative, and the mutant check.

The mend
--------

Each of the three units gains one input, ``start_taken``, driven by the core's own start
pulse from ``control_regs`` (``cross_taken`` for the cross-term unit and the commit port,
``fold_taken`` for the fold unit). The copies of u1, r and the row base, and u1 in the
fold unit's product register, load on that pulse, on edge a + 2 as before the start-edge
mend, and the pass still begins on the pulse that the queue passes on. Nothing reads the
copies in between, because a start write is accepted only while neither pass runs and
both done flags have landed. No register is added. The locked testbench's
``test=start_edges`` ends with both cases, a cross-term and a fold start behind an entry
beat taken on the write's edge with the lite reset taking effect at a + 2.

.. list-table::
   :header-rows: 1

   * - check
     - before the mend (commit 15e16aa)
     - after the mend (commit f9f4c5b)
   * - ``test=start_edges``, the block's RTL in the simulator
     - 20 errors, first the commit index of the cross-term case (0x0000000b seen, 0x0000108b
       expected), then T on ``m_axis``
     - passes, 90,187 cycles, 4 passes
   * - every bench run of the grade's and the derivative's RTL (12 runs each)
     -
     - pass

Layout runs
-----------

Each run is at 8 threads in a checkout of its own. Slack is setup at SS in the functional
mode, by the router's extraction after the closing stages unless sign-off is named.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and flow
     - result
   * - 37b0652
     - the mend; the grade, as for release 1.3.1
     - +10.4 ps (router), 9 ends under 20 ps. Whole sign-off run at 870 ps: SIGNOFF PASS,
       28 passed, every project check passed; setup +8.2 ps at the output stream's tail
       gate enable from ``m_axis_tready``, then the input queue's head gate enables from
       ``s_axis_tvalid`` at +10.7 ps; hold +2.6 ps at FF
   * - the same layout's routed database
     - post-route repair aimed at 20 ps (``GRADE_ROUTED_SETUP_MARGIN``)
     - +12.9 ps (router); sign-off's slack check +12.3 ps, at the input queue's head gates
   * - dd4fc71
     - also one BUFx4f ahead of each of the input queue's eight head gates, tree stage on
     - +17.8 ps (router); sign-off's slack check +16.6 ps, hold +3.3 ps; the whole sign-off
       run failed equiv (``u_stream_in.head_data[29]`` and ``[50]``), with power and ir
       unable to run, and was stopped
   * - b1c85bf
     - the margin of 20 ps without the gate delays, with the port buffers put back after
       the placement repair (2 on the grade), clean build
     - -2.6 ps (router) at the output stream's head gate enable from ``m_axis_tready``;
       the port buffers are put back on the derivative only since commit 7d1c12a
   * - 7d1c12a, and 5b5aaec from a clean build
     - the margin of 20 ps, neither gate delays nor port buffers put back: the layout of
       releases 1.2.2 and 1.3.2. The build at 7d1c12a reran the post-route ECO and the
       closing stages on the clock slew stage's database of the 37b0652 run; the clean build at 5b5aaec wrote the same databases at the tree,
       route and clock slew stages and the same final DEF, byte for byte
     - +12.9 ps (router), 7 ends under 20 ps. Whole sign-off runs: at 870 ps SIGNOFF PASS,
       28 passed, setup +12.3 ps at SS (``s_axis_tvalid`` to the input queue's head gate
       enable of slice 4), hold +2.6 ps at FF; at 943 ps SIGNOFF PASS, 28 passed, setup
       +85.3 ps at SS on the same path, hold +2.6 ps at FF. Every project
       check passed in both
   * - not committed
     - the derivative with the grade's output stream gate slices in its RTL
     - -89.0 ps at the fold adder's sum stage (launch 96 ps after capture), the head gate
       slices from ``m_axis_tready`` at -59.8 ps, 515 ends under 20 ps; dropped
   * - 88d6c4b
     - the mend; the derivative (third full pass; 6 and 8 threads give the same final DEF)
     - +15.5 ps (router), 1 end under 20 ps. Whole sign-off run: SIGNOFF FAIL, 27 passed,
       failed electrical: ``s_axis_tdata[222]`` drove its logic with no buffer. Setup
       +19.0 ps at SS, hold +1.6 ps at FF
   * - 6d06df2
     - the derivative with the port buffers put back after the placement repair (2), fourth
       full pass
     - +17.8 ps (router), 1 end under 20 ps. Whole sign-off run: SIGNOFF FAIL, 27 passed,
       failed clocks: the clock pins of ``u_fold.r[60]``, ``[44]`` and ``[51]`` at 62.1 ps
       at TT against 60 ps (72.8 ps at SS). Setup +26.2 ps at SS, hold +1.0 ps at FF; every
       project check passed
   * - 5b5aaec, clean build
     - the routed clock slew stage holds register clock pins to 60 ps at SS
       (``ECO_CLOCK_PIN_SLEW``), fifth full pass; the layout of record
     - 24 clock slew buffers (20 before), +17.3 ps (router), 1 end under 20 ps. Whole
       sign-off run: SIGNOFF PASS, 28 passed, every project check passed. Setup +25.5 ps
       at SS (``u_fold.stage2_e`` to the fold adder's ``direct_low[115]``), hold +1.9 ps at
       FF, worst register clock pin 45.3 ps at TT. The same stages run on the fourth pass's
       database in its own checkout gave the same final DEF, byte for byte

On the grade's first layout the router's extraction read the output stream's tail gate
4.6 ps better than sign-off, against the 3.5 ps that the closing stages allow for, so
their 20 ps target did not hold the grade's aim of +10 ps. The post-route repair had aimed
at zero, and the closing stages' swaps found every cell on the port-to-gate paths SLVT
already; aimed at 20 ps, the repair took the routed setup from -7.9 to +14.1 ps in one
round. The input queue's head gates are clocked about 130 ps before the mean clock arrival,
from which the budget of ``s_axis_tvalid`` counts, so one buffer ahead of each gate bought
another 4 ps, but the layout with those buffers lost two cones of logic in the router's
repair at the tree stage (below), and the grade went back to the tree stage without them.

The derivative's second pass had missed setup by 6.9 ps at the output stream's head gate
enable. Its third pass, on the mended RTL with no other change, met setup with +19.0 ps,
and the output stream's gate enables were no longer among its worst ends. The placement
decides that path: the same structure read +7.3 and -6.9 ps on the first two passes. The
grade's gate slices, tried in the derivative's RTL, gave a worse layout and were dropped.
The third pass failed only on one input port without a buffer: the setup repair after
placement had rebuilt the port's cone of logic across the buffer, which the flow marks but
the rebuild ignored. That repair step puts back a buffer on every input port left without
one (commit 6d06df2). On the grade it put back two, and the clean build of b1c85bf then
ended 2.6 ps short at the output stream's head gate, so since commit 7d1c12a only the
derivative takes the step (``PORT_BUFFERS_AFTER_REPAIR``); the grade's layout of record
has a buffer at every port, which sign-off's electrical check confirms.

The fourth pass failed sign-off's clocks check on three register clock pins at 62.1 ps at
TT. The routed clock slew stage had held every clock pin to the constraints' 94 ps limit
at SS, less its 10% margin, and no more; sign-off's limit of 60 ps at TT on register clock
pins is tighter for a pin whose slow-corner slew lies between about 70 and 85 ps. The
stage now also holds register and macro clock pins to ``ECO_CLOCK_PIN_SLEW`` at SS, less
the same margin (54 ps for the derivative's 60 ps); a pin's slew at TT is below its slew at
SS, so this bounds it at TT. On the fifth pass the stage found the three fold registers at
73.3 ps and added 24 buffers in three rounds instead of 20, and the worst register clock
pin came to 45.3 ps at TT.

The grade's setup against release 1.3.1
---------------------------------------

Release 1.3.1 stated +13.4 ps at SS; release 1.3.2 signs off at +12.3 ps, above the
grade's aim of +10 ps but 1.1 ps below that figure. Three attempts on the mended RTL
missed it:

1. The flow as for release 1.3.1 (37b0652): +8.2 ps at sign-off. The post-route repair
   aimed at zero, and the closing stages could not swap the port-to-gate paths further.
2. The post-route repair aimed at 20 ps (dd4fc71 and later): +12.3 ps, the layout of
   record. The worst ends are the input queue's head gate enables from ``s_axis_tvalid``;
   their cells are SLVT, and the gates are clocked about 130 ps before the clk mean from
   which the port's budget counts.
3. One BUFx4f ahead of each head gate's clock (dd4fc71): +16.6 ps in sign-off's slack
   check, but the router's repair at the tree stage changed two cones of logic on that
   layout (below), so it cannot be released.

Putting back the port buffers (b1c85bf) lost 2.6 ps instead. What limits the figure is the
early clock of the input queue's head gates: a delay on their clock branch that does not
pass through the tree stage's repair, for example one placed by an ECO on the routed
database, is the next step, and it is not taken here.

The router's repair at the tree stage
-------------------------------------

The sign-off run of dd4fc71 found ``u_stream_in.head_data[29]`` and ``[50]`` with other next
states than the synthesized netlist, and the write data of bits 29 and 50 different at
every Z1, Z2 and E bank. The equivalence checker, given the netlist of each stage's
database, finds the tree stage's (4_1_cts) and the post-route ECO's both not equivalent,
so the repair at the tree stage, which rebuilds cones of logic, changed the function, as
on the layout of design review row 55. The run before it, with the same placement and no
gate delays, passed every check. No step of the flow compares a netlist after the tree
stage with the RTL, so the fault shows only at sign-off.

Sign-off runs
-------------

Each run is ``make X-signoff SIGNOFF_OPTIONS=--record`` at 4 threads, which runs the flow
(up to date), the sign-off command and the project's checks; the recorded figures are in
``runs/signoff.csv``. Excerpts:

.. code-block:: text

   release 1.3.2, make grade-signoff at 7d1c12a (72 min with the project checks)
   PASS  slack        36 of 36 items passed
     setup/func/SS  0.012283 ns, s_axis_tvalid to u_stream_in.gen_gate_slice[4].u_head_gate.u_icg/ENA
     hold/func/FF   0.002634 ns, u_dispatch.issue_a[15]$_DFF_P_/QN to gen_lane[0].u_lane.entry0_a[15]$_DFF_P_/D
   PASS  clocks       13 of 13 items passed
     port_skew/func/SS/clk 0.023119 ns (at most 0.0435); slew/func/TT 40.087 ps (at most 60)
   PASS  power        37.78 mW on the run test=workload, mode func, corner TT
   SIGNOFF PASS wolin_fau_1150: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   release 1.2.2, make bin1060-signoff on the clean build at 5b5aaec (83 min with the project checks)
   PASS  slack        36 of 36 items passed
     setup/func/SS  0.085283 ns, s_axis_tvalid to u_stream_in.gen_gate_slice[4].u_head_gate.u_icg/ENA
     hold/func/FF   0.002634 ns, u_dispatch.issue_a[15]$_DFF_P_/QN to gen_lane[0].u_lane.entry0_a[15]$_DFF_P_/D
   PASS  clocks       13 of 13 items passed
     port_skew/func/SS/clk 0.023119 ns (at most 0.04715); slew/func/TT 40.087 ps (at most 60)
   PASS  power        34.84 mW on the run test=workload, mode func, corner TT
   SIGNOFF PASS wolin_fau_eco: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record


   the derivative's fifth full pass, make dense-signoff on a clean build at 5b5aaec (73 min with the project checks)
   PASS  slack        36 of 36 items passed
     setup/func/SS  0.025541 ns, u_fold.stage2_e$_DFF_P_/QN to u_fold.u_adder.direct_low[115]$_DFF_P_/D
     hold/func/FF   0.001899 ns, u_accumulator.u_adder.result[26]$_DFF_P_/QN to u_accumulator.gen_slot[1].gen_sum[5].gen_register.value[26]$_SDFF_PP0_/D
   PASS  clocks       13 of 13 items passed
     port_skew/func/SS/clk 0.039849 ns (at most 0.04715); slew/func/TT 45.26 ps (at most 60), u_fold.r[46]$_DFF_P_/CLK
   PASS  power        26.24 mW on the run test=workload, mode func, corner TT
   SIGNOFF PASS wolin_fau_dense: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   lockstep: 866765 cycles compared, 18180 products, 11 cross-term and 27 fold passes, 0 held stream writes
   lockstep: the derivative runs cycle for cycle as release 1.2 at every output

In each run every project check passed and each test-* target failed on its bad input as
it must. The drop at 1.25 times the workload's power is 12.68 mV on VDD and 14.35 mV on
VSS for release 1.3.2, 11.70 and 13.23 mV for release 1.2.2 and 15.01 and 16.48 mV for the
derivative, against 19 mV, with the
SRAM power of the specification's estimate.

Mutant check
------------

Release 1.3.2's draw catches 27 of 30 mutants, and 19 of 20 in control logic, as release
1.3.1's; its four survivors are the same four (``held_data[15]`` inverted, ``write_word[2]``
stuck at 1 in the U1 write enable, one group-propagate net of lane 1's prefix adder stuck
at 0, and the cross-term start request's core-reset term stuck at 0). The derivative's
draw catches 28 of 30, and 18 of 20 in control logic; its survivors are the first two of
those, the core-reset term, and the input queue's ready prediction for T beats inverted,
which no project test catches.

Reproducing
-----------

In a clean checkout of commit 5b5aaec, with ``build`` empty:

.. code-block:: sh

   make grade-signoff FLOW_THREADS=8 SIGNOFF_OPTIONS=--record    # release 1.3.2
   make bin1060-signoff SIGNOFF_OPTIONS=--record                  # release 1.2.2, same build
   make dense-signoff FLOW_THREADS=8 SIGNOFF_OPTIONS=--record    # the derivative

The flow runs at 8 threads; the same thread count gives the same databases.

Open
----

- Release 1.3.2's setup at SS, +12.3 ps, lies 1.1 ps below release 1.3.1's +13.4 ps;
  three attempts missed it (above), and a routed-database delay on the input queue's head
  gate clocks is not tried.
- Release 1.2.2's setup at SS, +85.3 ps, lies 1.1 ps below release 1.2.1's +86.4 ps on the
  same path, and its hold at FF, +2.6 ps on both releases, below their +3.1 ps.
- Releases 1.2.2 and 1.3.2 and the derivative were signed off with ``--record`` runs;
  ``signoff run --release`` has not been run on them.
- The router's repair at the tree stage changed the function on two layouts (design review
  rows 55 and 57). No flow step compares a netlist after the tree stage with the RTL, so
  only sign-off's equivalence checks catch it, and the cause in the router is not known.
- The derivative's hold at FF is +1.9 ps, below its earlier passes' +2.4 and +3.5 ps.
- The cross-term start request's core-reset term stuck at 0 survives in every draw and
  changes no outcome that a bench can see; the derivative's T-beat ready-prediction
  mutant has no test that catches it.
- The grade's layout of record was signed off from a build that reran its last stages on
  an earlier run's database; the clean build at 5b5aaec matches it byte for byte, but the
  sign-off command did not run on that clean build for release 1.3.2.
