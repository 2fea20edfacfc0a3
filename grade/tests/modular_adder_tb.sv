// Modular adder unit testbench

`timescale 1ns/1ps

module modular_adder_tb;

  localparam [257:0] MODULUS = 258'h40000000000000000000000000000000224698fc0994a8dd8c46eb2100000001;

  reg          clk = 1'b0;
  reg          reset = 1'b1;
  reg          in_valid = 1'b0;
  reg          in_subtract = 1'b0;
  reg  [255:0] in_a = 256'd0;
  reg  [255:0] in_b = 256'd0;
  wire         out_valid;
  wire [255:0] out_result;

  modular_adder u_dut (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (1'b0),
    .in_valid    (in_valid),
    .in_subtract (in_subtract),
    .in_a        (in_a),
    .in_b        (in_b),
    .out_valid   (out_valid),
    .out_result  (out_result)
  );

  always #0.5 clk = ~clk;

  // Expected results in issue order
  reg [255:0] expected [0:3];
  integer issued = 0;
  integer checked = 0;
  integer errors = 0;
  integer operations = 200000;
  integer seed = 1;

  function [255:0] reference(input [255:0] a, input [255:0] b, input subtract);
    reg [257:0] value;
    begin
      if (subtract) begin
        value = {2'b00, a} - {2'b00, b};
        if (value[257])
          value = value + MODULUS;
      end else begin
        value = {2'b00, a} + {2'b00, b};
        if (value >= MODULUS)
          value = value - MODULUS;
      end
      reference = value[255:0];
    end
  endfunction

  // Operands below q, with values at and around 0, 1, q - 1 and the carry boundaries of
  // every 64-bit quarter a tenth of the time
  function [255:0] operand(input integer choice);
    reg [255:0] value;
    integer quarter;
    begin
      value = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
      quarter = $urandom % 4;
      case (choice % 10)
        0: value = 256'd0;
        1: value = 256'd1;
        2: value = MODULUS[255:0] - 256'd1;
        3: value = MODULUS[255:0] - 256'd1 - (value % 16);
        4: value = (256'd1 << (64 * quarter)) - 256'd1;
        5: value = 256'd1 << (64 * quarter);
        default: value = value;
      endcase
      while (value >= MODULUS[255:0])
        value = value - MODULUS[255:0];
      operand = value;
    end
  endfunction

  initial begin
    if ($value$plusargs("operations=%d", operations))
      $display("modular adder check: %0d operations", operations);
    if ($value$plusargs("seed=%d", seed))
      $display("modular adder check: seed %0d", seed);
    void'($urandom(seed));
    repeat (3) @(posedge clk);
    reset <= 1'b0;
    while (issued < operations) begin
      @(posedge clk);
      if ($urandom % 4 != 0) begin
        in_valid <= 1'b1;
        in_subtract <= $urandom % 2;
        in_a <= operand($urandom % 40);
        in_b <= operand($urandom % 40);
        issued = issued + 1;
      end else begin
        in_valid <= 1'b0;
        in_a <= {8{$urandom()}};
        in_b <= {8{$urandom()}};
      end
    end
    @(posedge clk);
    in_valid <= 1'b0;
    repeat (4) @(posedge clk);
    if (checked != issued)
      errors = errors + 1;
    $display("modular adder check: %0d operations issued, %0d checked, %0d errors", issued, checked, errors);
    if (errors == 0)
      $display("PASS");
    else
      $error("FAIL");
    $finish;
  end

  // Keep each operation's expected result for two cycles
  reg [255:0] expected_sum;
  reg [255:0] expected_result;
  reg         sum_pending = 1'b0;
  reg         result_pending = 1'b0;

  always @(posedge clk) begin
    sum_pending <= in_valid & ~reset;
    expected_sum <= reference(in_a, in_b, in_subtract);
    result_pending <= sum_pending;
    expected_result <= expected_sum;
  end

  always @(negedge clk) begin
    if (out_valid !== result_pending) begin
      errors = errors + 1;
      if (errors <= 10)
        $display("modular adder check: MISMATCH out_valid %b, expected %b at %0t", out_valid, result_pending, $time);
    end else if (out_valid) begin
      checked = checked + 1;
      if (out_result !== expected_result) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("modular adder check: MISMATCH result %h, expected %h at %0t", out_result, expected_result, $time);
      end
    end
  end

endmodule
