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

  // Rows of the carry-save tree, 32 partial products down to two in eight 3:2 levels
  localparam LEVELS = 8;
  localparam ROWS = 100;

  // Levels before the middle registers
  localparam EARLY_LEVELS = 4;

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

  // Find the lowest (top = 0) or highest (top = 1) bit that a row of a level can set
  // Registers hold only these bits, since the bits outside are constant zero.
  function integer row_edge;
    input integer level;
    input integer index;
    input integer top;
    reg [255:0] low;
    reg [255:0] high;
    reg [255:0] next_low;
    reg [255:0] next_high;
    integer step;
    integer count;
    integer groups;
    integer group;
    integer row;
    integer x_low;
    integer y_low;
    integer z_low;
    integer x_high;
    integer y_high;
    integer z_high;
    integer middle_low;
    integer middle_high;
    begin
      low = 256'd0;
      high = 256'd0;
      for (row = 0; row < 32; row = row + 1) begin
        low[8 * row +: 8] = row;
        high[8 * row +: 8] = row + 31;
      end

      for (step = 0; step < level; step = step + 1) begin
        count = row_count(step);
        groups = count / 3;
        next_low = 256'd0;
        next_high = 256'd0;

        for (group = 0; group < groups; group = group + 1) begin
          x_low = low[8 * (3 * group) +: 8];
          y_low = low[8 * (3 * group + 1) +: 8];
          z_low = low[8 * (3 * group + 2) +: 8];
          x_high = high[8 * (3 * group) +: 8];
          y_high = high[8 * (3 * group + 1) +: 8];
          z_high = high[8 * (3 * group + 2) +: 8];

          // Take the sum over the union and the carry where two rows overlap
          middle_low = x_low < y_low ? (y_low < z_low ? y_low : (x_low < z_low ? z_low : x_low))
                                     : (x_low < z_low ? x_low : (y_low < z_low ? z_low : y_low));
          middle_high = x_high < y_high ? (y_high < z_high ? y_high : (x_high < z_high ? z_high : x_high))
                                        : (x_high < z_high ? x_high : (y_high < z_high ? z_high : y_high));
          next_low[8 * (2 * group) +: 8] = x_low < y_low ? (x_low < z_low ? x_low : z_low) : (y_low < z_low ? y_low : z_low);
          next_high[8 * (2 * group) +: 8] = x_high > y_high ? (x_high > z_high ? x_high : z_high) : (y_high > z_high ? y_high : z_high);
          next_low[8 * (2 * group + 1) +: 8] = middle_low + 1;
          next_high[8 * (2 * group + 1) +: 8] = middle_high < 63 ? middle_high + 1 : 63;
        end

        for (row = 3 * groups; row < count; row = row + 1) begin
          next_low[8 * (row - groups) +: 8] = low[8 * row +: 8];
          next_high[8 * (row - groups) +: 8] = high[8 * row +: 8];
        end

        low = next_low;
        high = next_high;
      end

      row_edge = top ? high[8 * index +: 8] : low[8 * index +: 8];
    end
  endfunction

  localparam SUM_LOW = row_edge(LEVELS, 0, 0);
  localparam SUM_HIGH = row_edge(LEVELS, 0, 1);
  localparam CARRY_LOW = row_edge(LEVELS, 1, 0);
  localparam CARRY_HIGH = row_edge(LEVELS, 1, 1);

  reg                        operand_valid;
  reg                        middle_valid;
  reg                        partial_valid;
  reg [31:0]                 operand_a_rows_low;
  reg [31:0]                 operand_a_rows_high;
  reg [31:0]                 operand_b_columns_low;
  reg [31:0]                 operand_b_columns_high;
  reg [SUM_HIGH:SUM_LOW]     partial_sum;
  reg [CARRY_HIGH:CARRY_LOW] partial_carry;
  reg [63:0]                 product;

  wire operand_clk;
  wire middle_clk;
  wire partial_clk;
  wire product_clk;

  // Track valid stages
  always @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
      middle_valid <= 1'b0;
      partial_valid <= 1'b0;
    end else if (enable) begin
      operand_valid <= in_valid;
      middle_valid <= operand_valid;
      partial_valid <= middle_valid;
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

  clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (enable & operand_valid),
    .test_enable (scan_en),
    .gated_clk   (middle_clk)
  );

  // Reduce them to a sum and a carry word, with the rows registered after the early levels
  // The carry shifted out of bit 63 is dropped, since the product fits in 64 bits.
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : gen_level
      localparam COUNT = row_count(level);
      localparam BASE = row_base(level);
      localparam NEXT = row_base(level + 1);
      localparam GROUPS = COUNT / 3;

      wire [63:0] reduced [0:COUNT-GROUPS-1];

      for (group = 0; group < GROUPS; group = group + 1) begin : gen_group
        wire [63:0] x = rows[BASE + 3 * group];
        wire [63:0] y = rows[BASE + 3 * group + 1];
        wire [63:0] z = rows[BASE + 3 * group + 2];
        wire [63:0] majority = (x & y) | (x & z) | (y & z);

        assign reduced[2 * group] = x ^ y ^ z;
        assign reduced[2 * group + 1] = {majority[62:0], 1'b0};
      end

      for (row = 3 * GROUPS; row < COUNT; row = row + 1) begin : gen_pass
        assign reduced[row - GROUPS] = rows[BASE + row];
      end

      for (row = 0; row < COUNT - GROUPS; row = row + 1) begin : gen_next
        if (level == EARLY_LEVELS - 1) begin : gen_middle
          localparam LOW = row_edge(EARLY_LEVELS, row, 0);
          localparam HIGH = row_edge(EARLY_LEVELS, row, 1);

          reg  [HIGH:LOW] middle_row;
          wire [63:0]     middle_wide = middle_row;

          always @(posedge middle_clk) begin
            middle_row <= reduced[row][HIGH:LOW];
          end

          assign rows[NEXT + row] = middle_wide << LOW;
        end else begin : gen_wire
          assign rows[NEXT + row] = reduced[row];
        end
      end
    end
  endgenerate

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (enable & middle_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always @(posedge partial_clk) begin
    partial_sum <= rows[ROWS - 2][SUM_HIGH:SUM_LOW];
    partial_carry <= rows[ROWS - 1][CARRY_HIGH:CARRY_LOW];
  end

  // Add the sum and carry words
  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (enable & partial_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  wire [63:0] sum_wide = partial_sum;
  wire [63:0] carry_wide = partial_carry;
  wire [63:0] sum_word = sum_wide << SUM_LOW;
  wire [63:0] carry_word = carry_wide << CARRY_LOW;

  // Build the carries with a Sklansky prefix tree of six levels
  // The tree is written out because synthesis built a slower adder here than placement could close.
  localparam PREFIX_LEVELS = 6;

  wire [64 * (PREFIX_LEVELS + 1) - 1:0] group_generate;
  wire [64 * (PREFIX_LEVELS + 1) - 1:0] group_propagate;
  wire [63:0] half_sum = sum_word ^ carry_word;

  assign group_generate[63:0] = sum_word & carry_word;
  assign group_propagate[63:0] = half_sum;

  genvar prefix_level;
  genvar position;

  generate
    for (prefix_level = 0; prefix_level < PREFIX_LEVELS; prefix_level = prefix_level + 1) begin : gen_prefix
      for (position = 0; position < 64; position = position + 1) begin : gen_position
        localparam HERE = 64 * prefix_level + position;
        localparam NEXT = HERE + 64;
        localparam SOURCE = 64 * prefix_level + ((position >> prefix_level) << prefix_level) - 1;

        if ((position >> prefix_level) % 2 == 1) begin : gen_merge
          assign group_generate[NEXT] = group_generate[HERE] | group_propagate[HERE] & group_generate[SOURCE];
          assign group_propagate[NEXT] = group_propagate[HERE] & group_propagate[SOURCE];
        end else begin : gen_keep
          assign group_generate[NEXT] = group_generate[HERE];
          assign group_propagate[NEXT] = group_propagate[HERE];
        end
      end
    end
  endgenerate

  wire [63:0] carries = group_generate[64 * PREFIX_LEVELS +: 64];

  always @(posedge product_clk) begin
    product <= half_sum ^ {carries[62:0], 1'b0};
  end

  assign out_product = product;

endmodule
