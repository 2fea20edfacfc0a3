// Control register lockstep testbench

module control_regs_lockstep;

  localparam integer LANES = 2;
  localparam integer CLK_PERIOD = 10;

  // Run settings
  longint cycles = 1000;
  string clocks = "divided";
  longint seed = 1;
  longint progress = 1000000;

  // Clocks and resets, built as at the top level
  logic clk = 1'b0;
  logic lite_divided = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;
  wire  lite_clk;
  wire  core_reset;
  wire  lite_reset;
  longint clk_cycle = 0;

  clock_mux u_lite_clock_mux (
    .clk_functional (lite_divided),
    .clk_test       (clk),
    .select_test    (test_mode),
    .clk_out        (lite_clk)
  );

  reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset_out  (core_reset)
  );

  reset_sync u_lite_reset_sync (
    .clk        (lite_clk),
    .reset_n_in (lite_rst_n),
    .reset_out  (lite_reset)
  );

  // AXI4-Lite master and core-side inputs, shared by both copies
  logic [11:0]  awaddr = 12'd0;
  logic         awvalid = 1'b0;
  logic [31:0]  wdata = 32'd0;
  logic [3:0]   wstrb = 4'd0;
  logic         wvalid = 1'b0;
  logic         bready = 1'b0;
  logic [11:0]  araddr = 12'd0;
  logic         arvalid = 1'b0;
  logic         rready = 1'b0;
  logic         cross_busy = 1'b0;
  logic         fold_busy = 1'b0;
  logic [3:0]   status_flags = 4'd0;
  logic         cross_done = 1'b0;
  logic         fold_done = 1'b0;
  logic         stream_error = 1'b0;
  logic [255:0] u_prime = 256'd0;

  // Release 1.1, renamed in the build copy
  control_regs_release11 #(.LANES(LANES)) u_release11 (
    .lite_clk       (lite_clk),
    .lite_reset     (lite_reset),
    .s_axil_awaddr  (awaddr),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (wstrb),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (bready),
    .s_axil_araddr  (araddr),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (rready),
    .irq            (),
    .clk            (clk),
    .core_reset     (core_reset),
    .start_cross    (),
    .start_fold     (),
    .r_value        (),
    .u1_value       (),
    .row_base       (),
    .cross_busy     (cross_busy),
    .fold_busy      (fold_busy),
    .status_flags   (status_flags),
    .cross_done     (cross_done),
    .fold_done      (fold_done),
    .stream_error   (stream_error),
    .u_prime        (u_prime)
  );

  // Release 1.2, with the clock gates
  control_regs #(.LANES(LANES)) u_patched (
    .lite_clk       (lite_clk),
    .lite_reset     (lite_reset),
    .scan_en        (1'b0),
    .s_axil_awaddr  (awaddr),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (wstrb),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (bready),
    .s_axil_araddr  (araddr),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (rready),
    .irq            (),
    .clk            (clk),
    .core_reset     (core_reset),
    .start_cross    (),
    .start_fold     (),
    .r_value        (),
    .u1_value       (),
    .row_base       (),
    .cross_busy     (cross_busy),
    .fold_busy      (fold_busy),
    .status_flags   (status_flags),
    .cross_done     (cross_done),
    .fold_done      (fold_done),
    .stream_error   (stream_error),
    .u_prime        (u_prime)
  );

  // Draw numbers from one xorshift64* state, so that a seed gives the same run in any simulator
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] draw();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  // True with a chance of one in the given number
  function automatic bit chance(input integer one_in);
    return (draw() % one_in) == 0;
  endfunction

  // Pick a byte address: mostly the registers, sometimes an unmapped word
  function automatic logic [11:0] pick_address();
    logic [31:0] value = draw();
    logic [9:0] word;
    case (value[3:0])
      0, 1, 2:    word = 10'd8 + 10'(value[10:8]);
      3, 4, 5:    word = 10'd16 + 10'(value[10:8]);
      6:          word = 10'd24 + 10'(value[10:8]);
      7, 8, 9:    word = 10'd5;
      10, 11:     word = 10'd1;
      12:         word = 10'd3;
      13:         word = 10'd4;
      14:         word = 10'(value[6:4]);
      default:    word = value[25:16];
    endcase
    return {word, value[13:12]};
  endfunction

  // Write data with mostly one start bit, so that a CONTROL write often starts a pass
  function automatic logic [31:0] pick_data();
    logic [31:0] value = draw();
    if (value[31:29] != 3'd0)
      value[1:0] = value[28] ? 2'b01 : 2'b10;
    return value;
  endfunction

  // Read the settings, seed the draws and run the clocks. The divided clock rises on
  // every other rising edge of clk, in the same time step, as the chip's clock controller
  // gives it. Free clocks toggle each on its own at random 1 ns steps, so that either may
  // rise while the other is high or low.
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("clocks=%s", clocks));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("progress=%d", progress));
    if (clocks != "divided" && clocks != "test" && clocks != "free")
      $fatal(1, "lockstep: clocks must be divided (lite_clk = clk/2), test (lite on clk) or free, not %s", clocks);
    test_mode = clocks == "test";
    random_state = random_state ^ 64'(seed);
    $display("lockstep: %s clocks, seed %0d, %0d clk cycles", clocks, seed, cycles);

    if (clocks == "free") begin
      forever begin
        #1;
        if (chance(3)) begin
          clk = ~clk;
          if (clk)
            clk_cycle = clk_cycle + 1;
        end
        if (chance(3))
          lite_divided = ~lite_divided;
      end
    end else begin
      forever begin
        #(CLK_PERIOD / 2);
        clk = 1'b1;
        lite_divided = (clk_cycle % 2) == 0;
        clk_cycle = clk_cycle + 1;
        #(CLK_PERIOD / 2);
        clk = 1'b0;
      end
    end
  end

  // Traffic counts, taken from release 1.1's copy
  longint writes_okay = 0;
  longint writes_slverr = 0;
  longint values_written = 0;
  longint reads = 0;
  longint passes = 0;
  longint core_resets = 0;
  longint lite_resets = 0;
  longint events = 0;

  // Drive the AXI4-Lite master on the lite clock. A valid holds its beat until the
  // transfer, so address and data arrive together or apart in either order.
  integer lite_reset_hold = 0;

  always @(posedge lite_clk) begin
    if (awvalid && u_release11.s_axil_awready)
      awvalid <= 1'b0;
    if ((!awvalid || u_release11.s_axil_awready) && chance(3)) begin
      awaddr <= pick_address();
      awvalid <= 1'b1;
    end
    if (wvalid && u_release11.s_axil_wready)
      wvalid <= 1'b0;
    if ((!wvalid || u_release11.s_axil_wready) && chance(3)) begin
      wdata <= pick_data();
      wstrb <= chance(2) ? 4'hF : 4'(draw());
      wvalid <= 1'b1;
    end
    bready <= !chance(4);
    if (arvalid && u_release11.s_axil_arready)
      arvalid <= 1'b0;
    if ((!arvalid || u_release11.s_axil_arready) && chance(3)) begin
      araddr <= pick_address();
      arvalid <= 1'b1;
    end
    rready <= !chance(4);

    if (u_release11.s_axil_bvalid && bready) begin
      if (u_release11.s_axil_bresp == 2'b00)
        writes_okay <= writes_okay + 1;
      else
        writes_slverr <= writes_slverr + 1;
    end
    if (u_release11.s_axil_rvalid && rready)
      reads <= reads + 1;
    if (u_release11.event_record != 3'b000)
      events <= events + 1;
    if (u_release11.write_effect && (u_release11.write_r || u_release11.write_u1 || u_release11.write_row_base))
      values_written <= values_written + 1;

    // Release the lite reset pin with the core's, then pulse it now and then
    if (clk_cycle >= 16 && lite_reset_hold == 0)
      lite_rst_n <= 1'b1;
    if (lite_reset_hold > 0) begin
      lite_reset_hold <= lite_reset_hold - 1;
      lite_rst_n <= lite_reset_hold == 1;
    end else if (clk_cycle > 40 && chance(40000)) begin
      lite_reset_hold <= 1 + draw() % 6;
      lite_rst_n <= 1'b0;
      lite_resets <= lite_resets + 1;
    end
  end

  // Core model: a pass starts busy a few cycles after its start pulse and ends with a
  // done pulse. Stray done and error pulses and a core reset come now and then.
  integer busy_delay = 0;
  integer remaining = 0;
  logic waiting_cross = 1'b0;
  logic waiting_fold = 1'b0;
  integer core_reset_hold = 0;

  always @(posedge clk) begin
    cross_done <= chance(5000);
    fold_done <= chance(5000);
    stream_error <= chance(3000);
    if (chance(8))
      status_flags <= 4'(draw());

    // Change a word of u' in every other cycle or so, so that a load of U_PRIME one cycle
    // early or late takes another value
    if (chance(2))
      u_prime[32 * (draw() % 8) +: 32] <= draw();

    if (core_reset) begin
      cross_busy <= 1'b0;
      fold_busy <= 1'b0;
      waiting_cross <= 1'b0;
      waiting_fold <= 1'b0;
      remaining <= 0;
    end else if (u_release11.start_cross || u_release11.start_fold) begin
      waiting_cross <= u_release11.start_cross;
      waiting_fold <= u_release11.start_fold;
      busy_delay <= draw() % 4;
      remaining <= 1 + draw() % 120;
      passes <= passes + 1;
    end else if (waiting_cross || waiting_fold) begin
      busy_delay <= busy_delay - 1;
      if (busy_delay <= 0) begin
        cross_busy <= waiting_cross;
        fold_busy <= waiting_fold;
        waiting_cross <= 1'b0;
        waiting_fold <= 1'b0;
      end
    end else if (cross_busy || fold_busy) begin
      remaining <= remaining - 1;
      if (remaining <= 1) begin
        cross_done <= cross_busy;
        fold_done <= fold_busy;
        cross_busy <= 1'b0;
        fold_busy <= 1'b0;
      end
    end

    // Pulse the core reset pin now and then, released at the start
    if (clk_cycle == 16) begin
      rst_n <= 1'b1;
    end else if (core_reset_hold > 0) begin
      core_reset_hold <= core_reset_hold - 1;
      rst_n <= core_reset_hold == 1;
    end else if (clk_cycle > 40 && chance(60000)) begin
      core_reset_hold <= 1 + draw() % 8;
      rst_n <= 1'b0;
      core_resets <= core_resets + 1;
    end
  end

  // Compare every output and every register of the two copies, from the first clk
  // cycle after both domains have been reset together
  logic core_was_reset = 1'b0;
  logic lite_was_reset = 1'b0;
  longint compared = 0;

  always @(posedge clk)
    if (core_reset)
      core_was_reset <= 1'b1;

  always @(posedge lite_clk)
    if (lite_reset && core_reset)
      lite_was_reset <= 1'b1;

  task automatic mismatch(input string name, input logic [255:0] release11, input logic [255:0] patched);
    $display("lockstep: MISMATCH at clk cycle %0d (%s clocks): %s is %0h in release 1.1 and %0h in release 1.2",
             clk_cycle, clocks, name, release11, patched);
    $fatal(1, "lockstep: the copies part");
  endtask

`define COMPARE(name) \
    if (u_release11.name !== u_patched.name) mismatch(`"name`", u_release11.name, u_patched.name);

  always @(negedge clk) begin
    if (core_was_reset && lite_was_reset) begin
      `COMPARE(s_axil_awready)
      `COMPARE(s_axil_wready)
      `COMPARE(s_axil_bresp)
      `COMPARE(s_axil_bvalid)
      `COMPARE(s_axil_arready)
      `COMPARE(s_axil_rdata)
      `COMPARE(s_axil_rresp)
      `COMPARE(s_axil_rvalid)
      `COMPARE(irq)
      `COMPARE(start_cross)
      `COMPARE(start_fold)
      `COMPARE(r_value)
      `COMPARE(u1_value)
      `COMPARE(row_base)
      `COMPARE(start_cross_pulse)
      `COMPARE(start_fold_pulse)
      `COMPARE(start_ack_cross)
      `COMPARE(start_ack_fold)
      `COMPARE(pass_active_cross)
      `COMPARE(pass_active_fold)
      `COMPARE(event_pending)
      `COMPARE(event_request)
      `COMPARE(start_request_cross)
      `COMPARE(start_request_fold)
      `COMPARE(event_ack)
      `COMPARE(address_ready)
      `COMPARE(data_ready)
      `COMPARE(address_held)
      `COMPARE(data_held)
      `COMPARE(held_word)
      `COMPARE(held_data)
      `COMPARE(held_strobe)
      `COMPARE(response_valid)
      `COMPARE(response_code)
      `COMPARE(read_ready)
      `COMPARE(read_valid)
      `COMPARE(read_data)
      `COMPARE(read_code)
      `COMPARE(irq_enable)
      `COMPARE(irq_status)
      `COMPARE(irq_line)
      `COMPARE(row_base_register)
      `COMPARE(r_register)
      `COMPARE(u1_register)
      `COMPARE(u_prime_register)
      compared <= compared + 1;
      if (compared > 0 && compared % progress == 0)
        $display("lockstep: %0d clk cycles compared, %0d writes, %0d reads, %0d passes", compared, writes_okay + writes_slverr,
                 reads, passes);
      if (compared + 1 >= cycles) begin
        $display("lockstep: %s clocks, seed %0d: %0d clk cycles compared, no mismatch", clocks, seed, compared + 1);
        $display("lockstep: %0d writes (%0d answered SLVERR, %0d taken by R, U1 or ROW_BASE), %0d reads, %0d passes, %0d events, %0d core resets, %0d lite resets",
                 writes_okay + writes_slverr, writes_slverr, values_written, reads, passes, events, core_resets, lite_resets);
        $display("LOCKSTEP PASS");
        $finish;
      end
    end else if (clk_cycle > 100) begin
      $fatal(1, "lockstep: both domains were not reset by clk cycle 100");
    end
  end

`undef COMPARE

endmodule
