// Modular adder and subtractor

module modular_adder (
  input  wire         clk,
  input  wire         reset,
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
  reg [255:0] sum;
  reg         sum_negative;
  reg         sum_subtract;
  reg         result_valid;
  reg [255:0] result;

  // Add or subtract
  wire [256:0] b_term = {1'b0, in_b} ^ {257{in_subtract}};
  wire [256:0] raw_sum = {1'b0, in_a} + b_term + {256'd0, in_subtract};

  always @(posedge clk) begin
    sum <= raw_sum[255:0];
    sum_negative <= raw_sum[256];
    sum_subtract <= in_subtract;
  end

  // Correct by q where the sum is out of range
  wire [255:0] correction = sum_subtract ? MODULUS : MODULUS_NEGATED;
  wire [256:0] corrected = {1'b0, sum} + {1'b0, correction};
  wire         use_corrected = sum_subtract ? sum_negative : corrected[256];

  always @(posedge clk) begin
    result <= use_corrected ? corrected[255:0] : sum;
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
