Wolin-FAU interface
===================

Wolin-FAU is seen from outside through five interfaces: a 256-bit AXI4-Stream input, a
256-bit AXI4-Stream output, the commit port to the MSM engine, an AXI4-Lite control port
and the scan port. This page gives every port and register, and the outcome wherever two
requests meet on one address or resource. It is written so that you can verify the block
from it alone.

Every field element is a 256-bit word in Montgomery form with R = 2^256 modulo the Pallas
scalar field modulus

``q = 0x40000000000000000000000000000000224698fc0994a8dd8c46eb2100000001``

except on the commit port, which carries canonical values. A word is always below q.
Montgomery multiplication is written mont(a, b) = a·b·R⁻¹ mod q.

Ports
-----

All outputs are driven from registers, except the handshake outputs, which are a
register gated by the synchronized reset of their domain (see Resets).

The periods on this page are those of release 1.2.2 (``clk`` at 943 ps). The 1.15 GHz grade
(release 1.3.2) has the same ports, registers, protocol and latencies with ``clk`` at 870 ps
and ``lite_clk`` at 1,740 ps: wherever this page gives 943 ps, read 870 ps for the grade
(*Wolin-FAU integration notes*, The 1.15 GHz grade). This page describes both. Releases 1.2
and 1.3 and the levels before them differ only in the start edges of the input stream
(see Input stream): there, a beat taken on the edge after an accepted start write is
handled as if no pass ran.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - description
   * - ``clk``
     - 1
     - in
     -
     - core clock, 943 ps; the scan shift clock in test mode
   * - ``lite_clk``
     - 1
     - in
     -
     - AXI4-Lite clock, ``clk`` divided by two, rising edges aligned with every other rising edge of ``clk``
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``lite_rst_n``
     - 1
     - in
     - async
     - AXI4-Lite reset, active low
   * - ``test_mode``
     - 1
     - in
     - static
     - 1 puts the AXI4-Lite domain on ``clk`` for scan
   * - ``scan_en``
     - 1
     - in
     - clk
     - scan shift enable; also holds every SRAM's chip enable and write enable low
   * - ``scan_in``
     - 16
     - in
     - clk
     - scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - clk
     - scan chain outputs (tied low in the RTL, driven after stitching)
   * - ``irq``
     - 1
     - out
     - lite_clk
     - interrupt, high while any enabled bit of IRQ_STATUS is set
   * - ``s_axis_tdata``
     - 256
     - in
     - clk
     - input beat
   * - ``s_axis_tuser``
     - 3
     - in
     - clk
     - destination of the beat (table below)
   * - ``s_axis_tlast``
     - 1
     - in
     - clk
     - last beat of a vector or of an entry chunk
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - 1, 1
     - in, out
     - clk
     - handshake
   * - ``m_axis_tdata``
     - 256
     - out
     - clk
     - output beat
   * - ``m_axis_tuser``
     - 3
     - out
     - clk
     - kind of the beat (table below)
   * - ``m_axis_tlast``
     - 1
     - out
     - clk
     - last beat of an output vector
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - 1, 1
     - out, in
     - clk
     - handshake
   * - ``commit_scalar``
     - 256
     - out
     - clk
     - T[i] as a canonical value (not Montgomery form)
   * - ``commit_index``
     - 32
     - out
     - clk
     - ROW_BASE + i
   * - ``commit_valid``, ``commit_ready``
     - 1, 1
     - out, in
     - clk
     - handshake
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - 12, 12
     - in
     - lite_clk
     - byte addresses; bits [1:0] are ignored
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - 1, 1
     - in, out
     - lite_clk
     - write address handshake
   * - ``s_axil_wdata``, ``s_axil_wstrb``
     - 32, 4
     - in
     - lite_clk
     - write data and byte strobes
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - 1, 1
     - in, out
     - lite_clk
     - write data handshake
   * - ``s_axil_bresp``
     - 2
     - out
     - lite_clk
     - 0 OKAY, 2 SLVERR
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - 1, 1
     - out, in
     - lite_clk
     - write response handshake
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - 1, 1
     - in, out
     - lite_clk
     - read address handshake
   * - ``s_axil_rdata``, ``s_axil_rresp``
     - 32, 2
     - out
     - lite_clk
     - read data and response (0 OKAY, 2 SLVERR)
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - 1, 1
     - out, in
     - lite_clk
     - read data handshake

A transfer takes place on a rising edge of its clock where valid and ready are both high.
A valid, once high, stays high with its data unchanged until the transfer; the block
keeps this rule on its outputs and expects it on its inputs. The one exception is a
reset of the block's domain, which drops the block's valid outputs without a transfer
(see Resets).

Input stream
------------

``s_axis_tuser`` selects the destination. Each vector destination has its own beat index,
which starts at 0 after a core reset and counts the accepted beats of that destination.
The beat with index n is element n. The index returns to 0 after the vector's last
element and after any beat with ``tlast`` high. ``tlast`` belongs exactly on the last
element. A beat with ``tlast`` on another element, or the last element without
``tlast``, is still written, and sets IRQ_STATUS.stream_error.

.. list-table::
   :header-rows: 1

   * - tuser
     - destination
     - beats
     - effect
   * - 0
     - Z1 (cross-term pass) or W1 (fold pass)
     - 256
     - element j is written to Z1 bank j mod 4 at address j / 4
   * - 1
     - Z2
     - 256
     - element j is written to Z2 bank j mod 4 at address j / 4
   * - 2
     - constant table
     - 64
     - coefficient c is written at address c
   * - 3
     - entry chunk
     - 1 to 64
     - four entries a beat, entry k of the beat in bits [64k+63:64k]; the chunk ends at ``tlast`` or at its 64th beat and is taken at one beat every six cycles
   * - 4
     - E
     - 128
     - element i is written to E bank i mod 2 at address i / 2
   * - 5
     - W2
     - 256
     - issues the product mont(r, W2[j])
   * - 6
     - T
     - 128
     - issues the product mont(r, T[i])
   * - 7
     - reserved
     - any
     - accepted and dropped; sets IRQ_STATUS.stream_error

In the dense-memory derivative (release 1.4), Z1 or W1 element j is written at address j
of one macro, ``u_z1``, and Z2 element j at address j of ``u_z2``. A Z1, W1 or Z2 beat
whose write meets a read of the same macro waits one cycle at the head of the input
queue, where release 1.2.2 makes it wait only for a read of the same bank. The open and
closed destinations below keep such writes off the vectors that a pass reads, so this
never happens with streams of the lengths given below, and ``s_axis_tready`` then behaves
exactly as in release 1.2.2. After a W2 stream longer than 256 beats, a product can return
once the fold pass has ended, and a next window's Z1 beat that meets its W1 read waits one
cycle in the derivative.

A beat takes effect only when its destination is open. The block has a two-beat input
queue, and ``s_axis_tready`` is predicted from the beat on the port, so it is exact for
the beats of one vector. When the destination changes, one beat for a closed
destination can be accepted. It waits at the head of the queue until the destination
opens, at most one more beat is accepted behind it, and ``s_axis_tready`` then stays
low. Nothing is written and no product is issued for a beat while its destination is
closed. In a fold pass, ``s_axis_tready`` can be low for one cycle once W1 or E is
complete.

.. list-table::
   :header-rows: 1

   * - destination
     - idle
     - cross-term pass
     - fold pass
   * - Z1 / W1
     - open
     - closed until the walk is done, then open
     - open until 256 elements have been written in this pass
   * - Z2, constant table
     - open
     - closed until the walk is done, then open
     - closed
   * - entry chunk
     - open while an entry buffer is free
     - open while an entry buffer is free
     - open while an entry buffer is free
   * - E
     - closed
     - closed
     - open until 128 elements have been written in this pass
   * - W2
     - closed
     - closed
     - open once 256 W1 elements have been written in this pass
   * - T
     - closed
     - closed
     - open once 128 E elements have been written in this pass
   * - reserved
     - open
     - open
     - open

The walk is done once the entry that ends row 127 has been read and its operands have
been handed to the lanes or the accumulator. The cross-term pass reads no vector after
that, so the next window's Z1, Z2 and constant table can load during the rest of the
pass, while its last rows are still being folded into T.

The vectors of a pass therefore cannot be overwritten while the pass reads them, and W1
and E must be streamed after the fold command. A Z1 beat sent before that command is
written but does not count toward the pass. A beat taken on the edge that accepts the
start write counts as sent before it. The pass starts only once the queued beats sent
before its command that can be written in the idle state have been written, up to
eight cycles late, and a beat taken on a later edge waits at the head of the queue until
the pass has started. An E beat sent before the command waits until the command and
then counts as E[0], and a beat queued behind it is handled as sent after the command.

Entries
^^^^^^^

An entry is 64 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [7:0]
     - column
     - j, the element of Z1 and Z2 that the entry reads
   * - [9:8]
     - matrix
     - 0 A, 1 B, 2 C, 3 none (the entry contributes nothing)
   * - [15:10]
     - tag
     - constant table address of the coefficient
   * - [16]
     - unit
     - the coefficient is one; the tag is ignored and no product is issued
   * - [17]
     - row end
     - the entry is the last of its row
   * - [18]
     - valid
     - 0 marks an unused slot, which is skipped, row end included
   * - [63:19]
     -
     - ignored

A row is the run of entries up to and including one with ``row end`` set. An empty row
is a single entry with matrix 3 and row end set. The walker counts rows from 0 at the
start of each cross-term pass and stops after row 127. Entries that follow the 128th row
end in the same chunk are discarded. The entries of one window therefore end on a chunk
boundary. Chunks fill the two entry buffers alternately, starting with buffer 0 after a
core reset, and the walker takes them in the same order, so chunks may be loaded before
the pass starts (up to two) and during it.

A non-unit entry of matrix M and column j adds mont(coef, Z1[j]) to the sum MZ1 and
mont(coef, Z2[j]) to MZ2 of its row. A unit entry adds Z1[j] and Z2[j]. Coefficients are
stored in Montgomery form, so each sum is the Montgomery form of the plain matrix-vector
product.

Output stream
-------------

.. list-table::
   :header-rows: 1

   * - tuser
     - kind
     - beats a pass
     - ``tlast`` on
   * - 0
     - T[i], Montgomery form
     - 128 (cross-term pass)
     - T[127]
   * - 1
     - E'[i] = E[i] + mont(r, T[i])
     - 128 (fold pass)
     - E'[127]
   * - 2
     - W'[j] = W1[j] + mont(r, W2[j])
     - 256 (fold pass)
     - W'[255]
   * - 3
     - u' = u1 + r
     - 1 (fold pass)
     - always

T leaves in row order, on this stream and on the commit port alike, whatever order the
rows' sums finish in. W' and E' leave in the order in which their W2 and T beats were
accepted, so each vector leaves in index order. u' is the last beat of the fold pass.

Commit port
-----------

For each row i of the cross-term pass, in row order, the commit port carries
``commit_scalar`` = T[i]·R⁻¹ mod q (the canonical value of T[i]) and ``commit_index`` =
ROW_BASE + i (modulo 2^32), where ROW_BASE is the value copied at the start of the pass.

Back-pressure
-------------

Low ``m_axis_tready`` or ``commit_ready`` for any number of cycles loses no result. A
finished product leaves its lane only when its destination has space, so the lanes
stall and then the input stream is held. Products of the cross-term pass are issued only
against space reserved at their destination. T[i] can leave one port up to three rows
before the other. Both outputs then wait for the slower one.

Passes
------

A window is processed in two passes, each started by a write to CONTROL.

Cross-term pass (CONTROL.start_cross). Load Z1, Z2 and the constant table, and at least
the first entry chunk if you wish, then write CONTROL. The values of ROW_BASE and U1 are
copied at the start. The walker reads the entries in order, and the block emits T[0] to
T[127] on both outputs. The pass ends when T[127] has left both. IRQ_STATUS.cross_done
is then set.

Fold pass (CONTROL.start_fold). Write R (and U1 if it changed), then CONTROL, then stream
W1 (tuser 0), E (tuser 4), W2 (tuser 5) and T (tuser 6). The values of R and U1 are
copied at the start, and u' is computed from them. U_PRIME shows it from the edge that
sets IRQ_STATUS.fold_done. Each W2[j] beat
issues mont(r, W2[j]), and W'[j] = W1[j] + that product leaves on the output stream. Each
T[i] beat issues mont(r, T[i]), and E'[i] = E[i] + that product is written back to E bank
i mod 2 and leaves on the output stream. The pass ends when the u' beat has left, which
follows 256 W' beats and 128 E' beats. IRQ_STATUS.fold_done is then set.

The E read-modify-write reads the bank, adds, conditionally subtracts q and writes back
within five cycles. When two results for the same E bank (rows i and i + 2) are ready on
adjacent cycles, the second read waits until the first write has landed, so both updates
are kept.

Registers
---------

Addresses are byte offsets. Unlisted addresses read 0 and write nothing, and answer
SLVERR. A write to a read-only register answers SLVERR and has no effect. Byte strobes
apply to every writable register, CONTROL and IRQ_STATUS included (bits 7:0 need
``wstrb[0]``).

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - description
   * - 0x000
     - ID
     - RO
     - 0x57464155
     - identifies the block
   * - 0x004
     - CONTROL
     - WO
     - 0
     - bit 0 start_cross, bit 1 start_fold; reads 0 with OKAY
   * - 0x008
     - STATUS
     - RO
     - 0
     - bit 0 cross busy, bit 1 fold busy, bit 2 entry buffer 0 full, bit 3 entry buffer 1 full, bit 4 W1 complete, bit 5 E complete (bits 4 and 5 read 0 outside a fold pass)
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 0
     - bit 0 cross_done, bit 1 fold_done, bit 2 stream_error
   * - 0x010
     - IRQ_STATUS
     - RW1C
     - 0
     - bit 0 cross_done, bit 1 fold_done, bit 2 stream_error; writing 1 clears a bit
   * - 0x014
     - ROW_BASE
     - RW
     - 0
     - base of the commit index
   * - 0x018
     - LANES
     - RO
     - LANES
     - number of Montgomery lanes
   * - 0x020 to 0x03C
     - R0 to R7
     - RW
     - 0
     - the challenge r, word 0 (bits 31:0) at 0x020
   * - 0x040 to 0x05C
     - U1_0 to U1_7
     - RW
     - 0
     - u1 of the running instance, same word order
   * - 0x060 to 0x07C
     - UP0 to UP7
     - RO
     - 0
     - u' = u1 + r from the last fold pass, same word order, updated when fold_done is set

Requests that meet
^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - write to CONTROL (whatever its value), R, U1 or ROW_BASE while a pass runs (STATUS bit 0 or 1 set)
     - SLVERR, no effect
   * - CONTROL with both start bits set
     - SLVERR, no effect
   * - CONTROL with a start bit while the core domain is in reset
     - SLVERR, no effect
   * - CONTROL with no start bit set while no pass runs
     - OKAY, no effect
   * - STATUS read after the response to a start write
     - the busy bit of that pass reads 1 until its done flag has been set in IRQ_STATUS, so
       you can stream the next window's vectors once busy reads 0
   * - R written while no pass runs, at any time before the fold command (for example
       before the cross-term pass starts), or written more than once
     - OKAY; the value present when the fold command is written is used
   * - read and write of one register accepted in the same cycle
     - the read returns the value from before the write
   * - a pass ending in the same cycle as a write of 1 to its IRQ_STATUS bit
     - the bit stays set
   * - a row with no entries
     - expressed as an empty-row entry; its sums and T are 0
   * - an entry chunk of 64 beats whose last beat lacks ``tlast``
     - the chunk ends at its 64th beat and IRQ_STATUS.stream_error is set
   * - a stream of the wrong length
     - see Input stream; a fold pass whose W2 or T vector is short does not end until a core reset

The slave takes one write and one read at a time. Write address and write data are taken
independently, each with its ready high while the slave is free, and the write takes
effect on the edge where the second of them is taken. That edge counts as the write's
acceptance for the same-cycle rule above. The response follows in the next cycle or
later.

Resets
------

Each reset is asserted and released through a two-stage synchronizer in its own domain.
In the AXI4-Lite domain the synchronizer output clears the state and gates the ready and
valid outputs directly, so the reset takes effect on the second rising edge of
``lite_clk`` after the pin falls and ends on the second after the pin rises. The core
domain, whose reset reaches about 16,000 flip-flops, distributes it through one more
register stage, with separate low-load copies beside the west and east ports for the
gating. The core reset therefore takes effect on the third rising edge of ``clk`` after
the pin falls and ends on the third after it rises. In both domains the outputs are
gated for exactly the cycles in which the state is held in reset, so no transfer
completes while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
     - keeps
   * - ``rst_n``
     - 4 cycles of ``clk``
     - any running pass (no done flag is set), the entry buffers' state, the beat indices, all products in flight, the output and commit queues
     - the AXI4-Lite registers, IRQ_STATUS and the SRAM contents
   * - ``lite_rst_n``
     - 4 cycles of ``lite_clk``
     - every register to its reset value (STATUS still shows a running pass), any AXI4-Lite transfer in progress
     - a running pass, which ends normally and then sets its done flag

The first transfer after a reset is accepted as soon as its ready rises: on the fourth
rising edge of ``clk`` after ``rst_n`` rises, and on the third rising edge of
``lite_clk`` after ``lite_rst_n`` rises.

A reset that meets a start or done event between the two clocks has these outcomes.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``lite_rst_n`` takes effect on the edge that accepts a start write
     - no pass runs, and no write response is given
   * - ``lite_rst_n`` takes effect after an accepted start write
     - the pass starts, with the values of R, U1 and ROW_BASE from before the reset
   * - ``rst_n`` takes effect before the core has taken a start
     - no pass runs, and STATUS reads idle once both resets have ended
   * - ``rst_n`` takes effect on the edge of the pass's last output beat or later
     - the done flag can be lost
   * - the pass ends while the AXI4-Lite domain is already in reset
     - the done flag is set when that reset ends
   * - ``lite_rst_n`` takes effect while the done event is on its way from ``clk`` to ``lite_clk``
     - the done flag is set when that reset ends
   * - ``lite_rst_n`` takes effect after the done flag has been set
     - the flag is cleared with the other registers

A done flag can therefore be lost only when ``rst_n`` takes effect on the edge of the
pass's last output beat or later, before the flag has been set, or when ``lite_rst_n``
takes effect after the flag has been set. Read STATUS to tell whether a pass has ended.
