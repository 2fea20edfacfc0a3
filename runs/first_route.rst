First routed layout and the first whole sign-off run
====================================================

The flow was carried through the clock tree, routing, fill and the GDS merge, and the
sign-off command was run on the result in both modes at SS, TT and FF. Three layouts
led there.

.. list-table::
   :header-rows: 1

   * - layout
     - outline (um)
     - global route
     - detailed route
     - decision
   * - lanes held in a placement region
     - 307.80 x 205.20
     - failed, 115,142 tracks over, 267% at the channel of the constant table and Z2 bank 2
     - not run
     - drop the region: it left a third of the middle band empty
   * - no region
     - 298.08 x 198.72 (placement at 53.5%)
     - converged
     - 36 violations left, shorts on M6 over Z2 bank 2
     - widen that channel; the routed layout read 57.8%, so the outline came from placement too early
   * - no region, wider channel
     - 307.80 x 205.20 (from the routed cell area)
     - converged, 1,888 tracks over the adjusted capacity on 1,610 edges, 6 edges short
     - 0 violations
     - kept

The clock tree put the core registers at 160 to 203 ps at SS (mean 182 ps, skew 43 ps)
and 93 to 118 ps at FF (skew 25 ps). The SRAM clock pins arrive at 104 to 142 ps at SS.
lite_clk reaches its 903 registers at a mean of 181 ps at SS, within 1 ps of the core
tree. The worst clock-pin slew is 45 ps at SS. Hold repair inserted 3,217 buffers after
the tree and 4,303 after global routing, more than twice the plan's 3,000. The scan
chains were reordered by clock leaf after the tree, which cut the hold buffers of an
earlier trial from 11,606 to 4,392.

::

    clk            SS    17042     159.5     181.5     202.8      43.3 103.5-142.1
    clk            FF    17042      92.5     106.6     117.7      25.1 59.6-82.5
    lite_clk       SS      903     171.8     180.6     182.9      11.1         -
    [INFO DRT-0199]   Number of violations = 0.

Sign-off results
----------------

The whole run passed lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
crossings, placement, macros, grid, antenna, power, ir, drc, lvs, corners, parasitics
and slack. structure failed on the four unread byte-address bits of the AXI4-Lite
channels, which the interface ignores and the configuration now lists.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack, func SS
     - +13.9 ps (``u_arbiter.z2_data`` into the fold adder)
   * - worst hold slack, func FF
     - +7.7 ps
   * - worst setup slack, shift SS
     - +567 ps
   * - standard-cell power at TT over the workload's busy window
     - 16.8 mW, plus 24.4 mW of SRAM power by the specification's estimate
   * - static drop at that power, VDD / VSS
     - 9.4 / 10.7 mV (estimates)
   * - the project's drop report at 1.25 times that power
     - 11.8 mV on VDD at (77.3, 140.7) um, 13.3 mV on VSS at (16.6, 23.1) um, against 19 mV
   * - utilization over the core less the keep-out
     - 54.3%
   * - placed cells, SLVT share
     - 76,898, 6.1%
   * - scan shift simulation of the final netlist
     - pass, 16 chains of 1,121 to 1,122 flip-flops

electrical failed: 30 pins exceed the 320 ps slew limit at SS (worst 448 ps at
``_093306_/B2``) and 10 at TT. The flow runs no repair after detailed routing, so
these nets keep the slews that global routing estimated. That repair, as a scripted
ECO stage on the routed database, is the next step.

::

    OPEN  electrical   6 of 13 items passed, 1369 s
            fail slew/func/SS: 30 pins over; worst _093306_/B2 0.4481 ns (at most 0.32)
    FAIL  ir           2 of 3 items passed, 1861 s
            fail pending/*: nothing fails under the pending row wolin_fau:ir: remove the row

(A check printed FAIL only because the pending list still held a row for it; those
rows are removed.)

Not complete in this run: the checks routing, clocks, sdc, constrained and exceptions.
The run was stopped after the layout's files were rewritten by a second flow run with
another thread count, so its remaining checks would have mixed two layouts. A new whole
run on the rewritten layout was started; the checks above come from the first layout,
which came from the same commit.
