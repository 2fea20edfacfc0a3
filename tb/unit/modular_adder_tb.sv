// Modular adder unit testbench

`timescale 1ns / 100fs

module modular_adder_tb;

  localparam [255:0] MODULUS = 256'h40000000000000000000000000000000224698fc0994a8dd8c46eb2100000001;
  localparam integer RANDOM_OPERATIONS = 20000;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         in_valid = 1'b0;
  logic         in_subtract = 1'b0;
  logic [255:0] in_a = '0;
  logic [255:0] in_b = '0;
  wire          out_valid;
  wire  [255:0] out_result;

  modular_adder dut (
    .clk         (clk),
    .reset       (reset),
    .in_valid    (in_valid),
    .in_subtract (in_subtract),
    .in_a        (in_a),
    .in_b        (in_b),
    .out_valid   (out_valid),
    .out_result  (out_result)
  );

  always #0.4715 clk = ~clk;

  // Exact reference
  function automatic logic [255:0] reference(input logic subtract, input logic [255:0] a, input logic [255:0] b);
    logic [257:0] wide;
    if (subtract) begin
      wide = {2'b00, a} + {2'b00, MODULUS} - {2'b00, b};
    end else begin
      wide = {2'b00, a} + {2'b00, b};
    end
    wide = wide % {2'b00, MODULUS};
    return wide[255:0];
  endfunction

  // Random operand below q, words drawn to stress carries
  function automatic logic [255:0] random_operand();
    logic [255:0] value;
    for (int k = 0; k < 8; k++) begin
      case ($urandom_range(0, 5))
        1: value[32 * k +: 32] = 32'hffffffff;
        2: value[32 * k +: 32] = 32'h0;
        default: value[32 * k +: 32] = $urandom;
      endcase
    end
    return value % MODULUS;
  endfunction

  logic         valid_history[2];
  logic [255:0] expected_history[2];
  logic [255:0] corners[$];
  int           errors = 0;
  int           checked = 0;
  int           issued = 0;

  // Compare the output two edges after each input
  always @(posedge clk) begin
    if (!reset && valid_history[1]) begin
      checked <= checked + 1;
      if (!out_valid || out_result !== expected_history[1]) begin
        $display("modular_adder_tb: ERROR: valid %b result %h, expected %h", out_valid, out_result, expected_history[1]);
        errors <= errors + 1;
      end
    end else if (!reset && out_valid) begin
      $display("modular_adder_tb: ERROR: out_valid with no operation issued two cycles before");
      errors <= errors + 1;
    end
    valid_history[1] <= !reset && valid_history[0];
    expected_history[1] <= expected_history[0];
    valid_history[0] <= !reset && in_valid;
    expected_history[0] <= reference(in_subtract, in_a, in_b);
  end

  task automatic issue(input logic subtract, input logic [255:0] a, input logic [255:0] b, input logic valid);
    @(negedge clk);
    in_valid = valid;
    in_subtract = subtract;
    in_a = a;
    in_b = b;
    if (valid) begin
      issued++;
    end
  endtask

  initial begin
    int seed;
    logic [256:0] r_full;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    r_full = {1'b1, 256'd0};
    r_full = r_full % {1'b0, MODULUS};
    corners.push_back(256'd0);
    corners.push_back(256'd1);
    corners.push_back(256'd2);
    corners.push_back(MODULUS - 1);
    corners.push_back(MODULUS - 2);
    corners.push_back(MODULUS >> 1);
    corners.push_back((MODULUS >> 1) + 1);
    corners.push_back(r_full[255:0]);
    corners.push_back(r_full[255:0] - 1);
    corners.push_back(r_full[255:0] + 1);
    corners.push_back(MODULUS - r_full[255:0]);
    corners.push_back({2'b00, {254{1'b1}}});
    corners.push_back(256'hffffffffffffffffffffffffffffffff);

    repeat (3) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;

    // Every pair of corners, both operations, one a cycle
    foreach (corners[i]) begin
      foreach (corners[j]) begin
        issue(1'b0, corners[i], corners[j], 1'b1);
        issue(1'b1, corners[i], corners[j], 1'b1);
      end
    end
    issue(1'b0, '0, '0, 1'b0);
    $display("modular_adder_tb: %0d corner operations issued", issued);

    // Random operations with random gaps
    for (int n = 0; n < RANDOM_OPERATIONS; n++) begin
      issue($urandom_range(0, 1) == 1, random_operand(), random_operand(), $urandom_range(0, 3) != 0);
      if (n % 5000 == 4999) begin
        $display("modular_adder_tb: %0d random cycles, %0d checked, %0d errors", n + 1, checked, errors);
      end
    end

    // Reset with operations in flight
    issue(1'b0, MODULUS - 1, MODULUS - 1, 1'b1);
    @(negedge clk);
    reset = 1'b1;
    in_valid = 1'b0;
    @(negedge clk);
    reset = 1'b0;
    issue(1'b1, 256'd0, 256'd1, 1'b1);
    issue(1'b0, '0, '0, 1'b0);
    repeat (4) @(posedge clk);

    if (errors == 0 && checked > RANDOM_OPERATIONS / 2) begin
      $display("modular_adder_tb: %0d operations checked", checked);
      $display("modular_adder_tb: PASS");
    end else begin
      $display("modular_adder_tb: %0d operations checked, %0d errors", checked, errors);
      $display("modular_adder_tb: FAIL");
    end
    $finish;
  end

endmodule
