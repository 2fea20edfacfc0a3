Placed timing at two lanes
==========================

The first placement at two lanes missed setup by 99.6 ps at SS with ideal clocks, 5%
derate and 28 ps uncertainty, beyond the 47 ps (5% of the period) that the placement
stage may leave. The worst slack of each group of endpoints pointed at four causes.

.. list-table::
   :header-rows: 1

   * - endpoints
     - before (ps)
     - cause
     - fix
   * - lane multiplier reduction tree
     - -99.6
     - the 32x32 AND array and its eight-level 3:2 tree in one stage
     - a register stage after four levels and a prefix-tree final add; lane latency 97 to 99, restart interval unchanged at 88
   * - modular adder sums and results
     - -71 / -47
     - a 256-bit carry-propagate add per stage, and a 257-bit add ahead of the final select
     - direct and corrected sums as carry-select halves in stage one, only the select in stage two; latency still two cycles
   * - ``m_axis_tvalid``, ``commit_valid``
     - -57 / -42
     - the port gates took the core reset straight from its synchronizer, whose net reaches about 16,000 flip-flops
     - the reset is distributed from registers, with low-load copies for the west and east port gates
   * - SRAM inputs, ``u_fold.product``
     - -65 / -39
     - ``scan_en`` timed at the functional 380 ps budget into every SRAM enable gate in the flow's constraints
     - the flow times ``scan_en`` with the shift mode's 3 ns budget over ten core periods
   * - ``u_control.event_pending``, ``u_cross_term.select_b``
     - -48 / -10
     - done events and a select decoded in logic before a long wire or a 256-bit multiplexer
     - done events and the select leave from registers

After the fixes the same flow gives a worst slack of +37.9 ps and no negative slack
(RTL of dd6e7c5). The floorplan check passes with 53.6% utilization, an empty keep-out,
959 pins on their edges, 13 macros in R0 or MY, lane cells 50.0 um from the keep-out and
16 chains of 1,121 to 1,122 flip-flops (17,940 scan flip-flops).

::

    worst slack max 37.86
    tns max 0.00
    PASS   utilization            53.6% (target 54% +- 2), 80959 cells of 12514 um2, macros 18522 um2
    PASS   scan chains            16 chains of 1121 to 1122 flops, 17940 scan flops, 0 faults

The fixes cost cells: synthesis went from 50,966 to 60,101 cells and placement gives
73,645, mostly in the adder's second sum and the multiplier's extra stage. The reset change
moves the core's first transfer after ``rst_n`` from the third to the fourth edge, which
the interface states. Registering the done events added a few cycles a pass, and the
workload figure went from 45.01 to 45.05 cycles a product.

Not run: the clock tree, hold, routing and extraction.
