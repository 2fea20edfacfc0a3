First synthesis and placement, and the choice of LANES
======================================================

The whole design was synthesized and placed on the designed floorplan at three lanes,
then again at two, to set ``LANES`` by the plan's rule: the value that brings the placed
cell count nearest 50,000.

.. list-table::
   :header-rows: 1

   * - LANES
     - synthesized cells
     - flip-flops
     - placed cells
     - placed WNS (ps)
     - workload cycles a product
   * - 3
     - 57,119
     - 17,692
     - 72,695
     - -90
     - 30.39
   * - 2
     - 50,966
     - 15,845
     - 64,858
     - -99.6
     - 45.01

Two lanes are nearest 50,000, so ``LANES`` is 2. Both counts are well above the plan's
estimate. A lane synthesizes to about 6,700 cells and a modular adder to about 3,400,
against 5,500 and 2,000 in the plan. ASAP7 flip-flops have only an inverted output, so a
register that is read costs an inverter, and every register with an enable costs a
multiplexer, because the kit has no enable flip-flop. Placement and repair then added
about 14,000 cells (27%) to the synthesized netlist.

At two lanes the workload figure is 45.01 cycles a product against the goal of at most
45.0. The lanes alone need 44 (88 cycles a product each). The rest is the time in which
the lanes wait for the Z1, Z2 and constant loads before each cross-term pass and for the
W1 and E loads before the first fold product, and the tail of each pass. The miss is
listed in ``signoff/pending``.

The first placement at three lanes set the outline. Its 12,182 um2 of cells and 18,522 um2
of macros need a core of 62,028 um2 at 54% over the core less the keep-out, so the outline
became 307.80 x 205.20 um (see the specification, Floorplan). The floorplan check read
53.5% there.

Report lines, three lanes (synthesis):

::

    cells 57119
    registers 17692
    area 27623.574
    worst slack -202.6767

Two lanes, after detailed placement and repair:

::

    worst slack max -99.61
    tns max -8290.44
    [INFO DPL-0009] Utilization: 47.1%

Not run at this stage: the clock tree, routing, hold and the sign-off command's layout
checks.
