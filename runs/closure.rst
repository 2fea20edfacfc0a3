Closure by class on the frozen outline
======================================

.. image:: images/routed_a041dd3.png
   :width: 600
   :alt: The final routed layout of commit a041dd3

This record takes the layout of commit 06d894e, which passed the whole sign-off, apart
by class of path and of hold buffer, mends the causes that the flow could remove, and
ends with the whole sign-off run from a clean checkout of commit a041dd3 (RTL of
fcdf469, outline frozen at 307.80 × 205.20 um, 8 threads, build folder empty). The
tables come from ``make closure``, which reads the final layout in four sessions (func
and shift, at SS and at FF, one corner loaded in each, extracted wires read back), and
from ``make clock-report``. The closure report's worst slacks equal sign-off's to the
tenth of a picosecond on both layouts.

Worst paths on the final layout
-------------------------------

Setup at SS, func mode. Every path ends in a modular adder's second stage and is set by
logic depth: 24 to 27 cells take about 700 ps. The capture clock arrives 31 to 37 ps
before the launch clock on each, which costs that much slack. No SRAM path is among the
worst.

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - start (unit)
     - end (unit)
     - clock-to-output / wire / cells (ps)
     - skew (ps)
   * - 30.3
     - ``u_arbiter.z1_data[1]`` (bank arbiter)
     - ``u_fold.u_adder.corrected_low[79]`` (fold unit)
     - 61.7 / 66.7 / 24 cells, 696.8
     - −34.8
   * - 31.9
     - ``u_fold.u_prime_add`` (fold unit)
     - ``u_fold.u_adder.corrected_low[55]`` (fold unit)
     - 51.6 / 54.1 / 27 cells, 717.7
     - −36.9
   * - 33.3
     - ``u_fold.u_prime_add`` (fold unit)
     - ``u_fold.u_adder.corrected_low[107]`` (fold unit)
     - 54.2 / 54.3 / 27 cells, 717.3
     - −31.3
   * - 33.7
     - ``u_cross_term.select_b[0]`` (cross-term unit)
     - ``u_cross_term.u_adder.corrected_low[39]`` (cross-term unit)
     - 67.9 / 67.2 / 24 cells, 686.3
     - −37.3
   * - 35.7
     - ``u_fold.u_prime_add`` (fold unit)
     - ``u_fold.u_adder.corrected_low[106]`` (fold unit)
     - 51.6 / 54.6 / 27 cells, 713.6
     - −31.2

Hold at FF, func mode. Each path is a flip-flop output going straight, or through one
cell, into the next flip-flop, and is set by clock skew: the capture clock arrives 14 to
25 ps after the launch clock.

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - start (unit)
     - end (unit)
     - clock-to-output / cells (ps)
     - skew (ps)
   * - 4.1
     - ``u_stream_in.head_data[6]`` (stream input)
     - ``u_stream_in.tail_data[162]/SI`` (stream input)
     - 39.7 / none
     - 22.7
   * - 4.4
     - ``gen_lane[1].u_lane.entry0_a[159]`` (lane 1)
     - ``gen_lane[0].u_lane.entry0_a[186]/SI`` (lane 0)
     - 33.1 / none
     - 14.4
   * - 4.5
     - ``u_cross_term.u_adder.result[124]`` (cross-term unit)
     - ``u_cross_term.gen_context[1].value[124]/D`` (cross-term unit)
     - 34.6 / 1 cell, 6.5
     - 22.4
   * - 4.6
     - ``u_cross_term.u_adder.result[109]`` (cross-term unit)
     - ``u_cross_term.gen_context[1].value[109]/D`` (cross-term unit)
     - 33.8 / 1 cell, 6.9
     - 22.2
   * - 4.6
     - ``u_cross_term.u_adder.result[117]`` (cross-term unit)
     - ``u_cross_term.gen_context[0].value[117]/D`` (cross-term unit)
     - 36.2 / 1 cell, 7.1
     - 24.7

Shift mode. At SS the worst setup endpoints are the two reset inputs, bounded by their
943 ps maximum delay (691.9 and 879.2 ps of slack, four cells and one cell), and then
``scan_en`` into the SRAMs' chip enables against its 3 ns budget (5,913.9 ps and more);
the shift paths themselves have the 10 ns scan clock. At FF the worst hold path is
``s_axil_wdata[15]`` into ``u_control.held_data[15]`` (3.0 ps, two cells, the capture
clock 27.3 ps after the budget's reference register), followed by
``s_axil_wdata[27]`` and ``[5]`` (4.2 and 4.3 ps) and by the two scan hops above. These
are the run's worst hold slack, equal to sign-off's +3.0 ps.

Hold buffers by endpoint class
------------------------------

A hold buffer is counted under the first class that it reaches, in the order of the
table, by tracing forward through buffers and inverters to the pins it drives.

.. list-table::
   :header-rows: 1

   * - class
     - 06d894e
     - a041dd3
     - median hold slack through them at FF, a041dd3 (ps)
   * - SRAM inputs
     - 15
     - 13
     - 67.7
   * - scan path, Q to SI
     - 2,072
     - 1,034
     - 18.9
   * - functional register to register
     - 4,141
     - 1,055
     - 34.6
   * - output ports
     - 0
     - 0
     -
   * - from input ports
     - 1,234
     - 418
     - 15.6
   * - all
     - 7,462
     - 2,520
     - 20.4

Functional register-to-register paths were the largest class on both layouts, with the
scan hops a close second on the final one. Both are short: a flip-flop's output goes to
the next flip-flop directly or through one cell, so the path delay is the clock-to-output
of 30 to 40 ps, and the hold check asks for the library's hold time, the 8 ps of
uncertainty and the 5 ps margin on top of the skew. Capture minus launch arrival on the
buffered functional paths has a median of +4.1 ps at FF (10% to 90%: −6.6 to +9.2 ps),
and on the buffered scan hops +1.3 ps (−4.2 to +8.3 ps), so most of these buffers make
up the uncertainty and margin on flip-flops that share a leaf or sit on neighbouring
leaves. The input ports' class comes from the AXI4-Lite and stream inputs, whose minimum
input delay is 0 ps against registers clocked up to 30 ps after the budget's reference.

Causes that the flow could remove
---------------------------------

Padding of ends that already met the margin. On the layout of 06d894e, 82% of the hold
buffers (6,085 of 7,462) had more hold slack at FF than their own delay plus 5 ps in
both modes, so each could have been removed alone. The log of the repair after global
routing shows where they came from: the worst hold slack reached +7.6 ps and the total
negative slack 0 at 927 buffers, and the repair went on to 3,271 with the worst slack
unchanged, padding ends that met the margin narrowly. The router's repair does this by
default. The tree stage, the repair after global routing and the post-route ECO now add
hold buffers only at the ends that miss the margin (binding ``HOLD_REPAIR_ARGS`` and the
routed repair's hold arguments, see ``tools/README.rst``).

.. list-table::
   :header-rows: 1

   * - hold buffers inserted
     - 06d894e
     - a041dd3
   * - after the tree
     - 4,187
     - 2,156
   * - after global routing
     - 3,271
     - 307
   * - in the post-route ECO
     - 0
     - 44
   * - in the final layout
     - 7,462
     - 2,520
   * - placed standard cells
     - 76,900
     - 72,734
   * - worst hold slack, sign-off
     - +7.6 ps
     - +3.0 ps
   * - worst setup slack, sign-off, func SS
     - +12.8 ps
     - +30.3 ps

The placement stage also inserted 19 on a041dd3. Without the option the routed repair
put 3,094 hold buffers on a trial layout where 34 ends missed hold; with it, 42 on the
same database. On the final layout 962 hold buffers still pass the same first-order test
of being spare in both modes, because the tree stage repairs on placement estimates, which differ from
the final wires. A removal pass in the ECO was not tried.

Chain neighbours on distant tree branches: not a cause. The chains are reordered by
clock leaf after the tree. On 06d894e the 1,361 scan hops that carried buffers had a
capture minus launch arrival at FF of +0.6 ps median (10% to 90%: −7.1 to +8.6 ps, and
only 99 hops above +10 ps), and their flip-flops stood 3.1 um apart at the median (90%:
11.2 um). On the final layout the 989 buffered hops read +1.3 ps median and 2.9 um.

SRAM clock advance: right. Each SRAM clock pin is hung on the register tree 40 ps at FF
ahead of the registers that drive its inputs. On 06d894e the SRAM clocks came 32.4 to
45.9 ps ahead and 15 buffers sat on SRAM inputs; on the final layout they come 24.0 to
48.1 ps ahead at FF, 13 buffers sit on SRAM inputs and the worst SRAM input has 7.4 ps
of hold slack.

lite_clk alignment
------------------

The clock report of 06d894e gave the lite registers 12.3 ps ahead of the core registers'
mean at SS, but it had no wires in it: it extracted the layout and never read the
parasitics back into the timer (mended in commit 4923b47, and its figures now equal
sign-off's 283.6 ps latency on that layout). On extracted wires the lite registers were
22.1 ps ahead at SS and 7.6 ps ahead at FF. The cause was in the flow. The delay chain
ahead of the lite clock mux was sized on the arrivals at the mux's two inputs, as if the
tree builder balanced the registers behind the mux to the core tree; it balances them
only within its skew bound. The tree stage now sizes the chain on the registers' mean
arrivals, and the post-route ECO trims it by threshold voltage on extracted wires
(*Wolin-FAU specification*, Lite clock match). Commit message 0a35ee0 quotes 26 ps for
the registers behind the mux; that figure came from the clock report before its mend.

.. list-table::
   :header-rows: 1

   * - lite registers' mean against the core registers' (ps, + is later)
     - 06d894e
     - a041dd3
   * - SS
     - −22.1
     - −5.8
   * - FF
     - −7.6
     - +4.2
   * - TT (sign-off clock arrivals)
     -
     - +0.3

The two trees scale differently between the corners, by about 10 ps, so a single chain
cannot match both. From the worst slack of the register paths between the domains the
clock report derives the window for ``lite_clk`` at the pins. The flow keeps 20 ps more
hold slack on these paths than sign-off asks (commit a041dd3); a trial layout without
that reserve gave a window of −5.6 to +8.0 ps.

::

    crossing                      setup ps     hold ps
    clk to lite_clk        SS        245.5        94.2
    lite_clk to clk        SS        473.4        45.0
    window                 SS  -45.0 to +94.2 ps (lite_clk after clk at the pins)
    clk to lite_clk        FF        575.2        26.1
    lite_clk to clk        FF        680.2        23.1
    window                 FF  -23.1 to +26.1 ps (lite_clk after clk at the pins)
    window                 all -23.1 to +26.1 ps over both corners

Whole sign-off run on a041dd3
-----------------------------

``make signoff FLOW_THREADS=8 SIGNOFF_OPTIONS=--record`` in a clean clone of commit
a041dd3 with an empty build folder and an empty HOME took 93 minutes: synthesis and the
flow to the GDS, the sign-off command, and the project's checks four at a time. The
router's last detailed route ended with 0 violations, and global routing left 2,455
tracks over the adjusted capacity on 2,065 edges, all with free tracks. ::

    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS wolin_fau: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.03027 hold_slack_ns=0.002993 ... power_mw=41.072 ...
    check_floorplan: all passed
    cell report: SLVT share 7.74% is within the limit of 25%
    scan shift: PASS, 16 chains in 462 s
    ir report: VDD ... 12.22 mV (1.75%) at 1.25 times, limit 19.0 mV: pass
    ir report: VSS ... 13.31 mV (1.90%) at 1.25 times, limit 19.0 mV: pass
    Clock report: mode func passed
    Clock report: mode shift passed

Every run that shows a project check failing on a bad input failed as it must (cell
report, scan shift, clock report, drop report, closure report), and the simulator's 11
runs passed. ``record`` is not applicable because the run wrote its figures to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - 06d894e
     - a041dd3
   * - worst setup slack, func SS / TT / FF (ps)
     - +12.8 / +143.6 / +204.3
     - +30.3 / +157.8 / +202.7
   * - worst hold slack, func SS / TT / FF (ps)
     - +17.6 / +13.1 / +7.6
     - +14.6 / +9.6 / +4.1
   * - worst slack, shift: setup SS / hold FF (ps)
     - +531 / +7.6
     - +691.9 / +3.0
   * - clock latency, skew, port skew at SS; clock-pin slew at TT (ps)
     - 283.6, 52.2, 32.5; 34.3
     - 298.0, 55.1, 35.4; 31.6
   * - placed standard cells, cell area
     - 76,900, 12,609 um²
     - 72,734, 12,386 um²
   * - utilization over the core less the keep-out
     - 54.1%
     - 53.8%
   * - SLVT share
     - 9.1%
     - 7.7%
   * - power at TT over the workload (cells + SRAM estimate)
     - 40.9 mW (16.5 + 24.4)
     - 41.1 mW (16.6 + 24.4)
   * - drop at 1.25 times the workload's power, VDD / VSS (estimates)
     - 11.6 / 13.3 mV
     - 12.2 / 13.3 mV
   * - wire length
     - 1.347 m
     - 1.339 m
   * - mutants, all / control
     - 26 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - die area (locked goal 63,160 to 63,161 um²)
     - 63,160.56 um²
     - 63,160.56 um²

Hold slack is smaller than on 06d894e because the padding is gone: the repairs now stop
at the 5 ps margin by the router's extraction, which sign-off reads 2 ps lower at the
worst end.

The locked limits carry the frozen outline as a goal on ``die_area_um2`` (63,160 to
63,161 um²), and the goals check passed in the whole run. Before it, a run of the
sign-off command with its own output folder showed the goal met on the layout of
06d894e. ``--only lock,goals`` alone measures no figure, so that run took placement and
bench as well::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 115 s
    PASS  bench        15 of 15 items passed, 210 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_product_cycles=44.8 ... die_area_um2=63161 core_area_um2=63161 cell_area_um2=12609

Not run or left open
--------------------

- A removal pass for the 962 hold buffers that the final wires leave spare was not
  tried.
- The lite registers' match is within 6 ps at SS and FF but not exact, for the reason
  above.
- A first whole run, on commit 2162122, showed the padding of the ECO (3,094 hold
  buffers for 34 failing ends). It was stopped during its sign-off run when the run on
  a041dd3 started, and none of its figures are recorded.
- The hand-off views, drop maps and a placement picture by unit are not part of this
  run.
