// Control register unit testbench

module control_regs_tb;

  localparam integer LANES = 3;
  localparam integer CLK_PERIOD = 10;

  localparam [11:0] ADDRESS_ID = 12'h000;
  localparam [11:0] ADDRESS_CONTROL = 12'h004;
  localparam [11:0] ADDRESS_STATUS = 12'h008;
  localparam [11:0] ADDRESS_IRQ_ENABLE = 12'h00C;
  localparam [11:0] ADDRESS_IRQ_STATUS = 12'h010;
  localparam [11:0] ADDRESS_ROW_BASE = 12'h014;
  localparam [11:0] ADDRESS_LANES = 12'h018;
  localparam [11:0] ADDRESS_R = 12'h020;
  localparam [11:0] ADDRESS_U1 = 12'h040;
  localparam [11:0] ADDRESS_UP = 12'h060;

  localparam [1:0] OKAY = 2'b00;
  localparam [1:0] SLVERR = 2'b10;

  localparam integer CORE = 0;
  localparam integer LITE = 1;
  localparam integer BOTH = 2;

  localparam integer CROSS = 0;
  localparam integer FOLD = 1;

  // Clocks, resets and the wrappers that the top level uses
  logic clk = 1'b0;
  logic lite_divided = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;
  wire  lite_clk;
  wire  core_reset;
  wire  lite_reset;
  integer clk_cycle = 0;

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

  // Raise the divided clock on every other rising edge of clk, in the same time step
  initial begin
    forever begin
      #(CLK_PERIOD / 2);
      clk = 1'b1;
      lite_divided = (clk_cycle % 2) == 0;
      clk_cycle = clk_cycle + 1;
      #(CLK_PERIOD / 2);
      clk = 1'b0;
    end
  end

  // AXI4-Lite master signals
  logic [11:0]  awaddr = 12'd0;
  logic         awvalid = 1'b0;
  wire          awready;
  logic [31:0]  wdata = 32'd0;
  logic [3:0]   wstrb = 4'd0;
  logic         wvalid = 1'b0;
  wire          wready;
  wire  [1:0]   bresp;
  wire          bvalid;
  logic         bready = 1'b0;
  logic [11:0]  araddr = 12'd0;
  logic         arvalid = 1'b0;
  wire          arready;
  wire  [31:0]  rdata;
  wire  [1:0]   rresp;
  wire          rvalid;
  logic         rready = 1'b0;
  wire          irq;

  // Core-side signals
  wire          start_cross;
  wire          start_fold;
  wire  [255:0] r_value;
  wire  [255:0] u1_value;
  wire  [31:0]  row_base;
  logic         cross_busy = 1'b0;
  logic         fold_busy = 1'b0;
  logic [3:0]   status_flags = 4'd0;
  logic         cross_done = 1'b0;
  logic         fold_done = 1'b0;
  logic         stream_error = 1'b0;
  logic [255:0] u_prime = 256'd0;

  control_regs #(.LANES(LANES)) u_control (
    .lite_clk       (lite_clk),
    .lite_reset     (lite_reset),
    .s_axil_awaddr  (awaddr),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (wstrb),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_bresp   (bresp),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (bready),
    .s_axil_araddr  (araddr),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (rready),
    .irq            (irq),
    .clk            (clk),
    .core_reset     (core_reset),
    .start_cross    (start_cross),
    .start_fold     (start_fold),
    .r_value        (r_value),
    .u1_value       (u1_value),
    .row_base       (row_base),
    .cross_busy     (cross_busy),
    .fold_busy      (fold_busy),
    .status_flags   (status_flags),
    .cross_done     (cross_done),
    .fold_done      (fold_done),
    .stream_error   (stream_error),
    .u_prime        (u_prime)
  );

  integer errors = 0;
  integer checks = 0;
  integer outcome [0:3];

  task automatic check(input bit condition, input string message);
    checks = checks + 1;
    if (!condition) begin
      errors = errors + 1;
      $display("  ERROR at %0t: %s", $time, message);
    end
  endtask

  // Core model: busy rises busy_delay cycles after the start pulse, the pass lasts
  // pass_length cycles, and the core reset aborts it
  integer pass_length = 40;
  integer busy_delay = 1;
  integer delay_remaining = 0;
  integer remaining = 0;
  logic waiting_cross = 1'b0;
  logic waiting_fold = 1'b0;
  logic [255:0] captured_r = 256'd0;
  logic [255:0] captured_u1 = 256'd0;
  logic [31:0] captured_row_base = 32'd0;
  integer start_cross_count = 0;
  integer start_fold_count = 0;
  integer done_cross_count = 0;
  integer done_fold_count = 0;
  integer last_done_cycle = -1000;
  integer last_start_cycle = -1000;
  integer last_write_fire_cycle = -1000;
  integer read_fire_cycle = -1000;
  integer core_reset_fall_cycle = -1000;
  logic start_cross_previous = 1'b0;
  logic start_fold_previous = 1'b0;

  always @(posedge clk) begin
    cross_done <= 1'b0;
    fold_done <= 1'b0;
    if (core_reset) begin
      cross_busy <= 1'b0;
      fold_busy <= 1'b0;
      waiting_cross <= 1'b0;
      waiting_fold <= 1'b0;
      delay_remaining <= 0;
      remaining <= 0;
    end else if (start_cross || start_fold) begin
      waiting_cross <= start_cross;
      waiting_fold <= start_fold;
      delay_remaining <= busy_delay;
      remaining <= pass_length;
      if (start_cross)
        captured_row_base <= row_base;
      if (start_fold)
        captured_r <= r_value;
      if (start_fold)
        u_prime <= r_value + u1_value;
      captured_u1 <= u1_value;
    end else if (waiting_cross || waiting_fold) begin
      delay_remaining <= delay_remaining - 1;
      if (delay_remaining <= 1) begin
        cross_busy <= waiting_cross;
        fold_busy <= waiting_fold;
        waiting_cross <= 1'b0;
        waiting_fold <= 1'b0;
      end
    end else if (cross_busy || fold_busy) begin
      remaining <= remaining - 1;
      if (remaining == 1) begin
        cross_done <= cross_busy;
        fold_done <= fold_busy;
        cross_busy <= 1'b0;
        fold_busy <= 1'b0;
      end
    end
  end

  always @(negedge core_reset)
    core_reset_fall_cycle = clk_cycle;

  // Count edges where a done flag lands on the same edge as a write of 1 to it
  integer collision_count = 0;
  always @(posedge lite_clk) begin
    if (u_control.write_effect && u_control.write_irq_status && u_control.irq_clear[0] && u_control.event_record[0])
      collision_count <= collision_count + 1;
  end

  // Count start pulses and done pulses, and check each pulse lasts one cycle
  always @(posedge clk) begin
    if (start_cross || start_fold)
      last_start_cycle = clk_cycle;
    if (start_cross)
      start_cross_count = start_cross_count + 1;
    if (start_fold)
      start_fold_count = start_fold_count + 1;
    if (start_cross && start_cross_previous)
      check(1'b0, "start_cross lasted more than one clk cycle");
    if (start_fold && start_fold_previous)
      check(1'b0, "start_fold lasted more than one clk cycle");
    start_cross_previous = start_cross;
    start_fold_previous = start_fold;
    if (cross_done) begin
      done_cross_count = done_cross_count + 1;
      last_done_cycle = clk_cycle;
    end
    if (fold_done) begin
      done_fold_count = done_fold_count + 1;
      last_done_cycle = clk_cycle;
    end
  end

  // Check that no handshake output is high in reset, and that a lite edge samples the
  // clk domain as it was before the shared edge
  logic clk_toggle = 1'b0;
  always @(posedge clk)
    clk_toggle <= ~clk_toggle;

  always @(posedge lite_clk) begin
    if (lite_reset && (awready || wready || bvalid || arready || rvalid))
      check(1'b0, "handshake output high in lite reset");
    check(clk_toggle == 1'((clk_cycle - 1) % 2), "lite edge saw the clk domain after the shared edge");
  end

  // AXI4-Lite master. Signals change 1 ns after a lite edge, and a transfer is
  // decided from the values held before the next edge. A lite reset ends the access.
  integer response_delay = 0;

  task automatic wait_lite;
    @(posedge lite_clk);
    #1;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input integer order, output logic [1:0] response, output bit completed);
    bit address_sent;
    bit data_sent;
    bit address_fire;
    bit data_fire;
    bit response_fire;
    integer guard;
    completed = 1'b0;
    response = 2'b11;
    wait_lite();
    if (order != 2) begin
      awaddr = address;
      awvalid = 1'b1;
    end
    if (order != 1) begin
      wdata = data;
      wstrb = strobe;
      wvalid = 1'b1;
    end
    address_sent = 1'b0;
    data_sent = 1'b0;
    guard = 0;
    while (!(address_sent && data_sent)) begin
      if (lite_reset || guard > 40) begin
        awvalid = 1'b0;
        wvalid = 1'b0;
        return;
      end
      address_fire = awvalid && awready;
      data_fire = wvalid && wready;
      wait_lite();
      guard = guard + 1;
      if (address_fire || data_fire)
        last_write_fire_cycle = clk_cycle;
      if (address_fire) begin
        awvalid = 1'b0;
        awaddr = 12'hFFC;
        address_sent = 1'b1;
      end
      if (data_fire) begin
        wvalid = 1'b0;
        wdata = 32'hDEAD_BEEF;
        wstrb = 4'hF;
        data_sent = 1'b1;
      end
      if (order == 1 && address_sent && !data_sent && !wvalid) begin
        wdata = data;
        wstrb = strobe;
        wvalid = 1'b1;
      end
      if (order == 2 && data_sent && !address_sent && !awvalid) begin
        awaddr = address;
        awvalid = 1'b1;
      end
    end
    repeat (response_delay)
      wait_lite();
    bready = 1'b1;
    guard = 0;
    forever begin
      if (lite_reset || guard > 40) begin
        bready = 1'b0;
        return;
      end
      response_fire = bvalid && bready;
      response = bresp;
      wait_lite();
      guard = guard + 1;
      if (response_fire)
        break;
    end
    bready = 1'b0;
    completed = 1'b1;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit completed);
    bit address_fire;
    bit data_fire;
    integer guard;
    completed = 1'b0;
    data = 32'hxxxx_xxxx;
    response = 2'b11;
    wait_lite();
    araddr = address;
    arvalid = 1'b1;
    guard = 0;
    forever begin
      if (lite_reset || guard > 40) begin
        arvalid = 1'b0;
        return;
      end
      address_fire = arvalid && arready;
      wait_lite();
      guard = guard + 1;
      if (address_fire)
        read_fire_cycle = clk_cycle;
      if (address_fire)
        break;
    end
    arvalid = 1'b0;
    araddr = 12'h0FC;
    repeat (response_delay)
      wait_lite();
    rready = 1'b1;
    guard = 0;
    forever begin
      if (lite_reset || guard > 40) begin
        rready = 1'b0;
        return;
      end
      data_fire = rvalid && rready;
      data = rdata;
      response = rresp;
      wait_lite();
      guard = guard + 1;
      if (data_fire)
        break;
    end
    rready = 1'b0;
    completed = 1'b1;
  endtask

  // Write and expect a response
  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected, input string message);
    logic [1:0] response;
    bit completed;
    axi_write(address, data, strobe, 0, response, completed);
    check(completed, $sformatf("%s: write to %03h did not complete", message, address));
    check(response == expected, $sformatf("%s: write to %03h answered %0d, expected %0d", message, address, response, expected));
  endtask

  // Read and expect a value and a response
  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected_data,
                             input logic [1:0] expected, input string message);
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    axi_read(address, data, response, completed);
    check(completed, $sformatf("%s: read of %03h did not complete", message, address));
    check(response == expected, $sformatf("%s: read of %03h answered %0d, expected %0d", message, address, response, expected));
    check(data === expected_data, $sformatf("%s: read of %03h gave %08h, expected %08h", message, address, data, expected_data));
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit completed;
    axi_read(address, data, response, completed);
    check(completed && response == OKAY, $sformatf("read of %03h failed", address));
  endtask

  task automatic wait_clk(input integer cycles);
    repeat (cycles)
      @(posedge clk);
    #1;
  endtask

  // Drive a reset pin low for its minimum time, starting 3 ns after a clk edge
  task automatic pulse_reset(input integer which);
    #2;
    if (which != LITE)
      rst_n = 1'b0;
    if (which != CORE)
      lite_rst_n = 1'b0;
    if (which == CORE || test_mode)
      #(4 * CLK_PERIOD);
    else
      #(8 * CLK_PERIOD);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
  endtask

  task automatic wait_reset_released;
    wait (!core_reset && !lite_reset);
    wait_clk(2);
  endtask

  // Run a pass to its end and check its start pulse, captured values and done flag
  task automatic run_pass(input integer kind, input integer length, input string message);
    integer starts_before;
    integer guard;
    logic [31:0] status;
    pass_length = length;
    starts_before = (kind == CROSS) ? start_cross_count : start_fold_count;
    write_expect(ADDRESS_CONTROL, (kind == CROSS) ? 32'd1 : 32'd2, 4'hF, OKAY, message);
    guard = 0;
    forever begin
      read_value(ADDRESS_STATUS, status);
      if (status[1:0] == 2'b00 || guard > length + 20)
        break;
      guard = guard + 1;
    end
    check(status[1:0] == 2'b00, $sformatf("%s: pass did not end", message));
    if (kind == CROSS)
      check(start_cross_count == starts_before + 1, $sformatf("%s: %0d start_cross pulses", message, start_cross_count - starts_before));
    else
      check(start_fold_count == starts_before + 1, $sformatf("%s: %0d start_fold pulses", message, start_fold_count - starts_before));
    read_expect(ADDRESS_IRQ_STATUS, (kind == CROSS) ? 32'd1 : 32'd2, OKAY, {message, ": done flag with the pass end"});
    write_expect(ADDRESS_IRQ_STATUS, 32'd7, 4'hF, OKAY, message);
    read_expect(ADDRESS_IRQ_STATUS, 32'd0, OKAY, {message, ": done flag cleared"});
  endtask

  // Keep the done flags clear for a while, to catch an event recorded twice
  task automatic expect_quiet(input string message);
    integer cycle;
    logic [31:0] value;
    for (cycle = 0; cycle < 8; cycle = cycle + 1) begin
      read_value(ADDRESS_IRQ_STATUS, value);
      check(value[1:0] == 2'b00, $sformatf("%s: done flag set again (%0h)", message, value));
      read_value(ADDRESS_STATUS, value);
      check(value[1:0] == 2'b00, $sformatf("%s: busy again (%0h)", message, value));
    end
  endtask

  task automatic write_pass_values(input integer seed);
    integer word;
    for (word = 0; word < 8; word = word + 1) begin
      write_expect(ADDRESS_R + 12'(4 * word), 32'hA000_0000 + 32'(seed * 16 + word), 4'hF, OKAY, "R");
      write_expect(ADDRESS_U1 + 12'(4 * word), 32'hB000_0000 + 32'(seed * 16 + word), 4'hF, OKAY, "U1");
    end
    write_expect(ADDRESS_ROW_BASE, 32'hC000_0000 + 32'(seed), 4'hF, OKAY, "ROW_BASE");
  endtask

  // Reset values and register access
  task automatic test_registers;
    integer word;
    logic [31:0] value;
    logic [1:0] response;
    bit completed;
    $display("registers: reset values");
    read_expect(ADDRESS_ID, 32'h5746_4155, OKAY, "ID");
    read_expect(ADDRESS_CONTROL, 32'd0, OKAY, "CONTROL");
    read_expect(ADDRESS_STATUS, 32'd0, OKAY, "STATUS");
    read_expect(ADDRESS_IRQ_ENABLE, 32'd0, OKAY, "IRQ_ENABLE");
    read_expect(ADDRESS_IRQ_STATUS, 32'd0, OKAY, "IRQ_STATUS");
    read_expect(ADDRESS_ROW_BASE, 32'd0, OKAY, "ROW_BASE");
    read_expect(ADDRESS_LANES, LANES, OKAY, "LANES");
    for (word = 0; word < 8; word = word + 1) begin
      read_expect(ADDRESS_R + 12'(4 * word), 32'd0, OKAY, "R reset");
      read_expect(ADDRESS_U1 + 12'(4 * word), 32'd0, OKAY, "U1 reset");
      read_expect(ADDRESS_UP + 12'(4 * word), 32'd0, OKAY, "UP reset");
    end
    check(r_value == 256'd0 && u1_value == 256'd0 && row_base == 32'd0, "pass values not zero after reset");
    check(irq == 1'b0, "irq high after reset");

    $display("registers: read-write words and byte strobes");
    for (word = 0; word < 8; word = word + 1) begin
      write_expect(ADDRESS_R + 12'(4 * word), 32'h1111_1111 * (word + 1), 4'hF, OKAY, "R");
      write_expect(ADDRESS_U1 + 12'(4 * word), 32'h0101_0101 * (word + 3), 4'hF, OKAY, "U1");
    end
    for (word = 0; word < 8; word = word + 1) begin
      read_expect(ADDRESS_R + 12'(4 * word), 32'h1111_1111 * (word + 1), OKAY, "R");
      read_expect(ADDRESS_U1 + 12'(4 * word), 32'h0101_0101 * (word + 3), OKAY, "U1");
      check(r_value[32 * word +: 32] == 32'h1111_1111 * (word + 1), "r_value word");
      check(u1_value[32 * word +: 32] == 32'h0101_0101 * (word + 3), "u1_value word");
    end
    write_expect(ADDRESS_ROW_BASE, 32'h1234_5678, 4'hF, OKAY, "ROW_BASE");
    read_expect(ADDRESS_ROW_BASE, 32'h1234_5678, OKAY, "ROW_BASE");
    write_expect(ADDRESS_ROW_BASE, 32'hAABB_CCDD, 4'b0001, OKAY, "ROW_BASE byte 0");
    read_expect(ADDRESS_ROW_BASE, 32'h1234_56DD, OKAY, "ROW_BASE byte 0");
    write_expect(ADDRESS_ROW_BASE, 32'hAABB_CCDD, 4'b0010, OKAY, "ROW_BASE byte 1");
    read_expect(ADDRESS_ROW_BASE, 32'h1234_CCDD, OKAY, "ROW_BASE byte 1");
    write_expect(ADDRESS_ROW_BASE, 32'hAABB_CCDD, 4'b0100, OKAY, "ROW_BASE byte 2");
    read_expect(ADDRESS_ROW_BASE, 32'h12BB_CCDD, OKAY, "ROW_BASE byte 2");
    write_expect(ADDRESS_ROW_BASE, 32'hAABB_CCDD, 4'b1000, OKAY, "ROW_BASE byte 3");
    read_expect(ADDRESS_ROW_BASE, 32'hAABB_CCDD, OKAY, "ROW_BASE byte 3");
    write_expect(ADDRESS_ROW_BASE, 32'h0000_0000, 4'b0000, OKAY, "ROW_BASE no strobe");
    read_expect(ADDRESS_ROW_BASE, 32'hAABB_CCDD, OKAY, "ROW_BASE no strobe");
    check(row_base == 32'hAABB_CCDD, "row_base output");
    write_expect(ADDRESS_R + 12'd12, 32'hFFFF_FFFF, 4'b1010, OKAY, "R3 strobes");
    read_expect(ADDRESS_R + 12'd12, 32'hFF44_FF44, OKAY, "R3 strobes");
    write_expect(ADDRESS_U1 + 12'd28, 32'h0000_0000, 4'b0101, OKAY, "U1_7 strobes");
    read_expect(ADDRESS_U1 + 12'd28, 32'h0A00_0A00, OKAY, "U1_7 strobes");
    write_expect(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF, 4'hF, OKAY, "IRQ_ENABLE");
    read_expect(ADDRESS_IRQ_ENABLE, 32'd7, OKAY, "IRQ_ENABLE");
    write_expect(ADDRESS_IRQ_ENABLE, 32'd0, 4'b1110, OKAY, "IRQ_ENABLE no byte 0");
    read_expect(ADDRESS_IRQ_ENABLE, 32'd7, OKAY, "IRQ_ENABLE no byte 0");
    write_expect(ADDRESS_IRQ_ENABLE, 32'd2, 4'b0001, OKAY, "IRQ_ENABLE");
    read_expect(ADDRESS_IRQ_ENABLE, 32'd2, OKAY, "IRQ_ENABLE");
    write_expect(ADDRESS_IRQ_ENABLE, 32'd0, 4'hF, OKAY, "IRQ_ENABLE");

    $display("registers: address and data in either order");
    axi_write(ADDRESS_ROW_BASE, 32'h0BAD_F00D, 4'hF, 1, response, completed);
    check(completed && response == OKAY, "write with address first");
    read_expect(ADDRESS_ROW_BASE, 32'h0BAD_F00D, OKAY, "address first");
    axi_write(ADDRESS_ROW_BASE, 32'hFEED_BEEF, 4'hF, 2, response, completed);
    check(completed && response == OKAY, "write with data first");
    read_expect(ADDRESS_ROW_BASE, 32'hFEED_BEEF, OKAY, "data first");
    axi_write(ADDRESS_ID, 32'd0, 4'hF, 2, response, completed);
    check(completed && response == SLVERR, "data-first write to ID");
    response_delay = 3;
    write_expect(ADDRESS_ROW_BASE, 32'h0000_0005, 4'hF, OKAY, "slow response");
    read_expect(ADDRESS_ROW_BASE, 32'h0000_0005, OKAY, "slow response");
    response_delay = 0;

    $display("registers: status flags and low address bits");
    status_flags = 4'b1010;
    read_expect(ADDRESS_STATUS, 32'b10_1000, OKAY, "STATUS flags");
    status_flags = 4'b0101;
    read_expect(ADDRESS_STATUS + 12'd3, 32'b01_0100, OKAY, "STATUS flags, low address bits");
    status_flags = 4'b0000;
    read_expect(ADDRESS_ID + 12'd1, 32'h5746_4155, OKAY, "ID, low address bits");
    write_expect(ADDRESS_ROW_BASE + 12'd2, 32'h0000_0077, 4'hF, OKAY, "ROW_BASE, low address bits");
    read_expect(ADDRESS_ROW_BASE, 32'h0000_0077, OKAY, "ROW_BASE, low address bits");
  endtask

  // SLVERR cases outside a pass
  task automatic test_errors;
    integer index;
    logic [11:0] unlisted [0:5];
    integer starts_before;
    $display("errors: read-only and unlisted addresses");
    write_expect(ADDRESS_ID, 32'd0, 4'hF, SLVERR, "write ID");
    read_expect(ADDRESS_ID, 32'h5746_4155, OKAY, "ID after write");
    write_expect(ADDRESS_STATUS, 32'hF, 4'hF, SLVERR, "write STATUS");
    write_expect(ADDRESS_LANES, 32'd9, 4'hF, SLVERR, "write LANES");
    read_expect(ADDRESS_LANES, LANES, OKAY, "LANES after write");
    for (index = 0; index < 8; index = index + 1) begin
      write_expect(ADDRESS_UP + 12'(4 * index), 32'hFFFF_FFFF, 4'hF, SLVERR, "write UP");
      read_expect(ADDRESS_UP + 12'(4 * index), 32'd0, OKAY, "UP after write");
    end
    unlisted[0] = 12'h01C;
    unlisted[1] = 12'h080;
    unlisted[2] = 12'h0FC;
    unlisted[3] = 12'h100;
    unlisted[4] = 12'h800;
    unlisted[5] = 12'hFFC;
    for (index = 0; index < 6; index = index + 1) begin
      read_expect(unlisted[index], 32'd0, SLVERR, "unlisted read");
      write_expect(unlisted[index], 32'hFFFF_FFFF, 4'hF, SLVERR, "unlisted write");
    end

    $display("errors: CONTROL without a single start bit");
    starts_before = start_cross_count + start_fold_count;
    write_expect(ADDRESS_CONTROL, 32'd3, 4'hF, SLVERR, "both start bits");
    write_expect(ADDRESS_CONTROL, 32'd0, 4'hF, OKAY, "no start bit");
    write_expect(ADDRESS_CONTROL, 32'hFFFF_FFFC, 4'hF, OKAY, "no start bit, upper bits");
    write_expect(ADDRESS_CONTROL, 32'd1, 4'b1110, OKAY, "start bit without its strobe");
    read_expect(ADDRESS_CONTROL, 32'd0, OKAY, "CONTROL reads 0");
    wait_clk(10);
    check(start_cross_count + start_fold_count == starts_before, "a refused or empty CONTROL write started a pass");
    read_expect(ADDRESS_STATUS, 32'd0, OKAY, "idle after refused starts");
  endtask

  // Read and write of one register accepted on the same edge
  task automatic test_same_cycle;
    logic [31:0] data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    bit read_completed;
    bit write_completed;
    $display("same cycle: read returns the value from before the write");
    write_expect(ADDRESS_ROW_BASE, 32'h1111_0000, 4'hF, OKAY, "same cycle setup");
    write_expect(ADDRESS_R, 32'h2222_0000, 4'hF, OKAY, "same cycle setup");
    fork
      axi_write(ADDRESS_ROW_BASE, 32'h1111_0001, 4'hF, 0, write_response, write_completed);
      axi_read(ADDRESS_ROW_BASE, data, read_response, read_completed);
    join
    check(write_completed && read_completed && write_response == OKAY && read_response == OKAY, "same cycle ROW_BASE access");
    check(data == 32'h1111_0000, $sformatf("same cycle ROW_BASE read gave %08h", data));
    read_expect(ADDRESS_ROW_BASE, 32'h1111_0001, OKAY, "ROW_BASE after same cycle write");
    fork
      axi_write(ADDRESS_R, 32'h2222_0001, 4'hF, 0, write_response, write_completed);
      axi_read(ADDRESS_R, data, read_response, read_completed);
    join
    check(data == 32'h2222_0000, $sformatf("same cycle R0 read gave %08h", data));
    read_expect(ADDRESS_R, 32'h2222_0001, OKAY, "R0 after same cycle write");
    write_expect(ADDRESS_IRQ_ENABLE, 32'd1, 4'hF, OKAY, "same cycle setup");
    fork
      axi_write(ADDRESS_IRQ_ENABLE, 32'd6, 4'hF, 0, write_response, write_completed);
      axi_read(ADDRESS_IRQ_ENABLE, data, read_response, read_completed);
    join
    check(data == 32'd1, $sformatf("same cycle IRQ_ENABLE read gave %08h", data));
    read_expect(ADDRESS_IRQ_ENABLE, 32'd6, OKAY, "IRQ_ENABLE after same cycle write");
    write_expect(ADDRESS_IRQ_ENABLE, 32'd0, 4'hF, OKAY, "same cycle cleanup");
  endtask

  // Passes, start pulses, refused writes while running, done flags and irq
  task automatic test_passes;
    logic [1:0] response;
    bit completed;
    integer word;
    integer starts_before;
    integer done_before;
    integer length;
    integer kind;
    logic [31:0] value;
    $display("passes: cross-term and fold with captured values");
    write_pass_values(1);
    run_pass(CROSS, 30, "cross pass");
    check(captured_row_base == 32'hC000_0001, "row_base at start_cross");
    check(captured_u1[31:0] == 32'hB000_0010 && captured_u1[255:224] == 32'hB000_0017, "u1 at start_cross");
    run_pass(FOLD, 30, "fold pass");
    check(captured_r[31:0] == 32'hA000_0010 && captured_r[255:224] == 32'hA000_0017, "r at start_fold");
    for (word = 0; word < 8; word = word + 1)
      read_expect(ADDRESS_UP + 12'(4 * word), u_prime[32 * word +: 32], OKAY, "UP after fold");

    $display("passes: writes refused while a pass runs");
    pass_length = 60;
    done_before = done_cross_count;
    write_expect(ADDRESS_CONTROL, 32'd1, 4'hF, OKAY, "start cross");
    write_expect(ADDRESS_CONTROL, 32'd1, 4'hF, SLVERR, "second start_cross");
    write_expect(ADDRESS_CONTROL, 32'd2, 4'hF, SLVERR, "start_fold in a cross pass");
    write_expect(ADDRESS_CONTROL, 32'd0, 4'hF, SLVERR, "empty CONTROL in a pass");
    write_expect(ADDRESS_R, 32'hDEAD_0000, 4'hF, SLVERR, "R in a pass");
    write_expect(ADDRESS_U1 + 12'd4, 32'hDEAD_0001, 4'hF, SLVERR, "U1 in a pass");
    write_expect(ADDRESS_ROW_BASE, 32'hDEAD_0002, 4'hF, SLVERR, "ROW_BASE in a pass");
    write_expect(ADDRESS_IRQ_ENABLE, 32'd1, 4'hF, OKAY, "IRQ_ENABLE in a pass");
    read_expect(ADDRESS_R, 32'hA000_0010, OKAY, "R kept");
    read_expect(ADDRESS_U1 + 12'd4, 32'hB000_0011, OKAY, "U1 kept");
    read_expect(ADDRESS_ROW_BASE, 32'hC000_0001, OKAY, "ROW_BASE kept");
    read_expect(ADDRESS_STATUS, 32'd1, OKAY, "STATUS cross busy");
    wait (done_cross_count > done_before);
    wait_clk(12);
    check(irq == 1'b1, "irq with cross_done enabled");
    read_expect(ADDRESS_IRQ_STATUS, 32'd1, OKAY, "cross_done");
    write_expect(ADDRESS_IRQ_STATUS, 32'd0, 4'hF, OKAY, "IRQ_STATUS write 0");
    read_expect(ADDRESS_IRQ_STATUS, 32'd1, OKAY, "IRQ_STATUS after write 0");
    write_expect(ADDRESS_IRQ_STATUS, 32'd1, 4'b1110, OKAY, "IRQ_STATUS without byte 0");
    read_expect(ADDRESS_IRQ_STATUS, 32'd1, OKAY, "IRQ_STATUS without byte 0");
    write_expect(ADDRESS_IRQ_STATUS, 32'd1, 4'hF, OKAY, "IRQ_STATUS clear");
    read_expect(ADDRESS_IRQ_STATUS, 32'd0, OKAY, "IRQ_STATUS cleared");
    wait_clk(4);
    check(irq == 1'b0, "irq after clear");
    write_expect(ADDRESS_IRQ_ENABLE, 32'd0, 4'hF, OKAY, "IRQ_ENABLE off");

    $display("passes: STATUS read on the edges right after a start");
    for (length = 0; length < 3; length = length + 1) begin
      pass_length = 20;
      busy_delay = 8;
      fork
        write_expect(ADDRESS_CONTROL, 32'd1, 4'hF, OKAY, "start");
        begin
          repeat (length)
            @(posedge clk);
          axi_read(ADDRESS_STATUS, value, response, completed);
        end
      join
      check(completed && (value[0] || read_fire_cycle <= last_write_fire_cycle),
            $sformatf("STATUS read %0d cycles behind a start shows idle", read_fire_cycle - last_write_fire_cycle));
      wait (cross_busy);
      wait (!cross_busy);
      wait_clk(12);
      write_expect(ADDRESS_IRQ_STATUS, 32'd7, 4'hF, OKAY, "clear");
    end
    busy_delay = 1;

    $display("passes: a start right behind another start is refused, with busy raised late");
    for (length = 1; length < 24; length = length + 4) begin
      busy_delay = length / 2;
      kind = length % 8 == 1 ? FOLD : CROSS;
      starts_before = start_fold_count + start_cross_count;
      pass_length = 30;
      write_expect(ADDRESS_CONTROL, kind == CROSS ? 32'd1 : 32'd2, 4'hF, OKAY, "first start");
      write_expect(ADDRESS_CONTROL, 32'd1, 4'hF, SLVERR, "start behind a start");
      write_expect(ADDRESS_CONTROL, 32'd2, 4'hF, SLVERR, "start behind a start");
      write_expect(ADDRESS_R, 32'd0, 4'hF, SLVERR, "R behind a start");
      wait (fold_busy || cross_busy);
      wait (!fold_busy && !cross_busy);
      wait_clk(12);
      check(start_fold_count + start_cross_count == starts_before + 1, "start pulses for one accepted start");
      write_expect(ADDRESS_IRQ_STATUS, 32'd7, 4'hF, OKAY, "clear");
    end
    busy_delay = 1;

    $display("passes: done events on both clk phases");
    for (length = 5; length < 11; length = length + 1) begin
      run_pass((length % 2 == 0) ? CROSS : FOLD, length, $sformatf("pass of %0d cycles", length));
      expect_quiet("short pass");
    end

    $display("passes: stream errors on both clk phases, alone and back to back");
    for (length = 1; length < 5; length = length + 1) begin
      repeat (length)
        @(posedge clk);
      #1;
      stream_error = 1'b1;
      repeat (length)
        @(posedge clk);
      #1;
      stream_error = 1'b0;
      wait_clk(12);
      read_expect(ADDRESS_IRQ_STATUS, 32'd4, OKAY, "stream_error flag");
      wait_clk(12);
      write_expect(ADDRESS_IRQ_STATUS, 32'd4, 4'hF, OKAY, "stream_error clear");
      read_expect(ADDRESS_IRQ_STATUS, 32'd0, OKAY, "stream_error cleared");
    end
    write_expect(ADDRESS_IRQ_ENABLE, 32'd4, 4'hF, OKAY, "enable stream_error");
    @(posedge clk);
    #1;
    stream_error = 1'b1;
    @(posedge clk);
    #1;
    stream_error = 1'b0;
    wait_clk(12);
    check(irq == 1'b1, "irq for stream_error");
    write_expect(ADDRESS_IRQ_ENABLE, 32'd0, 4'hF, OKAY, "disable");
    wait_clk(4);
    check(irq == 1'b0, "irq with the enable off");
    write_expect(ADDRESS_IRQ_STATUS, 32'd4, 4'hF, OKAY, "clear");

  endtask

  // Sweep a write of 1 to IRQ_STATUS across the edge where cross_done lands
  task automatic test_clear_collision;
    logic [1:0] response;
    bit completed;
    integer delay;
    integer hits;
    integer collisions_before;
    logic [31:0] value;
    $display("collision: done flag and its clear on one edge");
    hits = 0;
    for (delay = 0; delay < 12; delay = delay + 1) begin
      collisions_before = collision_count;
      pass_length = 12;
      write_expect(ADDRESS_CONTROL, 32'd1, 4'hF, OKAY, "start");
      wait (cross_busy && remaining == 2);
      repeat (delay)
        @(posedge clk);
      axi_write(ADDRESS_IRQ_STATUS, 32'd1, 4'hF, 0, response, completed);
      check(completed && response == OKAY, "clear during the pass end");
      wait (!cross_busy);
      wait_clk(14);
      read_value(ADDRESS_IRQ_STATUS, value);
      if (collision_count != collisions_before) begin
        hits = hits + 1;
        check(value[0] == 1'b1, "done flag cleared on the edge where it landed");
      end
      write_expect(ADDRESS_IRQ_STATUS, 32'd1, 4'hF, OKAY, "clear");
      read_expect(ADDRESS_IRQ_STATUS, 32'd0, OKAY, "cleared");
    end
    check(hits > 0, "the sweep never placed the clear on the landing edge");
  endtask

  // A reset of one domain at each clk offset from the CONTROL write
  task automatic reset_during_start(input integer which, input integer kind, input integer phase, input integer offset);
    logic [1:0] response;
    bit completed;
    integer starts_before;
    integer starts;
    integer dones_before;
    integer dones;
    logic [31:0] status;
    logic [31:0] flags;
    string label;
    label = $sformatf("%s reset %0d cycles into a %s start (phase %0d)",
                     which == CORE ? "core" : which == LITE ? "lite" : "both", offset - 4,
                     kind == CROSS ? "cross" : "fold", phase);
    pass_length = 40;
    write_expect(ADDRESS_R, 32'h5000_0000 + 32'(offset), 4'hF, OKAY, "R");
    write_expect(ADDRESS_U1, 32'h6000_0000 + 32'(offset), 4'hF, OKAY, "U1");
    write_expect(ADDRESS_ROW_BASE, 32'h7000_0000 + 32'(offset), 4'hF, OKAY, "ROW_BASE");
    captured_r = 256'd0;
    captured_u1 = 256'd0;
    captured_row_base = 32'd0;
    starts_before = (kind == CROSS) ? start_cross_count : start_fold_count;
    dones_before = (kind == CROSS) ? done_cross_count : done_fold_count;
    @(posedge lite_clk);
    repeat (phase)
      @(posedge clk);
    fork
      begin
        repeat (4)
          @(posedge clk);
        axi_write(ADDRESS_CONTROL, (kind == CROSS) ? 32'd1 : 32'd2, 4'hF, 0, response, completed);
      end
      begin
        repeat (offset)
          @(posedge clk);
        pulse_reset(which);
      end
    join
    wait_reset_released();
    wait_clk(pass_length + 30);
    starts = ((kind == CROSS) ? start_cross_count : start_fold_count) - starts_before;
    read_value(ADDRESS_STATUS, status);
    read_value(ADDRESS_IRQ_STATUS, flags);
    outcome[starts > 1 ? 1 : starts] = outcome[starts > 1 ? 1 : starts] + 1;
    if (completed && response == SLVERR)
      outcome[2] = outcome[2] + 1;
    if (!completed)
      outcome[3] = outcome[3] + 1;
    check(starts <= 1, {label, ": more than one start pulse"});
    check(status[1:0] == 2'b00, {label, ": busy after the reset"});
    if (completed && response == OKAY)
      check(starts == 1 || which != LITE, {label, ": start answered OKAY was lost"});
    if (completed && response == SLVERR)
      check(starts == 0, {label, ": start answered SLVERR was taken"});
    if (which != LITE && starts == 1 && last_start_cycle > core_reset_fall_cycle)
      check(last_write_fire_cycle > core_reset_fall_cycle, {label, ": a start accepted before the core reset ran after it"});
    dones = ((kind == CROSS) ? done_cross_count : done_fold_count) - dones_before;
    if (dones == 1)
      check(captured_u1[31:0] == 32'h6000_0000 + 32'(offset), {label, ": u1 not stable during the start pulse"});
    if (dones == 1 && kind == CROSS)
      check(captured_row_base == 32'h7000_0000 + 32'(offset), {label, ": row_base not stable during the start pulse"});
    if (dones == 1 && kind == FOLD)
      check(captured_r[31:0] == 32'h5000_0000 + 32'(offset), {label, ": r not stable during the start pulse"});
    if (which == LITE)
      check(dones == starts, {label, ": a taken start did not finish"});
    check(flags[1:0] == (dones == 1 ? ((kind == CROSS) ? 2'b01 : 2'b10) : 2'b00), {label, ": done flag does not match the finished passes"});
    write_expect(ADDRESS_IRQ_STATUS, 32'd7, 4'hF, OKAY, label);
    expect_quiet(label);
    check(((kind == CROSS) ? start_cross_count : start_fold_count) - starts_before == starts, {label, ": late start pulse"});
    run_pass(kind, 12, {label, ", next pass"});
  endtask

  // A reset of one domain at each clk offset from a done pulse
  task automatic reset_during_done(input integer which, input integer kind, input integer offset);
    integer done_before;
    integer fall_cycle;
    integer distance;
    integer dones;
    logic [31:0] status;
    logic [31:0] flags;
    logic [255:0] u_prime_expected;
    string label;
    integer word;
    logic [31:0] value;
    label = $sformatf("%s reset %0d cycles from a %s done",
                     which == CORE ? "core" : "lite", offset - 12, kind == CROSS ? "cross" : "fold");
    pass_length = 30;
    done_before = (kind == CROSS) ? done_cross_count : done_fold_count;
    write_expect(ADDRESS_CONTROL, (kind == CROSS) ? 32'd1 : 32'd2, 4'hF, OKAY, label);
    wait (remaining == 13);
    @(posedge clk);
    repeat (offset)
      @(posedge clk);
    fall_cycle = clk_cycle;
    pulse_reset(which);
    wait_reset_released();
    wait_clk(40);
    dones = ((kind == CROSS) ? done_cross_count : done_fold_count) - done_before;
    distance = fall_cycle - last_done_cycle;
    read_value(ADDRESS_STATUS, status);
    read_value(ADDRESS_IRQ_STATUS, flags);
    outcome[flags[kind] ? 1 : 0] = outcome[flags[kind] ? 1 : 0] + 1;
    check(status[1:0] == 2'b00, {label, ": busy after the reset"});
    if (which == LITE) begin
      check(dones == 1, {label, ": the pass did not finish"});
      if (distance <= -8)
        check(flags[kind] == 1'b1, {label, ": done event lost"});
      if (distance >= 12)
        check(flags[kind] == 1'b0, {label, ": done flag survived the reset"});
    end else begin
      if (dones == 0)
        check(flags[kind] == 1'b0, {label, ": done flag without a done pulse"});
      if (dones == 1 && distance >= 8)
        check(flags[kind] == 1'b1, {label, ": recorded done flag lost"});
    end
    if (kind == FOLD && flags[1]) begin
      u_prime_expected = u_prime;
      for (word = 0; word < 8; word = word + 1) begin
        read_value(ADDRESS_UP + 12'(4 * word), value);
        check(value == u_prime_expected[32 * word +: 32], {label, ": UP after the done flag"});
      end
    end
    write_expect(ADDRESS_IRQ_STATUS, 32'd7, 4'hF, OKAY, label);
    expect_quiet(label);
    run_pass(kind, 12, {label, ", next pass"});
  endtask

  // The first transfer after a lite reset is taken two edges after the pin rises
  task automatic test_first_access;
    integer edges;
    integer starts_before;
    $display("first access: ready two lite edges after the pin rises");
    @(posedge lite_clk);
    #1;
    lite_rst_n = 1'b0;
    repeat (4)
      @(posedge lite_clk);
    #1;
    araddr = ADDRESS_ID;
    arvalid = 1'b1;
    lite_rst_n = 1'b1;
    edges = 0;
    forever begin
      @(posedge lite_clk);
      edges = edges + 1;
      #1;
      if (arready)
        break;
      if (edges > 6)
        break;
    end
    check(edges == 2, $sformatf("arready rose %0d edges after the pin", edges));
    wait_lite();
    arvalid = 1'b0;
    rready = 1'b1;
    wait (rvalid);
    check(rdata == 32'h5746_4155, "first read after reset");
    wait_lite();
    rready = 1'b0;
    wait_clk(4);
    write_expect(ADDRESS_ROW_BASE, 32'h77, 4'hF, OKAY, "first write after reset");

    $display("first access: a start in the first cycle after a core reset");
    starts_before = start_cross_count;
    pass_length = 12;
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    wait_clk(4);
    rst_n = 1'b1;
    wait (core_reset);
    wait (!core_reset);
    write_expect(ADDRESS_CONTROL, 32'd1, 4'hF, OKAY, "start after core reset");
    wait_clk(4);
    check(start_cross_count == starts_before + 1, "start after core reset not taken");
    wait (!cross_busy);
    wait_clk(14);
    read_expect(ADDRESS_IRQ_STATUS, 32'd1, OKAY, "done after core reset");
    write_expect(ADDRESS_IRQ_STATUS, 32'd7, 4'hF, OKAY, "clear");

    $display("first access: a start while the core is in reset is refused");
    starts_before = start_cross_count;
    rst_n = 1'b0;
    wait (core_reset);
    write_expect(ADDRESS_CONTROL, 32'd1, 4'hF, SLVERR, "start in core reset");
    write_expect(ADDRESS_CONTROL, 32'd0, 4'hF, OKAY, "empty CONTROL in core reset");
    write_expect(ADDRESS_R, 32'h5, 4'hF, OKAY, "R in core reset");
    read_expect(ADDRESS_STATUS, 32'd0, OKAY, "STATUS in core reset");
    rst_n = 1'b1;
    wait_reset_released();
    wait_clk(10);
    check(start_cross_count == starts_before, "refused start taken after the core reset");
  endtask

  // Run every test in one clock mode
  task automatic run_all(input string mode);
    integer which;
    integer kind;
    integer phase;
    integer offset;
    $display("=== %s", mode);
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    wait_clk(10);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    wait_reset_released();
    test_registers();
    test_errors();
    test_same_cycle();
    test_passes();
    test_clear_collision();
    write_expect(ADDRESS_IRQ_STATUS, 32'd7, 4'hF, OKAY, "clear");
    $display("resets: each reset alone at every clk offset of a start transfer");
    for (which = CORE; which <= BOTH; which = which + 1) begin
      for (phase = 0; phase < 4; phase = phase + 1)
        outcome[phase] = 0;
      for (kind = CROSS; kind <= FOLD; kind = kind + 1)
        for (phase = 0; phase < 2; phase = phase + 1)
          for (offset = 0; offset < 20; offset = offset + 1)
            reset_during_start(which, kind, phase, offset);
      $display("  %s reset: %0d runs without a start pulse, %0d with one, %0d starts refused, %0d writes cut by the reset",
               which == CORE ? "core" : which == LITE ? "lite" : "both", outcome[0], outcome[1], outcome[2], outcome[3]);
    end
    $display("resets: each reset alone at every clk offset of a done event");
    for (which = CORE; which <= LITE; which = which + 1) begin
      outcome[0] = 0;
      outcome[1] = 0;
      for (kind = CROSS; kind <= FOLD; kind = kind + 1)
        for (offset = 0; offset < 26; offset = offset + 1)
          reset_during_done(which, kind, offset);
      $display("  %s reset: %0d runs end with the done flag clear, %0d with it set",
               which == CORE ? "core" : "lite", outcome[0], outcome[1]);
    end
    test_first_access();
    $display("%s: %0d checks, %0d errors so far", mode, checks, errors);
  endtask

  initial begin
    wait_clk(3);
    test_mode = 1'b0;
    run_all("functional mode, lite_clk = clk / 2");
    test_mode = 1'b1;
    wait_clk(4);
    run_all("test mode, both domains on clk");
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(20_000_000);
    $display("time-out");
    $display("FAIL");
    $finish;
  end

endmodule
