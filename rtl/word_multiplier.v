// Pipelined word multiplier

module word_multiplier (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        enable,
  input  wire        in_valid,
  input  wire [31:0] in_a,
  input  wire [31:0] in_b,
  output wire [63:0] out_product
);

  // Rows of the carry-save tree, 32 partial products down to two
  localparam LEVELS = 8;
  localparam ROWS = 100;

  // Count the rows left after a number of 3:2 levels
  function integer row_count;
    input integer level;
    integer step;
    begin
      row_count = 32;
      for (step = 0; step < level; step = step + 1) begin
        row_count = row_count - row_count / 3;
      end
    end
  endfunction

  // Find where a level starts in the row array
  function integer row_base;
    input integer level;
    integer step;
    begin
      row_base = 0;
      for (step = 0; step < level; step = step + 1) begin
        row_base = row_base + row_count(step);
      end
    end
  endfunction

  reg        operand_valid;
  reg        partial_valid;
  reg [31:0] operand_a_rows_low;
  reg [31:0] operand_a_rows_high;
  reg [31:0] operand_b_columns_low;
  reg [31:0] operand_b_columns_high;
  reg [63:0] partial_sum;
  reg [63:0] partial_carry;
  reg [63:0] product;

  wire operand_clk;
  wire partial_clk;
  wire product_clk;

  // Track valid stages
  always @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
    end else if (enable) begin
      operand_valid <= in_valid;
      partial_valid <= operand_valid;
    end
  end

  // Register operands
  // Each operand is held twice so that no register drives more than 16 partial-product gates.
  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (enable & in_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always @(posedge operand_clk) begin
    operand_a_rows_low <= in_a;
    operand_a_rows_high <= in_a;
    operand_b_columns_low <= in_b;
    operand_b_columns_high <= in_b;
  end

  // Form the partial products
  wire [63:0] rows [0:ROWS-1];

  genvar row;
  genvar level;
  genvar group;

  generate
    for (row = 0; row < 32; row = row + 1) begin : gen_row
      wire [31:0] a_copy = row < 16 ? operand_a_rows_low : operand_a_rows_high;
      wire [15:0] high_half = a_copy[31:16] & {16{operand_b_columns_high[row]}};
      wire [15:0] low_half = a_copy[15:0] & {16{operand_b_columns_low[row]}};

      assign rows[row] = {32'd0, high_half, low_half} << row;
    end
  endgenerate

  // Reduce them to a sum and a carry word
  // The carry shifted out of bit 63 is dropped, since the product fits in 64 bits.
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : gen_level
      localparam COUNT = row_count(level);
      localparam BASE = row_base(level);
      localparam NEXT = row_base(level + 1);
      localparam GROUPS = COUNT / 3;

      for (group = 0; group < GROUPS; group = group + 1) begin : gen_group
        wire [63:0] x = rows[BASE + 3 * group];
        wire [63:0] y = rows[BASE + 3 * group + 1];
        wire [63:0] z = rows[BASE + 3 * group + 2];
        wire [63:0] majority = (x & y) | (x & z) | (y & z);

        assign rows[NEXT + 2 * group] = x ^ y ^ z;
        assign rows[NEXT + 2 * group + 1] = {majority[62:0], 1'b0};
      end

      for (row = 3 * GROUPS; row < COUNT; row = row + 1) begin : gen_pass
        assign rows[NEXT + 2 * GROUPS + row - 3 * GROUPS] = rows[BASE + row];
      end
    end
  endgenerate

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (enable & operand_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always @(posedge partial_clk) begin
    partial_sum <= rows[ROWS - 2];
    partial_carry <= rows[ROWS - 1];
  end

  // Add the sum and carry words
  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (enable & partial_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always @(posedge product_clk) begin
    product <= partial_sum + partial_carry;
  end

  assign out_product = product;

endmodule
