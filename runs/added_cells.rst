Cells added by the flow in release 1.0
======================================

Release 1.0 (commit 36d259e, the layout of commit a041dd3) holds 72,734 placed standard
cells, and the flow added 13,662 of them to the synthesized netlist (see *Placed cells
by origin* in the specification). This record finds, for each class of added cell, the
stage that inserted it, the nets it sits on and the reason, with lines from the stage
logs, and names the setting behind each class and what a change to it could save. The
flow was not changed. The figures come from the kept build of release 1.0, its stage
databases, logs and sign-off reports, and the levers were measured by replaying
placement and the tree in scratch sessions.

A cell's name is kept from the stage that inserts it, so the first stage database that
holds a name is the stage that inserted it. The databases were written to DEF by the
router and compared name by name. A cell inserted and removed within one stage is not
seen, so the inserted counts below are those present at the end of each stage.

Inserted cells by stage
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 24 22 12 10 10 22

   * - stage and step
     - purpose
     - class
     - inserted
     - in the final layout
     - setting behind it
   * - 3_1, scan stitch
     - scan chain outputs
     - ``scan_out_buffer*``
     - 16
     - 0, replaced at the reorder
     - ``SCAN_CHAINS`` = 16
   * - 3_3, port buffering
     - a buffer at every switching port
     - ``input*``, ``output*``, ``port_buffer_*``
     - 932
     - 917
     - sign-off rule, ``flow/port_buffers.tcl``
   * - 3_3, repair passes of the timing-driven global placement
     - buffering of long and high-fanout nets for slew, load and timing, under ideal
       clocks
     - ``rebuffer*``
     - 7,266
     - 3,938
     - ``GPL_TIMING_DRIVEN`` = 1, keep-resize overflow at its default of 1
   * - 3_4, ``repair_design``
     - slew (351 pins) and capacitance (2)
     - ``load_slew*``
     - 161
     - 83
     - ``SLEW_MARGIN``, ``CAP_MARGIN`` = 20
   * - 3_5, ``repair_timing -setup`` in ``flow/repair.tcl``
     - setup, one end at −0.47 ps
     - ``rebuffer*``, ``remap*``, ``hold*``
     - 1,313, 624, 19
     - 819, 497, 13
     - ``TNS_END_PERCENT`` = 100, the repair's sizing of all cells
   * - 4_1, tree builder and ``flow/cts_finish.tcl``
     - clock tree, SRAM clock buffers, lite clock delay chain
     - ``clkbuf_*``, ``*_clock_buffer``, ``lite_clock_delay*``
     - 1,224
     - 1,224
     - ``CTS_ARGS``, ``CTS_TOOL_ARGS``, ``SRAM_CLOCK_*``, ``LITE_CLOCK_*``
   * - 4_1, scan reorder
     - scan outputs after the reorder by clock leaf
     - ``scan_out_reordered*``
     - 16
     - 16
     - ``SCAN_CHAINS`` = 16
   * - 4_1, ``repair_timing`` in ``flow/cts_finish.tcl``
     - setup on propagated clocks (282 ends, worst −364.6 ps), hold (2,125 ends)
     - ``rebuffer*``, ``remap*``, ``hold*``
     - 1,529, 345, 2,156
     - 1,448, 317, 2,156
     - ``HOLD_SLACK_MARGIN`` = 5, ``HOLD_REPAIR_ARGS``, the hold uncertainty of
       ``constraints/flow.sdc``
   * - 5_1, ``repair_design`` in ``flow/global_route_repair.tcl``
     - slew (615 pins) and capacitance (46) on global routes
     - ``load_slew*``, ``wire*``
     - 467, of which 419 stayed to the end of the stage
     - 419
     - ``SLEW_MARGIN``, ``CAP_MARGIN`` = 20
   * - 5_1, ``repair_timing`` in ``flow/global_route_repair.tcl``
     - setup on global routes (163 ends, worst −138.0 ps), hold (273 ends)
     - ``rebuffer*``, ``load_slew*``, ``remap*``, ``hold*``
     - 1,256, 136, 69, 307
     - 1,256, 136, 69, 307
     - as at 4_1
   * - post-route ECO, ``tools/routed_repair.tcl``
     - hold on extracted wires (36 ends, then 1)
     - ``hold*``
     - 44
     - 44
     - ``HOLD_SLACK_MARGIN`` = 5
   * - all
     -
     -
     - 17,832
     - 13,659
     -

The 13,659 cells and the 3 tie cells of the floorplan make the 13,662. The 65 clock gates
and the lite clock mux come from synthesis, so the 1,291 clock cells of the
specification are the 1,224 above and these 67. The ``load_slew*`` cells of 5_1 are told
apart by their serial numbers, which run through the whole flow: ``repair_design``
numbered 18278 to 18744 (467 cells, its own count), and ``repair_timing`` came after.

Rebuffer, load_slew and remap cells
-----------------------------------

**Placement (3_3), 3,938 kept.** Over half of the rebuffer cells of the final layout come
from global placement, not from a repair step. Timing-driven placement runs two repair
passes of its own while the cells are still spreading, and keeps what they insert:

.. code-block:: text

   [INFO RSZ-0026] Removed 116 buffers.
   [INFO RSZ-0027] Inserted 344 BUFx3_ASAP7_75t_SL input buffers.
   [INFO RSZ-0028] Inserted 609 BUFx3_ASAP7_75t_SL output buffers.
   [INFO GPL-0107] Timing-driven: repair_design delta area: 591.336 um^2 (+5.28%)
   [INFO GPL-0107] Timing-driven: repair_design delta area: -20.397 um^2 (-0.17%)
   [INFO GPL-1013] Total timing-driven delta area: 570.94 (+5.09%)

The first pass ran at an overflow of 0.32, long before the cells had spread (the
placement ends at 0.10), so it buffered against wire lengths that later changed. The kept
cells sit on 1,582 nets. 1,330 of them are on nets of over 64 ends, mostly register
outputs that fan out across a unit (``u_stream_in.tail_valid``, 732 ends over 307 um;
``u_cross_term.select_subtract``, 562 ends; ``u_walker.operand_step``, 473 ends), 50 of
them on ``scan_en``. At the median a kept cell buffers a net of 14 ends and 197 um
half-perimeter, and 1,670 of them sit behind x1 flip-flops (SDFHx1). The cells are mostly
INVx1 to INVx3 and BUFx2 to BUFx3.

**Repair after detailed placement (3_5), 819 kept.** ``flow/repair.tcl`` asks for setup
repair of all failing ends. One end failed, by half a picosecond, and the repair still
reworked the whole netlist:

.. code-block:: text

   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   [INFO RSZ-0059] Removed 1850 buffers.
   [INFO RSZ-0040] Inserted 1328 buffers.
   [INFO RSZ-0051] Resized 18981 instances: 5613 up, 0 up match, 4286 down, 9082 VT

The router's log states that before detailed routing it sizes all cells together, for
slack and area, whichever ends fail, so most of these changes fall on paths that met.
It also rebuilt 333 cones of logic.

It removed 1,808 of the placement's rebuffer cells and 35 load_slew cells, and inserted
1,313 rebuffer cells, 312 of the kept ones in the ``scan_en`` buffer tree. The 333 rebuilt
cones are the 624 ``remap*`` cells.

**Repair after the tree (4_1), 1,448 kept.** With propagated clocks the scan outputs and
the clock gate enables failed first (worst −364.6 ps at ``scan_out[15]``). The repair
removed 2,061 buffers, inserted 1,852 and resized 37,616 cells, again most of them on
paths that met. 376 of the kept cells are HB1xp67 delay cells, which
``flow/cts_finish.tcl`` frees for the hold repair ahead of this step, so the setup repair
uses them as small buffers too. 210 are in the ``scan_en`` tree.

**Repair after global routing (5_1), 1,256 rebuffer, 549 load_slew and 6 wire cells.**
On global-route parasitics the layout read −665.3 ps before repair. ``repair_design``
inserted 467 buffers for 615 slew and 46 capacitance violations. The kept load_slew
cells of 5_1 buffer 2 ends over 90 um half-perimeter at the median: long two-pin wires
that the 20% margins count as over the limit. ``repair_timing`` then took 163 failing
ends to +9.2 ps with 1,403 buffers, 134 of them on the one net
``u_cross_term.select_subtract`` (562 ends).

**Electrical repair (load_slew, 632 kept).** 83 from 3_4 and 549 from 5_1, all from
``repair_design`` but for 136 that ``repair_timing`` inserted at 5_1. The 20% slew and
capacitance margins (``SLEW_MARGIN``, ``CAP_MARGIN``) were set because the first routed
layout had 30 pins up to 40% over the limit once extracted. The post-route ECO keeps 10%
and found no pin at or over its limits on extracted wires, so it added no buffer for
them.

**Remap (883 kept).** These are cones of logic that setup repair rebuilt (333 cones at
3_5, 262 at 4_1, 39 at 5_1). They replace synthesized cells, 909 of which are gone from
the final layout, so they add about nothing to the count.

Setup slack through the kept buffers now, func mode at SS on the sign-off extraction:

.. list-table::
   :header-rows: 1

   * - inserted at
     - class
     - kept
     - untimed (``scan_en``)
     - median slack (ps)
     - over 100 ps
     - over 200 ps
     - power at TT (uW)
   * - 3_3
     - rebuffer
     - 3,938
     - 50
     - 246.3
     - 3,765
     - 2,524
     - 494.4
   * - 3_4
     - load_slew
     - 83
     - 5
     - 264.1
     - 77
     - 52
     - 5.3
   * - 3_5
     - rebuffer
     - 819
     - 312
     - 222.4
     - 493
     - 319
     - 34.8
   * - 4_1
     - rebuffer
     - 1,448
     - 210
     - 232.4
     - 1,186
     - 756
     - 141.2
   * - 5_1
     - rebuffer
     - 1,256
     - 0
     - 184.7
     - 1,080
     - 554
     - 44.3
   * - 5_1
     - load_slew, wire
     - 555
     - 1
     - 209.7 (load_slew)
     - 551
     - 314
     - 33.6

The worst setup slack of the layout is +30.3 ps, and 7,152 of the 8,099 rebuffer,
load_slew and wire cells sit only on paths with over 100 ps of slack. The slack is that of
the worst path through the buffer's output with the buffer in place. It does not show
whether the driver alone would meet its slew limit, which the replay below answers for
the placement's buffers.

To see what the placement's buffers do, global placement, the placement repair and the
setup repair after detailed placement were replayed from the pin placement's database
in a scratch session, once with the placer's defaults and once with its repair passes
off (``-keep_resize_below_overflow 0``). The default run reproduces the flow: 7,266
rebuffer cells after global placement, 161 from the placement repair, and 67,834 standard
cells at the end against the flow's 67,828.

.. list-table::
   :header-rows: 1

   * - replay to the end of 3_5
     - placer's repair passes kept
     - placer's repair passes off
   * - rebuffer cells after global placement
     - 7,266
     - 0
   * - placement repair, violations found
     - 351 slew, 2 capacitance
     - 1,625 slew, 511 capacitance
   * - placement repair, buffers inserted
     - 161
     - 3,501 on 1,032 nets
   * - setup repair, ends failing at its start
     - 8 (1 in the flow)
     - 1,341
   * - setup repair, buffers removed and inserted
     - 1,345 and 1,147
     - 1,002 and 2,839
   * - worst setup slack after it, ideal clocks (ps)
     - +57.5
     - +48.6
   * - rebuffer and load_slew cells at the end
     - 7,147
     - 5,316
   * - standard cells at the end
     - 67,834
     - 66,478

So most of the placer's buffers do the work of the electrical repair, which would
otherwise have to buffer 1,032 nets against the slew and capacitance limits. The rest
serve timing under ideal clocks, which the setup repair after detailed placement also
gives: with the passes off it inserts 2,839 buffers and ends 9 ps worse. With the passes
off the layout reaches the tree stage with 1,356 fewer cells. The later stages were not
replayed, so the saving in the final layout is not known.

The same two replays with 10% slew and capacitance margins in place of 20% ended at
68,416 cells with the placer's passes and 66,380 without, so the margins saved nothing
at placement. The placement repair inserted 164 and 3,583 buffers, about as many as with
20%. The two runs with the placer's passes also show how far the setup repair moves the
count on a small change: 3 more buffers from the placement repair ended 582 cells
apart. Read the replay's savings to within several hundred cells.


Hold buffers
------------

The tree stage inserted 2,156 of the 2,520 hold buffers, global routing 307, the
post-route ECO 44 and placement 13. The tree stage repairs on placement estimates with
propagated clocks at the fast corner, against ``constraints/flow.sdc`` and a margin of
5 ps (``HOLD_SLACK_MARGIN``), and adds buffers only at ends that miss it:

.. code-block:: text

   [INFO RSZ-0046] Found 2125 endpoints with hold violations.
           0 |       0 |       0 |  ... | -42.781 | -13706.015 | u_control.u_prime_register\[248\]$_SDFFE_PP0P_/SI
       final |       1 |    2156 |  ... |   5.036 |      0.000 | gen_lane\[0\].u_lane.entry1_b\[101\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 2156 hold buffers.

Timed again on the tree stage's own database and estimates, 2,101 of the 2,156 have less
than 5 ps of hold slack once their own delay is taken off (1,401 less than 0), so the
repair did what it was asked. On the final layout, timed at FF on the sign-off
extraction in func and in shift mode, 797 of them have at least 5 ps left without their
delay in every mode that times them. The same test finds 964 spare buffers over the
whole layout (13 of placement, 797 of the tree stage, 150 of global routing, 4 of the
ECO), against the 962 of the closure report.

For every fourth hold buffer of the tree stage the worst path through it was traced at
both points. 192 of the spare ones end at the same pin at both, and the change of their
slack without the buffer splits as follows (ps, median with the 10% and 90% points):

.. list-table::
   :header-rows: 1

   * - term
     - across clk and lite_clk (158)
     - within one clock (34)
   * - slack without the buffer, tree stage
     - −2.7 (−12.8 to 4.5)
     - 3.5 (1.7 to 5.6)
   * - slack without the buffer, final
     - 18.1 (11.0 to 29.7)
     - 7.6 (5.3 to 14.6)
   * - hold requirement lower
     - 19.9 (19.7 to 20.3)
     - 0.0
   * - capture clock earlier
     - 3.9 (0.4 to 6.4)
     - 2.2 (−1.0 to 6.1)
   * - launch and clock-to-output later
     - −1.0 (−3.3 to 1.9)
     - 1.7 (−0.9 to 3.6)
   * - data wires and cells slower
     - 0.5 (−0.2 to 1.9)
     - 0.1 (−0.3 to 5.8)

The first cause is the hold uncertainty, not an estimate. ``constraints/flow.sdc`` holds
the paths between ``clk`` and the AXI4-Lite domain to 28 ps of hold uncertainty, 20 ps
more than the sign-off modes, so that the chip may deliver the two clocks about 20 ps
apart. Sign-off's constraints do not ask for it, so these buffers look spare to a test
against them, but they are there on purpose. Of the 158, 121 are functional paths
between ``u_fold`` and ``u_control`` in either direction and most of the rest scan hops
into or out of ``u_control``. On ``u_fold.u_prime[6]`` to
``u_control.u_prime_register[6]``, for example, the path without its buffer (an HB4xp67
of 32.4 ps) has −10.1 ps of slack at the tree stage against a requirement (hold time and
uncertainty) of 34.2 ps, and +16.1 ps against 14.1 ps at sign-off.

Within one clock the buffers were inserted for the margin, not for a missed check. The
ends met hold by 3.5 ps at the median at the tree stage, less than the 5 ps margin, and
the final clock arrivals added about 4 ps (capture earlier, launch later), from the
difference between the tree's estimated and extracted wires. The data wire estimates
were right to a tenth of a picosecond at the median. Both points are at the fast corner
with the same libraries and derates, so the corner plays no part.

The 307 hold buffers of global routing, timed the same way on the global-route
estimates of their own database, give the same picture with the weights the other way
round. 150 are spare on the final layout. Of the 35 traced spare ones that end at the
same pin, 34 lie within one clock, where the ends met hold by 3.1 ps at the median on
the estimates and the final clocks gave them 5.0 ps more. On the estimates of global
routing both clock arrivals came about 20 ps later at FF than on the extracted wires
(launch 17.3 ps, capture 22.3 ps at the median).


Clock cells
-----------

The clock cells are the 1,207 tree buffers (``clkbuf_*``: 1,206 on ``clk``, one on
``lite_clk``), the 13 SRAM clock buffers, the 4 stages of the lite clock delay chain, and
the 65 clock gates and the clock mux of synthesis. The tree builder gave:

.. code-block:: text

   [INFO CTS-0010]  Clock net "clk" has 17945 sinks.
   [INFO CTS-0018]     Created 1206 clock buffers.
   [INFO CTS-0100]  Leaf buffers 946
   [INFO CTS-0102]  Path depth 7 - 11

On its estimates the tree had 291.3 to 312.2 ps of latency, 20.8 ps of skew, 39.2 ps of
slew at the worst register and 61.8 mm of wire, and its leaves aimed at 32.6 ps of slew
at the registers, the aim that the router takes from the libraries when none is given.

Traced from the clock ports on the final layout, with the sign-off power at TT:

.. list-table::
   :header-rows: 1

   * - level
     - buffers
     - registers driven
     - SRAM clock buffers driven
     - clock gates driven
     - buffers driven
     - power (uW)
   * - 1 to 5
     - 93
     - 0
     - 5
     - 34
     - 212
     - 707.0
   * - 6
     - 155
     - 903
     - 8
     - 5
     - 497
     - 554.0
   * - 7
     - 502
     - 8,069
     - 0
     - 19
     - 236
     - 275.9
   * - 8
     - 255
     - 4,164
     - 0
     - 7
     - 180
     - 710.3
   * - 9 to 11
     - 214
     - 4,809
     - 0
     - 0
     - 27
     - 2,391.0
   * - lite_clk chain
     - 5
     - 0
     - 0
     - 0
     - 4 and the mux
     - 9.3

The levels count buffers from the port, through clock gates and the mux. 900 buffers
drive registers, 18 at the median and 43 at most, far below the 64 that a leaf may
drive. The 903 lite registers hang behind the mux at level 6. The 1,224 buffers take
4.65 mW of the 16.67 mW of the cells at TT (1.75 mW internal, the rest mostly the
register clock pins that they drive).

The count is set by the slew that the tree builder aims at on the register clock pins.
Neither ``CTS_ARGS`` nor the constraints set a clock slew, so the aim of 32.6 ps holds a
leaf to about 19 registers and every level above it to a fanout of 2 to 4. The skew
bound of 60 ps (``CTS_TOOL_ARGS``) does not bind, since the tree came out at 20.8 ps on
estimates. The clock wire setting does not enter either: the router's log states that
its estimates price clock trunks by the layers they will be routed on, not by
``set_wire_rc -clock``.

The insertion delay is that of the depth. ``make clock-report`` gives 277.7 / 298.0 /
332.8 ps (min, mean, max) at SS and 156.7 / 169.7 / 194.4 ps at FF for the 17,042 core
registers on the extracted layout, over 7 to 11 buffers and, on gated branches, a clock
gate, about 30 ps a level at SS.

The tree builder was run again in a scratch session on the placed database, without the
flow's preparation of the tree, once with the flow's options and once each with a
lever added:

.. list-table::
   :header-rows: 1

   * - tree options
     - clk buffers
     - leaves
     - depth
     - latency, SS estimate (ps)
     - skew (ps)
     - largest slew at a register (ps)
   * - the flow's
     - 1,235
     - 993
     - 8 to 10
     - 289.8 to 310.1
     - 20.4
     - 40.2
   * - and the router's own slew aim for the tree at 50 ps
     - 920
     - 770
     - 5 to 7
     - 263.8 to 290.7
     - 26.8
     - 50.1
   * - and ``-sink_clustering_size 40 -sink_clustering_max_diameter 60``
     - 1,119
     - 905
     - 8 to 10
     - 278.0 to 302.0
     - 24.0
     - 43.3
   * - and ``set_max_transition -clock_path 50`` on the clocks
     - 1,359
     - 1,001
     - 9 to 11
     - 297.1 to 318.3
     - 21.2
     - 38.9

The flow's own options give 1,235 buffers, 29 more than the flow's tree, since the trial
skips the flow's preparation of the tree, but the rows compare among themselves. A slew
aim of 50 ps takes out a quarter of the tree and about 20 ps of insertion delay. The
sign-off clocks check holds the register clock pins to 60 ps at TT, and the present tree
reads 31.6 ps there, so 50 ps at SS leaves room, but the hold repair sees more skew
(26.8 against 20.4 ps on estimates). A clock slew limit in the constraints is no
substitute: the router raised its aim only to 38.5 ps from it and built a larger tree.


Port buffers
------------

The port buffering of global placement put a BUFx3 on 344 inputs and 609 outputs. The
placement took 22 of them out again, and ``flow/port_buffers.tcl`` put back one and
keeps them all dont_touch from then on. The scan reorder of the tree stage replaced the
buffers of 13 scan outputs by its own, and 2 more went at 3_5. Sign-off wants a buffer
between every switching port and the logic, so this class stays. The 917 take 15.5 uW at
TT.

Levers
------

The cells of the block take 16.67 mW at TT over the workload. The savings in power
below are estimates from the sign-off power of the cells that would go, not from a new
power run.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 16 22

   * - lever
     - class
     - cells saved
     - power saved at TT
     - basis
   * - turn off the placer's repair passes (``GPL_KEEP_OVERFLOW`` = 0)
     - rebuffer of 3_3
     - 1,356 at the end of 3_5 (2,036 with 10% margins)
     - about 0.2 mW
     - replay to 3_5; the later stages not replayed
   * - the router's own slew aim for the tree at 50 ps, beside the skew bound in
       ``CTS_TOOL_ARGS``
     - clock
     - about 300 (315 in the trial)
     - about 0.45 mW, a quarter of the tree buffers' 1.75 mW of internal power
     - tree trial; hold and skew after it untried
   * - sink clusters of up to 40 registers within 60 um (``CTS_ARGS``)
     - clock
     - about 115
     - about 0.15 mW
     - tree trial
   * - repair setup after global routing only on ends that the post-route ECO finds
       failing on extracted wires
     - rebuffer and load_slew of 5_1
     - up to 1,392, not measured
     - up to 50 uW
     - 1,080 of the 1,256 rebuffer cells of 5_1 sit on paths with over 100 ps of slack
       now, and the estimates read −665.3 ps where the layout reads +30.3 ps
   * - a pass in the post-route ECO that removes hold buffers with their delay plus
       5 ps to spare within one clock
     - hold
     - about 280: 140 of the tree stage's and 140 of global routing's
     - none to speak of (all 2,520 take 8.7 uW)
     - every fourth buffer traced at the stage and on the final layout
   * - lower electrical margins (``SLEW_MARGIN``, ``CAP_MARGIN``) of 10%
     - load_slew
     - none at placement; after global routing not measured
     - not measured
     - replay to 3_5

Three levers were looked at and rejected. The 20 ps of hold uncertainty between ``clk``
and the AXI4-Lite domain stays, since the chip needs it, and it accounts for most of the
hold buffers that look spare against sign-off's constraints. Repairing only the failing
paths after detailed placement and after the tree is unlikely to save cells: both repairs
removed more buffers than they inserted (1,850 against 1,328, and 2,061 against 1,852).
The port buffers are a sign-off rule.


Reproducing the figures
-----------------------

The commands run from the repository root. ``R`` is the flow results folder of a build
of commit 36d259e (``build/flow/results/asap7/wolin_fau``), ``S`` its sign-off folder
(``build/signoff/wolin_fau``), ``C`` a folder with the three constraint files of that
commit (``git show 36d259e:constraints/flow.sdc`` and so on) and ``W`` a scratch folder.

The router executable is taken from the tool bindings:

.. code-block:: sh

   ROUTER=$(make -s --no-print-directory -f tools/tools.mk \
     --eval 'print-router-exe: ; @echo $(ROUTER_EXE)' print-router-exe)
   PLATFORM=/opt/orfs/flow/platforms/asap7

Stage DEFs, the split by stage and class, the nets and the power:

.. code-block:: sh

   python3 scripts/added_cells.py defs $R $W/defs
   python3 scripts/added_cells.py split $W/defs $R/eco/6_final.def $W
   python3 scripts/added_cells.py power $W/added_cells.tsv $S/power/instances.tsv
   python3 scripts/added_cells.py clock $W/defs/09.def $S/power/instances.tsv

Slack of the added buffers on the final layout (func at SS and FF, shift at FF) and at
the tree stage, then the setup and hold tables:

.. code-block:: sh

   for run in "func SS func.sdc" "func FF func.sdc" "shift FF shift.sdc"; do
     set -- $run
     LAYOUT=$S/layout/final.odb SPEF=$S/parasitics/$2.spef CORNER=$2 MODE=$1 \
       MODE_SDC=$C/$3 FLOW_CONFIG=flow/config.mk PLATFORM_DIR=$PLATFORM \
       TABLE=$W/added_cells.tsv OUT=$W openroad -threads 4 -no_init -exit scripts/added_cells.tcl
   done
   LAYOUT=$R/base/4_1_cts.odb SPEF= CORNER=FF MODE=flow MODE_SDC=$C/flow.sdc \
     FLOW_CONFIG=flow/config.mk PLATFORM_DIR=$PLATFORM TABLE=$W/added_cells.tsv OUT=$W \
     $ROUTER -threads 4 -no_init -exit scripts/added_cells.tcl
   python3 scripts/added_cells.py setup $W/buffers_func_SS.tsv
   python3 scripts/added_cells.py hold $W/buffers_flow_FF.tsv $W/buffers_func_FF.tsv $W/buffers_shift_FF.tsv

For the hold buffers of global routing, time ``$R/base/5_1_grt.odb`` the same way with
``ESTIMATE=global_routing`` and ``OUT=$W/grt``, then:

.. code-block:: sh

   python3 scripts/added_cells.py hold $W/grt/buffers_flow_FF.tsv $W/buffers_func_FF.tsv \
     $W/buffers_shift_FF.tsv --stage "5_1 global route"

Placement replay, with ``KEEP=`` for the placer's default and ``KEEP=0``, and a scratch
copy of ``flow/config.mk`` with both margins at 10 as ``FLOW_CONFIG`` for the margin
replays:

.. code-block:: sh

   LAYOUT=$R/base/3_2_place_iop.odb SDC=$R/base/2_floorplan.sdc FLOW_CONFIG=flow/config.mk \
     PLATFORM_DIR=$PLATFORM KEEP=0 $ROUTER -threads 4 -no_init -exit scripts/added_cells_replay.tcl

Tree trials, with ``TRIAL`` (Tcl run ahead of the tree) and ``TRIAL_ARGS`` (options added
to the flow's) empty for the flow's own tree. The slew aim trial put the router's own
tree option for it into ``TRIAL_ARGS``:

.. code-block:: sh

   LAYOUT=$R/base/3_place.odb SDC=$R/base/3_place.sdc FLOW_CONFIG=flow/config.mk \
     TOOLS_CONFIG=tools/tools.mk PLATFORM_DIR=$PLATFORM TRIAL= \
     TRIAL_ARGS='-sink_clustering_size 40 -sink_clustering_max_diameter 60' \
     $ROUTER -threads 4 -no_init -exit scripts/added_cells_tree.tcl

The insertion delays are those of ``make clock-report``.


Not done
--------

- No lever was applied to the flow, and no sign-off was run. The placement replay stops
  after the setup repair of 3_5 and the tree trials after the tree, so the savings in
  the final layout, and what the later repairs would add back, are not known.
- The saving from lower electrical margins was measured at placement only, where the
  repair after global routing (467 buffers) is not reached.
- The split of the hold slack change covers every fourth hold buffer, and of the spare
  ones only those whose worst path ends at the same pin at both points (192 of the
  tree stage, 35 of global routing).
- The setup slack through a rebuffer is that of the layout with the buffer in place. No
  buffer was removed from the final layout to see what its driver would do alone.
- The saving in power is estimated from the sign-off power of the cells that would go.
- The 5_1 split between ``repair_design`` and ``repair_timing`` rests on the serial
  numbers of the names.
