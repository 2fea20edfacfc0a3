Wolin-FAU integration notes
===========================

Wolin-FAU is a flat ASAP7 block, top module ``wolin_fau``, that you place 16 times in
the accelerator beside the MSM engines. Each copy is a 307.8 × 205.2 um rectangle with
its own power grid on M8 and M9, fed only from the package bumps above it, and a
north-east corner left empty for the chip's process monitor. Its ports, registers,
stream formats and reset behaviour are given in the *Wolin-FAU interface*. This page
gives what you need to place, clock, power and test the block.

Releases 1.2.2 and 1.3.2 are one layout, signed off at 943 ps and at 870 ps, and the
table under The 1.15 GHz grade gives their figures. Other figures that depend on the
layout come from the layout of release 1.2, the ECO on release 1.1's routed database
(commit 793d6ca), and its whole sign-off run (``make signoff`` at that commit). Use the
table's figures for releases 1.2.2 and 1.3.2. Releases 1.2.1 and 1.3.1 lose R, U1 and ROW_BASE when a
lite reset takes effect while the input queue holds a start back (*Wolin-FAU interface*,
Resets); do not use them. What remains open for an integrator is listed at the end of
this page.

Views
-----

Every view of releases 1.2.2 and 1.3.2 is built from a clean checkout by ``make
bin1060-views`` and ``make grade-views``, after the grade's build or ``make signoff``, into
``build/bin1060/views/handoff`` and ``build/grade/views/handoff``. None of them is
committed. Each target then loads each view once, LEF, Liberty, netlists, SPEF and SDC in
OpenROAD and the GDS in KLayout, and fails when one does not load; ``make
bin1060-test-views`` and ``make grade-test-views`` show it failing on a truncated timing
view, a pin on a missing layer and constraints that keep a Tcl variable.
The folder's ``README.rst`` describes each file.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/views/handoff``
   * - routed layout
     - ``wolin_fau.gds``
   * - abstract, with VDD and VSS as M9 pins at the bump feed points
     - ``wolin_fau.lef``
   * - timing views at SS, TT and FF
     - ``wolin_fau_ss.lib``, ``wolin_fau_tt.lib``, ``wolin_fau_ff.lib``
   * - final netlist without and with fill, tap and decap cells
     - ``wolin_fau.v``, ``wolin_fau_physical.v``
   * - parasitics (the platform has one extraction corner)
     - ``wolin_fau.spef``
   * - constraints of each mode, every value a number
     - ``wolin_fau_func.sdc``, ``wolin_fau_shift.sdc``
   * - bump map, strap plan, scan chains and their order
     - ``bump_map.csv``, ``strap_plan.csv``, ``scan_chains.csv``, ``scan_order.csv``
   * - static drop per rail at 1.25 times the workload's power
     - ``ir_drop.txt``

When the timing views are written, each Liberty view must come from a session with
only its own corner loaded, from the functional constraints without port driving
cells. A view written with several corners loaded, or with the driving cell counted
into every arc, would show hold at your level better than it is.

The block models the SRAMs with the platform's typical-only fakeram views, so their
clock-to-output and setup figures at SS and FF are estimates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - period
     - what you must deliver
   * - ``clk``
     - 943 ps (1.06 GHz)
     - the core clock, and the 10 ns scan shift clock in test mode
   * - ``lite_clk``
     - 1,886 ps (530 MHz)
     - ``clk`` divided by two, high for the first 943 ps, with its rising edges coinciding with every other rising edge of ``clk`` at the block's ports
   * - ``test_mode``
     - static
     - 0 in functional operation, 1 for scan

``clk`` and ``lite_clk`` are synchronous, and the block times the paths between them
with no synchronizer. In test mode the block moves its AXI4-Lite domain onto ``clk``
internally, and you can hold ``lite_clk`` low.

You need the insertion delay of each tree to balance the chip's clock to the block.
``make clock-report`` gives it from the block's clock ports to its registers, in ps, on
extracted wires. The figures are those of the release 1.2 layout, the ECO on release 1.1.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - min
     - mean
     - max
   * - ``clk``
     - SS
     - 259.4
     - 285.8
     - 316.5
   * - ``clk``
     - FF
     - 146.4
     - 163.1
     - 184.8
   * - ``lite_clk``
     - SS
     - 277.6
     - 303.6
     - 348.3
   * - ``lite_clk``
     - FF
     - 168.6
     - 184.5
     - 214.4

The SRAM clock pins arrive earlier on purpose, at 198.9 to 263.8 ps at SS and 116.9 to
149.2 ps at FF. The lite registers' mean insertion delay is 17.8 ps after the core
registers' at SS and 21.4 ps after it at FF, since most of them now sit behind clock
gates (3.3 ps before and 3.9 ps after in release 1.1). Every pin of the block's clock
network has a slew of at most 94 ps at every corner (85.0 ps at SS at worst).

Deliver ``lite_clk`` at the block's pin between 22.9 ps before and 22.4 ps after ``clk``,
at every corner. The window comes from the worst slack of the register paths between the
two domains on the release 1.2 layout: the paths from ``clk`` to ``lite_clk`` have 22.4
ps of hold slack at FF, and the paths back 22.9 ps, and both directions have more than
160 ps of setup slack. At SS alone the window is −34.0 to +75.5 ps. Release 1.1's window
was −21.7 to +29.4 ps. The block keeps 20 ps more
hold slack on these paths than its sign-off constraints ask, for this purpose.

Resets
------

Both resets are active low and may be asserted and released at any time. The block
synchronizes each in its own domain through two stages. The core domain adds one
register stage to distribute its reset, so it reacts one edge later than the
AXI4-Lite domain.

.. list-table::
   :header-rows: 1

   * - rising edge
     - ``rst_n`` (``clk``)
     - ``lite_rst_n`` (``lite_clk``)
   * - on which the reset takes effect, after the pin falls
     - 3rd
     - 2nd
   * - on which the reset ends, after the pin rises
     - 3rd
     - 2nd
   * - on which the first transfer can complete, after the pin rises
     - 4th
     - 3rd

.. list-table::
   :header-rows: 1

   * - pin
     - minimum low time
     - effect alone
   * - ``rst_n``
     - 4 cycles of ``clk`` (3.8 ns)
     - aborts a running pass with no done flag, drops everything in flight, keeps the registers and the SRAM contents
   * - ``lite_rst_n``
     - 4 cycles of ``lite_clk`` (7.5 ns)
     - returns the registers to their reset values, ends an AXI4-Lite transfer in progress, leaves a running pass to finish

Every ready and valid output of a domain is held low while that domain is in reset.
``m_axis_tvalid`` and ``commit_valid`` can therefore fall without a transfer when
``rst_n`` takes effect, and the receivers on the stream and on the MSM engine side must
accept a beat that is withdrawn this way. Reset the master of ``s_axis`` with ``rst_n``,
and restart each vector from its first element after a core reset.

Hold both resets released during scan. The reset synchronizers are not on the chains,
so their state comes only from the pins, and a reset asserted in a capture cycle would
clear the registers that the pattern has just loaded.

Port timing
-----------

The block is closed against the budgets below. Each external delay counts from the mean
clock arrival at the block's registers, which you must treat as the reference when you
budget the chip's side. Minimum delays are 0, so an input must not change before the
clock reaches the block's registers. The block assumes a BUFx4_ASAP7_75t_L driving each
input and a 10 fF load on each output.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external delay (your side)
     - time used inside the block
   * - ``s_axis_*``
     - ``clk``
     - 470 ps
     - 445 ps
   * - ``m_axis_*``
     - ``clk``
     - 470 ps
     - 445 ps
   * - ``commit_*``
     - ``clk``
     - 380 ps
     - 535 ps
   * - ``s_axil_*``
     - ``lite_clk``
     - 850 ps
     - 1,008 ps
   * - ``irq``
     - ``lite_clk``
     - 380 ps
     - 1,478 ps
   * - ``test_mode``
     - ``clk``
     - 380 ps
     - 535 ps
   * - ``rst_n``, ``lite_rst_n``
     - none
     - asynchronous
     - at most 943 ps to the synchronizer
   * - every port in shift mode
     - ``scan_clk`` (``clk``)
     - 3.0 ns
     - 6.97 ns

The derivation of these budgets is in the *Wolin-FAU specification*, section Timing.
The port registers are among the registers of the clock report, so the spread of clock
arrival at them is at most the skew of their tree, here from ``make clock-report`` on
the final layout.

.. list-table::
   :header-rows: 1

   * - clock
     - skew at SS (ps)
     - skew at FF (ps)
   * - ``clk``
     - 57.1
     - 38.4
   * - ``lite_clk``
     - 70.7
     - 45.8
   * - ``scan_clk`` (shift mode)
     - 78.6
     - 64.2

Pins and outline
----------------

The outline is 307.8 × 205.2 um, with the origin at its south-west corner. The layout
of release 1.2 holds 71,861 standard cells (taps excluded) and the 13 macros. Pins are on
M4 and M6 along the west and east edges and on M5 and M7 along the south edge. The
north edge has no pins.

.. list-table::
   :header-rows: 1

   * - edge
     - span (um)
     - ports
     - pins
   * - west
     - y = 46.8 to 158.4
     - ``s_axis_*``
     - 262
   * - east, below the keep-out
     - y = 0 to 136.62
     - ``m_axis_*``, ``commit_*``
     - 552
   * - south
     - x = 149.75 to 169.75
     - ``clk``, ``lite_clk``
     - 2
   * - south
     - x = 256.25 to 307.8
     - ``s_axil_*``, ``scan_in``, ``scan_out``, ``scan_en``, ``rst_n``, ``lite_rst_n``, ``test_mode``, ``irq``
     - 143

Place the memory staging buffer's stream toward the west edge, and the MSM engine and
the output stream's receiver toward the east edge, below the keep-out. Bring the clocks
to the middle of the south edge and the control bus to its east end.

Keep-out and process monitor
----------------------------

The north-east corner from (230.85, 136.62) to (307.8, 205.2) um, 76.95 × 68.58 um, is
reserved for the chip's process monitor. The block puts no cell, macro, signal wire or
power metal there, so you can place the monitor and route to it from outside the
block. The bump site at (275, 175) falls in the corner and belongs to the monitor.

Power and bumps
---------------

VDD and VSS bumps on a 50 um grid are the block's only supply. The grid is aligned to
the outline's south-west corner, with bump centres at 25 um, 75 um and so on in both
directions, and the two rails alternate in a checkerboard that starts with VDD at
(25, 25). Each bump has a 16 um square footprint above M9. The block draws no pad. Its
feed points are the segments of its own rail's M9 straps inside the footprint, clipped
at the keep-out edge. Your bump and package design must connect each bump to exactly
those straps. The views give every site with its rail, centre and feed point in
``bump_map.csv``, and the straps of each rail in ``strap_plan.csv``.

The grid has 6 columns (x = 25 to 275 um) and 4 rows (y = 25 to 175 um). Without the
site in the keep-out that leaves 23 bumps, 11 VDD and 12 VSS. Every footprint holds one
whole M9 strap of each rail, centred 3.125 um either side of the bump centre.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - VDD and VSS pair pitch
   * - M5
     - vertical
     - 0.12 um
     - 6.48 um
   * - M6
     - horizontal
     - 0.288 um
     - 12.96 um
   * - M7
     - vertical
     - 0.288 um
     - 12.5 um
   * - M8
     - horizontal
     - 1.8 um
     - 12.5 um
   * - M9
     - vertical
     - 1.8 um
     - 12.5 um

The block's grid is sized so that the static drop, from the bumps down, stays within 3%
of the supply on each rail (19 mV) at 1.25 times the power of the sustained workload.
The drop from the package to the bumps is not in this figure. The sign-off power and ir
checks give the following for the routed layout, at TT over the busy window of
the sustained workload.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard-cell power
     - 10.0 mW
   * - SRAM power (estimate)
     - 24.4 mW
   * - total
     - 34.4 mW
   * - static drop at that power, VDD / VSS
     - 9.6 / 10.5 mV
   * - static drop at 1.25 times that power, VDD
     - 12.0 mV at (68.96, 123.39) um
   * - static drop at 1.25 times that power, VSS
     - 13.1 mV at (16.62, 23.09) um

Both rails stay within that limit. The maps of both rails, with the bumps and the worst
point, are in the *Wolin-FAU specification*, section Power grid and bumps.

Routing layers
--------------

The block routes signals on M2 to M7. M8 (horizontal) and M9 (vertical) carry only its
power mesh, which covers the whole outline except the keep-out, so you must route no
chip signal over the block. The block's pins are reached from its edges.

Scan
----

The block has full scan with 16 chains of balanced length.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - use
   * - ``test_mode``
     - 1
     - 1 for the whole test, which puts the AXI4-Lite domain on ``clk``
   * - ``scan_en``
     - 1
     - 1 to shift, 0 to capture, and also holds the SRAMs idle
   * - ``scan_in``
     - 16
     - chain inputs
   * - ``scan_out``
     - 16
     - chain outputs

Shift on ``clk`` at 100 MHz. Each scan flip-flop passes on the inverse of what it holds,
so a chain's output is its input inverted once for every flip-flop of the chain. The
SRAMs are not on the chains, and their contents are not tested by scan. The two reset
synchronizers are not on the chains either. The routed layout has 17,941 scan
flip-flops, 1,121 or 1,122 a chain, so a full shift takes 1,122 cycles. The views give
each chain's ports and length in ``scan_chains.csv`` and the order of every chain in
``scan_order.csv``. The shift simulation of the final netlist passes through all 16
chains (``make scan-shift``).

SRAM power
----------

The platform's SRAM models carry no real power, so every power and drop figure of the
block takes each of the eleven 64x256 macros at 2.0 mW and each of the two 256x64
macros at 1.2 mW, which is 24.4 mW in all. These are estimates. When you have power
figures for the real memories, you must scale the block's power and drop with them.

The 1.15 GHz grade
------------------

Release 1.3.2 is the grade of the slice with ``clk`` at 870 ps (1.15 GHz) and ``lite_clk``
at 1,740 ps, and release 1.2.2 is the same layout at release 1.2's clocks, on the same
outline, pins, bumps, keep-out and routing layers as release 1.2, so that the same slot
takes either. Everything on this page holds for them except the figures below, which come
from that layout and its whole sign-off runs (``make grade-signoff`` and ``make
bin1060-signoff``). Their views are built by ``make grade-views`` into
``build/grade/views/handoff`` and by ``make bin1060-views`` into
``build/bin1060/views/handoff``, in the same form as release 1.2's.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2.2
     - release 1.3.2
   * - ``clk`` period
     - 943 ps
     - 870 ps
   * - ``lite_clk`` period
     - 1,886 ps
     - 1,740 ps
   * - ``clk`` insertion at SS, min / mean / max
     - 282.9 / 315.2 / 362.5 ps
     - 282.9 / 315.2 / 362.5 ps
   * - ``clk`` insertion at FF, min / mean / max
     - 161.6 / 179.9 / 207.5 ps
     - 161.6 / 179.9 / 207.5 ps
   * - ``lite_clk`` registers' mean against the core's, SS / FF
     - 8.3 / 10.0 ps after
     - 8.3 / 10.0 ps after
   * - ``lite_clk`` at the pins against ``clk``
     - 42.8 ps before to 23.0 ps after
     - 42.8 ps before to 23.0 ps after
   * - worst slew of a clock network pin
     - 71.8 ps at SS (limit 94 ps)
     - 71.8 ps at SS (limit 87 ps)
   * - power at TT, standard cells and SRAM estimate
     - 10.41 + 24.43 mW
     - 11.27 + 26.51 mW
   * - drop at 1.25 times the workload's power, VDD / VSS
     - 11.7 / 13.2 mV
     - 12.7 / 14.4 mV

The port budgets keep their external delays in picoseconds (470, 470, 380 and 850 ps; 3 ns
in shift), so the block's own share of each port path shrinks by 73 ps at ``clk`` and 146
ps at ``lite_clk`` (*Wolin-FAU specification*, The 1.15 GHz grade, Port budgets). The SRAM
power estimate is 2.17 mW for each 64x256 macro and 1.30 mW for each 256x64 macro.

The dense-memory derivative
---------------------------

Release 1.4, signed off but not yet released, holds Z1 and Z2 each in one
fakeram7_256x256 macro on a smaller outline of 272.16 × 181.44 um, with the same ports, pin edges and pin order, the
keep-out in the north-east corner (from (204.12, 120.96) um) and the bump pitch. Its bump
grid is not aligned as release 1.2's: the first site lies at (37.5, 15.72) um from the
outline's south-west corner, where release 1.2's lies at (25, 25) um, so you must place
the derivative on the chip's bump grid by that offset. It has 19 sites, 10 VDD and 9 VSS,
in 5 columns (x = 37.5 to 237.5 um) and 4 rows (y = 15.72 to 165.72 um), with VDD at the
first site. The outline is fixed at the derivative's RTL freeze (*Wolin-FAU
specification*, The dense-memory derivative). Its fifth full pass (commit 5b5aaec) signs
off at 943 ps with setup +25.5 ps at SS and hold +1.9 ps at FF, and its standard cells
draw 9.78 mW at TT beside an SRAM estimate of 16.46 mW; the README gives its other
figures. Use them for planning only until the derivative is released.

Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - checked by
   * - ``lite_clk`` within 22.9 ps before and 22.4 ps after ``clk`` at the block's pins
     - your chip-level clock timing (see Clocks)
