Wolin-FAU specification
=======================

Wolin-FAU is one slice of the folding accumulator in the zero-knowledge proof
accelerator. The accelerator carries 16 slices beside its MSM engines. Each slice folds
a fresh R1CS instance (u2 = 1, E2 = 0) into a running relaxed instance over the Pallas
scalar field, one window of 256 witness elements and 128 constraint rows at a time. For
a window it forms the cross term

T = AZ1·BZ2 + AZ2·BZ1 − u1·CZ2 − CZ1

elementwise over the rows, hands T to the neighbouring MSM engine for its commitment,
and once the host has derived the challenge r from that commitment, computes

W' = W1 + r·W2, E' = E + r·T, u' = u1 + r.

Because E2 = 0, the r²·E2 term of the general fold vanishes. The block is implemented
flat in ASAP7 as one level, ``wolin_fau``, with 13 SRAM macros, at 1.06 GHz (943 ps) at
the slow corner.

Field elements are 256-bit words in Montgomery form (R = 2^256) everywhere except on
the commit port. Every port, register, stream format and the outcome of every
collision between requests are given in the *Wolin-FAU interface*, which this
specification does not repeat. You need it beside this document.

The sizing parameter is ``LANES``, the number of Montgomery lanes. It is 2, the
default in the top module, for the reasons given under Sizing. Figures in this document
are for 2 lanes unless a run at 3 lanes is named.

RTL and outline freeze
^^^^^^^^^^^^^^^^^^^^^^

The RTL was frozen at commit fcdf469 for release 1.0. Release 1.1 changes it once, at
commit 8560fd0, which puts the modular adders' pipeline stages behind clock gates (see
Modular adder). The reason comes from a report, the power breakdown of release 1.0
(run record *Power breakdown of release 1.0*), in which those registers, loaded every
cycle with an unchanged value, drew a quarter of the standard-cell power. The bench and
its cases are unchanged. Release 1.2 changes the RTL once more, through the ECO's patch
(eco/rtl.patch), which puts the control registers that load only on a write or take
behind clock gates (see Clock gates) for a reason from the power breakdown of release
1.1. The RTL in rtl/ stays that of release 1.1, from which release 1.1's layout is
rebuilt, and the ECO synthesizes a patched copy.
The outline is fixed at 307.80 × 205.20 um, a die area of 63,160 um², the 3:2 outline
that 54% utilization gives from the routed cell area (see Floorplan, Outline). From
here on, an RTL change needs a reason from a sign-off report, a review finding or a
failing test, named in its commit, and the continuous integration run includes the
coverage check.

Window sequence
---------------

r is hashed from the commitment to T over every row of the instance, so r exists only
after every window of every slice has produced its T. Each window is therefore
processed in two passes, each started by the host over AXI4-Lite. Between the passes
the banks can serve other windows. The exact host sequence is given in the interface
document, section Passes.

Cross-term pass
^^^^^^^^^^^^^^^

You load Z1 (the running instance's vector), Z2 (the fresh instance's vector) and the
constant table, then write CONTROL.start_cross. Compressed-row entries stream into
whichever entry buffer is idle, so entry loading overlaps the walk. The walker reads
the entries in row order. A non-unit entry issues two products, mont(coef, Z1[j]) and
mont(coef, Z2[j]). A unit entry sends Z1[j] and Z2[j] straight to the row accumulator.
When the last product of row i has returned, the cross-term unit issues AZ1·BZ2,
AZ2·BZ1 and u1·CZ2, and forms T[i]. One more product, mont(T[i], 1), takes T[i] out of
Montgomery form for the commit port. T[i] leaves the output stream and the commit port
in row order, whatever order the rows' sums finish in.

Fold pass
^^^^^^^^^

You write R, then CONTROL.start_fold, then stream W1 into the Z1 banks, E into the E
banks, and then W2 and T. Each W2[j] beat issues mont(r, W2[j]), and W'[j] is formed
by adding W1[j] from the Z1 bank. Each T[i] beat issues mont(r, T[i]), and E'[i] is
formed by a read-modify-write of E bank i mod 2. W', E' and finally u' leave on the
output stream.

The values that a pass uses from ``control_regs`` (r, u1, the row base and the pass
command) are copied into core registers when the core takes the start write. A host write to them
during the pass is refused, and a reset of the AXI4-Lite domain alone leaves the pass
intact.

Units
-----

Every unit is one module in its own file.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - instance
     - module
     - function
   * - ``gen_lane[k].u_lane``
     - ``montgomery_lane``
     - CIOS product of two 8-limb operands on one pipelined word multiplier, with a next-operand register and a result register that holds a finished product until it is taken
   * - inside each lane
     - ``word_multiplier``
     - the pipelined 32x32 word multiplier
   * - ``u_dispatch``
     - ``product_dispatch``
     - one issue register for all lanes, source grant, destination tags, retire in issue order
   * - ``u_walker``
     - ``sparse_walker``
     - entry queue and decode, row slots, entry buffer swap, operand reads
   * - ``u_arbiter``
     - ``bank_arbiter``
     - one grant per bank per cycle among walker reads, fold reads and writes, and stream writes, and the registered read data
   * - ``u_accumulator``
     - ``row_accumulator``
     - six 256-bit sums (AZ1, AZ2, BZ1, BZ2, CZ1, CZ2) for each of two row slots, unit bypass
   * - ``u_cross_term``
     - ``cross_term``
     - the three products of each row, the formation of T, its commit product and its order on both ports
   * - ``u_fold``
     - ``fold_unit``
     - E read-modify-write, W' and u'
   * - three instances
     - ``modular_adder``
     - 256-bit add or subtract modulo q in two pipeline stages, one for each of the accumulator, the cross-term unit and the fold unit
   * - ``u_stream_in``
     - ``stream_in``
     - AXI4-Stream input, destination decode, open and closed destinations, input queue, entry writes, fold product issues
   * - ``u_stream_out``
     - ``stream_out``
     - output stream multiplexer and skid buffer
   * - ``u_commit``
     - ``commit_port``
     - commit skid buffer and index
   * - ``u_control``
     - ``control_regs``
     - AXI4-Lite slave, registers, start and done transfers between the two clocks, interrupt
   * - see Memories, Clocks and resets
     - ``sram_64x256``, ``sram_256x64``, ``clock_gate``, ``clock_mux``, ``reset_sync``
     - wrappers around the macros and the kit cells

In the cross-term pass, data flows from ``stream_in`` into the Z1, Z2 and constant
banks and the entry buffers. The walker decodes entries and reads their operands
through the arbiter, and the dispatch issues the products to the lanes. Returned
products and unit operands go to the accumulator, whose finished rows the cross-term
unit turns into three more products and T. T leaves through ``stream_out`` and, after
its T·1 product, through ``commit_port``. In the fold pass, W2 and T beats go from
``stream_in`` straight to the dispatch as products with r. The fold unit adds each
returned product to W1 from the Z1 banks or to E in the E banks, and sends W', E' and
u' to ``stream_out``.

Montgomery lane
^^^^^^^^^^^^^^^

A product runs the CIOS schedule over eight 32-bit limbs on one pipelined 32 × 32 word
multiplier, which takes one issue a cycle. The modulus has the limbs q0 = 1,
q1 = 0x8c46eb21, q2 = 0x0994a8dd, q3 = 0x224698fc, q4 = q5 = q6 = 0 and q7 = 2^30, and
−q⁻¹ mod 2^32 = 0xFFFFFFFF. The lane uses these properties to avoid multiplier issues:

* m = −t0 mod 2^32 is taken from the low word of the running sum and needs no issue.
* m·q0 = m, and the products with q4, q5 and q6 vanish.
* m·q7 is m shifted left by 30 bits, and is added at the a7·b[i] step.

Each outer step i is a row block of eleven issues, in this order:

m·q1, a1·b[i], a0·b[i+1], m·q2, a2·b[i], m·q3, a3·b[i], a4·b[i], a5·b[i], a6·b[i],
a7·b[i]

a0·b[i+1] is issued in slot 2 of block i so that the next m is known before block
i + 1 starts. Slot 2 of the last block issues a0·b[0] of the next product, and a lane
that starts from idle issues its first a0·b[0] five cycles ahead of slot 0. A product
takes 88 issues, against 136 for a plain schedule.

The word multiplier has four register stages:

1. the operands,
2. the AND array and the first four levels of the 3:2 tree,
3. the remaining levels of the tree,
4. the 64-bit prefix-tree carry-propagate add.

The lane's accumulate compresses its four addends to two and adds them with a 65-bit
prefix tree. One conditional subtraction of q at the end suffices because the CIOS
result is below 2q.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - latency (``LATENCY``), acceptance into an idle lane to ``out_valid``
     - 99 cycles
   * - restart interval, products back to back
     - 88 cycles
   * - window after each start in which the next product chains without a gap
     - 78 cycles, up to slot 2 of the last block
   * - cycles a product at 2 lanes, lanes alone
     - 44

The lane has a next-operand register, so the dispatch can hand it the next product
while the current one runs. A finished product stays in the result register until
``out_ready``. If the result register is still full when the next product finishes,
the whole lane holds.

Modular adder
^^^^^^^^^^^^^

``modular_adder`` takes one operation a cycle and gives its result two cycles
later. Stage one computes a ± b and the value corrected by q (one carry-save level) as
128-bit halves, with carry-select upper halves. Stage two resolves the carries and
selects the result below q.

Each stage is clocked through a clock gate that opens only for a valid operation
(``in_valid`` for stage one, the stage-one valid bit for stage two). The data stages have
no reset and hold their last values while idle, so ``out_result`` is defined only while
``out_valid`` is asserted, and every user reads it only then. Clocked every cycle, the
3,072 data registers of the three adders took 3.8 mW, almost half of the register power of
release 1.0 at TT over the workload.

Dispatch and ordering
^^^^^^^^^^^^^^^^^^^^^

Every product carries an 11-bit tag. Bits [10:9] name the destination and the rest
identify the result within it.

.. list-table::
   :header-rows: 1

   * - tag [10:9]
     - destination
     - rest of the tag
   * - 0
     - accumulate
     - row slot, matrix, vector (Z1 or Z2)
   * - 1
     - cross-term
     - context, add or subtract
   * - 2
     - commit
     -
   * - 3
     - fold
     - W' or E', beat index

A single 512-bit issue register feeds all lanes. Sources are granted in the order
cross-term unit, fold (the W2 and T beats from ``stream_in``), walker. Lanes are used
strictly in turn, and results are taken back in the same turn into one retire
register, so every product leaves in issue order. This keeps T in row order and W' and
E' in index order, even after gaps in the input stream. A lane's ``out_ready`` is
"retire register empty", so results retire at most one every two cycles, which is far
above the average rate of one every 44 cycles.

A product is issued only when its destination is reserved:

* A walker product goes to a row slot allocated before the row's first entry.
* A cross-term product goes to a context claimed by its row.
* A commit product takes one of two commit credits.
* A fold product goes to the fold unit, which takes a result only when space in the
  output stream is reserved for it.

Low ``m_axis_tready`` or ``commit_ready`` therefore stalls the retire register, then
the lanes and the sources, without losing a result.

No cycle of waits can form. The retire register waits only on bounded hazards (at most
4 cycles) or on ``m_axis_tready`` and ``commit_ready``, which come from outside. The
lanes wait only on the retire register. The cross-term unit waits on finished products
and on the ports. The walker waits on row slots, which the cross-term unit frees. No
wait points back up this chain.

Walker
^^^^^^

The walker reads entries from the current entry buffer into a two-entry queue. The
decoder skips one unused slot (valid = 0) a cycle, and a real entry takes about four
cycles, set by its operand read. Each row takes row slot (row mod 2) before its first
entry, and the walker holds while that slot is still in use by row − 2. Z1[j], Z2[j]
and the coefficient are read in one cycle. The row-end mark is sent to the accumulator
after the last product of the row has been handed to the dispatch. The end of row 127
frees the entry buffer and drops the rest of that chunk.

Bank arbiter
^^^^^^^^^^^^

The readers of the running pass have priority over stream writes, in the order walker
reads, fold write, fold read. A stream write waits only in a cycle where a reader holds
its bank, and the open and closed destinations keep stream writes away from the banks
that a pass reads, so no request starves. Read data passes a bank-select multiplexer
and is then registered. Z2 and E share one read register, because they are not read
in the same pass.

Row accumulation and T
^^^^^^^^^^^^^^^^^^^^^^

Each row slot of the accumulator holds six sums, a count of products issued and not yet
returned, and a row-end flag. An add passes a select register and then the two-cycle
adder. An add to a sum that is already in the adder waits, for up to 3 cycles. Lane
results go ahead of unit values. A row's sums are complete when its row-end flag is set
and its count is zero.

The cross-term unit has two contexts, chosen by row parity. A context starts at
0 − CZ1. The unit then issues three products: AZ1·BZ2 and AZ2·BZ1 are added on return,
and u1·CZ2 is subtracted. The row slot is released to the accumulator, and cleared
there, once the third product is issued. T leaves both ports in row order, and the T·1
commit product goes first whenever a commit credit is free. A row whose sums finish
early (an all-unit row behind a row with products) waits in its context while the lanes
stay busy with other rows. The pass ends when T[127] has left both ports, and the done
event leaves from a register.

E update and fold
^^^^^^^^^^^^^^^^^

E[i] is in E bank i mod 2 at address i / 2. Its read-modify-write takes five cycles:
read at cycle 0, read data registered at cycle 1, add at cycle 2, conditional subtract
at cycle 3, write at cycle 4. A new result is taken at most every other cycle. An E
read waits while any operation on the same E bank is in cycles 1 to 4, so rows i and
i + 2, which share a bank, keep both updates when their products return on adjacent
cycles.

The fold unit takes a returned product only when the output stream has room for every
result already in its pipeline. It copies u1 and r when the core takes the start write
and forms u' = u1 + r as soon as the pass starts. u' leaves after the last W' and E' beat, and the done event
leaves from a register.

Streams and commit
^^^^^^^^^^^^^^^^^^

``stream_in`` keeps a beat index for each vector destination and applies the open and
closed rules of the interface document. Its two-beat input queue predicts
``s_axis_tready`` from the beat on the port, which is exact within a vector. Where the
destination changes, one beat for a closed destination can be accepted, and it waits at
the head of the queue. An entry chunk beat is written to the 64-bit entry buffer as four
entries in four cycles. W2 and T beats become product issues.

``stream_out`` and ``commit_port`` each end in a two-entry skid buffer.
``commit_index`` is a register, set to ROW_BASE when the pass starts and stepped on
each transfer.

Memories
--------

Every macro is single-ported, reads in one cycle and has its read data registered
before use. The wrappers hold chip enable and write enable low while ``scan_en`` is
high.

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - role
     - mapping
   * - ``u_z1_bank0`` to ``u_z1_bank3``
     - fakeram7_64x256
     - Z1 (cross-term pass) and W1 (fold pass)
     - element j in bank j mod 4 at address j / 4
   * - ``u_z2_bank0`` to ``u_z2_bank3``
     - fakeram7_64x256
     - Z2
     - element j in bank j mod 4 at address j / 4
   * - ``u_e_bank0``, ``u_e_bank1``
     - fakeram7_64x256
     - E
     - row i in bank i mod 2 at address i / 2
   * - ``u_constant_table``
     - fakeram7_64x256
     - coefficients
     - tag c at address c
   * - ``u_entry_buffer0``, ``u_entry_buffer1``
     - fakeram_256x64
     - entry chunks, ping-pong
     - entry k of a chunk at address k

An entry reads Z1[j] and Z2[j] from banks of the same index in the two sets, so both
operands come in one cycle. An entry chunk beat carries four entries and the entry
buffer is 64 bits wide, so a beat takes four buffer writes.

The shipped model of fakeram7_64x256 is an empty stub and the shipped model of
fakeram_256x64 ORs a write into the stored word, so the project carries its own
simulation models of both. They replace the word on a write and return X on a read in
a write cycle.

Sizing
------

The first plan put the block at about 50,000 placed cells. That figure was an estimate,
and it was low. The routed layout of release 1.0 at ``LANES`` = 2 (commit a041dd3) held
72,734 placed standard cells (fill, taps and decaps excluded) beside its 13 SRAM
macros, and that of release 1.1 holds 72,705, so the planned size is about 73,000
placed cells at ``LANES`` = 2. The RTL is neither padded nor cut to meet the estimate.

Choice of LANES
^^^^^^^^^^^^^^^

``LANES`` is the value whose placed cell count comes nearest the estimate. Both sizes
were synthesized and placed from the same RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - LANES = 3
     - LANES = 2
   * - cells after the first synthesis
     - 57,119
     - 50,966
   * - flip-flops after the first synthesis
     - 17,692
     - 15,845
   * - cells after the first placement
     - 72,695
     - 64,858
   * - worst setup slack after the first placement
     - −90 ps
     - −99.6 ps
   * - product cycles, ``test=workload``
     - 30.39
     - 45.01

Both placements are over 50,000, and LANES = 2 is the nearer, so it was chosen. To close
the setup misses of those placements, the modular adder was rebalanced into two stages,
which doubled its registers, and the word multiplier gained a register stage in its
reduction tree. A third lane would add at least another lane's 7,900 synthesized cells
to the figures below, so LANES = 2 is still the nearest.

Cells by unit
^^^^^^^^^^^^^

The frozen RTL synthesizes (``make synth``) to 60,097 standard cells, of which 17,945
are flip-flops. The synthesis report gives 60,110 cells because it counts the 13 macros
too. The flat netlist names registers by unit but leaves combinational cells anonymous,
so ``make synth-units`` synthesizes the same RTL a second time, with the same libraries,
constraints and options, and keeps every module as a level of hierarchy. Logic is still
optimized across unit borders, and every cell is then assigned to a module. That run
gives the same netlist cell for cell as ``make synth`` (60,097 standard cells, 17,945
flip-flops, 27,911 um² including the macros). It is used for counting only, and the
layout is built from the flat netlist.

A count in the table includes the clock gates and the instances inside the unit, so the
word multipliers and modular adders are part of the row above them and are not added
again to the total.

.. list-table::
   :header-rows: 1
   :widths: 40 36 12 12

   * - unit
     - instance
     - cells
     - flip-flops
   * - Montgomery lane 0
     - ``gen_lane[0].u_lane``
     - 7,880
     - 2,403
   * - word multiplier of lane 0
     - ``gen_lane[0].u_lane.u_multiplier``
     - 4,078
     - 586
   * - Montgomery lane 1
     - ``gen_lane[1].u_lane``
     - 7,877
     - 2,403
   * - word multiplier of lane 1
     - ``gen_lane[1].u_lane.u_multiplier``
     - 4,100
     - 586
   * - dispatch
     - ``u_dispatch``
     - 3,294
     - 798
   * - walker
     - ``u_walker``
     - 332
     - 95
   * - bank arbiter
     - ``u_arbiter``
     - 2,093
     - 777
   * - row accumulator
     - ``u_accumulator``
     - 11,544
     - 4,656
   * - modular adder of the accumulator
     - ``u_accumulator.u_adder``
     - 5,437
     - 1,033
   * - cross-term unit
     - ``u_cross_term``
     - 8,172
     - 2,357
   * - modular adder of the cross-term unit
     - ``u_cross_term.u_adder``
     - 5,681
     - 1,033
   * - fold unit
     - ``u_fold``
     - 7,127
     - 1,864
   * - modular adder of the fold unit
     - ``u_fold.u_adder``
     - 5,935
     - 1,033
   * - input stream
     - ``u_stream_in``
     - 1,463
     - 596
   * - output stream
     - ``u_stream_out``
     - 1,547
     - 522
   * - commit port
     - ``u_commit``
     - 1,192
     - 554
   * - control registers
     - ``u_control``
     - 3,307
     - 913
   * - reset synchronizers and lite clock mux
     - ``u_core_reset_sync``, ``u_lite_reset_sync``, ``u_lite_clock_mux``
     - 6
     - 4
   * - SRAM wrappers, macros not counted
     - ``u_z1_bank0`` to ``u_entry_buffer1`` (13)
     - 136
     - 0
   * - top level
     - ``wolin_fau``
     - 4,127
     - 3
   * - total
     -
     - 60,097
     - 17,945

The top level holds the three core reset registers and 4,124 cells that optimization
moved across unit borders. Of these, 2,803 are inverters on register outputs of one unit
that feed another unit or a port (an ASAP7 flip-flop has only an inverted output), and
most of the rest are 256-bit selects between units. The figures of the units sharing a
border are low by that logic. The three modular adders together take 17,053 cells and
the two lanes 15,757, about 55% of the netlist between them.

Placed cells by origin
^^^^^^^^^^^^^^^^^^^^^^

The flow adds buffers and repair cells to the synthesized netlist. The split below is by
instance name, which tells where each cell came from. It is printed by
``python3 scripts/cell_split.py DEF`` for a layout's final DEF, which stops on any
instance that fits none of the classes. The figures are those of the release 1.2 layout
(the ECO's, ``build/flow/results/asap7/wolin_fau/patch/6_final.def``), with release 1.1's
and release 1.0's (commit a041dd3) beside them, and ``make cell-report`` gives the same
totals.

.. list-table::
   :header-rows: 1
   :widths: 22 42 12 12 12

   * - origin
     - instance or cell names (release 1.2)
     - release 1.2
     - release 1.1
     - release 1.0
   * - logic from synthesis
     - anonymous cells (``_N_``), the ECO's copied logic (``eco_N``, 870), registers and
       named cells of the RTL
     - 57,600
     - 58,774
     - 59,005
   * - flip-flops among that logic
     - 17,941 swapped to scan flip-flops, 4 in the reset synchronizers
     - 17,945
     - 17,945
     - 17,945
   * - clock tree
     - ``clkbuf_*`` (957), SRAM clock buffers ``*_clock_buffer`` (13),
       ``lite_clock_delay*`` (6), clock gates (156), lite clock mux (2), the ECO's gate
       feeders, trunks and leaves ``eco_clkbuf_*`` (26) and clock slew buffers
       ``clock_slew_buffer*`` (39)
     - 1,199
     - 1,065
     - 1,291
   * - hold buffers
     - ``hold*``
     - 3,784
     - 3,634
     - 2,520
   * - repair
     - ``rebuffer*`` (6,570), ``load_slew*`` (665), ``remap*`` (1,083), ``wire*`` (14),
       ``split*`` (0)
     - 8,332
     - 8,287
     - 8,982
   * - port buffers
     - ``input*``, ``output*``
     - 926
     - 926
     - 917
   * - scan
     - ``scan_out_reordered*``
     - 16
     - 16
     - 16
   * - tie cells
     - ``TIELO*``
     - 4
     - 3
     - 3
   * - placed standard cells
     -
     - 71,861
     - 72,705
     - 72,734
   * - fill, tap and decap
     - ``FILLER*`` (832,463), ``TAPCELL*`` (7,313), ``DECAP*`` (4,962)
     - 844,738
     - 840,887
     - 842,352
   * - SRAM macros
     - ``fakeram7_64x256`` (11), ``fakeram_256x64`` (2)
     - 13
     - 13
     - 13

The ECO of release 1.2 swept 2,744 cells of release 1.1 that drove nothing once the
changed registers took their new logic (the old data cones with their 403 hold buffers
and 16 leaf clock buffers), and added the 85 clock gates, 870 copied logic cells, 65
clock buffers, and the buffers of its repair. Its hold buffers rose by 150 because the
held and gated registers now take their data straight from the AXI4-Lite ports, without
the hold multiplexer that used to stand in those paths, and their hold at FF needs the
delay that the multiplexer gave.

The release 1.1 layout keeps 58,847 of the 60,056 synthesized cells, counting the
clock gates and the clock mux, and the flow adds 13,858 cells, 23% of the synthesized
count, of which hold and repair cells make up 86%. The names tell a cell's origin, not
its place, so a hold or repair buffer that was later put next to a port counts under
hold or repair. The clock gates of the modular adders brought about 650 more hold
buffers, and the tree's slew aim of 50 ps about 300 more, while the tree lost 278
buffers and the repair after global routing, now for hold only, about 700 repair cells
(run record *Power and area recovery for release 1.1*). The causes of each class in
release 1.0 are traced in the run record *Cells added by the flow in release 1.0*. The
layout of commit 06d894e held 76,900 placed cells, 7,462 of them hold buffers, before
hold repair stopped padding ends that already met its margin (see Clock tree).

For planning, take the placed count as about 1.21 times the synthesized count at this
clock and kit. At ``LANES`` = 2 the planned size is about 60,100 synthesized and 73,000
placed standard cells, with 13 SRAM macros.

Throughput
----------

The goal is one modular product every 45.0 core cycles or less, sustained over several
windows back to back with both passes each. The products of one window are:

.. list-table::
   :header-rows: 1

   * - source
     - products
   * - each non-unit entry of matrix A, B or C (N of them)
     - 2N
   * - each row of the cross-term pass: AZ1·BZ2, AZ2·BZ1, u1·CZ2, T·1
     - 4 × 128 = 512
   * - fold pass: r·W2[j] and r·T[i]
     - 256 + 128 = 384
   * - window
     - P = 2N + 896

With 2 lanes that restart every 88 cycles, the lanes alone take 44 cycles a product.
The lanes also stand idle for some cycles in every window:

* A pass cannot issue its products before its vectors are in the banks, and the open
  and closed destinations forbid loading them while the previous pass reads the banks.
  At one beat a cycle that is 576 cycles for Z1, Z2 and the constant table before each
  cross-term pass, and 384 cycles for W1 and E before the fold's first products. Z1, Z2
  and the constant table reopen as soon as the walk of the previous cross-term pass is
  done, so part of their load overlaps that pass's tail.
* The tail of each pass runs with fewer products in flight than lanes. The cross-term
  pass ends with up to three dependent lane latencies (the last row's products, its
  cross-term products, then T·1), and the fold with one.

The figure is measured by the bench run ``test=workload``, which prints ``FIGURE
product_cycles`` and is held by the goal ``bench_product_cycles``. The run processes
three windows: three cross-term passes back to back, then their three folds. It counts
core cycles from the ``clk`` edge at which the first CONTROL.start_cross write completes
both its address and data handshakes to the edge at which the last W' or E' beat of the
last fold is taken on ``m_axis``, and divides them by the sum of P over the windows
(3,256 products). The host of that run does not throttle, and ``m_axis_tready`` and
``commit_ready`` stay high. The run also prints ``FIGURE busy_start_ns`` and
``FIGURE busy_end_ns``, the window over which sign-off takes the workload's power.

.. list-table::
   :header-rows: 1

   * - bench run ``test=workload``
     - product cycles
   * - LANES = 3, RTL of the first synthesis
     - 30.39
   * - LANES = 2, RTL of the first synthesis
     - 45.01
   * - LANES = 2, after the timing fixes
     - 45.05
   * - LANES = 2, vectors reopened when the walk is done
     - 44.80

The lanes alone account for 44 cycles. The rest is the loads before each pass and the
pass tails described above. The timing fixes lengthened the lane and adder pipelines,
which lengthens every pass tail, and moved the figure from 45.01 to 45.05, over the
goal. Reopening Z1, Z2 and the constant table when the walk is done, instead of when the
pass ends, overlaps about 250 cycles of each window's load with the previous pass's tail
and brings the figure to 44.80, which meets the goal with 0.4% to spare. That margin is
small: a change that lengthens the pass tails or the loads can take it away, so the
figure is held by the goal at every landing.

The lane's restart interval must be at most 128 cycles. At 88 it meets that limit with
room. The input stream is far from limiting, with about 1,500 beats a window against
about 49,000 cycles.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - notes
   * - ``clk``
     - port ``clk``
     - 943 ps
     - core clock, setup uncertainty 28 ps, hold uncertainty 8 ps
   * - ``lite_clk``
     - port ``lite_clk``
     - 1,886 ps
     - AXI4-Lite clock, ``clk`` divided by two in the chip's clock controller, waveform {0 943}, so every rising edge falls on a rising edge of ``clk``
   * - ``scan_clk``
     - port ``clk``
     - 10 ns
     - shift clock, shift mode only

``clk`` and ``lite_clk`` are synchronous. Paths between them are timed and carry no
synchronizer. In test mode the clock mux ``u_lite_clock_mux`` puts the AXI4-Lite
domain on ``clk``, so every flip-flop shifts on one clock.

The clock mux is built from an INVx1 and an AO22x2 kit cell, because the kit has no
MUX2 cell. Each reset synchronizer is a DFFHQNx1, whose D input takes the pin and whose
QN gives the active-high reset, followed by a DFFHQx4 with nothing between them. Every
clock gate of the RTL is the wrapper ``clock_gate``, an ICGx1_ASAP7_75t_L with
``scan_en`` on its test enable, so that scan shift opens every gate. The ECO of
release 1.2 sizes its new gates up in the layout (see Clock gates).

Clock gates
^^^^^^^^^^^

A gated register group is clocked only in the cycles in which it loads, and its data
input takes the new value without a hold multiplexer. Release 1.1 gates the modular
adders' sum and result stages (see Modular adder). Release 1.2 adds 85 gates on the
``lite_clk`` registers of ``u_control`` that load only on a write or a take, through
the RTL change of the ECO (eco/rtl.patch). The reason is the power breakdown of
release 1.1 (run record *Power breakdown of release 1.1*, Registers by clock
activity): these 880 registers were clocked on every ``lite_clk`` edge with a data
toggle rate of 0.000 a cycle, and drew about 0.55 mW of clock power.

.. list-table::
   :header-rows: 1

   * - registers
     - gates
     - enable of each gate
   * - R, 256 bits
     - 32, one for each byte of each word
     - a write of that byte (the word's address, its strobe, the write accepted) or the lite reset
   * - U1, 256 bits
     - 32, one for each byte of each word
     - as for R
   * - ROW_BASE, 32 bits
     - 4, one for each byte
     - as for R
   * - U_PRIME, 256 bits
     - 8
     - the fold pass's done flag landing in IRQ_STATUS, or the lite reset
   * - held write data and strobes, 36 bits
     - 4
     - a take of the write data channel
   * - held write address, 10 bits
     - 1
     - a take of the write address channel
   * - read data and response code, 34 bits
     - 4
     - a take of the read address channel, or the lite reset

A register with a reset value loads zero (or OKAY) through its gate in each cycle of
the lite reset, as before. A refused write (a pass running) opens no gate, so the
register keeps its value exactly as the write response says. Each gate opens in every
cycle in which the RTL of release 1.1 loaded its registers, a reload of the same value
included, and in no other, so the registers' values are those of release 1.1 cycle by
cycle.

The gates sit on the lite clock after the lite clock mux, so in test mode they are
clocked by ``clk`` like the rest of the domain, and ``scan_en`` opens them for scan
shift. Their enables come from the AXI4-Lite ports, the lite reset, the core's pass
state and core reset (which refuse a write of R, U1 or ROW_BASE while a pass runs) and,
for U_PRIME, the done-event handshake. The paths from the core are ``clk`` to
``lite_clk`` paths of one ``clk`` period, timed like every other path between the two
clocks, and a gate checks its enable at its own clock pin, which is earlier than that of
its registers.

In the layout the gates are sized by the registers that they drive, because an
ICGx1 gives 268 ps of slew into 23 fF at SS. A gate of up to 12 registers is an
ICGx5_ASAP7_75t_L, which drives them directly and takes its clock from a new feeder
buffer that stands for the tree's buffer above their former leaf. A U_PRIME gate drives
32 registers and is an ICGx2_ASAP7_75t_L, which stands for that tree buffer and drives a
BUFx12f leaf of its own. The feeders and the U_PRIME gates hang, six at most, on four new
trunk buffers beside the lite tree's one buffer of that level, so that its net keeps its
load. Either way a gated register keeps the number of cells between it and the tree
above. The gate is still slower than the leaf buffer that it stands for, and the gated
registers arrive about 20 ps later than release 1.1's lite registers did (see Lite clock
match). The eight U_PRIME gates share one enable, as do the four
gates of the held write data and the four of the read data, so the ECO deals the
registers of such a group out among its gates by place rather than by word, and each
gate drives a cluster of neighbours. The equivalence check proves each register's
enable, whichever gate carries it.

On the release 1.2 layout the standard cells draw 10.01 mW at TT over the workload,
against 10.57 mW in release 1.1, with the ECO's 130 threshold-voltage swaps for setup
included (run record *Release 1.2, the ECO on release 1.1*).

Start and done transfers
^^^^^^^^^^^^^^^^^^^^^^^^

Edges are counted on ``clk``. Edge a is a rising edge of both clocks.

.. list-table::
   :header-rows: 1

   * - edge
     - start of a pass
   * - a
     - the AXI4-Lite domain accepts the CONTROL write and raises a start request
   * - a + 1
     - the core sees the request, unless it sees the AXI4-Lite reset asserted, and raises a one-cycle start pulse, an acknowledge and the pass-active flag
   * - a + 2
     - the core copies r, u1 and the row base as the pulse ends, and the AXI4-Lite domain drops its request
   * - a + 3
     - the acknowledge drops

.. list-table::
   :header-rows: 1

   * - edge
     - done event (and stream_error)
   * - d
     - the core captures the done pulse into a pending flag
   * - d + 1
     - the pending flag becomes a request
   * - first ``lite_clk`` edge at or after d + 2
     - the AXI4-Lite domain sets the IRQ_STATUS bit, copies u' into U_PRIME for a fold, and acknowledges
   * - next ``clk`` edge
     - the request drops

A pulse is kept whichever ``clk`` phase it falls on, and the handshake works at the
2:1 ratio of normal operation and at the 1:1 ratio of test mode. STATUS reads busy from
the accepted start write until the done flag has landed in IRQ_STATUS.

The input queue passes the start pulse on to the passes. A stream beat taken on edge a
or earlier belongs before the pass, and one taken at a + 1 or later belongs to it. While
a beat of the first kind can still leave the head of the queue, the queue holds the pulse
back, so that beat is written, and a Z1 beat not counted as W1, before the pass reads
the vectors. At most two such beats are queued, and an entry chunk beat takes four
cycles, so the pulse comes up to eight cycles late. The cross-term unit, the fold unit
and the commit port still copy u1, r and the row base on edge a + 2, from the core's own
start pulse, so a reset of the AXI4-Lite domain that takes effect while the pulse is
held does not change the values of the pass. A beat of the second kind waits at the head of the queue until the pass has
started. A beat that is still queued when the pass starts, behind one that waits for a
closed destination, is handled as taken during the pass.

Resets
^^^^^^

``rst_n`` resets the core domain and ``lite_rst_n`` the AXI4-Lite domain. Each is
asserted and released through a two-stage synchronizer of its own domain
(``u_core_reset_sync`` on ``clk``, ``u_lite_reset_sync`` on the multiplexed lite
clock). The reset is applied synchronously to every register, because ASAP7 scan
flip-flops have no reset pin, and it also holds every ready and valid output of its
domain low. An asynchronous reset pin is therefore not seen by a data input or by a
running neighbour in the middle of a cycle, and no port completes a transfer while the
logic behind it is in reset.

In the AXI4-Lite domain the synchronizer output clears the state and gates the ready
and valid outputs directly. In the core domain it loads three registers on each
``clk`` edge:

.. list-table::
   :header-rows: 1

   * - register
     - drives
   * - ``core_reset_state``
     - the state of the core, about 16,000 flip-flops
   * - ``core_reset_west``
     - the gating of ``s_axis_tready``
   * - ``core_reset_east``
     - the gating of ``m_axis_tvalid`` and ``commit_valid``

The extra stage is there because the synchronizer's own net of 16,000 loads put −57 ps
on the ``m_axis_tvalid`` path after placement. The three registers load on the same
edge, so the outputs are gated for exactly the cycles in which the state is in reset.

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

A core reset alone aborts any running pass without a done flag. It clears the beat
indices, the entry buffers' state, every product in flight and both output queues, so
you must reload the window's vectors and entries and start the pass again. The SRAM
contents, the AXI4-Lite registers and IRQ_STATUS are kept. A valid that the block
offered on ``m_axis`` or the commit port before the reset is withdrawn without a
transfer.

An AXI4-Lite reset alone returns the registers to their reset values and ends any
AXI4-Lite transfer in progress. A running pass is not disturbed, because it works from
its own copies of r, u1 and the row base. It ends normally, and its done flag is set
once the AXI4-Lite domain is out of reset.

Where a reset meets a transfer between the clocks:

* An AXI4-Lite reset that takes effect on the edge that accepts a start write cancels
  the start. The core takes no start while it sees the AXI4-Lite reset, and the write
  response is not given, because ``s_axil_bvalid`` is held low.
* A core reset cancels any start that the core has not yet taken.
* A done event in transit, or one that arrives during an AXI4-Lite reset, waits in the
  core and lands in IRQ_STATUS after that reset ends.
* A core reset drops the events that have not yet been recorded in IRQ_STATUS.

The minimum lengths follow from the synchronizer and from the control logic. The
first stage of a synchronizer may miss the clock edge nearest the falling pin, so a pin
held low for n cycles of its clock gives a synchronized reset on at least n − 1
consecutive edges. The extra register stage of the core delays the reset but does not
shorten it.

.. list-table::
   :header-rows: 1

   * - requirement
     - ``rst_n`` (``clk`` cycles)
     - ``lite_rst_n`` (``lite_clk`` cycles)
   * - edge that the first stage may miss
     - 1
     - 1
   * - synchronized reset that the control logic needs, so that the AXI4-Lite domain, which samples on every other ``clk`` edge, sees a core reset
     - 2
     - 1
   * - needed
     - 3
     - 2
   * - minimum low time (interface)
     - 4
     - 4

Modes and constraints
---------------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 26 40

   * - constraints
     - case analysis
     - clocks
     - what is timed
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - ``clk``, ``lite_clk``
     - every functional path, with the port budgets below
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` free
     - ``scan_clk`` on port ``clk``
     - shift and capture paths at 10 ns, every port at 3.0 ns of external delay
   * - flow
     - none
     - ``clk``, ``lite_clk``, ``lite_clk_mux`` at the mux output, ``scan_clk_mux`` once the tree is built
     - functional paths with their budgets, and ``scan_en`` at the shift budget

Sign-off uses ``func`` and ``shift``. Placement, clock tree and repair use the flow
constraints.

An ASAP7 clock gate whose test enable is held at 1 passes no clock edge in the timer.
With ``scan_en`` held at 1, 8,183 endpoints under the 79 clock gates of release 1.0's
synthesized netlist lose their clock (the ECO's netlist of release 1.2 has 156 gates). The shift mode therefore sets only ``test_mode``
and leaves ``scan_en`` free, which times shift and capture at the shift clock.
At-speed capture is not timed. On the synthesized netlist, none of the three sets of
constraints leaves a register without a clock, and the sign-off constrained check
fails on any that does.

The flow constraints leave both ``test_mode`` and ``scan_en`` free, so that placement
and repair also see the shift paths. The functional clock is named again at the clock
mux output (``lite_clk_mux``) so that the tree builder sees one clock there. The shift
clock through the mux (``scan_clk_mux``) is added only after the tree is built, because
the tree builder stops on a pin with two clocks, and is physically exclusive with the
functional one.

Sign-off does not time ``scan_en`` against the 943 ps clock, because the functional mode
holds it at 0. The flow constraints therefore give ``scan_en`` an input delay of 3 ns
with a multicycle setup of 10 and hold of 9 core periods. That leaves 6.4 ns against
the shift mode's 7 ns, so the flow sizes the ``scan_en`` tree to the shift budget and
not to the core period.

Timing
------

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with extracted parasitics
and a 5% derate on cells and nets, early and late. The SRAM instances get 10% because
their views are typical-only. Power and drop are taken at TT. At most 25% of the
instances may be SLVT, and LVT is unrestricted.

A pipeline stage has about 750 ps for logic. That is the 943 ps period less 28 ps of
uncertainty, about 85 ps of clock-to-output and 35 ps of setup for an SDFH flip-flop at
SS, and about 40 ps of derate on the path.

Every port budget counts from the mean clock arrival at the registers. Ports are
driven by BUFx4_ASAP7_75t_L and loaded with 10 fF, and minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external delay
     - left inside the block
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
     - at most 943 ps to the first synchronizer stage
   * - every port in shift mode
     - ``scan_clk``
     - 3.0 ns
     - 6.97 ns

The time left is the period less the external delay and the 28 ps setup uncertainty.
The reset pins are bounded by a maximum delay of 943 ps that ignores clock latency, and
their hold check is dropped.

Floorplan
---------

Outline
^^^^^^^

The outline is a 3:2 rectangle, and the core is the whole die. The keep-out is the
north-east corner, a quarter of the width by a third of the height, or 1/12 of the
core. It holds no cells, no macros, no signal routing and no block power metal, and is
reserved for the chip's process monitor. The flow puts a hard placement blockage and
obstructions on every metal layer over it.

Utilization is the area of standard cells (taps included, fill and decap excluded) and
macros, over the core less the keep-out, and must be 54%. The core area is therefore

A_core = (A_cells + A_macros) / (0.54 × 11/12).

The macros take 11 × 33.25 × 46.8 um and 2 × 16.72 × 42.0 um, which is 18,522 um².
The routed layout at LANES = 2 holds 12,881 um² of cells and taps, so A_core =
31,403 / 0.495 = 63,440 um², and H = 205.6 um for W = 1.5 H. The height is taken as
205.2 um, a multiple of 2.16 um, so that macros flush with the north edge keep their
pins on M4 tracks, and W = 307.8 um. That width puts the keep-out's west edge between
two M9 straps. The first placement at LANES = 3 (12,182 um² of cells) gave the same
outline. A placement reads about four points lower than the routed layout, because the
clock tree and hold repair add cells after it, so the utilization target is held on the
final layout. The outline is fixed from here on.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - outline (core = die)
     - 307.80 × 205.20 um, 63,160 um²
   * - keep-out
     - (230.85, 136.62) to (307.80, 205.20) um, 76.95 × 68.58 um
   * - utilization over the core less the keep-out, ``make check-floorplan`` on the routed layout at LANES = 2 (taps included)
     - 54.3% on the first routed layout, 54.1% after the post-route ECO (commit 06d894e),
       53.8% in release 1.0 (commit a041dd3), 53.7% in release 1.1 (commit 232a1cf)
   * - sign-off ``utilisation_pct`` over the whole core, for that layout
     - about 50%

The floorplan check holds the utilization to 54% within two points. Sign-off's
``utilisation_pct`` divides by the whole core, keep-out included, so it reads lower.

Placement
^^^^^^^^^

Data flows from the west edge to the east edge. The macros' pins are on M4, all on the
macro's left edge, so a macro in R0 faces west and one in MY faces east. Only R0 and MY
are used. Each macro has a 5 um soft blockage at its pin edge.

The picture below (``make unit-placement``) shows the final placement with each unit's
cells in their own colour. Registers take the unit of their name, and every other cell
the unit most common among its already assigned neighbours, so buffers between two units
take one side's colour. The input stream sits at the west edge beside the entry buffers,
the lanes west of the middle, the arbiter, accumulator, cross-term and fold units in the
middle, and the commit port and output stream toward the east edge.

.. image:: ../runs/images/placement_units.png
   :width: 700
   :alt: Final placement with the cells of each unit in their own colour and the SRAM macros named

.. list-table::
   :header-rows: 1

   * - macros
     - orientation
     - lower-left corner (um)
     - channels at the pin edges
   * - ``u_z1_bank0`` to ``u_z1_bank3``
     - MY, MY, R0, R0
     - x = 0, 61.207, 136.393, 197.600, y = 158.40
     - 27.96, 41.94 (shared by banks 1 and 2), 27.96 um
   * - ``u_z2_bank0``, ``u_z2_bank1``, ``u_constant_table``, ``u_z2_bank2``, ``u_z2_bank3``
     - MY, MY, R0, R0, R0
     - x = 0, 53.25, 116.5, 179.75, 233.0, y = 0
     - 20, 30 (shared by bank 1 and the table), 30, 20 um
   * - ``u_e_bank0``, ``u_e_bank1``
     - MY, R0
     - x = 205.30, 258.55, y = 68.40
     - 20 um fold channel between them
   * - ``u_entry_buffer0``, ``u_entry_buffer1``
     - MY, MY
     - x = 20.0, 50.72, y = 81.36
     - 20 um input column at the west edge

Z1 bank 3 is flush with the keep-out. The south row leaves the column from x = 266.25
to 307.8 um free beside the control and test pins, and E bank 1 leaves a 16 um column
for the output stage east of it. No region holds a unit: the placer put the control
registers near the middle of the die (their registers' median is about (186, 76) um),
beside the fold and cross-term units that read them. The channel at Z2 bank 2's pins is 30 um, half as wide again as the
others, because the constant table's and that bank's read buses both leave through it
and it was the most congested channel of the first global routes.

The lanes must stand at least 50 um (one bump pitch) from the keep-out, because cells
beside it draw their current from bumps beyond it. A placement region that held them
there left a third of the middle band empty and made global routing overflow by 115,000
tracks, so the lanes are placed freely and the floorplan check holds the distance
instead: 75.8 um in the final layout.

Pins
^^^^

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
   * - south, channel east of the constant table
     - x = 149.75 to 169.75
     - ``clk``, ``lite_clk``
     - 2
   * - south, at the east end
     - x = 256.25 to 307.8
     - ``s_axil_*``, ``scan_*``, ``rst_n``, ``lite_rst_n``, ``test_mode``, ``irq``
     - 143

West and east pins are on M4 and M6, and south pins on M5 and M7. The north edge has no
pins. The east edge is the densest, with 552 pins over 136.62 um.

Clock tree
----------

Each clock has one tree from its port. The clock gates sit on the register tree. The
lite registers' insertion delay is matched to that of the core registers within about
6 ps (see Lite clock match), so that paths between ``clk`` and ``lite_clk`` see no more
skew than paths within one domain, and the chip sees nearly the same arrival for both.

The tree builder would put the 13 SRAM clock pins on a macro tree of their own, whose
arrival is not tied to the registers. Every SRAM input has a 50 ps hold time at every
corner, and there are 3,052 such inputs. Clocked together with its drivers, each input
would need 58 ps (hold plus uncertainty) of path delay at FF, against about 30 ps of
clock-to-output from an SDFH flip-flop, and the difference costs several buffers an
input. Each macro's clock pin is therefore taken off the tree builder and hung on the
register tree so that its clock arrives 40 ps before that of the registers that drive
it. The hold requirement then falls to about 18 ps, which the flip-flop's
clock-to-output covers. The read path gains the same 40 ps, and the write paths, which
leave registers directly, keep ample setup slack. The platform's HB delay cells are
used for the hold repair that remains.

The tree is built on LVT buffers from BUFx4f to BUFx16f, to a clock-pin slew aim of
50 ps. With the tree builder's default aim of 32.6 ps, each leaf drove about 18
registers, and release 1.0's tree had 1,207 buffers in 7 to 11 levels, which drew 4.4 of
its 16.6 mW. At 50 ps the tree has 973 buffers, at the cost of about 300 more hold
buffers. ``make clock-report`` gives
the insertion delay, skew and slew of each tree in each sign-off mode, on extracted wires.
On the release 1.1 layout (commit 232a1cf) it reads as follows, in ps.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - registers
     - insertion delay, min / mean / max
     - skew
     - SRAM clock pins
   * - ``clk``, SS
     - 17,042
     - 263.4 / 291.0 / 317.2
     - 53.8
     - 196.7 to 267.1
   * - ``clk``, FF
     - 17,042
     - 148.6 / 168.2 / 189.4
     - 40.8
     - 119.3 to 151.0
   * - ``lite_clk``, SS
     - 903
     - 280.4 / 287.7 / 300.1
     - 19.7
     -
   * - ``lite_clk``, FF
     - 903
     - 164.9 / 172.1 / 179.8
     - 14.9
     -
   * - ``scan_clk``, SS (shift mode)
     - 17,945
     - 263.4 / 290.5 / 317.2
     - 53.8
     - 196.7 to 267.1
   * - ``scan_clk``, FF (shift mode)
     - 17,945
     - 148.6 / 168.3 / 189.4
     - 40.8
     - 119.3 to 151.0

The SRAM clock pins arrive ahead of the registers that drive them, as the hold scheme
above requires: 17 to 88 ps before each macro's earliest driver at SS and 16 to 46 ps
at FF (``make closure``). In release 1.1 the worst slew in the clock network was 158.9 ps
at SS, at the input of the SRAM clock buffer of ``u_z1_bank0``, which hangs on a tree net
through a long wire, and 62 clock pins were over 94 ps at SS.

Every pin of the clock network (ports, tree buffers, SRAM clock buffers, clock gates,
the lite clock mux and its delay chain, register and SRAM clock pins) must have a slew
of at most 94 ps, a tenth of the core clock period, at every corner in both modes. The
ECO's constraints state it as ``set_max_transition 94 -clock_path`` for both modes
(eco/constraints), and the ECO's clock stage meets it. ``make clock-report`` reads every
such pin at SS, TT and FF in each mode and fails where one is over. The sign-off
command's electrical check does not hold propagated clock pins to a clock-path limit,
because its timer applies that limit to ideal clock pins only, so the clock report is
the check of this limit. The sign-off clocks check still holds the register clock pins
to 60 ps at TT. Until commit 4923b47 the clock report extracted the wires but
never read them back into the timer, so its earlier figures had no wire delay in them
(a mean of 176.8 ps at SS where the extracted layout of 06d894e gives 283.6 ps).

Lite clock match
^^^^^^^^^^^^^^^^

The lite registers hang behind the lite clock mux, which the tree builder treats as one
sink of the ``clk`` tree, and it balances the registers behind the mux only within its
skew bound. Before the tree is built, the mux's two cells are placed beside the ``clk``
and ``lite_clk`` ports on the south edge, so that the ``lite_clk`` root, the delay chain
and the mux stay together there. Where placement left the mux 110 um along the edge,
one global route priced the ``lite_clk`` root wire past an SRAM at 193 ps. A delay chain ahead of the mux's functional input makes up the difference. The
tree stage sizes it on the mean arrival of the 903 lite registers against that of the
17,042 core registers at SS, on placement estimates: it adds whole stages while the lite
registers are early, trims the cell of each stage, and compares the chain with one stage
fewer. The post-route ECO trims the stages again on extracted wires, swapping each only
between its LVT and SLVT twins, which share footprint and pins. Sized on the arrivals at
the mux's two inputs instead, as up to commit 06d894e, the chain left the lite registers
22.1 ps before the core registers' mean at SS on that layout's extracted wires.

On the release 1.1 layout the chain has six stages, and the lite registers' mean
arrival is 3.3 ps before the core registers' at SS and 3.9 ps after it at FF (5.8 and
4.2 ps in release 1.0). The two trees scale differently between the corners, by about
7 ps, so one chain cannot match both.

The ECO of release 1.2 leaves the chain as it is. 880 of the 903 lite registers now sit
behind its clock gates, whose CLK to GCLK arc is slower than the leaf buffer that each
stands for, and the clock stage's buffers move the core mean about 5 ps earlier. On the
release 1.2 layout the lite registers' mean arrival is 17.8 ps after the core
registers' at SS and 21.4 ps after it at FF, and the lite skew is 70.7 ps at SS. A trim of
the chain was not tried; the window below is measured on this layout and the paths
between the domains meet their margins.

The paths between ``clk`` and the AXI4-Lite domain keep 20 ps more hold slack in the
flow than the sign-off modes ask (``constraints/flow.sdc``), so that the chip may deliver
the two clocks apart. From the worst slack of the register paths between the domains,
``make clock-report`` derives how far ``lite_clk`` may arrive after ``clk`` at the pins:

.. list-table::
   :header-rows: 1

   * - corner
     - clk to lite_clk, setup / hold (ps)
     - lite_clk to clk, setup / hold (ps)
     - lite_clk after clk at the pins (ps)
   * - SS, release 1.2
     - 161.5 / 75.5
     - 484.1 / 34.0
     - −34.0 to +75.5
   * - FF, release 1.2
     - 520.5 / 22.4
     - 669.9 / 22.9
     - −22.9 to +22.4
   * - both, release 1.2
     -
     -
     - −22.9 to +22.4
   * - both, release 1.1
     -
     -
     - −21.7 to +29.4

Hold repair
^^^^^^^^^^^

Hold is repaired after the tree, after global routing and in the post-route ECO, each
time only at the ends that miss the 5 ps margin. Setup is repaired after placement,
after the tree and in the post-route ECO, but not after global routing, whose estimates
put long port wires 300 to 600 ps short of setup where the extracted layout meets it. The chains are reordered by clock leaf
after the tree, because chains stitched by location before it joined flip-flops on
distant leaves and needed far more hold buffers. The router's repair used to pad ends
that already met the margin: the layout of 06d894e held 7,462 hold buffers, 4,187 from the
tree stage and 3,271 from global routing, and 82% of them could have been taken out on
the final wires. Release 1.0 held 2,520. The release 1.1 layout holds 3,634. The stages
inserted 25 in placement, 3,153 after the tree, 452 after global routing and 16 in the
ECO, and later repair took a few out. By first endpoint class, 1,114 serve input ports
(418 in release 1.0), 1,624 paths between functional registers (1,055), 882 scan hops
(1,034) and 14 SRAM inputs (13). The run record *Power and area recovery for release
1.1* gives the causes of the rise.

Of the 1,114 input-port hold buffers of release 1.1, 119 lie behind the AXI4-Lite
inputs and 994 behind the stream inputs (394 in release 1.0), counted by the start of the
worst hold path through each buffer at FF in func mode. The AXI4-Lite share comes partly
from the flow's constraints, which also launch the AXI4-Lite inputs from ``clk`` so that
the repairs see the scan-shift hold path, and that launch also reaches the lite
registers under ``lite_clk`` with the flow's 28 ps of hold uncertainty, a path that
neither sign-off mode has. On release 1.1's layout, 87 of the 119 pass both modes'
hold at FF without their buffer, 45 of them under the flow's constraints too. The ECO
of release 1.2 removes those that its layout lets go (see ECO of release 1.2).

Routing and the post-route ECO
------------------------------

Signals are routed on M2 to M7 and reach the cells' pins on M1 through vias. M8 and M9
carry only the power grid. The repairs before routing keep 20% of each slew and
capacitance limit in hand, because extracted wires load their drivers more than the
estimates do.

After detailed routing, an ECO stage repairs the layout on extracted parasitics
(``make eco``). It buffers and resizes for slew, capacitance, setup and hold, routes the
touched nets again and extracts again, in rounds, and takes back a round that loses.
The buffers at the ports are resized there but never removed, and the stage fails if a
port loses its buffer. Before the repair the stage trims the lite clock's delay chain
(see Lite clock match), and its hold repair, like the earlier ones, adds buffers only at
the ends that miss the margin. Fill cells, metal fill, the final report and the GDS merge follow
the ECO. The platform's technology LEF has no antenna rules, so the router's antenna
check reports no violation and sign-off has no antenna check to run.

ECO of release 1.2
------------------

Release 1.2 changes release 1.1's block as a production owner changes a released one: by
an ECO on its routed database, not by a new flow run. At commit 793d6ca release 1.1's
RTL, constraints and flow scripts stood as released, so ``make`` rebuilt its final
database byte for byte, and the ECO ran on a copy of it as the flow variant ``patch``
(``make final`` at that commit; the Makefile no longer includes its stages). The RTL
change (see Clock gates) and the test changes are patches in eco/, which make applies to
copies. The ECO has its own sign-off configuration with the block's limits and a frozen
table that keeps ports, pins, pin order, outline and the placement of every cell of
release 1.1 except those that the ECO removes, each listed with the reason.

.. list-table::
   :header-rows: 1

   * - stage
     - what it does
   * - 7_1 patch
     - synthesizes the changed RTL, copies the changed registers' new data cones and the
       85 clock gates into the routed netlist, taking over an existing net only where
       its function is proved equal over all its leaves, sweeps the cells that drive
       nothing afterwards, buffers the new nets, places the new cells in free sites with
       every standing cell locked, and routes the changed nets incrementally
   * - 7_2 clock
     - puts a BUFx12f between each clock driver and its loads over the clock-path slew
       limit, halfway in free sites, and routes again, until every clock pin is 10%
       under the limit by the router's extraction
   * - 7_3 repair
     - repairs limits, hold and setup of the new paths on extracted parasitics, with the
       cells of release 1.1 locked and held at their size
   * - 7_4 hold
     - removes the hold buffers behind the AXI4-Lite inputs that neither sign-off mode
       needs (see Hold repair), judged at FF in both modes with the 5 ps margin and 6 ps
       more for the difference between the router's extraction and sign-off's
   * - 7_5 setup
     - swaps LVT cells on the paths below the setup target to their SLVT twins, which
       have the same outline and pins and so need no new routing, one at a time, each
       kept only if it gains setup and leaves 10 ps of hold, and checks the swaps in
       scan shift
   * - 7_6 close
     - puts back the fill cells of release 1.1 where they still fit, ahead of the flow's
       fill, final report and GDS

The ECO's hold stage must come after the last hold repair against the flow's
constraints, which still carry the ``clk`` launch on the AXI4-Lite inputs and would put
the removed buffers back. The figures of the ECO, the cells that it added, removed and
swapped and the nets that it routed again are in the run record *Release 1.2, the ECO
on release 1.1*.
Release 1.2.2 does not use the ECO (see Releases 1.2.2 and 1.3.2).

The 1.15 GHz grade
------------------

Release 1.3 adds a faster grade of the same slice for the same slot: ``clk`` at 870 ps
(1.15 GHz) at SS, 0.63 V, 100 C, and ``lite_clk`` at 1,740 ps, still ``clk`` divided by two
and synchronous to it. The grade keeps release 1.2's function, ``LANES`` = 2, the outline,
ports, pin edges and pin order, the keep-out, bumps, routing layers, 13 macros and 16 scan
chains, and every other target of this specification. Its sign-off limits are
signoff/wolin_fau_1150.limits.toml. It is a new implementation from synthesis, with its own
constraints (grade/constraints), flow settings (grade/config.mk, which starts from
flow/config.mk), build folder (build/grade) and sign-off configuration. Its RTL is release
1.2's with the grade's timing changes as the patch grade/rtl.patch, which make applies to a
copy. Every target X of the Makefile runs for the grade as ``make grade-X``.

Period budget
^^^^^^^^^^^^^

A stage of the grade has about 690 ps for logic and wire at SS. That is the 870 ps period
less 28 ps of setup uncertainty, about 85 ps of clock-to-output and 35 ps of setup for an
SDFH flip-flop, and about 35 ps of late derate on a 700 ps path. Skew between the launching
and capturing registers comes on top. Release 1.2's worst paths ran 24 to 27 cells and about
700 ps of logic into the modular adders' sum stages, with the capture clock 31 to 37 ps
ahead of the launch clock, so at 870 ps the logic alone would miss by about 10 ps and the
skew by 30 ps more.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2 (943 ps)
     - grade (870 ps)
   * - setup uncertainty
     - 28 ps
     - 28 ps
   * - clock-to-output and setup of an SDFH flip-flop
     - about 120 ps
     - about 120 ps
   * - derate (5% of the path)
     - about 40 ps
     - about 35 ps
   * - left for logic and wire
     - about 750 ps
     - about 690 ps

Port budgets
^^^^^^^^^^^^

The external delays stay in picoseconds, because they are delays outside the block that a
faster clock does not shorten. The share left inside the block is the period less the
external delay and the 28 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external delay
     - left inside, release 1.2
     - left inside, grade
   * - ``s_axis_*``, ``m_axis_*``
     - ``clk``
     - 470 ps
     - 445 ps
     - 372 ps
   * - ``commit_*``, ``test_mode``, scan ports
     - ``clk``
     - 380 ps
     - 535 ps
     - 462 ps
   * - ``s_axil_*``
     - ``lite_clk``
     - 850 ps
     - 1,008 ps
     - 862 ps
   * - ``irq``
     - ``lite_clk``
     - 380 ps
     - 1,478 ps
     - 1,332 ps
   * - ``rst_n``, ``lite_rst_n``
     - none
     - asynchronous
     - at most 943 ps
     - at most 870 ps
   * - every port in shift mode
     - ``scan_clk``
     - 3.0 ns
     - 6.97 ns
     - 6.97 ns

The stream ports lose most. A clock gate whose enable comes from a stream or commit port
sees its clock ahead of its registers by its own subtree, so its enable path is shorter
than the 372 ps (see Grade RTL changes).

SRAM access
^^^^^^^^^^^

The fakeram views give 218 ps from clock to read data and 50 ps of setup on every input,
taken 10% later at SS by the macros' derate. A read path thus has about 870 - 240 - 28 - 35
= 567 ps, less derate, for the wires from the macro and the logic to the next register
(release 1.2: 640 ps). An address, data or enable path has about 870 - 85 - 55 - 28 = 702 ps
less the macro clock's lead over its drivers (see Clock tree).

Power and drop at 1.15 GHz
^^^^^^^^^^^^^^^^^^^^^^^^^^

Dynamic power scales with the clock. Release 1.2's 10.01 mW of standard cells becomes
about 10.85 mW at 1.15 GHz before the grade's added cells, against the grade's aim of at
most 11.5 mW. The SRAM estimate rises to 11 x 2.17 + 2 x 1.30 = 26.5 mW, so the block
draws about 37.4 mW. Drop is linear in the current, so release 1.2's 12.0 and 13.1 mV at
1.25 times the workload's power become about 13.0 and 14.2 mV, within the 19 mV limit.

Trial at 870 ps
^^^^^^^^^^^^^^^

Release 1.2's RTL, synthesized and placed at 870 ps under the grade's constraints with
scan flip-flops, clock gates, OCV and uncertainty, met placed timing at SS with +55.5 ps
and ideal clocks: no end failed, and 332 ends lay below +100 ps, most of them in the
modular adders' sum stages of the fold and cross-term units and the lanes' multipliers.
Taken on through the clock tree, the same netlist missed by up to 32 ps on the
tree's estimates: the enables of four of the six clock gates of the stream queues, whose
enables come from the ports (the commit port's two met with +18 ps), and the adders' sum
stages, whose capture clock came up to 52 ps before their launch clock. The run record *Release 1.3, the 1.15 GHz grade*
gives the tables by unit and slack bin and the fix planned for each class.

Grade RTL changes
^^^^^^^^^^^^^^^^^

Each change keeps the latency and restart interval of its unit, so the cycles a product
are those of release 1.2, and every port behaves as in release 1.2.

.. list-table::
   :header-rows: 1

   * - unit
     - change
     - reason
   * - stream input, stream output, commit port
     - each entry of the two-entry queue is clocked by eight gates of 32 bits in place of
       one gate, all with the same enable
     - a gate with about 260 registers saw its clock about 110 ps before them, so its
       enable, which comes from a port's valid or ready, missed by up to 32 ps after the
       tree
   * - modular adder
     - the sum stage adds eight 64-bit quarters, six prefix levels deep, each upper
       quarter for both carries in, and the result stage chains the three quarter carries
       ahead of its select
     - the sum stages were the largest class of late ends on every layout, 16 to 18 cells
       and about 700 ps from the operand registers; the prefix tree loses a level and its
       last level fans out to 32 in place of 64
   * - bank arbiter
     - the Z2 and E read register takes its bank selects from eight copies, each driving
       32 bits
     - the read register missed by 74 ps on the first layout, its bank select driving the
       whole word across the banks
   * - fold unit
     - the adder's operand multiplexer takes its selects from eight copies of
       ``u_prime_add`` and ``stage2_e``
     - the fold adder's low quarters missed by 52 ps from ``u_prime_add`` on the first
       layout

The sum stage holds 912 registers in each adder in place of 775. ``make
test-modular-adder`` checks the grade's adder alone against (a + b) mod q and (a - b) mod
q over 200,000 operations with operands at and around 0, 1, q - 1 and every quarter's carry
boundary, and ``make test-modular-adder-mutant`` shows it failing on an adder whose
corrected quarters never take a carry in.

Grade clock tree and flow
^^^^^^^^^^^^^^^^^^^^^^^^^

The grade builds its tree as the block does and then delays each modular adder's clock
gates: two BUFx2 ahead of each sum gate (41 to 50 ps) and one ahead of each result gate
(21 to 31 ps), by the tree's estimate. The adders' operands come from gated registers on
branches that leave the tree later than the adders' own gates, and the built tree clocked
the sum registers up to 52 ps before the registers that launch into them. The result gate
gets less delay, so that the paths from the sum to the result registers and from the result
registers onwards keep their slack. The lite clock match, the SRAM clocks and the
clock-path slew limit of 87 ps (a tenth of the period, ``set_max_transition -clock_path``
in each of the grade's constraint files) follow the block's scheme.

Sign-off holds every register on a port path within 5% of the period (43.5 ps) of its
clock's mean arrival, at every corner. The tree builder balances each gate's branch on its
own, so on the first whole run the branches with few levels (the stream output's and commit
port's head slices behind their gates, and an ungated branch of commit, fold status and
reset registers) clocked their port registers up to 56 ps before the mean, and four scan
chains began or ended at adder registers behind the delayed gates, one of them 63 ps after
it. Once the tree is complete, the grade's hook therefore delays each early port register's
branch: it puts a BUFx4f ahead of the highest cell on the register's clock path whose whole
branch stays within 20 ps of the mean, takes a buffer out again if its branch then ends
later than that, and repeats on the new arrivals. It then moves the nearest register within
20 ps of the mean to each scan chain end that lies outside, by three connections at that
end, and repairs timing again. On the grade's tree it added 16 buffers in four rounds and
moved four chain ends, which left the port registers from -21.1 to +15.7 ps of the mean by
the tree's estimate at SS.

The grade's flow constraints carry no ``clk`` launch on the AXI4-Lite inputs. In scan test
the tester drives those inputs against the scan clock, and no functional mode has that
launch, which in release 1.1's flow constraints also reached the ``lite_clk`` captures with
the 28 ps hold uncertainty between the domains. The grade repairs the shift mode's hold
instead under that mode's own constraints: a closing stage on the routed database reads
the shift constraints alone on extracted wires and repairs every end under the flow's 5 ps
margin. On the release run's layout it found five ends in shift down to -8.5 ps and left
none under the margin.

Timing repair after the tree aims 40 ps above zero, because on the first layouts the late
classes lost 40 to 124 ps between the tree's estimate and the routed extraction. The tree
builder's slew aim does not reach the long wires to the SRAM clock buffers and a few trunk
nets, so release 1.2's clock stage runs on the routed database (flow variant ``slew``) and
puts BUFx12f on every clock wire whose pins are over 90% of the 87 ps limit. The post-route
ECO then starts from that database and repairs with more rounds than the block's, with the
port buffers held. The flow variant ``close`` repairs hold in scan shift, swaps LVT cells on
the late paths for their SLVT twins, which have the same outline and pins, to +20 ps by the
router's extraction, checks the swaps in scan shift, and fills and writes the GDS.

State of the grade
^^^^^^^^^^^^^^^^^^

The grade's first whole sign-off run (commit c6772d8) passed every check of the sign-off
command but the clocks check, on the registers of port paths, which lay up to 63.4 ps from
the clk mean at SS. With the port clock balance and the scan chain ends of the tree hook,
the release run (commit 7386311) signs off: setup +3.3 ps at SS, hold +3.7 ps at FF, the
port registers within 35.1 ps of the mean at SS, 11.25 mW of standard cells at TT and a drop of 14.3 mV
at 1.25 times the workload's power. Setup misses the grade's aim of +10 ps, at the commit
port's gate enables, which the balance moved later against ``commit_ready``. The run record
*Release 1.3, the 1.15 GHz grade* gives the figures and what stays open.

Releases 1.2.2 and 1.3.2
------------------------

Releases 1.2.2 and 1.3.2 carry two mends of the start of a pass (see Start and done
transfers). The first, made in releases 1.2.1 and 1.3.1, keeps a stream beat taken on the
edge after an accepted start write from being handled as if no pass ran: in releases 1.2
and 1.3 the next window's Z1 beat was written into the vector that the cross-term pass
was about to read, and a fold did not count its first W1 beat and never ended. The input
queue now holds the start pulse back while an earlier beat is written. The second, new in
releases 1.2.2 and 1.3.2, makes the passes copy r, u1 and the row base from the core's own
start pulse: in releases 1.2.1 and 1.3.1 they copied them from the held pulse, so a lite
reset that took effect during the hold cleared R, U1 and ROW_BASE first. The mends are in
the RTL of ``stream_in``, ``control_regs``, ``cross_term``, ``fold_unit``, ``commit_port``
and the top, on which every level's patch stands.

Both releases are one layout: the grade's RTL (release 1.2's RTL with grade/rtl.patch),
laid out from synthesis by the grade's flow at 870 ps. Release 1.3.2 is that layout
signed off at 870 ps, as the grade. Release 1.2.2 is the same layout signed off at 943 ps
under release 1.2's sign-off constraints (eco/constraints) and signoff/wolin_fau_eco.toml,
with the design description bin1060/design.json, which gives the grade's RTL at release
1.2's clocks. Every target X runs for release 1.2.2 as ``make bin1060-X``, on the grade's
build, with its own checks' output in build/bin1060. Outline, pins, macros, grid, bumps
and scan chains are those of release 1.2.

The grade's post-route ECO aims its repair at 20 ps of setup (``GRADE_ROUTED_SETUP_MARGIN``
in grade.mk), the closing stages' target. Aimed at zero, as before, it left the grade's
first layout on the mended RTL at +8.2 ps at sign-off, at the gate enables of the output
stream from ``m_axis_tready`` and of the input queue from ``s_axis_tvalid``, whose paths
were all SLVT by then, so the swaps could not move them.

Release 1.2 was an ECO on release 1.1's routed database (see ECO of release 1.2). The
mends change release 1.1's RTL too. On the RTL of release 1.2.1, release 1.1's flow ended
its post-route repair 110.7 ps short of setup at SS by the router's extraction. On
``rtl/`` with both mends, the block's own flow is the ``wolin_fau`` level of ``make
signoff``: release 1.1's flow with the routed clock slew stage between routing and the
post-route ECO, which holds the tree to a clock-path target of 94 ps (a tenth of the
period; the level's constraints set no clock-path limit) and register and macro clock
pins to sign-off's 60 ps, each less the ECO's 10% margin at SS, and with the post-route
repair aimed at the Liberty's 320 ps slew limit less the same margin. It signs off at
every limit of its configuration; its figures stand in the README's table, section The
wolin_fau level (run record *Sign-off of every level*). Release 1.2's ECO is not run on
that layout: its scripts, patch and frozen table stay in the tree outside the build and
CI, and run at commit 793d6ca. Laid out anew at 943 ps in release 1.2's RTL with the
grade's stages, the layout left 59 registers of the modular adders' sum stage under the
closing stages' 20 ps target, the worst 12.9 ps short at SS with the grade's adder clock
delays. These are the carry paths from the select registers that the grade's RTL splits
into 64-bit quarters and copies, with the function, latency and restart interval
unchanged. The grade's RTL laid out at 943 ps met its setup target, but the router's
repair in its tree stage wired one inverter to the wrong adder's carry register, which
sign-off's equivalence checks caught, so release 1.2.2 takes the grade's layout.

The sign-off runs of the layout (run record *Releases 1.2.2 and 1.3.2 and the
derivative's later passes*) give these figures:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2.2 (943 ps)
     - release 1.3.2 (870 ps)
   * - setup at SS / TT / FF, func
     - +85.3 / +182.1 / +234.3 ps
     - +12.3 / +109.1 / +161.3 ps
   * - shift setup at SS, hold at FF in both modes
     - +740.3 ps, +2.6 ps
     - +667.3 ps, +2.6 ps
   * - port registers from the clk mean, SS (limit)
     - 23.1 ps (47.15 ps)
     - 23.1 ps (43.5 ps)
   * - standard cells at TT over the workload, with the SRAM estimate
     - 10.41 mW, 34.84 mW
     - 11.27 mW, 37.78 mW
   * - drop at 1.25 times the workload's power, VDD / VSS
     - 11.70 / 13.23 mV
     - 12.68 / 14.35 mV

The grade meets its aim of +10 ps at SS with +12.3 ps, 1.1 ps below release 1.3.1's +13.4
ps; its worst path runs from ``s_axis_tvalid`` to the enable of one of the input queue's
head clock gates, whose clock arrives about 130 ps before the clk mean from which the
port's budget counts. Release 1.2.2's standard cells draw 0.40 mW more than release 1.2's (10.01 mW), on
74,434 placed cells (release 1.2 had 71,861) with 9.5% SLVT (5.9%).

The dense-memory derivative
---------------------------

The derivative (release 1.4) holds each instance vector in one fakeram7_256x256 macro
instead of four fakeram7_64x256 banks, so the slice carries 7 macros in place of 13 and
fits a smaller outline. At ``LANES`` = 2 a product issues about every 44 cycles and an
entry reads one Z1 word and one Z2 word, so one read port per vector is enough. The
fakeram7_256x256 holds 256 words of 256 bits in 33.25 × 84.0 um, with the same Liberty
timing as fakeram7_64x256.

The derivative keeps release 1.2's function at the ports (its RTL with the ECO's patch),
``LANES`` = 2, the ports, pin edges and pin order, a 3:2 outline with the keep-out in the
north-east corner, the bump pitch, the routing layers, E in two banks by row parity with
its five-cycle read-modify-write, the constant table and both entry buffers, 16 scan
chains with the SRAMs idle in shift, and the clock gates of the RTL. Its targets are
release 1.2's: ``clk`` at 943 ps at SS, ``lite_clk`` at 1,886 ps (the limits allow 1,887),
divided by two and synchronous, scan shift at 10 ns, the same uncertainties, derates, port budgets and
margins, SLVT at most 25%, 54% utilization, 19 mV of drop at 1.25 times the workload's
power, 45 cycles a product, and the clock-path slew limit of 94 ps in both modes. Its
sign-off limits are signoff/wolin_fau_dense.limits.toml, and it has its own RTL patch
(dense/rtl.patch, applied to a copy of release 1.2's RTL), constraints
(dense/constraints), flow settings (dense/config.mk), build folder (build/dense) and
sign-off configuration (signoff/wolin_fau_dense.toml). Every target X of the Makefile
runs for the derivative as ``make dense-X``.

Memory map
^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - role
     - mapping
   * - ``u_z1``
     - fakeram7_256x256
     - Z1 (cross-term pass) and W1 (fold pass)
     - element j at address j
   * - ``u_z2``
     - fakeram7_256x256
     - Z2
     - element j at address j
   * - ``u_e_bank0``, ``u_e_bank1``
     - fakeram7_64x256
     - E
     - row i in bank i mod 2 at address i / 2, as in release 1.2
   * - ``u_constant_table``
     - fakeram7_64x256
     - coefficients
     - tag c at address c
   * - ``u_entry_buffer0``, ``u_entry_buffer1``
     - fakeram_256x64
     - entry chunks, ping-pong
     - entry k of a chunk at address k

Both new macros sit behind the wrapper ``sram_256x256``, which holds chip enable and
write enable low while ``scan_en`` is high, as the other wrappers do. The platform's
simulation model of fakeram7_256x256 ORs a write into the stored word, returns the old
word on a read in a write cycle, and fills the whole array with X on an unknown address or
write enable. The derivative uses its own model (dense/models/fakeram7_256x256.v), which
replaces the word on a write and returns X on a read in a write cycle or an idle cycle,
as the project's model of fakeram7_64x256 does.

Arbitration
^^^^^^^^^^^

Each of ``u_z1`` and ``u_z2`` takes one request a cycle. The requests and their order
are:

.. list-table::
   :header-rows: 1

   * - macro
     - requests, highest priority first
   * - ``u_z1``
     - walker read of Z1[j] (cross-term pass), fold read of W1[j] (fold pass), stream write of Z1 or W1
   * - ``u_z2``
     - walker read of Z2[j], stream write of Z2

A stream write that meets a read on its macro waits, with the beat held at the head of
the input queue, and goes in on the next cycle without a read. The walker accepts its
next entry only when the operands of the last one have been handed on, so it reads at
most once in three cycles, and the fold takes a returned product at most every other
cycle. A waiting write therefore goes in within two cycles, and no request starves. The cases where requests
meet on one macro are:

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
     - when it can happen
   * - walker read and fold read of ``u_z1``
     - walker read (the fold read would get the walker's word)
     - never: the cross-term pass and the fold pass do not run at once
   * - walker read and stream write of Z1 or Z2
     - read, write waits one cycle
     - never in a pass: Z1, Z2 and the constant table are closed until the walk is done, and the walker reads nothing after that
   * - fold read and stream write of W1 or Z1
     - read, write waits one cycle
     - never in a pass: in the fold pass the Z1 / W1 destination closes once 256 W1 elements are written and stays closed to the pass's end, and the fold reads W1 only for returned W2 products, whose beats open after that
   * - stream write of Z1 and of Z2
     - not possible, since one beat goes to one destination
     -

The destination rules are the interface's (Stream destinations): Z1 and Z2 reopen when
the walk of a cross-term pass is done, but not in a fold pass, so a next window's Z1 can
never overwrite W1 while the fold still reads it. A Z1 beat sent between the passes is
written at its index, as release 1.2 writes it to its bank, and the host streams W1
after the fold command.

Release 1.2 made a stream write wait only when a read held the same bank, and the
derivative makes it wait when a read holds the vector's macro. Since the open and closed
destinations of the interface keep stream writes off a vector that a pass reads, no
write meets a read in either design, and the derivative runs cycle for cycle as release
1.2 does at the ports, for every stream of the interface's vector lengths. The product
cycles of the workload therefore stay at release 1.2's 44.80. A W2 stream longer than its
256 beats, which the interface does not define, leaves a product in a lane when the fold
pass ends, and the fold unit still takes it and reads W1. A next window's Z1 beat at the
head of the input queue then waits one cycle in the derivative (``s_axis_tready`` low for
that cycle), where release 1.2 writes it to another bank beside the read. E, the constant table and the entry buffers are arbitrated as in release 1.2.

Read data of ``u_z1`` is registered directly, without release 1.2's four-way bank
multiplexer. Z2 and E still share one read register behind a two-way multiplexer.

Floorplan
^^^^^^^^^

Data flows west to east as in release 1.2. Both 84 um tall macros stand on the south
edge, side by side and facing each other across one channel, so that the walker's reads
of Z1[j] and Z2[j] and the arbiter's read registers meet in that channel, and the stream
input writes both from the west.

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - lower-left corner (um)
     - reason
   * - ``u_z1``
     - MY (pins east)
     - (0, 0)
     - west of the read channel, beside the input stream
   * - ``u_z2``
     - R0 (pins west)
     - (69.25, 0)
     - east of a 36 um read channel shared with ``u_z1``
   * - ``u_constant_table``
     - MY (pins east)
     - (122.5, 0)
     - read in the walker's cycle, with its bus toward the lanes; the 20 um gap behind ``u_z2`` takes the clock pins
   * - ``u_entry_buffer0``, ``u_entry_buffer1``
     - MY
     - x = 20, 50.72, y = 112.08, centred in the height above ``u_z1``
     - beside the input stream, facing the walker
   * - ``u_e_bank0``, ``u_e_bank1``
     - MY, R0
     - x = 169.66, 222.91, y = 36.72, with a 20 um fold channel between them and a 16 um output column at the east edge, centred between the south edge and the keep-out
     - beside the fold unit and the output stream

Every macro's y origin is a multiple of 2.16 um, so that its M4 pins lie on the M4
tracks. The lanes must stay at least 50 um from the keep-out, which the floorplan check
holds. On the trial's first placement the free band along the north edge drew the lanes
to within 17.8 um of the keep-out, so global placement is kept off the band from 52 um
west of the keep-out to its west edge, and from 52 um below it to the north edge
(a soft blockage, which later legalization and repair may use). A fence that held only
the lanes was refused by global placement, which takes a fence's area from every other
cell.

Z2 and E share one read register, so E's read data crosses from the E banks to that
register and back to the fold adder within the five-cycle read-modify-write. The sign-off
timing of the first full pass covers those paths.

Pins stay on their release 1.2 edges. The shorter edges, west and east, hold the stream
pins on M4 and M6:

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - span, release 1.2
     - pins per um, release 1.2
     - span, derivative at 181.44 um tall
     - pins per um, derivative
   * - west
     - ``s_axis_*``
     - 262
     - 111.6 um
     - 2.35
     - 97.44 um (above ``u_z1``)
     - 2.69
   * - east, below the keep-out
     - ``m_axis_*``, ``commit_*``
     - 552
     - 136.62 um
     - 4.04
     - 120.96 um
     - 4.56

M4 and M6 together offer about 36 tracks per um on an edge, so the east edge uses about
13% of them. The south edge keeps the clocks at the gap nearest its middle and the
control and test pins at its east end.

Outline
^^^^^^^

The macros take 2 × 33.25 × 84.0 + 3 × 33.25 × 46.8 + 2 × 16.72 × 42.0 = 11,659 um².
With release 1.2's 12,881 um² of cells and taps, A_core = (12,881 + 11,659) / 0.495 =
49,576 um², and H = 181.8 um for W = 1.5 H. The plan takes H = 181.44 um (84 × 2.16 um,
so that the macros' pins stay on M4 tracks) and W = 272.16 um, or 49,380 um², with the
keep-out from (204.12, 120.96) to the north-east corner. The first routed layout fixed
it (see RTL freeze and outline).

Grid, bumps and drop
^^^^^^^^^^^^^^^^^^^^

The grid keeps release 1.2's straps and pitches. The bump columns move one M9 strap
pitch east, to x = 37.5, 87.5, ..., 237.5 um, which keeps a strap of each rail 3.125 um
either side of every column and brings the east edge from 47.2 to 34.7 um from the last
column. The rows are centred in the height: with the block's south-west alignment, a
181 um outline would lose its north row, whose footprints would overhang the edge. At
H = 181.44 um the rows lie at y = 15.72, 65.72, 115.72 and 165.72 um, and the site at
(237.5, 165.72) falls in the keep-out, which leaves 19 sites, 10 VDD and 9 VSS. The
footprint of the site at (237.5, 115.72) reaches 2.76 um into the keep-out, and its
feed points are clipped at the keep-out's edge, as release 1.2's site at (225, 175) is
at its west edge. No point outside the keep-out is more than about 45 um from a site.
Against the chip's 50 um bump grid, the derivative's first site lies at (37.5, 15.72) um
from its origin, where release 1.2's lies at (25, 25) um, which the integration notes
state.

The SRAM estimate is the sign-off limits': fakeram7_256x256 at 4.0 mW, read at most
once a cycle like one 64x256 bank but with bit lines four times as long, beside 2.0 mW
for each 64x256 and 1.2 mW for each 256x64. That gives 2 × 4.0 + 3 × 2.0 + 2 × 1.2 =
16.4 mW at TT against release 1.2's 24.4 mW, and the block draws about 26.4 mW with
release 1.2's 10.01 mW of standard cells. Power per um² of core stays within 2% of
release 1.2's. Each VSS site carries 2.9 mW against release 1.2's 2.9 mW, each VDD
site 2.6 mW against 3.1 mW, and the farthest point lies about 45 um from a site against
41 um, so the derivative should drop about 13 to 14 mV at 1.25 times the workload's
power, within the 19 mV limit. Were the 256x256 macro as costly as the four banks that it
replaces (8.0 mW), the block would draw release 1.2's 34.4 mW over 19 sites, and the
drop would rise to about 17 mV. The static drop run of sign-off on the first full pass
gives the figure.

Trial
^^^^^

The derivative's RTL was synthesized at 943 ps under its own functional constraints and
placed on the floorplan above with scan flip-flops, clock gates, 5% OCV and 28 ps of
setup uncertainty. Synthesis of both RTLs with every unit kept (``make synth-units`` and
``make dense-synth-units``, files in runs/trial_1_4) counts the cells by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.2
     - derivative
     - change
   * - bank arbiter (``u_arbiter``)
     - 2,091 cells, 777 flip-flops
     - 1,045 cells, 773 flip-flops
     - −1,046 cells (−50%), the four bank-select registers
   * - Z1 and Z2 wrappers
     - 73 cells in 8 wrappers
     - 15 cells in 2 wrappers
     - −58
   * - every other unit
     - 56,614
     - 57,312
     - +698, synthesis's own choices (the three modular adders +141 to +181 each)
   * - whole block
     - 58,778 cells, 17,945 flip-flops, 13 macros
     - 58,372 cells, 17,941 flip-flops, 7 macros
     - −406 cells

The arbiter loses half of its cells: Z1's four-way bank multiplexer of 256 bits goes, Z2's
becomes the two-way choice between Z2 and E, and the per-bank decode of four banks a
vector becomes one request a macro. The placed trial (commit 629da21, the placement of the
first full pass) holds 11,725 um² of cells and taps, 51.7% by the formula, with the lanes
54.2 um from the keep-out. Its worst setup end at SS lies at +75.4 ps on placement
estimates with ideal clocks, and the 101 ends below +100 ps are the modular adders of the
cross-term and fold units (96), the commit index, the output stream, the accumulator and
one lane register, as in release 1.2. No long path called for a fix. The trial's cell area
gives A_core = (11,725 + 11,659) / 0.495 = 47,240 um² by the formula, but a placement
reads about three points below the routed layout, so the first full pass kept the plan's
outline and the routed layout fixes it (see RTL freeze and outline).

Timing correlation
^^^^^^^^^^^^^^^^^^

``make dense-slack-correlation`` times the 100 worst setup ends of a routed layout at SS
in the functional mode again on the tree's estimate (4_cts, placement parasitics) and on
the global route (5_1_grt, parasitics from the global routes), with propagated clocks.
On the first full pass (commit 629da21), against the routed database before the
post-route stages and against the final one:

.. list-table::
   :header-rows: 1

   * - routed layout
     - tree's estimate, worst / mean
     - global route, worst / mean
     - routed, worst / mean
     - routed less global route, mean / mean absolute
     - routed less tree, mean
   * - detailed route (base 5_2_route)
     - −3.9 / +85.2 ps
     - −144.5 / −55.8 ps
     - −37.8 / +6.8 ps
     - +62.6 / 62.6 ps
     - −78.4 ps
   * - final (close 6_final)
     - −3.9 / +84.4 ps
     - −139.1 / −49.7 ps
     - +5.8 ps worst
     - +77.5 / 77.5 ps
     - −56.6 ps

The global route is pessimistic and the tree's estimate optimistic, as in release 1.3.
On the 500 nets of the routed paths the global route is 14% longer than the routed wires
(15,299 against 13,373 um) and puts 34% of its length on M2 to M4 against 16% routed,
where the detailed router moves the wires up to M6 and M7. At the end with the largest
difference (the fold adder's ``result[176]``, +127.9 ps) the wires account for 58.4 ps,
the cells that drive them for 58.5 ps and the launch clock for 30.3 ps, while the capture
clock arrives 19.3 ps later on the estimate (34 ps on average over the 100 ends). The tree's estimate misses the detours
round the macros and the crowded channel at the constant table's pins, the tightest
global-route cell at (152.8, 13.7) um.

``make dense-global-route-trials`` routes the tree's database again in memory with each
settings file of tests/global_route and times the same ends:

.. list-table::
   :header-rows: 1

   * - global route settings
     - routed less global route, mean / mean absolute / largest (ps)
   * - the flow's: 25% less capacity on M2 to M7
     - +51.6 / 62.9 / 294.9
   * - the flow's, resistance-aware
     - +51.6 / 62.9 / 294.9
   * - 20% less
     - +113.7 / 119.0 / 235.2
   * - 15% less
     - +55.6 / 57.5 / 156.7
   * - 10% less
     - +37.2 / 52.3 / 104.6
   * - 5% less
     - +42.9 / 51.8 / 149.4
   * - no adjustment
     - +190.3 / 195.1 / 366.4
   * - 50% less on M2 to M4, 10% less on M5 to M7
     - +168.9
   * - 25% less on M2 and M3, none above
     - +180.3

No setting brings the global route within 20 ps of the routed slack: the best, 10% less
capacity, still reads 37 ps pessimistic on average and misses single ends by up to 105 ps,
and the results swing by over 100 ps between neighbouring settings, since a few long nets
with detours shift whole groups of ends. The flow keeps its settings, judges ideas at
global route by the change of its figures rather than by their level, and the goal of a
20 ps prediction stays open for the derivative's closure (the run record lists it).

The tree stage reads only its own inputs. The chains as stitched after global placement
are kept as ``scan_chains_stitched.txt``, and the tree stage starts from a copy of them, so
a rerun of the tree stage in a used build folder reorders the same chains as a clean run.
On the frozen outline (commit 4a496ea) the tree stage run again in its used folder wrote
the same database and the same chains, byte for byte.

First full pass
^^^^^^^^^^^^^^^

The first full pass built the derivative from synthesis to the GDS on the plan's outline
(commit 629da21, 8 threads, 15 minutes): the scan chains stitched after global placement,
the clock trees with the SRAM clocks ahead of their drivers and the lite clock matched to
``clk``, routing with no violation, the routed clock slew stage, the post-route repair and
the closing stages on the routed database, fill and the GDS. Global route left 1,546 gcell
edges over their adjusted capacity by 1,789 tracks, every one with free tracks, and the
detailed router ended with no violation. The sign-off command and every project check ran
on its layout (run record *Release 1.4, the dense-memory derivative*). Its sign-off ended
open: every check passed but clocks, whose five failing items stood in signoff/pending
then, and every project check passed.

.. list-table::
   :header-rows: 1

   * - figure
     - first full pass
     - release 1.2
   * - setup at SS, functional mode
     - +7.3 ps (+122.6 at TT, +177.0 at FF); scan shift +860.2 ps
     - +31.0 ps
   * - hold, both modes
     - +2.4 ps at FF, +11.6 ps at SS
     - +3.3 ps at FF
   * - registers on port paths, within 47.15 ps of the clk mean
     - 84.5 ps at SS, 66.8 at TT, 56.7 at FF: failed, then in signoff/pending
     - 51.9 ps
   * - clock-pin slew at TT, at most 60 ps (sign-off)
     - 61.3 ps at one register: failed, then in signoff/pending
     - within
   * - clock-network slew at most 94 ps (``make dense-clock-report``)
     - 85.2 ps at SS, both modes pass
     - 85.0 ps
   * - lite registers against the clk mean
     - +4.6 ps at SS, +8.0 ps at FF
     - +17.8 ps at SS
   * - standard-cell power at TT over the workload
     - 9.69 mW, 26.15 mW with the SRAM estimate of 16.45 mW
     - 10.01 mW, 34.4 mW
   * - static drop at 1.25 times the workload's power
     - 13.15 mV VDD, 16.27 mV VSS (limit 19 mV), estimates
     - 12.0 and 13.1 mV
   * - placed cells, hold buffers
     - 71,840, 4,170
     - 71,861, 3,784
   * - utilization by the formula
     - 53.1% (12,364 um² of cells and taps)
     - 53.6%
   * - SLVT share
     - 7.9%
     - 5.9%
   * - product cycles
     - 44.80
     - 44.80

On that pass setup missed the derivative's aim of +20 ps at SS, at the output stream's head
gate enable from ``m_axis_tready``, as release 1.2's worst path did. The port skew came
from the output stream's head gate: the tree put it beside the clock pins at about (112,
32) um, and its gated trunk ran east over the constant table to the head registers beside
the east edge. That trunk carried 200 ps of slew on the routed layout, and the buffers that
the routed clock slew stage put on it brought the registers up to 84.5 ps after the clk
mean. The drop on VSS, 16.27 mV, lies above the plan's estimate of 13 to 14 mV and within
the limit, worst at (87.99, 178.20) um in lane 0 near the north edge, where the nearest
VSS sites lie 50 um away or more.

Later full passes
^^^^^^^^^^^^^^^^^

The second full pass built the derivative on the RTL with the start-edge mend (commit
7fb0e4b, run record *Releases 1.2.1 and 1.3.1, the start-edge mend*). Its port registers
lay within 41.5 ps of the clk mean at SS and its worst clock pin had 55.8 ps of slew at
TT, which the clocks check passes, but setup at SS missed by 6.9 ps at the output
stream's head gate enable from ``m_axis_tready``, the first pass's worst path at +7.3 ps.

The third and fourth full passes built it on the RTL in which the passes copy R, U1 and
ROW_BASE when the core takes the start write (run record *Releases 1.2.2 and 1.3.2 and
the derivative's later passes*), with no other change to the derivative. The third met
setup at SS with +19.0 ps, but one input port, ``s_axis_tdata[222]``, reached its logic
with no buffer, because the setup repair after placement had rebuilt the port's cone
across it. The repair step now puts such buffers back (commit 6d06df2). The fourth full
pass then failed only the clocks check: three fold registers' clock pins reached 62.1 ps
at TT against sign-off's 60 ps, because the routed clock slew stage held only the
constraints' tree limit of 94 ps at SS. That stage now also holds the clock pins of
registers and macros to 60 ps at SS (``ECO_CLOCK_PIN_SLEW`` in dense/config.mk), which
bounds them at TT too, since no pin's slew is higher at TT than at SS. The fifth full
pass (commit 5b5aaec) signs off with setup +25.5 ps at SS, hold +1.9 ps at FF and the
worst register clock pin at 45.3 ps at TT, and gives the derivative's figures in the
README.

RTL freeze and outline
^^^^^^^^^^^^^^^^^^^^^^

The derivative's RTL is release 1.2's with dense/rtl.patch, frozen as of commit a3e5f0d
but for the start-edge mend of the input stream and the passes' copy of R, U1 and
ROW_BASE when the core takes the start write (see Releases 1.2.2 and 1.3.2), which it
takes from the shared RTL with the same patch. The first full pass calls for no RTL
change: its failures are in the clock tree and its worst setup paths are the flow's to
close. Any later change of the derivative's RTL needs a reason from a report, a review or
a failing test.

The outline is fixed at the first full pass's 272.16 × 181.44 um, a die area of
49,380.71 um², with the keep-out from (204.12, 120.96) um to the north-east corner. The
first routed layout holds 12,364 um² of cells and taps, 53.1% by the formula. The
formula's own outline for that area, (12,364 + 11,659) / 0.495 = 48,531 um², would be
268.92 × 179.28 um on the 2.16 um grid (48,211.98 um², 54.4%), but a run on it (commit
4a496ea) stopped in the routed clock slew stage with a clock pin at 105 ps, and the
closure's added cells would take it toward the window's upper edge, so the derivative
keeps the outline on which its first pass was built and signed off. The height is 84 ×
2.16 um and the width 5,040 sites, so that every macro keeps its M4 pins on their tracks.
The die area of 49,380.71 um² becomes a locked goal before the derivative's closure.

Power grid and bumps
--------------------

Drop limit
^^^^^^^^^^

The requirement allows a static drop of 3% of the supply per rail, 19 mV at the slow
corner's 0.63 V, at 1.25 times the power of the peak workload. The peak workload is the
bench run ``test=workload``, whose lanes stay busy through both passes. A static drop
is linear in the current, so at the workload's own power the drop must stay within
19 mV / 1.25 = 15.2 mV. Sign-off computes power and drop at TT, where the supply is
0.70 V, so the limit that it holds is 15.2 / 700 = 2.17% on each of VDD and VSS. The
block is one level fed at its bumps, so the whole figure is its own.

On the release 1.2 layout the drop at 1.25 times the workload's power is 12.0 mV on
VDD, worst at (68.96, 123.39) um between the entry buffers and the lanes, and 13.1 mV on
VSS, worst at the supply node of ``u_z2_bank0``, as in release 1.1 (12.2 and 13.3 mV in
release 1.0). The
SRAM estimate of 24.4 mW is 70% of the block's power, so the cells' 6 mW saving moved
the drop little. Both figures rest on the assumed SRAM power and are estimates. ``make drop-maps`` draws each rail from the
sign-off command's static solution, scaled as the drop report scales it.

.. image:: ../runs/images/drop_vdd.png
   :width: 700
   :alt: VDD static drop at 1.25 times the workload's power, an estimate, with the bumps and the worst point

.. image:: ../runs/images/drop_vss.png
   :width: 700
   :alt: VSS static drop at 1.25 times the workload's power, an estimate, with the bumps and the worst point

SRAM power
^^^^^^^^^^

The SRAM models carry no real power. Each 64x256 macro is taken at 2.0 mW and each
256x64 at 1.2 mW, which gives 11 × 2.0 + 2 × 1.2 = 24.4 mW. The platform's fakeram
Liberty files carry clock energy and leakage of their own (about 3 mW a macro at
1.06 GHz), so power and drop are computed from a run-time copy of those files with
their power groups removed, and the 24.4 mW is added once. Sign-off's
``macro_power_mw`` must read 24.4. Every power and drop figure rests on this
assumption and is an estimate.

Straps
^^^^^^

M1 and M2 carry the cell rails. M5, M6 and M7 straps each take at most 8% of their
layer's tracks, because the widest buses cross the middle band on those layers. M8 and
M9 carry power only, with straps no wider than 2 um, which is the deck's limit. None of
the grid enters the keep-out.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - VDD and VSS pair pitch
     - share of tracks
   * - M1, M2
     - horizontal
     - 0.018 um
     - cell rails
     -
   * - M5
     - vertical
     - 0.12 um
     - 6.48 um
     - 5.2%
   * - M6
     - horizontal
     - 0.288 um
     - 12.96 um
     - 6.0%
   * - M7
     - vertical
     - 0.288 um
     - 12.5 um
     - 6.1%
   * - M8
     - horizontal
     - 1.8 um
     - 12.5 um
     - 31%, power only
   * - M9
     - vertical
     - 1.8 um
     - 12.5 um
     - 31%, power only

M5 straps also run over every macro and join its M4 supply pins. The M6 to M7 vias use a
cut pitch of {0.34 0.08} um and the M8 to M9 vias 0.12 um, because the default arrays
break the deck's cut spacing.

A bump feeds the grid only through M9 straps of its own rail inside its 16 um
footprint. The M9 pitch of 12.5 um is a quarter of the bump pitch, and the strap
centres lie 3.125 um either side of every bump centre, so each footprint holds one
whole strap of each rail.

Bumps
^^^^^

Bump sites lie on a 50 um grid aligned to the outline's south-west corner, with centres
at 25 um, 75 um and so on. VDD and VSS alternate in a checkerboard, starting with VDD at
the south-west site, so the nearest bumps of one rail are 70.7 um apart, and inside the
array no point is more than 50 um from a bump of each rail. A site whose centre falls
in the keep-out belongs to the process monitor and is left out. No pad is drawn in the
block, because an M9 shape wider than 2 um breaks the deck and a pad would join both
rails. A bump's feed points are the segments of its own rail's M9 straps inside its
footprint, clipped at the keep-out edge, and nothing else feeds the grid.

On the 307.8 × 205.2 um outline the grid has 6 columns (x = 25 to 275 um) and 4 rows
(y = 25 to 175 um). The site at (275, 175) falls in the keep-out, which leaves 23
sites, 11 VDD and 12 VSS. The footprint of the site at (225, 175) reaches 2.15 um over
the keep-out's west edge, but both of its straps end short of that edge, so nothing is
clipped. The flow writes the map (``bump_map.csv``) and the feed points for sign-off
(``bump_sources.toml``) into its results folder, and the feed points are M9 pins at the
footprints.

Test
----

The block has full scan with 16 chains of balanced length. After the floorplan every
DFFHQNx flip-flop is swapped for the SDFHx flip-flop of the same drive, with SE on
``scan_en``. After the first global placement the chains are stitched by location, and
the chain list is written to the flow's results folder (``scan_chains.txt``). The first
placement at LANES = 3 had 17,688 scan flip-flops, 1,105 or 1,106 a chain. The first
routed layouts at LANES = 2 (commits 41fa982, 06d894e, a041dd3 and 232a1cf) have 17,941 scan flip-flops, 1,121 or 1,122
a chain, so a full shift takes 1,122 cycles, or 11.2 us at 100 MHz. The clock tree
stage reorders each chain by clock leaf and rewrites the chain list.

ASAP7 scan flip-flops (SDFH) have only an inverted output, so every flip-flop inverts
the data that it passes on, and a pattern must be loaded with that in mind.

Clock gates are instantiated in the RTL through ``clock_gate``, with ``scan_en`` on
their test enable, so every gated register shifts. The four flip-flops of the two reset
synchronizers are plain flip-flops and stay off the chains. The SRAM wrappers hold chip
enable and write enable low while ``scan_en`` is high. The scan ports are declared in
the RTL, with ``scan_out`` tied low until the chains are stitched.

Verification
------------

Reference model
^^^^^^^^^^^^^^^

The reference model is bit-exact Pallas field arithmetic in Montgomery form and runs
both passes of a window as the interface document states, including the entry
decoding, unit bypass, empty rows, the canonical commit scalar and index, and the
output order on both ports. It has a self-test against plain modular arithmetic. A
generator derived from it writes the stimulus and expected results of each bench run
into ``tests/cases``, and each generated file names the command that wrote it.

Testbench
^^^^^^^^^

The top-level testbench is self-checking. It is written from this specification and
the interface document, independently of the RTL. On every run it asserts that a valid
stays high with its data stable until its transfer, that no control output is unknown
after reset, that T leaves in row order and that each commit index follows the one
before. ``make bench`` builds it in Verilator and runs the ten runs of the design
description, which take about 16 s together.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - covers
   * - ``test=workload``
     - three windows back to back, both passes, distinct row bases, a host that never throttles, the product cycles figure and the power window
   * - ``test=order``
     - an early and a missing ``tlast`` and reserved beats, a third entry chunk held while both buffers are full, rows that finish out of order while chunks load during the walk, the next window's vectors held during the walk, a fold with E sent before the command and gaps in W2
   * - ``test=backpressure`` with ``seed=1`` and ``seed=2``
     - random ready on ``m_axis`` and the commit port, E results for one bank back to back, each output stalled for 400 cycles alone and both for 300, a fold with W2 and T interleaved
   * - ``test=registers``
     - every register at reset, unmapped and read-only addresses, byte strobes, read and write in one cycle, ``irq`` and RW1C, CONTROL with no and with both start bits, writes refused during both passes, R written early and twice
   * - ``test=registers`` with ``test_mode=1``
     - the same with the AXI4-Lite domain on ``clk`` through the clock mux and the ``lite_clk`` port held low
   * - ``test=reset_core``
     - ``rst_n`` for 4 cycles in a cross-term pass with traffic on every port, the pass repeated with the kept Z2 and table, ``rst_n`` swept across the transfer of a start from before the start is taken (then no pass may run) to after it, first transfer on the 4th edge
   * - ``test=reset_lite``
     - ``lite_rst_n`` for 4 cycles in a fold with a read in progress, results exact and the done flag set, ``lite_rst_n`` swept across the transfer of a start, first transfer on the 3rd edge
   * - ``test=reset_both``
     - both resets at their minimum lengths in a fold, then a fold from the start with E ahead of W1
   * - ``test=reset_done``
     - each reset swept across the end of a fold and the transfer of its done event
   * - ``test=corners``
     - a cross-term window whose last subtraction in each row borrows through a long run of equal bits, a fold whose T stream ends early so that E row 0 is updated twice back to back, and W2 beats offered late in each lane's chaining window, with the 88-cycle restart checked

The simulator runs, under ``make sim``, add two runs to the eleven above:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - covers
   * - four-state ``test=xcheck`` (``make sim-xcheck``)
     - no control output X or Z after reset
   * - ``test=reset_both`` from a random start state (``make sim-random``)
     - both resets at their minimum lengths clear every state
   * - every run of the design description (``make sim-runs``)
     - as in Verilator

The unit benches in ``tb/unit`` check the arithmetic and the crossing on their own.

.. list-table::
   :header-rows: 1

   * - bench
     - checks
   * - ``montgomery_lane_tb``
     - 3,528 products, among them 256 corner pairs and 3,000 random pairs, with the latency and the restart interval measured
   * - ``modular_adder_tb``
     - 15,372 operations
   * - ``control_regs_tb``
     - 160,903 checks of the start and done transfers and the registers at both clock ratios

Sign-off and the project's own checks
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The sign-off command runs the bench on the RTL, coverage, mutants, and every bench run
again on the synthesized and the final netlist from random start states. It proves the
final netlist equal to the synthesized one and to the RTL, checks the clock-domain
crossings, and closes timing, layout, power, drop, DRC and LVS. On the grade's RTL,
which releases 1.2.2 and 1.3.2 share, the bench covers 100% of the lines and 99.4% of the
branches, and the mutant check catches 27 of 30 mutants and 19 of 20 in the control
logic. Each survivor is listed below with the reason that no bench run can show it at the
ports, and the project's own check that fails on it where one can.

.. list-table::
   :header-rows: 1

   * - survivor
     - why the bench cannot catch it
   * - the core-reset term of the cross-term start request stuck at 0
     - the request then lasts one ``lite_clk`` cycle. Within that cycle the core takes
       the start in its first or second ``clk`` cycle, unless it is in reset or sees the
       AXI4-Lite reset in both, and in that case the design drops the request at the same
       ``lite_clk`` edge, so the term never decides whether a pass starts and no port
       shows the mutant. The opposite mutant, the term removed, lets a start outlive a
       core reset, and ``test=reset_core`` fails on it (``test=fold_start_reset`` for
       the fold start)
   * - ``held_data[15]`` inverted
     - the testbench offers write address and data together, so the held data never
       feeds a write; the unit testbench of the control registers holds a data beat
       alone and fails on it (``make test-control-regs-mutant``)
   * - ``write_word[2]`` stuck at 1 in the U1 byte-gate decodes
     - a write then also opens a gate of another word, whose spurious load the testbench
       overwrites before it reads it back; the clock gate check fails on a gate that a
       write of another word opens (``make test-clock-gates``)
   * - ``group_propagate[375]`` of a lane's final prefix add stuck at 0
     - the carry then stops at a run of propagating half-sum bits 32 to 50 that a carry
       from below bit 32 enters, which the bench's operands never make; the lane's own
       testbench fails on it, and with its directed carry runs on each of seven such
       nets (``make test-lane-prefix-mutants``)

The project's own checks cover what the sign-off command does not measure.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - checks
   * - ``make check-floorplan``
     - outline and aspect, utilization over the core less the keep-out, an empty keep-out, lane clearance, pin edges, macro orientation, 16 balanced chains, signal layers up to M7
   * - ``make test-check-floorplan``
     - that the floorplan check fails with a macro moved into the keep-out
   * - ``make clock-report``
     - insertion delay, skew and slew at every clock tree pin in each sign-off mode
   * - ``make test-clock-report``
     - that the clock report fails on a slew limit that no tree meets, and on hold
       uncertainty between ``clk`` and ``lite_clk`` that leaves no arrival window
   * - ``make closure``, ``make test-closure``
     - the closure report by class on the final layout, and that it fails on a layout
       without hold buffers
   * - ``make early``
     - the sign-off constraint and tap checks on the placed design
   * - ``make equivalence``
     - the last netlist of the flow against the RTL
   * - ``make scan-shift``
     - a shift simulation of the final netlist through every chain in the chain list
   * - ``make cell-report``
     - the placed cell count and the SLVT share of the final layout
   * - ``make ir-report``
     - the static drop at 1.25 times the workload's power and its worst location on each rail, from the sign-off ir check
   * - ``make ci``
     - the function checks of release 1.2.2 beside synthesis and the flow through
       placement of the grade and the derivative, then equivalence of the grade's placed
       netlist, the early sign-off runs of releases 1.2.2 and 1.3.2 on the grade's placed
       DEF and of the derivative on its own, and the grade's floorplan and scan check
       with its test
   * - ``make test-clock-gates``, ``make test-clock-gates-mutants``
     - that every clock gate of the modular adders and of ``u_control`` pulses only in a
       cycle whose load condition the ports ask for, over five bench runs on the ECO's
       RTL, and that the check fails with each gate kind's enable held at 1
   * - ``make test-control-regs``, ``make test-control-regs-mutant``
     - the unit testbench of the control registers on the ECO's RTL, and that it fails on
       held write data with one bit inverted
   * - ``make test-start-queue``, ``make test-start-queue-mutants``
     - the input queue alone against the start-edge rule (see Start and done transfers),
       seven cases, and that the testbench fails on each of four mutants of the rule
   * - ``make test-eco-patch`` at commit 793d6ca
     - that the functional patch fails on a new netlist whose register the layout does
       not have
   * - ``make check-eco-frozen``, ``make test-eco-frozen`` at commit 793d6ca
     - that the frozen table of the ECO's sign-off configuration lists exactly the cells
       that the ECO removed, and that the comparison fails on a table short of one
   * - ``make check-control-regs-proof``, ``make test-control-regs-proof-mutant``
     - that the ECO's ``control_regs`` equals release 1.1's, every register and output,
       with ``scan_en`` at 0, by the equivalence checker, and that the proof fails on a
       narrowed clock gate enable
   * - ``make check-control-regs-lockstep``, ``make test-control-regs-lockstep-mutant``
     - both versions of ``control_regs`` in lockstep under the same random traffic and
       resets, 5 million ``clk`` cycles each at 2:1, at 1:1 and with free clocks, and that
       the run fails on the same mutant
   * - ``make test-closure-constant``
     - that the closure report fails on a hold buffer whose load pins are untimed but not
       held constant by the mode
   * - ``make test-modular-adder``, ``make test-modular-adder-mutant``
     - the grade's modular adder alone against (a + b) mod q and (a - b) mod q over
       200,000 operations, and that the testbench fails on an adder whose corrected
       quarters never take a carry in
   * - ``make bin1060-signoff``
     - the grade's flow from synthesis to the GDS, the whole sign-off command on its
       layout at 943 ps under ``signoff/wolin_fau_eco.toml`` (release 1.2.2), and the
       project's own checks on that layout with their tests, four at a time
   * - ``make signoff``
     - every level one after another, each as its own target below and
       ``make base-signoff`` (the flow on ``rtl/`` under ``signoff/wolin_fau.toml``),
       going on past a level that fails; then each level's verdict. It fails unless
       every level ends SIGNOFF PASS and every project check passes
   * - ``make test-signoff-verdict``
     - that the verdict step fails on a sign-off report whose verdict is OPEN
   * - ``make signoff`` at commit 793d6ca
     - release 1.1's flow to the GDS, the ECO on its routed database, the whole sign-off
       command on the ECO's layout in both modes, and the project's own checks on that
       layout with their tests, four at a time
   * - ``make grade-signoff``
     - the grade's flow from synthesis to the GDS, the whole sign-off command on its layout
       under ``signoff/wolin_fau_1150.toml``, and the project's own checks on that layout
       with their tests, four at a time

``make signoff-route`` runs only the slack, electrical and clocks checks of the sign-off
command on the routed layout.

Where the figures come from
---------------------------

Layout figures are from the release 1.2 layout, the ECO on release 1.1's routed
database, built from a clean checkout of commit 793d6ca, and the whole sign-off run on
it (``make signoff``, run record *Release 1.2, the ECO on release 1.1*), unless a section
names release 1.2.2 or the grade. That run passed every check of the sign-off command and
every project check. The figures of releases 1.2.2 and 1.3.2 are in section Releases
1.2.2 and 1.3.2 and their run record. Release 1.1's and release
1.0's figures are in the run records *Release 1.1* and *Release 1.0*.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - status
     - measured by
   * - placed cells, taps excluded
     - 71,861
     - on the corrected plan of about 73,000 (see Sizing)
     - ``make cell-report``
   * - outline
     - 307.8 × 205.2 um, 63,160 um²
     - frozen
     - ``make floorplan``
   * - utilization over the core less the keep-out
     - 53.6%
     - meets 54% ± 2
     - ``make check-floorplan``
   * - product cycles
     - 44.80
     - goal of at most 45.0
     - ``make bench`` (``test=workload``)
   * - lane restart interval
     - 88 cycles
     - meets the limit of 128
     - ``montgomery_lane_tb``
   * - worst setup slack, func at SS, extracted
     - +31.0 ps (the ECO's aim of at least +30 ps)
     - met
     - sign-off slack check
   * - worst hold slack, func at FF
     - +3.3 ps
     - met
     - sign-off slack check
   * - worst slack, shift: setup at SS, hold at FF
     - +461.0 ps, +3.3 ps
     - met
     - sign-off slack check
   * - slew, capacitance, port buffers
     - no pin over a limit at SS, TT or FF in either mode, a buffer at every switching port
     - met
     - sign-off electrical check
   * - insertion delay, skew, clock slew
     - see Clock tree; port skew 51.9 ps, clock-pin slew 54.7 ps at TT
     - met
     - ``make clock-report``, sign-off clocks check
   * - clock-path slew at every clock network pin
     - 85.0 ps at SS at worst, no pin over 94 ps at any corner in either mode
     - meets at most 94 ps
     - ``make clock-report``
   * - hold buffers
     - 3,784 in the final layout (release 1.1: 3,634, of which the ECO swept 403 with the
       old data cones and removed 4; its repair added the rest)
     - measured
     - ``scripts/cell_split.py``, the flow's logs
   * - standard-cell power at TT over the workload's busy window
     - 10.0 mW (10.6 mW in release 1.1, 16.6 mW in release 1.0)
     - estimate
     - sign-off power check
   * - SRAM power
     - 24.4 mW
     - estimate, reported by the power check
     - sign-off power check (``macro_power_mw``)
   * - drop at the workload's power, VDD / VSS
     - 9.6 / 10.5 mV (1.37% / 1.50%)
     - meets 2.17% a rail, an estimate through the SRAM power
     - sign-off ir check
   * - drop at 1.25 times the workload's power, VDD / VSS
     - 12.0 mV at (68.96, 123.39) um, 13.1 mV at (16.62, 23.09) um
     - meets 19 mV, an estimate
     - ``make ir-report``
   * - SLVT share
     - 5.9%
     - meets at most 25%
     - ``make cell-report``
   * - scan chains
     - 16 of 1,121 to 1,122 flip-flops
     - shift passes on the final netlist
     - ``make scan-shift``
   * - lines and branches covered
     - 100% and 99.4%
     - meets 90%
     - sign-off coverage check
