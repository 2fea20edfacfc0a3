// Sparse matrix walker

module sparse_walker #(
  parameter TAG_WIDTH = 11
) (
  input  wire                 clk,
  input  wire                 reset,

  input  wire                 start,

  input  wire                 entry_write_valid,
  input  wire [7:0]           entry_write_address,
  input  wire [63:0]          entry_write_data,
  input  wire                 chunk_done,
  input  wire [8:0]           chunk_entries,
  output wire                 entry_open,
  output wire [1:0]           entry_full,

  output wire [1:0]           buffer_chip_enable,
  output wire [1:0]           buffer_write_enable,
  output wire [7:0]           buffer0_address,
  output wire [7:0]           buffer1_address,
  output wire [63:0]          buffer_write_data,
  input  wire [63:0]          buffer0_read_data,
  input  wire [63:0]          buffer1_read_data,

  output wire                 fetch_valid,
  output wire [7:0]           fetch_column,
  output wire [5:0]           fetch_tag,
  output wire                 fetch_coefficient,
  input  wire [255:0]         z1_data,
  input  wire [255:0]         z2_data,
  input  wire [255:0]         coefficient_data,

  output wire                 product_valid,
  input  wire                 product_ready,
  output wire [255:0]         product_a,
  output wire [255:0]         product_b,
  output wire [TAG_WIDTH-1:0] product_tag,

  output wire                 unit_valid,
  input  wire                 unit_ready,
  output wire [255:0]         unit_data,
  output wire [3:0]           unit_target,

  input  wire [1:0]           slot_free,
  output wire                 slot_allocate,
  output wire                 row_slot,
  output wire                 row_end,
  output wire                 row_end_slot,

  output wire                 walk_done
);

  localparam [1:0] DEST_ACCUMULATE = 2'd0;
  localparam [1:0] MATRIX_NONE = 2'd3;

  // Ping-pong state
  reg        active;
  reg        fill_buffer;
  reg        walk_buffer;
  reg [1:0]  full;
  reg [8:0]  count0;
  reg [8:0]  count1;
  reg [8:0]  read_index;
  reg        read_pending;
  reg        read_pending_last;
  reg        read_from;

  // Entry queue, head in slot 0
  reg [18:0] queue0_entry;
  reg        queue0_last;
  reg [18:0] queue1_entry;
  reg        queue1_last;
  reg [1:0]  queue_count;

  // Row tracking
  reg [6:0]  row;
  reg        row_open;

  // Operand stage
  reg        operand_pending;
  reg        operand_valid;
  reg        operand_step;
  reg        operand_work;
  reg        operand_unit;
  reg [1:0]  operand_matrix;
  reg        operand_slot;
  reg        operand_row_end;

  wire [8:0] walk_count = walk_buffer ? count1 : count0;

  // Track chunks written by the input stream
  assign entry_open = ~full[fill_buffer];
  assign entry_full = full;

  // Decode the head entry
  wire [7:0] head_column = queue0_entry[7:0];
  wire [1:0] head_matrix = queue0_entry[9:8];
  wire [5:0] head_tag = queue0_entry[15:10];
  wire       head_unit = queue0_entry[16];
  wire       head_row_end = queue0_entry[17];
  wire       head_entry_valid = queue0_entry[18];
  wire       head_present = active & (queue_count != 2'd0);
  wire       head_skip = ~head_entry_valid | ((head_matrix == MATRIX_NONE) & ~head_row_end);
  wire       head_needs_fetch = head_matrix != MATRIX_NONE;
  wire       head_slot = row[0];
  wire       operand_idle = ~operand_valid & ~operand_pending;
  wire       slot_ready = row_open | slot_free[head_slot];
  wire       head_accept = head_present & ~head_skip & operand_idle & slot_ready;
  wire       head_pop = head_present & (head_skip | head_accept);
  wire       last_row_end = head_accept & head_row_end & (row == 7'd127);
  wire       chunk_finished = (head_pop & queue0_last) | last_row_end;

  // Read entries ahead of the decoder
  wire [1:0] queue_reserved = queue_count + {1'b0, read_pending};
  wire       read_enable = active & full[walk_buffer] & (read_index != walk_count) & (queue_reserved < 2'd2) & ~chunk_finished;

  wire write0 = entry_write_valid & ~fill_buffer;
  wire write1 = entry_write_valid & fill_buffer;
  wire read0 = read_enable & ~walk_buffer;
  wire read1 = read_enable & walk_buffer;

  assign buffer_chip_enable = {write1 | read1, write0 | read0};
  assign buffer_write_enable = {write1, write0};
  assign buffer0_address = write0 ? entry_write_address : read_index[7:0];
  assign buffer1_address = write1 ? entry_write_address : read_index[7:0];
  assign buffer_write_data = entry_write_data;

  always @(posedge clk) begin
    if (reset) begin
      fill_buffer <= 1'b0;
      count0 <= 9'd0;
      count1 <= 9'd0;
    end else if (chunk_done) begin
      fill_buffer <= ~fill_buffer;
      if (fill_buffer)
        count1 <= chunk_entries;
      else
        count0 <= chunk_entries;
    end
  end

  // Free a buffer at its last entry or after row 127
  always @(posedge clk) begin
    if (reset) begin
      full <= 2'b00;
      walk_buffer <= 1'b0;
    end else begin
      if (chunk_done)
        full[fill_buffer] <= 1'b1;
      if (chunk_finished) begin
        full[walk_buffer] <= 1'b0;
        walk_buffer <= ~walk_buffer;
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      read_index <= 9'd0;
      read_pending <= 1'b0;
      read_pending_last <= 1'b0;
      read_from <= 1'b0;
    end else begin
      read_pending <= read_enable;
      if (read_enable) begin
        read_pending_last <= (read_index + 9'd1) == walk_count;
        read_from <= walk_buffer;
      end
      if (chunk_finished)
        read_index <= 9'd0;
      else if (read_enable)
        read_index <= read_index + 9'd1;
    end
  end

  // Queue the entry bits that are used. Bits 63:19 of an entry are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] buffer_data = read_from ? buffer1_read_data : buffer0_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [18:0] read_data = buffer_data[18:0];
  wire        queue_push = read_pending & ~chunk_finished;

  always @(posedge clk) begin
    if (reset | chunk_finished) begin
      queue_count <= 2'd0;
    end else begin
      case ({queue_push, head_pop})
        2'b10: queue_count <= queue_count + 2'd1;
        2'b01: queue_count <= queue_count - 2'd1;
        default: queue_count <= queue_count;
      endcase
    end
  end

  always @(posedge clk) begin
    if (head_pop) begin
      if (queue_push & (queue_count == 2'd1)) begin
        queue0_entry <= read_data;
        queue0_last <= read_pending_last;
      end else begin
        queue0_entry <= queue1_entry;
        queue0_last <= queue1_last;
      end
      queue1_entry <= read_data;
      queue1_last <= read_pending_last;
    end else if (queue_push) begin
      if (queue_count == 2'd0) begin
        queue0_entry <= read_data;
        queue0_last <= read_pending_last;
      end else begin
        queue1_entry <= read_data;
        queue1_last <= read_pending_last;
      end
    end
  end

  // Walk rows 0 to 127 of the pass
  always @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      row <= 7'd0;
      row_open <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      row <= 7'd0;
      row_open <= 1'b0;
    end else if (head_accept) begin
      if (head_row_end) begin
        row <= row + 7'd1;
        row_open <= 1'b0;
        if (row == 7'd127)
          active <= 1'b0;
      end else begin
        row_open <= 1'b1;
      end
    end
  end

  // Mark the walk done once row 127 is accepted and its operands have been handed on,
  // so that the vector banks can take the next window's data during the pass's tail
  reg finished;

  always @(posedge clk) begin
    if (reset | start)
      finished <= 1'b0;
    else if (~active & operand_idle)
      finished <= 1'b1;
  end

  assign walk_done = finished;

  assign slot_allocate = head_accept & ~row_open;
  assign row_slot = head_slot;

  // Fetch operands for the accepted entry
  assign fetch_valid = head_accept & head_needs_fetch;
  assign fetch_column = head_column;
  assign fetch_tag = head_tag;
  assign fetch_coefficient = ~head_unit;

  wire operand_done = operand_valid & (~operand_work | (operand_step & (operand_unit ? unit_ready : product_ready)));
  wire operand_advance = operand_valid & operand_work & ~operand_step & (operand_unit ? unit_ready : product_ready);

  always @(posedge clk) begin
    if (reset) begin
      operand_pending <= 1'b0;
      operand_valid <= 1'b0;
      operand_step <= 1'b0;
    end else begin
      operand_pending <= fetch_valid;
      if (head_accept & ~head_needs_fetch)
        operand_valid <= 1'b1;
      else if (operand_pending)
        operand_valid <= 1'b1;
      else if (operand_done)
        operand_valid <= 1'b0;
      if (operand_done)
        operand_step <= 1'b0;
      else if (operand_advance)
        operand_step <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (head_accept) begin
      operand_work <= head_needs_fetch;
      operand_unit <= head_unit;
      operand_matrix <= head_matrix;
      operand_slot <= head_slot;
      operand_row_end <= head_row_end;
    end
  end

  // Send products or unit values, Z1 then Z2
  wire [255:0] operand_vector = operand_step ? z2_data : z1_data;
  wire [3:0]   operand_target = {operand_slot, operand_matrix, operand_step};

  assign product_valid = operand_valid & operand_work & ~operand_unit;
  assign product_a = coefficient_data;
  assign product_b = operand_vector;
  assign product_tag = {DEST_ACCUMULATE, {(TAG_WIDTH-6){1'b0}}, operand_target};

  assign unit_valid = operand_valid & operand_work & operand_unit;
  assign unit_data = operand_vector;
  assign unit_target = operand_target;

  assign row_end = operand_done & operand_row_end;
  assign row_end_slot = operand_slot;

endmodule
