// Modular adder and subtractor

module modular_adder (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         in_valid,
  input  wire         in_subtract,
  input  wire [255:0] in_a,
  input  wire [255:0] in_b,
  output wire         out_valid,
  output wire [255:0] out_result
);

  localparam [255:0] MODULUS = 256'h40000000000000000000000000000000224698fc0994a8dd8c46eb2100000001;

  // 2^256 - q, added to subtract q
  localparam [255:0] MODULUS_NEGATED = ~MODULUS + 256'd1;

  reg         sum_valid;
  reg         sum_subtract;
  reg [127:0] direct_low;
  reg         direct_low_carry;
  reg [255:0] direct_high;
  reg [1:0]   direct_high_carry;
  reg [127:0] corrected_low;
  reg         corrected_low_carry;
  reg [255:0] corrected_high;
  reg [1:0]   corrected_high_carry;
  reg         result_valid;
  reg [255:0] result;

  // Form a + b or a - b, and the same corrected by q through one carry-save level
  // The subtract carry-in enters as bit 0 of the carry word, which is free.
  wire [255:0] b_term = in_b ^ {256{in_subtract}};
  wire [255:0] correction = in_subtract ? MODULUS : MODULUS_NEGATED;
  wire [255:0] save_sum = in_a ^ b_term ^ correction;
  wire [255:0] save_majority = in_a & b_term | in_a & correction | b_term & correction;
  wire [256:0] save_carry = {save_majority, in_subtract};

  // Build the carries of the four 128-bit adders with Sklansky prefix trees
  // The trees are written out because synthesis built slower adders here than placement could
  // close. Adder 0 takes the low half of a +/- b, 1 its high half, 2 and 3 the same for the
  // corrected value.
  localparam PREFIX_LEVELS = 7;

  wire [511:0] adder_x = {save_sum[255:128], save_sum[127:0], in_a[255:128], in_a[127:0]};
  wire [511:0] adder_y = {save_carry[255:128], save_carry[127:0], b_term[255:128], b_term[127:0]};
  wire [511:0] half_sums;
  wire [511:0] carries;
  wire [511:0] propagates;

  genvar adder;
  genvar prefix_level;
  genvar position;

  generate
    for (adder = 0; adder < 4; adder = adder + 1) begin : gen_adder
      wire [127:0] x = adder_x[128 * adder +: 128];
      wire [127:0] y = adder_y[128 * adder +: 128];
      wire [128 * (PREFIX_LEVELS + 1) - 1:0] group_generate;
      wire [128 * (PREFIX_LEVELS + 1) - 1:0] group_propagate;

      assign group_generate[127:0] = x & y;
      assign group_propagate[127:0] = x ^ y;

      for (prefix_level = 0; prefix_level < PREFIX_LEVELS; prefix_level = prefix_level + 1) begin : gen_prefix
        for (position = 0; position < 128; position = position + 1) begin : gen_position
          localparam HERE = 128 * prefix_level + position;
          localparam NEXT = HERE + 128;
          localparam SOURCE = 128 * prefix_level + ((position >> prefix_level) << prefix_level) - 1;

          if ((position >> prefix_level) % 2 == 1) begin : gen_merge
            assign group_generate[NEXT] = group_generate[HERE] | group_propagate[HERE] & group_generate[SOURCE];
            assign group_propagate[NEXT] = group_propagate[HERE] & group_propagate[SOURCE];
          end else begin : gen_keep
            assign group_generate[NEXT] = group_generate[HERE];
            assign group_propagate[NEXT] = group_propagate[HERE];
          end
        end
      end

      assign half_sums[128 * adder +: 128] = x ^ y;
      assign carries[128 * adder +: 128] = group_generate[128 * PREFIX_LEVELS +: 128];
      assign propagates[128 * adder +: 128] = group_propagate[128 * PREFIX_LEVELS +: 128];
    end
  endgenerate

  // Clock the sum stage only for an operation, and the result stage only for its sum
  // The data stages have no reset and are read only under out_valid, so they hold their
  // last values while idle rather than load the inputs every cycle.
  wire sum_clock;
  wire result_clock;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  // Finish the low halves
  wire [127:0] direct_low_into = carries[127:0] | propagates[127:0] & {128{in_subtract}};
  wire [127:0] corrected_low_into = carries[383:256];

  always @(posedge sum_clock) begin
    sum_subtract <= in_subtract;
    direct_low <= half_sums[127:0] ^ {direct_low_into[126:0], in_subtract};
    direct_low_carry <= direct_low_into[127];
    corrected_low <= half_sums[383:256] ^ {corrected_low_into[126:0], 1'b0};
    corrected_low_carry <= corrected_low_into[127];
  end

  // Finish the high halves for both carries in
  // The top bit of the carry word joins the corrected carries, as the full sum stays below 2^257.
  wire [127:0] direct_high_into = carries[255:128] | propagates[255:128];
  wire [127:0] corrected_high_into = carries[511:384] | propagates[511:384];

  always @(posedge sum_clock) begin
    direct_high[127:0] <= half_sums[255:128] ^ {carries[254:128], 1'b0};
    direct_high[255:128] <= half_sums[255:128] ^ {direct_high_into[126:0], 1'b1};
    direct_high_carry <= {direct_high_into[127], carries[255]};
    corrected_high[127:0] <= half_sums[511:384] ^ {carries[510:384], 1'b0};
    corrected_high[255:128] <= half_sums[511:384] ^ {corrected_high_into[126:0], 1'b1};
    corrected_high_carry <= {corrected_high_into[127], carries[511]} | {2{save_carry[256]}};
  end

  // Resolve the high halves
  wire [127:0] direct_upper = direct_low_carry ? direct_high[255:128] : direct_high[127:0];
  wire         direct_carry = direct_low_carry ? direct_high_carry[1] : direct_high_carry[0];
  wire [127:0] corrected_upper = corrected_low_carry ? corrected_high[255:128] : corrected_high[127:0];
  wire         corrected_carry = corrected_low_carry ? corrected_high_carry[1] : corrected_high_carry[0];

  // Take the corrected value when a - b borrows or a + b reaches q
  wire use_corrected = sum_subtract ? ~direct_carry : corrected_carry;

  always @(posedge result_clock) begin
    result <= use_corrected ? {corrected_upper, corrected_low} : {direct_upper, direct_low};
  end

  // Track valid stages
  always @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      sum_valid <= in_valid;
      result_valid <= sum_valid;
    end
  end

  assign out_valid = result_valid;
  assign out_result = result;

endmodule
