Wolin-FAU integration notes
===========================

Wolin-FAU is a flat ASAP7 block, top module ``wolin_fau``, that you place 16 times in
the accelerator beside the MSM engines. Each copy is a 3:2 rectangle with its own
power grid on M8 and M9, fed only from the package bumps above it, and a north-east
corner left empty for the chip's process monitor. Its ports, registers, stream formats
and reset behaviour are given in the *Wolin-FAU interface*. This page gives what you
need to place, clock, power and test the block.

Figures that depend on the final layout are marked "to be measured", with the make
target that produces them.

Views
-----

Every view is built from a clean checkout by make. None of them is committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - make target
   * - layout
     - ``build/views/wolin_fau.gds``
     - ``make views``
   * - abstract
     - ``build/views/wolin_fau.lef``
     - ``make views``
   * - timing, one file per corner
     - ``build/views/wolin_fau_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``make views``
   * - final netlist
     - ``build/views/wolin_fau.v``
     - ``make views``
   * - parasitics, one file per corner
     - ``build/views/wolin_fau_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - ``make views``
   * - constraints, one file per mode
     - ``build/views/wolin_fau_func.sdc``, ``wolin_fau_shift.sdc``
     - ``make views``
   * - bump map and feed points
     - ``build/views/wolin_fau_bumps.csv``
     - ``make views``

Each Liberty view is written in a session with only its own corner loaded, from the
functional constraints without port driving cells. A view written with several corners
loaded, or with the driving cell counted into every arc, would show hold at your level
better than it is.

The Liberty views model the SRAMs with the platform's typical-only fakeram views, so
their clock-to-output and setup figures at SS and FF are estimates.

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
     - ``clk`` divided by two, with its rising edges coinciding with every other rising edge of ``clk`` at the block's ports
   * - ``test_mode``
     - static
     - 0 in functional operation, 1 for scan

``clk`` and ``lite_clk`` are synchronous, and the block times the paths between them
with no synchronizer. The block's own lite clock tree has the same insertion delay as its
core tree, so you must keep the two aligned at the ports, not only at the divider. In
test mode the block moves its AXI4-Lite domain onto ``clk`` internally, and
``lite_clk`` may stop.

The insertion delay of each tree, which you need to balance the chip's clock to the
block, is to be measured (``make signoff``, figure ``clock_latency_ns``).

Resets
------

Both resets are active low and may be asserted and released at any time. The block
synchronizes each in its own domain through two stages, so a reset takes effect on the
second rising edge after the pin falls and ends on the second after it rises. The first
transfer after a reset can complete as soon as its ready rises, two edges after the pin
rises.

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
``rst_n`` is asserted, and the receivers on the stream and on the MSM engine side must
accept a beat that is withdrawn this way.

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
The spread of clock arrival at the block's port registers is to be measured (``make
signoff``, figure ``port_skew_ns``).

Pins and outline
----------------

The outline is planned at 287 × 192 um and is fixed at RTL freeze from the first
placement. The final outline is to be measured (``make floorplan``, in the floorplan
report). Pins are on M4 along the west and east edges and on M5 along the south edge.
The north edge has no pins.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - west
     - ``s_axis_*``
     - 262
   * - east, below the keep-out
     - ``m_axis_*``, ``commit_*``
     - 552
   * - south
     - ``s_axil_*``, ``scan_in``, ``scan_out``, ``scan_en``, ``clk``, ``lite_clk``, ``rst_n``, ``lite_rst_n``, ``test_mode``, ``irq``
     - 145

Place the memory staging buffer's stream toward the west edge, and the MSM engine and
the output stream's receiver toward the east edge, below the keep-out.

Keep-out and process monitor
----------------------------

The north-east corner, a quarter of the width by a third of the height (72 × 64 um on
the planned outline), is reserved for the chip's process monitor. The block puts no
cell, macro, signal wire or power metal there, so you can place the monitor and route
to it from outside the block. Bump sites whose centres fall in the corner belong to the
monitor and do not feed the block.

Power and bumps
---------------

VDD and VSS bumps on a 50 um grid are the block's only supply. The grid is aligned to
the outline's south-west corner, with bump centres at 25 um, 75 um and so on in both
directions, and the two rails alternate in a checkerboard. Each bump has a 16 um square
footprint above M9. The block draws no pad. Its feed points are the segments of its own
rail's M9 straps inside the footprint, clipped at the keep-out edge. Your bump and
package design must connect each bump to exactly those straps.

On the planned outline the grid has 6 columns and 4 rows. The two sites at (225, 175)
and (275, 175) fall in the keep-out, which leaves 11 bumps for each rail. Which rail
takes the south-west site, and the final map, are to be measured (``make views``, in the
bump map).

The block's grid is sized so that the static drop, from the bumps down, stays within 3%
of the supply on each rail (19 mV) at 1.25 times the power of the sustained workload.
The drop from the package to the bumps is not in this figure. The block's power and its
worst drop per rail are to be measured (``make signoff``, figures ``power_mw`` and
``ir_drop_mv``).

Routing layers
--------------

The block routes signals on M1 to M7. M8 (horizontal) and M9 (vertical) carry only its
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
synchronizers are not on the chains either. The chain lengths and the order of each
chain are to be measured (``make place``, in the chain list).

SRAM power
----------

The platform's SRAM models carry no real power, so every power and drop figure of the
block takes each of the eleven 64x256 macros at 2.0 mW and each of the two 256x64
macros at 1.2 mW, which is 24.4 mW in all. These are estimates. When you have power
figures for the real memories, you must scale the block's power and drop with them.

Figures still to come
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - make target
   * - final outline and placed cell count
     - ``make place``
   * - chain lengths and order
     - ``make place``
   * - clock insertion delay of each tree
     - ``make signoff``
   * - clock arrival spread at the port registers
     - ``make signoff``
   * - total power at TT, with 24.4 mW of SRAM power estimated
     - ``make signoff``
   * - worst static drop per rail and its location
     - ``make signoff``
   * - bump map and feed points
     - ``make views``
