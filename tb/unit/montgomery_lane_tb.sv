// Montgomery lane unit testbench

`timescale 1ns / 100fs

module montgomery_lane_tb;

  localparam [255:0] MODULUS = 256'h40000000000000000000000000000000224698fc0994a8dd8c46eb2100000001;

  // 2^-256 mod q, checked against R mod q before use
  localparam [255:0] R_INVERSE = 256'h1f7a89dd176479535790be58c050df13c68de1279dc601eb6119a3dd8e1a6f7f;

  localparam integer TAG_WIDTH = 8;
  localparam integer EXPECTED_LATENCY = 99;
  localparam integer EXPECTED_RESTART = 88;
  localparam integer RANDOM_PRODUCTS = 3000;
  localparam integer WATCHDOG_CYCLES = 5000;

  logic                 clk = 1'b0;
  logic                 reset = 1'b1;
  logic                 scan_en = 1'b0;
  logic                 in_valid = 1'b0;
  wire                  in_ready;
  logic [255:0]         in_a = '0;
  logic [255:0]         in_b = '0;
  logic [TAG_WIDTH-1:0] in_tag = '0;
  wire                  out_valid;
  logic                 out_ready = 1'b0;
  wire  [255:0]         out_result;
  wire  [TAG_WIDTH-1:0] out_tag;

  montgomery_lane #(.TAG_WIDTH(TAG_WIDTH)) dut (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_a       (in_a),
    .in_b       (in_b),
    .in_tag     (in_tag),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_result (out_result),
    .out_tag    (out_tag)
  );

  always #0.4715 clk = ~clk;

  // Exact reference, a*b*2^-256 mod q
  function automatic logic [255:0] mont_reference(input logic [255:0] a, input logic [255:0] b);
    logic [511:0] wide;
    logic [511:0] remainder;
    wide = {256'd0, a} * {256'd0, b};
    remainder = wide % {256'd0, MODULUS};
    wide = remainder * {256'd0, R_INVERSE};
    remainder = wide % {256'd0, MODULUS};
    return remainder[255:0];
  endfunction

  // Random operand below q, words drawn to stress carries
  function automatic logic [255:0] random_operand();
    logic [255:0] value;
    int style;
    style = $urandom_range(0, 3);
    for (int k = 0; k < 8; k++) begin
      int pick;
      pick = style == 0 ? 0 : $urandom_range(0, 5);
      case (pick)
        1: value[32 * k +: 32] = 32'hffffffff;
        2: value[32 * k +: 32] = 32'h0;
        3: value[32 * k +: 32] = 32'h1;
        4: value[32 * k +: 32] = 32'h80000000;
        default: value[32 * k +: 32] = $urandom;
      endcase
    end
    return value % MODULUS;
  endfunction

  // Stimulus and expected results
  logic [255:0]         stimulus_a[$];
  logic [255:0]         stimulus_b[$];
  logic [255:0]         expected_result[$];
  logic [TAG_WIDTH-1:0] expected_tag[$];
  logic [255:0]         corners[$];

  int                   valid_percent = 100;
  int                   ready_percent = 100;
  int                   errors = 0;
  int                   checked = 0;
  longint               cycle = 0;
  longint               last_progress = 0;
  longint               accept_cycle = 0;
  longint               first_valid_cycle = -1;
  longint               output_cycles[$];
  logic                 held_valid = 1'b0;
  logic [255:0]         held_result;
  logic [TAG_WIDTH-1:0] held_tag;
  logic [TAG_WIDTH-1:0] next_tag = '0;
  logic                 in_ready_seen = 1'b0;

  // Remember whether the last edge took the input
  always @(posedge clk) begin
    in_ready_seen <= in_valid && in_ready;
  end

  // Check every handshake on the rising edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reset && in_valid && in_ready) begin
      expected_result.push_back(mont_reference(in_a, in_b));
      expected_tag.push_back(in_tag);
      accept_cycle <= cycle;
      last_progress <= cycle;
    end
    if (!reset && out_valid && first_valid_cycle < 0) begin
      first_valid_cycle <= cycle;
    end
    if (!reset && held_valid) begin
      if (!out_valid || out_result !== held_result || out_tag !== held_tag) begin
        $display("montgomery_lane_tb: ERROR: cycle %0d: result changed while out_ready was low", cycle);
        errors <= errors + 1;
      end
    end
    held_valid <= !reset && out_valid && !out_ready;
    held_result <= out_result;
    held_tag <= out_tag;
    if (!reset && out_valid && out_ready) begin
      last_progress <= cycle;
      output_cycles.push_back(cycle);
      if (expected_result.size() == 0) begin
        $display("montgomery_lane_tb: ERROR: cycle %0d: result with no product outstanding", cycle);
        errors <= errors + 1;
      end else begin
        logic [255:0] want;
        logic [TAG_WIDTH-1:0] want_tag;
        want = expected_result.pop_front();
        want_tag = expected_tag.pop_front();
        checked <= checked + 1;
        if (out_result !== want || out_tag !== want_tag) begin
          $display("montgomery_lane_tb: ERROR: cycle %0d: tag %0d result %h, expected tag %0d result %h", cycle, out_tag, out_result, want_tag, want);
          errors <= errors + 1;
        end
      end
    end
    if (cycle - last_progress > WATCHDOG_CYCLES) begin
      $display("montgomery_lane_tb: no progress for %0d cycles at cycle %0d", WATCHDOG_CYCLES, cycle);
      $display("montgomery_lane_tb: FAIL");
      $finish;
    end
  end

  // Drive inputs between edges
  always @(negedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      out_ready <= 1'b0;
    end else begin
      out_ready <= $urandom_range(0, 99) < ready_percent;
      if (in_valid && in_ready_seen) begin
        in_valid <= 1'b0;
      end
      if ((!in_valid || in_ready_seen) && stimulus_a.size() > 0 && $urandom_range(0, 99) < valid_percent) begin
        in_valid <= 1'b1;
        in_a <= stimulus_a.pop_front();
        in_b <= stimulus_b.pop_front();
        in_tag <= next_tag;
        next_tag <= next_tag + 1'b1;
      end
    end
  end

  task automatic queue_product(input logic [255:0] a, input logic [255:0] b);
    stimulus_a.push_back(a);
    stimulus_b.push_back(b);
  endtask

  task automatic wait_drained();
    while (stimulus_a.size() > 0 || in_valid || expected_result.size() > 0) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic apply_reset(input int cycles);
    @(negedge clk);
    reset = 1'b1;
    repeat (cycles) @(posedge clk);
    #0.1;
    if (out_valid) begin
      $display("montgomery_lane_tb: ERROR: out_valid high during reset");
      errors++;
    end
    expected_result.delete();
    expected_tag.delete();
    @(negedge clk);
    reset = 1'b0;
  endtask

  initial begin
    int seed;
    logic [256:0] r_full;
    logic [255:0] r_mod;
    logic [511:0] check;
    longint interval_sum;
    int intervals;
    int latency;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // Check the reference constants
    r_full = {1'b1, 256'd0};
    r_full = r_full % {1'b0, MODULUS};
    r_mod = r_full[255:0];
    check = {256'd0, r_mod} * {256'd0, R_INVERSE};
    check = check % {256'd0, MODULUS};
    if (check != 512'd1) begin
      $display("montgomery_lane_tb: R_INVERSE is not the inverse of R mod q");
      $display("montgomery_lane_tb: FAIL");
      $finish;
    end

    // Build the corner operands
    corners.push_back(256'd0);
    corners.push_back(256'd1);
    corners.push_back(256'd2);
    corners.push_back(MODULUS - 1);
    corners.push_back(MODULUS - 2);
    corners.push_back(r_mod);
    corners.push_back(r_mod - 1);
    corners.push_back(r_mod + 1);
    corners.push_back(MODULUS - r_mod);
    check = {256'd0, r_mod} * {256'd0, r_mod};
    check = check % {256'd0, MODULUS};
    corners.push_back(check[255:0]);
    corners.push_back({2'b00, {254{1'b1}}});
    corners.push_back(MODULUS >> 1);
    corners.push_back((MODULUS >> 1) + 1);
    corners.push_back(256'hffffffff);
    corners.push_back({32'h3fffffff, 224'd0});
    corners.push_back({32'h40000000, 224'd0});

    repeat (5) @(posedge clk);
    apply_reset(4);

    // Every pair of corners, with random gaps and back-pressure
    $display("montgomery_lane_tb: %0d corner products", corners.size() * corners.size());
    valid_percent = 70;
    ready_percent = 70;
    foreach (corners[i]) begin
      foreach (corners[j]) begin
        queue_product(corners[i], corners[j]);
      end
    end
    wait_drained();
    $display("montgomery_lane_tb: corners done, %0d checked, %0d errors", checked, errors);

    // Latency into an idle lane
    ready_percent = 100;
    valid_percent = 100;
    for (int n = 0; n < 4; n++) begin
      first_valid_cycle = -1;
      queue_product(random_operand(), random_operand());
      wait_drained();
      latency = int'(first_valid_cycle - accept_cycle);
      $display("montgomery_lane_tb: latency from acceptance to out_valid %0d cycles", latency);
      if (latency != EXPECTED_LATENCY) begin
        $display("montgomery_lane_tb: ERROR: latency %0d, expected %0d", latency, EXPECTED_LATENCY);
        errors++;
      end
    end

    // Back to back, lane never waits
    output_cycles.delete();
    for (int n = 0; n < 40; n++) begin
      queue_product(random_operand(), random_operand());
    end
    wait_drained();
    interval_sum = 0;
    intervals = 0;
    for (int n = 2; n < output_cycles.size(); n++) begin
      interval_sum += output_cycles[n] - output_cycles[n - 1];
      intervals++;
      if (output_cycles[n] - output_cycles[n - 1] != EXPECTED_RESTART) begin
        $display("montgomery_lane_tb: ERROR: restart interval %0d, expected %0d", output_cycles[n] - output_cycles[n - 1], EXPECTED_RESTART);
        errors++;
      end
    end
    $display("montgomery_lane_tb: back to back, %0.2f cycles per product over %0d products",
             real'(interval_sum) / intervals, intervals);

    // Long back-pressure with the input kept full
    $display("montgomery_lane_tb: back-pressure");
    for (int n = 0; n < 12; n++) begin
      queue_product(random_operand(), random_operand());
    end
    ready_percent = 0;
    repeat (600) @(posedge clk);
    if (in_ready) begin
      $display("montgomery_lane_tb: ERROR: in_ready high with both the result and next-operand registers full");
      errors++;
    end
    ready_percent = 100;
    wait_drained();
    $display("montgomery_lane_tb: back-pressure done, %0d checked, %0d errors", checked, errors);

    // Reset with products in flight
    $display("montgomery_lane_tb: reset in mid-traffic");
    for (int n = 0; n < 8; n++) begin
      valid_percent = 100;
      ready_percent = 50;
      for (int k = 0; k < 3; k++) begin
        queue_product(random_operand(), random_operand());
      end
      repeat ($urandom_range(1, 250)) @(posedge clk);
      stimulus_a.delete();
      stimulus_b.delete();
      apply_reset($urandom_range(1, 4));
      queue_product(random_operand(), random_operand());
      wait_drained();
    end
    $display("montgomery_lane_tb: resets done, %0d checked, %0d errors", checked, errors);

    // Long stalls that start at random points of the schedule
    $display("montgomery_lane_tb: stalls");
    valid_percent = 90;
    for (int n = 0; n < 200; n++) begin
      queue_product(random_operand(), random_operand());
    end
    while (stimulus_a.size() > 0 || expected_result.size() > 0) begin
      ready_percent = 0;
      repeat ($urandom_range(0, 300)) @(posedge clk);
      ready_percent = 100;
      repeat ($urandom_range(1, 40)) @(posedge clk);
    end
    wait_drained();
    $display("montgomery_lane_tb: stalls done, %0d checked, %0d errors", checked, errors);

    // Random operands under random traffic
    valid_percent = 60;
    ready_percent = 60;
    for (int n = 0; n < RANDOM_PRODUCTS; n++) begin
      queue_product(random_operand(), random_operand());
      if (n % 500 == 499) begin
        wait_drained();
        $display("montgomery_lane_tb: %0d random products, %0d errors", n + 1, errors);
        valid_percent = $urandom_range(20, 100);
        ready_percent = $urandom_range(20, 100);
      end
    end
    wait_drained();

    if (errors == 0 && checked > RANDOM_PRODUCTS) begin
      $display("montgomery_lane_tb: %0d products checked in %0d cycles", checked, cycle);
      $display("montgomery_lane_tb: PASS");
    end else begin
      $display("montgomery_lane_tb: %0d products checked, %0d errors", checked, errors);
      $display("montgomery_lane_tb: FAIL");
    end
    $finish;
  end

endmodule
