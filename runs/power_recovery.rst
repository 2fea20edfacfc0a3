Power and area recovery for release 1.1
=======================================

Release 1.0 (commit 36d259e) signs off with 16.64 mW of standard-cell power at TT over
the workload and 72,734 placed cells. The power breakdown (run record *Power breakdown
of release 1.0*) and the trace of the added cells (run record *Cells added by the flow
in release 1.0*) named the levers below. Each was judged on a full flow run from
synthesis, at 8 threads, and those that decide something went on to the sign-off
command's slack, electrical, clocks and power checks. The outline, the locked limits,
the clocks, uncertainties, derates and port budgets of the constraints, the hold margin
of 5 ps and the electrical margins are the same in every run.

Levers taken
------------

The modular adders' pipeline stages are clock-gated by their valid bits (commit
8560fd0). Each adder loaded its 768-bit sum stage and 256-bit result stage on every
clk edge, while its data changed in about 1% of cycles, and these 3,072 registers drew
3.8 mW, nearly all of it clock-pin power. This is the one RTL change, and the bench,
coverage and mutant checks pass with the same two survivors as before.

The clock tree is built to a clock-pin slew aim of 50 ps (commit 232a1cf). The tree
builder's default aim of 32.6 ps held leaves to about 18 registers and gave 7 to 11
levels. The tree now has 973 buffers in place of 1,251, and sign-off's clock-pin limit
is 60 ps at TT.

The repair after global routing covers hold only (commit bc05e82). Its setup repair
chased long port wires that the global route's estimates put 300 to 600 ps short,
where the extracted layout meets the clock, and inserted 1,124 buffers on 347 ends.
The post-route ECO repairs setup on extracted parasitics instead.

Two fixes came out of the runs. The flow now times the AXI4-Lite inputs against the
scan clock for hold (commit 533ba8a), since run 1 missed shift hold by 5.4 ps there.
The lite clock mux is placed beside the clock ports before the tree (commit 70be180),
since in run 2 the lite_clk root ran 58 um along the south edge past an SRAM and one
global route priced it at 193 ps.

Runs
----

Cell counts are placed standard cells of the final layout by
``scripts/cell_split.py``. ECO slacks are the post-route ECO's closing figures by the
router's extraction, which read about 10 ps below sign-off's at SS.

.. list-table::
   :header-rows: 1
   :widths: 8 30 10 9 9 10 12 12

   * - run
     - change against the row above it
     - placed cells
     - tree buffers
     - hold buffers
     - repair cells
     - ECO setup / hold (ps)
     - outcome
   * - 1.0
     - release 1.0, commit 36d259e
     - 72,734
     - 1,207
     - 2,520
     - 8,982
     - 20.3 / 5.1
     - signed off
   * - 1
     - modular adders gated (RTL of 8560fd0)
     - 73,882
     - 1,251
     - 3,170
     - 9,723
     - 13.3 / 5.1
     - shift hold −5.4 ps at FF
   * - 2
     - AXI4-Lite inputs timed against the scan clock
     - 77,487
     - 1,251
     - 6,775
     - 9,628
     - 1.3 / 5.1
     - lite registers 108.6 ps late, stopped
   * - 3
     - 2, tree slew aim 50 ps, placement buffering not kept
     - not routed
     - 
     - 3,435 at the tree
     - 
     - 
     - routing did not converge, stopped
   * - 4
     - 2, lite clock mux at the ports, tree slew aim 50 ps
     - 73,419
     - 973
     - 3,638
     - 9,009
     - 6.0 / 5.2
     - 
   * - 5
     - 2, lite clock mux at the ports, hold-only repair after global routing
     - 72,967
     - 1,238
     - 3,330
     - 8,575
     - 2.8 / 5.1
     - 
   * - 6
     - 4 with hold-only repair after global routing
     - 72,705
     - 973
     - 3,634
     - 8,287
     - 1.1 / 5.1
     - release 1.1

The sign-off figures of the gating alone (run 1, from ``signoff run --only
slack,electrical,clocks,power``) were 35.49 mW for the block and 11.05 mW for the
standard cells at TT, against 41.07 and 16.64 mW for release 1.0, with worst setup
slack +22.1 ps at SS, clock-pin slew 47.8 ps at TT and the one shift hold miss above.
Run 6 is the layout of release 1.1, rebuilt byte for byte from a clean checkout of
commit 232a1cf, and its whole sign-off run passed (run record *Release 1.1*).

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - release 1.0
     - run 1
     - release 1.1 (run 6)
   * - standard-cell power at TT over the workload (mW)
     - 16.64
     - 11.05
     - 10.57
   * - of it tree buffers / register clock parts (mW)
     - 4.42 / 7.33
     - 2.52 / not split
     - 2.11 / 3.66
   * - worst setup slack, func SS (ps)
     - +30.3
     - +22.1
     - +11.2
   * - worst hold slack, both modes (ps)
     - +3.0
     - −5.4
     - +3.8
   * - clock latency and skew at SS, clock-pin slew at TT (ps)
     - 298.0, 55.1, 31.6
     - 297.0, 58.3, 47.8
     - 291.0, 53.8, 38.9

Levers ruled out
----------------

Threshold-voltage recovery does not serve the TT aim. Leakage is 0.157 mW at TT, 0.9%
of the standard cells, although it reaches 1.32 mW at SS and 100 C. RVT cells were
therefore not added to the libraries.

Removing spare hold buffers does not serve it either. The 2,520 hold buffers of release
1.0 drew 9 uW. The trace of the added cells found most of the spare ones on paths
between clk and the AXI4-Lite domain, which keep the constraints' extra 20 ps of hold
uncertainty on purpose, and about 280 that a removal pass could take.

Keeping none of the timing-driven placement's buffering (run 3) made the electrical
repair after placement insert 3,235 buffers on 1,172 nets and the tree stage 3,435 hold
buffers, and detailed routing still had 122 violations after 22 minutes and 22
iterations, where run 4 routed clean in 3 minutes. The run was stopped.

What limits the cell count
--------------------------

Hold buffers limit the count. Release 1.1 holds 3,634 against 2,520, and the closure
report of the release run splits them by first endpoint class: 1,114 from input ports
(418 in release 1.0), 1,624 between functional registers (1,055), 882 on scan hops
(1,034) and 14 at SRAM inputs (13). The input ports gained theirs when the flow began
to time the AXI4-Lite inputs against the scan clock. That launch from clk also reaches
the lite registers under lite_clk, with the 28 ps of hold uncertainty that the flow
keeps between the two domains, so part of those buffers serve a path that no mode
has. A hold false path from clk through those inputs to the lite clocks would remove
it, and was not tried. The functional ends gained theirs with the 3,072 gated adder
registers (2,291 ends short of hold at the tree stage in run 1, against 2,125 in
release 1.0) and with the tree's slew aim. The slew aim of 50 ps saves 278 tree buffers and
costs about 300 hold buffers, so it is taken for power (the tree buffers draw about 2
uW each and a hold buffer under 0.01 uW), not for area. Run 6 has 29 fewer placed
cells than release 1.0.
