// Fold unit

module fold_unit (
  input  wire                 clk,
  input  wire                 reset,
  input  wire                 scan_en,

  input  wire                 start,
  input  wire                 start_taken,
  input  wire [255:0]         r_value,
  input  wire [255:0]         u1_value,
  output reg                  busy,
  output reg                  done,
  output reg  [255:0]         u_prime,
  output reg  [255:0]         r,

  input  wire                 result_valid,
  output wire                 result_ready,
  input  wire [255:0]         result_data,
  input  wire                 result_e,
  input  wire [7:0]           result_index,

  output wire                 read_valid,
  output wire                 read_e,
  output wire [7:0]           read_index,
  output wire                 write_valid,
  output wire [6:0]           write_index,
  output wire [255:0]         write_data,
  input  wire [255:0]         z1_data,
  input  wire [255:0]         e_data,

  input  wire [1:0]           out_free,
  output wire                 push_valid,
  output wire [255:0]         push_data,
  output wire [2:0]           push_kind,
  output wire                 push_last,
  input  wire                 u_prime_sent
);

  localparam [2:0] KIND_E_PRIME = 3'd1;
  localparam [2:0] KIND_W_PRIME = 3'd2;
  localparam [2:0] KIND_U_PRIME = 3'd3;

  // Pipeline: read at 0, data registered at 1, add at 2, subtract at 3, write at 4
  reg         stage1_valid;
  reg         stage1_e;
  reg [7:0]   stage1_index;
  reg         stage2_valid;
  reg         stage2_e;
  reg [7:0]   stage2_index;
  reg         stage3_valid;
  reg         stage3_e;
  reg [7:0]   stage3_index;
  reg         stage4_valid;
  reg         stage4_e;
  reg [7:0]   stage4_index;
  reg [255:0] product;
  reg         u_prime_add;
  reg         u_prime_stage3;
  reg         u_prime_stage4;
  reg         u_prime_pushed;
  reg [8:0]   w_pushed;
  reg [7:0]   e_pushed;

  wire         adder_valid;
  wire [255:0] adder_result;

  // Hold a read of an E bank that still has a write pending
  wire result_bank = result_index[0];
  wire bank_pending = (stage1_valid & stage1_e & (stage1_index[0] == result_bank)) |
                      (stage2_valid & stage2_e & (stage2_index[0] == result_bank)) |
                      (stage3_valid & stage3_e & (stage3_index[0] == result_bank)) |
                      (stage4_valid & stage4_e & (stage4_index[0] == result_bank));

  // Reserve a place in the output stream for every result in the pipeline
  wire [2:0] in_flight = {2'b00, stage1_valid} + {2'b00, stage2_valid} + {2'b00, stage3_valid} + {2'b00, stage4_valid};
  wire       out_space = {1'b0, out_free} > in_flight;

  // The product register is loaded at most every other cycle
  assign result_ready = ~stage1_valid & ~u_prime_add & ~start & out_space & ~(result_e & bank_pending);

  wire take = result_valid & result_ready;

  assign read_valid = take;
  assign read_e = result_e;
  assign read_index = result_index;

  // Copy r, and hold u1 in the product register for u' = u1 + r. Both are taken when the
  // core takes the start write, since a lite reset can clear R and U1 before the pass starts.
  wire r_clock;
  wire product_clock;

  clock_gate u_r_gate (
    .clk         (clk),
    .enable      (start_taken),
    .test_enable (scan_en),
    .gated_clk   (r_clock)
  );

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (take | start_taken),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  always @(posedge r_clock)
    r <= r_value;

  always @(posedge product_clock)
    product <= start_taken ? u1_value : result_data;

  always @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      u_prime_add <= 1'b0;
      u_prime_stage3 <= 1'b0;
      u_prime_stage4 <= 1'b0;
    end else begin
      stage1_valid <= take;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      u_prime_add <= start;
      u_prime_stage3 <= u_prime_add;
      u_prime_stage4 <= u_prime_stage3;
    end
  end

  always @(posedge clk) begin
    stage1_e <= result_e;
    stage1_index <= result_index;
    stage2_e <= stage1_e;
    stage2_index <= stage1_index;
    stage3_e <= stage2_e;
    stage3_index <= stage2_index;
    stage4_e <= stage3_e;
    stage4_index <= stage3_index;
  end

  // Add the product to W1[j] or E[i]
  wire [255:0] adder_a = u_prime_add ? r : (stage2_e ? e_data : z1_data);

  modular_adder u_adder (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .in_valid    (stage2_valid | u_prime_add),
    .in_subtract (1'b0),
    .in_a        (adder_a),
    .in_b        (product),
    .out_valid   (adder_valid),
    .out_result  (adder_result)
  );

  wire u_prime_clock;

  clock_gate u_u_prime_gate (
    .clk         (clk),
    .enable      (u_prime_stage4),
    .test_enable (scan_en),
    .gated_clk   (u_prime_clock)
  );

  always @(posedge u_prime_clock)
    u_prime <= adder_result;

  // Write E' back and send E' or W'
  wire result_out = adder_valid & stage4_valid;

  assign write_valid = result_out & stage4_e;
  assign write_index = stage4_index[6:0];
  assign write_data = adder_result;

  wire all_pushed = w_pushed[8] & e_pushed[7];
  wire pipeline_empty = ~stage1_valid & ~stage2_valid & ~stage3_valid & ~stage4_valid;
  wire u_prime_push = busy & all_pushed & ~u_prime_pushed & pipeline_empty & (out_free != 2'd0);

  assign push_valid = result_out | u_prime_push;
  assign push_data = result_out ? adder_result : u_prime;
  assign push_kind = result_out ? (stage4_e ? KIND_E_PRIME : KIND_W_PRIME) : KIND_U_PRIME;
  assign push_last = result_out ? (stage4_e ? (stage4_index[6:0] == 7'd127) : (stage4_index == 8'd255)) : 1'b1;

  // Count the results of the pass
  always @(posedge clk) begin
    if (reset | start) begin
      w_pushed <= 9'd0;
      e_pushed <= 8'd0;
      u_prime_pushed <= 1'b0;
    end else begin
      if (result_out & ~stage4_e)
        w_pushed <= w_pushed + 9'd1;
      if (result_out & stage4_e)
        e_pushed <= e_pushed + 8'd1;
      if (u_prime_push)
        u_prime_pushed <= 1'b1;
    end
  end

  // The pass ends when u' has left. Send the done event from a register, since it
  // travels to the control registers from the output port's handshake.
  wire finish = busy & u_prime_sent;

  always @(posedge clk) begin
    if (reset)
      busy <= 1'b0;
    else if (start)
      busy <= 1'b1;
    else if (finish)
      busy <= 1'b0;
  end

  always @(posedge clk) begin
    if (reset)
      done <= 1'b0;
    else
      done <= finish;
  end

endmodule
