// Wolin-FAU top-level testbench
`timescale 1ns/1ps

module wolin_fau_tb;

  // Case file layout, shared with model/make_cases.py
  localparam int CASE_WORDS = 2432;
  localparam int OFFSET_Z1 = 0;
  localparam int OFFSET_Z2 = 256;
  localparam int OFFSET_COEF = 512;
  localparam int OFFSET_W1 = 576;
  localparam int OFFSET_E = 832;
  localparam int OFFSET_W2 = 960;
  localparam int OFFSET_T = 1216;
  localparam int OFFSET_COMMIT = 1344;
  localparam int OFFSET_E_PRIME = 1472;
  localparam int OFFSET_W_PRIME = 1600;
  localparam int OFFSET_U1 = 1856;
  localparam int OFFSET_R = 1857;
  localparam int OFFSET_U_PRIME = 1858;
  localparam int OFFSET_INFO = 1859;
  localparam int OFFSET_CHUNKS = 1860;
  localparam int OFFSET_ENTRIES = 1920;

  localparam int SLOT_ORDER = 3;
  localparam int SLOTS = 4;
  // Window that the bench builds itself, after the four read from tests/cases
  localparam int SLOT_CARRY = 4;

  // Registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h010;
  localparam logic [11:0] REG_ROW_BASE = 12'h014;
  localparam logic [11:0] REG_LANES = 12'h018;
  localparam logic [11:0] REG_R = 12'h020;
  localparam logic [11:0] REG_U1 = 12'h040;
  localparam logic [11:0] REG_UP = 12'h060;

  localparam logic [31:0] BLOCK_ID = 32'h57464155;
  localparam logic [31:0] LANE_COUNT = 32'd2;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam int STATUS_CROSS = 0;
  localparam int STATUS_FOLD = 1;
  localparam int STATUS_BUFFER0 = 2;
  localparam int STATUS_BUFFER1 = 3;
  localparam int STATUS_W1 = 4;
  localparam int STATUS_E = 5;
  localparam int IRQ_CROSS = 0;
  localparam int IRQ_FOLD = 1;
  localparam int IRQ_STREAM = 2;

  // Stream destinations and output kinds
  localparam logic [2:0] DEST_Z1 = 3'd0;
  localparam logic [2:0] DEST_Z2 = 3'd1;
  localparam logic [2:0] DEST_COEF = 3'd2;
  localparam logic [2:0] DEST_ENTRY = 3'd3;
  localparam logic [2:0] DEST_E = 3'd4;
  localparam logic [2:0] DEST_W2 = 3'd5;
  localparam logic [2:0] DEST_T = 3'd6;
  localparam logic [2:0] DEST_RESERVED = 3'd7;
  localparam logic [2:0] KIND_T = 3'd0;
  localparam logic [2:0] KIND_E = 3'd1;
  localparam logic [2:0] KIND_W = 3'd2;
  localparam logic [2:0] KIND_U = 3'd3;

  localparam int PASS_IDLE = 0;
  localparam int PASS_CROSS = 1;
  localparam int PASS_FOLD = 2;

  // Edge after a reset pin rises on which a held transfer completes, the first being edge 1
  localparam int CORE_FIRST_TRANSFER_EDGE = 4;
  localparam int LITE_FIRST_TRANSFER_EDGE = 3;
  // Edge after rst_n falls on which the core reset takes effect
  localparam int CORE_RESET_EDGE = 3;

  localparam int ROWS = 128;
  localparam int ELEMENTS = 256;
  localparam int FOLD_RESULTS = ELEMENTS + ROWS;

  // Field and lane timing
  localparam logic [255:0] MODULUS = 256'h40000000000000000000000000000000224698fc0994a8dd8c46eb2100000001;
  localparam logic [255:0] MONTGOMERY_ONE = 256'd0 - MODULUS * 3;
  localparam int RESTART_INTERVAL = 88;
  localparam int CHAIN_WINDOW = 78;

  // Ports
  logic clk;
  logic lite_clk;
  // In a test-mode run the block takes its AXI4-Lite clock from clk, so the bench's own
  // AXI4-Lite clock follows clk while the port keeps its divided clock, which the block
  // must then ignore
  int test_mode_run = 0;
  logic lite_clk_port;
  logic rst_n;
  logic lite_rst_n;
  logic [255:0] s_axis_tdata;
  logic [2:0] s_axis_tuser;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  wire s_axis_tready;
  wire [255:0] m_axis_tdata;
  wire [2:0] m_axis_tuser;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready;
  wire [255:0] commit_scalar;
  wire [31:0] commit_index;
  wire commit_valid;
  logic commit_ready;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready;
  wire irq;
  wire [15:0] scan_out;

  wolin_fau dut (
    .clk(clk),
    .lite_clk(lite_clk_port),
    .rst_n(rst_n),
    .lite_rst_n(lite_rst_n),
    .test_mode(test_mode_run != 0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .irq(irq),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .commit_scalar(commit_scalar),
    .commit_index(commit_index),
    .commit_valid(commit_valid),
    .commit_ready(commit_ready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready)
  );

  // Run state
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 0.943;
  longint cycle = 0;
  longint watchdog_cycles = 400000;
  int errors = 0;

  logic [255:0] store [0:(SLOTS+1)*CASE_WORDS-1];

  // Report
  function automatic void note(input string message);
    $display("[%0.3f ns, cycle %0d] %s", $realtime, cycle, message);
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL [%0.3f ns, cycle %0d] %s", $realtime, cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void protocol_error(input string message);
    $error("%s", message);
    fail(message);
  endfunction

  function automatic void finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  endfunction

  // Random numbers, own generator so that every simulator draws the same values
  int unsigned random_state = 32'h2545F491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int k = 0; k < 8; k++)
      word[32*k +: 32] = next_random();
    return word;
  endfunction

  // Field arithmetic on words below q
  function automatic logic [255:0] add_mod(input logic [255:0] a, input logic [255:0] b);
    logic [256:0] sum = {1'b0, a} + {1'b0, b};
    if (sum >= {1'b0, MODULUS})
      sum -= {1'b0, MODULUS};
    return sum[255:0];
  endfunction

  function automatic logic [255:0] sub_mod(input logic [255:0] a, input logic [255:0] b);
    return (a >= b) ? a - b : a + (MODULUS - b);
  endfunction

  // Halve modulo q 256 times, which takes a word out of Montgomery form
  function automatic logic [255:0] from_montgomery(input logic [255:0] value);
    logic [256:0] x = {1'b0, value};
    for (int k = 0; k < 256; k++) begin
      if (x[0])
        x += {1'b0, MODULUS};
      x >>= 1;
    end
    return x[255:0];
  endfunction

  // Case data
  function automatic logic [255:0] case_word(input int slot, input int offset);
    return store[slot * CASE_WORDS + offset];
  endfunction

  function automatic logic [31:0] case_row_base(input int slot);
    return case_word(slot, OFFSET_INFO)[31:0];
  endfunction

  function automatic int case_chunks(input int slot);
    return int'(case_word(slot, OFFSET_INFO)[63:48]);
  endfunction

  function automatic int case_products(input int slot);
    return int'(case_word(slot, OFFSET_INFO)[95:64]);
  endfunction

  function automatic int chunk_length(input int slot, input int chunk);
    return int'(case_word(slot, OFFSET_CHUNKS + chunk)[15:0]);
  endfunction

  function automatic int chunk_start(input int slot, input int chunk);
    int start = 0;
    for (int c = 0; c < chunk; c++)
      start += chunk_length(slot, c);
    return start;
  endfunction

  // Clocks, lite_clk rising on every other rising edge of clk
  initial begin
    int high_ps;
    int low_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test_mode=%d", test_mode_run));
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    clk = 1'b0;
    lite_clk = 1'b0;
    lite_clk_port = 1'b0;
    forever begin
      #(low_ps / 1000.0);
      clk = 1'b1;
      lite_clk_port = ~lite_clk_port;
      lite_clk = (test_mode_run != 0) ? 1'b1 : lite_clk_port;
      cycle = cycle + 1;
      #(high_ps / 1000.0);
      clk = 1'b0;
      if (test_mode_run != 0)
        lite_clk = 1'b0;
    end
  end

  always @(posedge clk)
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_bench();
    end

  // Reset synchronizers as the specification states them, 1 while out of reset
  logic core_sync1 = 1'b1;
  logic core_sync2 = 1'b1;
  // The core distributes its synchronized reset through one more register stage
  logic core_sync3 = 1'b1;
  logic lite_sync1 = 1'b1;
  logic lite_sync2 = 1'b1;
  logic core_checked = 1'b0;
  logic lite_checked = 1'b0;

  // Scoreboard
  logic [259:0] out_expected [$];
  logic [287:0] commit_expected [$];
  int pass_kind = PASS_IDLE;
  int pass_slot = 0;
  int passes_ended = 0;
  longint pass_end_cycle = 0;
  int fold_w1 = 0;
  int fold_e = 0;
  int fold_w2 = 0;
  int fold_t = 0;
  logic fold_u_pushed = 1'b0;
  logic order_reported = 1'b0;
  int closed_waiting = 0;
  int early_e = 0;
  int t_rows_out = 0;
  int commit_rows_out = 0;
  int fold_results_out = 0;
  int t_beat_index = 0;
  logic [255:0] e_running [ROWS];
  int w_rows_out = 0;
  longint w2_accept_cycle [ELEMENTS];
  longint w_out_cycle [ELEMENTS];
  logic [31:0] last_commit_index = '0;
  longint last_result_cycle = 0;
  longint stream_accepted = 0;
  longint stream_pushed = 0;
  longint last_accept_cycle = 0;
  longint mark_watch = -1;
  longint mark_cycle = 0;
  int accepted_by_destination [8];

  function automatic void flush_scoreboard();
    out_expected.delete();
    commit_expected.delete();
    pass_kind = PASS_IDLE;
    fold_w1 = 0;
    fold_e = 0;
    fold_w2 = 0;
    fold_t = 0;
    fold_u_pushed = 1'b0;
    order_reported = 1'b0;
    closed_waiting = 0;
  endfunction

  // Report a beat for a closed destination once a pass, so that one fault does not hide the rest
  function automatic void closed_beat(input string message);
    if (!order_reported)
      fail(message);
    order_reported = 1'b1;
  endfunction

  // Allow the one beat for a closed destination that the input queue may take and hold
  function automatic void closed_accept(input string message);
    closed_waiting++;
    if (closed_waiting > 1)
      closed_beat(message);
  endfunction

  function automatic void begin_cross(input int slot);
    flush_scoreboard();
    pass_kind = PASS_CROSS;
    pass_slot = slot;
    t_rows_out = 0;
    commit_rows_out = 0;
    for (int i = 0; i < ROWS; i++) begin
      out_expected.push_back({KIND_T, i == ROWS - 1, case_word(slot, OFFSET_T + i)});
      commit_expected.push_back({case_row_base(slot) + 32'(i), case_word(slot, OFFSET_COMMIT + i)});
    end
  endfunction

  function automatic void begin_fold(input int slot);
    flush_scoreboard();
    pass_kind = PASS_FOLD;
    pass_slot = slot;
    fold_e = early_e;
    early_e = 0;
    fold_results_out = 0;
    w_rows_out = 0;
    for (int i = 0; i < ROWS; i++)
      e_running[i] = case_word(slot, OFFSET_E + i);
  endfunction

  // Add mont(r, T) to the E row that a T beat updates. The case gives that product for each of
  // its T values as E'[k] - E[k], so a T beat may carry any T of the case.
  function automatic logic [255:0] update_e(input int row, input logic [255:0] data);
    int source = -1;
    for (int k = 0; k < ROWS && source < 0; k++)
      if (case_word(pass_slot, OFFSET_T + k) == data)
        source = k;
    if (source < 0) begin
      fail($sformatf("T beat for row %0d carries a value that is not a T of case %0d", row, pass_slot));
      return '0;
    end
    e_running[row] = add_mod(e_running[row], sub_mod(case_word(pass_slot, OFFSET_E_PRIME + source), case_word(pass_slot, OFFSET_E + source)));
    return e_running[row];
  endfunction

  function automatic void end_pass();
    pass_kind = PASS_IDLE;
    closed_waiting = 0;
    passes_ended++;
    pass_end_cycle = cycle;
  endfunction

  // Check an accepted input beat against the open and closed destinations
  function automatic void accept_beat(input logic [2:0] dest, input logic last, input logic [255:0] data);
    stream_accepted++;
    last_accept_cycle = cycle;
    if (stream_accepted == mark_watch)
      mark_cycle = cycle;
    accepted_by_destination[dest]++;
    case (pass_kind)
      // Z1, Z2 and the constant table reopen once the walk is done, which the ports do not
      // show; the exact T of the next pass checks that no vector beat landed early
      PASS_CROSS: begin
        if (dest == DEST_E || dest == DEST_W2 || dest == DEST_T)
          closed_accept($sformatf("beat for closed destination %0d accepted during the cross-term pass", dest));
      end
      PASS_FOLD: begin
        case (dest)
          DEST_Z1: begin
            if (fold_w1 >= ELEMENTS)
              closed_accept("W1 beat accepted after 256 W1 elements in this pass");
            fold_w1++;
          end
          DEST_E: begin
            if (fold_e >= ROWS)
              closed_accept("E beat accepted after 128 E elements in this pass");
            fold_e++;
          end
          DEST_W2: begin
            if (fold_w1 < ELEMENTS)
              closed_accept($sformatf("W2 beat accepted after only %0d W1 elements", fold_w1));
            if (fold_w2 < ELEMENTS) begin
              out_expected.push_back({KIND_W, fold_w2 == ELEMENTS - 1, case_word(pass_slot, OFFSET_W_PRIME + fold_w2)});
              w2_accept_cycle[fold_w2] = cycle;
            end
            fold_w2++;
          end
          DEST_T: begin
            if (fold_e < ROWS)
              closed_accept($sformatf("T beat accepted after only %0d E elements", fold_e));
            if (fold_t < ROWS)
              out_expected.push_back({KIND_E, t_beat_index == ROWS - 1, update_e(t_beat_index, data)});
            fold_t++;
          end
          DEST_Z2, DEST_COEF:
            closed_accept($sformatf("beat for closed destination %0d accepted during the fold pass", dest));
          default: ;
        endcase
        if (fold_w2 == ELEMENTS && fold_t == ROWS && !fold_u_pushed) begin
          out_expected.push_back({KIND_U, 1'b1, case_word(pass_slot, OFFSET_U_PRIME)});
          fold_u_pushed = 1'b1;
        end
      end
      default: begin
        if (dest == DEST_E || dest == DEST_W2 || dest == DEST_T)
          closed_accept($sformatf("beat for closed destination %0d accepted while idle", dest));
        if (dest == DEST_E)
          early_e++;
      end
    endcase

    // Step the T beat index, which tlast also returns to 0
    if (dest == DEST_T)
      t_beat_index = (last || t_beat_index == ROWS - 1) ? 0 : t_beat_index + 1;
  endfunction

  function automatic void take_output();
    logic [259:0] expected;
    if (out_expected.size() == 0) begin
      fail($sformatf("unexpected output beat, tuser %0d tlast %0d tdata %h", m_axis_tuser, m_axis_tlast, m_axis_tdata));
      return;
    end
    expected = out_expected.pop_front();
    if (m_axis_tuser !== expected[259:257] || m_axis_tlast !== expected[256] || m_axis_tdata !== expected[255:0])
      fail($sformatf("output beat: expected tuser %0d tlast %0d tdata %h, seen tuser %0d tlast %0d tdata %h",
                     expected[259:257], expected[256], expected[255:0], m_axis_tuser, m_axis_tlast, m_axis_tdata));
    if (m_axis_tuser == KIND_T) begin
      assert (m_axis_tlast == (t_rows_out == ROWS - 1))
        else protocol_error($sformatf("T row %0d left with tlast %0d", t_rows_out, m_axis_tlast));
      t_rows_out++;
    end
    if (m_axis_tuser == KIND_W && w_rows_out < ELEMENTS) begin
      w_out_cycle[w_rows_out] = cycle;
      w_rows_out++;
    end
    if (m_axis_tuser == KIND_W || m_axis_tuser == KIND_E) begin
      fold_results_out++;
      last_result_cycle = cycle;
    end
    if (pass_kind == PASS_CROSS && t_rows_out == ROWS && commit_rows_out == ROWS)
      end_pass();
    if (pass_kind == PASS_FOLD && m_axis_tuser == KIND_U)
      end_pass();
  endfunction

  function automatic void take_commit();
    logic [287:0] expected;
    if (commit_rows_out > 0 && commit_rows_out < ROWS)
      assert (commit_index == last_commit_index + 32'd1)
        else protocol_error($sformatf("commit index 0x%08h follows 0x%08h", commit_index, last_commit_index));
    last_commit_index = commit_index;
    if (commit_expected.size() == 0) begin
      fail($sformatf("unexpected commit, index 0x%08h scalar %h", commit_index, commit_scalar));
      return;
    end
    expected = commit_expected.pop_front();
    if (commit_index !== expected[287:256] || commit_scalar !== expected[255:0])
      fail($sformatf("commit: expected index 0x%08h scalar %h, seen index 0x%08h scalar %h",
                     expected[287:256], expected[255:0], commit_index, commit_scalar));
    commit_rows_out++;
    if (pass_kind == PASS_CROSS && t_rows_out == ROWS && commit_rows_out == ROWS)
      end_pass();
  endfunction

  // Core domain monitor
  logic previous_out_pending = 1'b0;
  logic [259:0] previous_out = '0;
  logic previous_commit_pending = 1'b0;
  logic [287:0] previous_commit = '0;

  always @(posedge clk) begin
    // Check the reset gating and unknown control outputs
    if (!core_sync3) begin
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0 || commit_valid !== 1'b0)
        fail($sformatf("core handshake output high in reset: s_axis_tready %b m_axis_tvalid %b commit_valid %b",
                       s_axis_tready, m_axis_tvalid, commit_valid));
      flush_scoreboard();
      early_e = 0;
      t_beat_index = 0;
    end
    if (core_checked)
      assert (!$isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, commit_valid}))
        else protocol_error($sformatf("unknown core control output: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tuser %b commit_valid %b",
                    s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, commit_valid));

    // Check that a valid output holds until taken
    if (previous_out_pending && core_sync3 && core_checked)
      assert (m_axis_tvalid && {m_axis_tuser, m_axis_tlast, m_axis_tdata} == previous_out)
        else protocol_error("m_axis beat changed or dropped before tready");
    if (previous_commit_pending && core_sync3 && core_checked)
      assert (commit_valid && {commit_index, commit_scalar} == previous_commit)
        else protocol_error("commit changed or dropped before commit_ready");

    // Score the transfers of this edge, judging none before reset has acted
    if (s_axis_tvalid && s_axis_tready && core_sync3 && core_checked)
      accept_beat(s_axis_tuser, s_axis_tlast, s_axis_tdata);
    if (m_axis_tvalid && m_axis_tready && core_sync3 && core_checked)
      take_output();
    if (commit_valid && commit_ready && core_sync3 && core_checked)
      take_commit();

    previous_out_pending <= m_axis_tvalid && !m_axis_tready;
    previous_out <= {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    previous_commit_pending <= commit_valid && !commit_ready;
    previous_commit <= {commit_index, commit_scalar};
    if (!core_sync3)
      core_checked <= 1'b1;
    core_sync1 <= rst_n;
    core_sync2 <= core_sync1;
    core_sync3 <= core_sync2;
  end

  // Lite domain monitor
  logic previous_b_pending = 1'b0;
  logic [1:0] previous_bresp = '0;
  logic previous_r_pending = 1'b0;
  logic [33:0] previous_r = '0;

  always @(posedge lite_clk) begin
    if (!lite_sync2)
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_bvalid !== 1'b0 || s_axil_arready !== 1'b0 || s_axil_rvalid !== 1'b0)
        fail($sformatf("AXI4-Lite handshake output high in reset: awready %b wready %b bvalid %b arready %b rvalid %b",
                       s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid));
    if (lite_checked)
      assert (!$isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rresp, irq}))
        else protocol_error($sformatf("unknown AXI4-Lite control output: awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b irq %b",
                    s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rresp, irq));
    if (previous_b_pending && lite_sync2 && lite_checked)
      assert (s_axil_bvalid && s_axil_bresp == previous_bresp)
        else protocol_error("write response changed or dropped before bready");
    if (previous_r_pending && lite_sync2 && lite_checked)
      assert (s_axil_rvalid && {s_axil_rresp, s_axil_rdata} == previous_r)
        else protocol_error("read data changed or dropped before rready");
    previous_b_pending <= s_axil_bvalid && !s_axil_bready;
    previous_bresp <= s_axil_bresp;
    previous_r_pending <= s_axil_rvalid && !s_axil_rready;
    previous_r <= {s_axil_rresp, s_axil_rdata};
    if (!lite_sync2)
      lite_checked <= 1'b1;
    lite_sync1 <= lite_rst_n;
    lite_sync2 <= lite_sync1;
  end

  // Input stream driver, one queued beat is {gap[15:0], tlast, tuser[2:0], tdata}
  logic [275:0] stream_queue [$];
  logic [275:0] stream_next;
  logic stream_have_next = 1'b0;
  int stream_wait = 0;
  logic stream_flush = 1'b0;

  always @(posedge clk) begin
    if (stream_flush) begin
      stream_queue.delete();
      stream_have_next = 1'b0;
      s_axis_tvalid <= 1'b0;
      stream_flush = 1'b0;
    end else if (!s_axis_tvalid || s_axis_tready) begin
      if (!stream_have_next && stream_queue.size() > 0) begin
        stream_next = stream_queue.pop_front();
        stream_have_next = 1'b1;
        stream_wait = int'(stream_next[275:260]);
      end
      if (stream_have_next && stream_wait == 0) begin
        s_axis_tdata <= stream_next[255:0];
        s_axis_tuser <= stream_next[258:256];
        s_axis_tlast <= stream_next[259];
        s_axis_tvalid <= 1'b1;
        stream_have_next = 1'b0;
      end else begin
        s_axis_tvalid <= 1'b0;
        if (stream_have_next)
          stream_wait--;
      end
    end
  end

  function automatic void push_beat(input logic [255:0] data, input logic [2:0] dest, input logic last, input int gap = 0);
    stream_queue.push_back({16'(gap), last, dest, data});
    stream_pushed++;
  endfunction

  function automatic void push_vector(input int slot, input int offset, input int count, input logic [2:0] dest);
    for (int k = 0; k < count; k++)
      push_beat(case_word(slot, offset + k), dest, k == count - 1);
  endfunction

  function automatic void push_chunks(input int slot, input int first, input int last);
    for (int c = first; c < last && c < case_chunks(slot); c++) begin
      int start = chunk_start(slot, c);
      int length = chunk_length(slot, c);
      for (int k = 0; k < length; k++)
        push_beat(case_word(slot, OFFSET_ENTRIES + start + k), DEST_ENTRY, k == length - 1);
    end
  endfunction

  task automatic wait_accepted(input longint mark, input string what);
    longint limit = cycle + 200000;
    while (stream_accepted < mark && cycle < limit)
      @(posedge clk);
    if (stream_accepted < mark)
      fail($sformatf("%s: only %0d of %0d beats accepted", what, stream_accepted, mark));
  endtask

  task automatic flush_stream();
    stream_flush = 1'b1;
    repeat (2) @(posedge clk);
    stream_pushed = stream_accepted;
  endtask

  // Output ready drivers
  int m_ready_percent = 100;
  int commit_ready_percent = 100;
  int m_stall = 0;
  int commit_stall = 0;
  logic hold_u_prime = 1'b0;
  int fold_taken = 0;
  int unsigned m_random = 32'h1234567;
  int unsigned commit_random = 32'h7654321;

  function automatic int percent_draw(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return int'(state % 100);
  endfunction

  always @(posedge clk) begin
    if (m_axis_tvalid && m_axis_tready)
      fold_taken++;
    if (m_stall > 0) begin
      m_axis_tready <= 1'b0;
      m_stall--;
    end else if (hold_u_prime && fold_taken >= FOLD_RESULTS)
      m_axis_tready <= 1'b0;
    else
      m_axis_tready <= percent_draw(m_random) < m_ready_percent;
    if (commit_stall > 0) begin
      commit_ready <= 1'b0;
      commit_stall--;
    end else
      commit_ready <= percent_draw(commit_random) < commit_ready_percent;
  end

  // AXI4-Lite master
  longint write_handshake_cycle = 0;
  real write_handshake_ns = 0.0;
  longint read_handshake_cycle = 0;

  // Drive and sample between edges, just after the falling edge of clk half a cycle before a lite edge,
  // because Verilator runs non-blocking assignments in tasks of initial blocks as blocking ones
  task automatic lite_tick();
    do @(negedge clk); while (lite_clk !== 1'b0);
    #0.01;
  endtask

  task automatic lite_after_edge();
    @(posedge lite_clk);
    @(negedge clk);
  endtask

  task automatic lite_write_issue(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes);
    logic address_now;
    logic data_now;
    lite_tick();
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobes;
    s_axil_wvalid = 1'b1;
    #0.01;
    for (int waited = 0; waited < 200; waited++) begin
      address_now = s_axil_awvalid && s_axil_awready;
      data_now = s_axil_wvalid && s_axil_wready;
      if (address_now || data_now) begin
        @(posedge lite_clk);
        write_handshake_cycle = cycle;
        write_handshake_ns = $realtime;
        @(negedge clk);
        if (address_now)
          s_axil_awvalid = 1'b0;
        if (data_now)
          s_axil_wvalid = 1'b0;
        if (!s_axil_awvalid && !s_axil_wvalid)
          return;
      end
      lite_tick();
    end
    fail($sformatf("write to 0x%03h not accepted", address));
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
  endtask

  task automatic lite_write_response(output logic [1:0] response, input int limit = 200);
    response = 2'bxx;
    s_axil_bready = 1'b1;
    #0.01;
    for (int waited = 0; waited < limit; waited++) begin
      if (s_axil_bvalid === 1'b1) begin
        response = s_axil_bresp;
        lite_after_edge();
        break;
      end
      lite_tick();
    end
    s_axil_bready = 1'b0;
  endtask

  task automatic lite_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes, output logic [1:0] response);
    lite_write_issue(address, data, strobes);
    lite_write_response(response);
    if (response === 2'bxx)
      fail($sformatf("write to 0x%03h got no response", address));
  endtask

  task automatic lite_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    logic accepted = 1'b0;
    data = 'x;
    response = 2'bxx;
    lite_tick();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    #0.01;
    for (int waited = 0; waited < 200 && !accepted; waited++) begin
      if (s_axil_arready === 1'b1) begin
        @(posedge lite_clk);
        read_handshake_cycle = cycle;
        @(negedge clk);
        accepted = 1'b1;
      end else
        lite_tick();
    end
    s_axil_arvalid = 1'b0;
    if (!accepted) begin
      fail($sformatf("read of 0x%03h not accepted", address));
      return;
    end
    s_axil_rready = 1'b1;
    #0.01;
    for (int waited = 0; waited < 200; waited++) begin
      if (s_axil_rvalid === 1'b1) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
        lite_after_edge();
        break;
      end
      lite_tick();
    end
    s_axil_rready = 1'b0;
    if (response === 2'bxx)
      fail($sformatf("read of 0x%03h got no data", address));
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                              input logic [1:0] expected, input string what);
    logic [1:0] response;
    lite_write(address, data, strobes, response);
    if (response !== expected)
      fail($sformatf("%s: write of 0x%08h to 0x%03h answered %0d, expected %0d", what, data, address, response, expected));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input logic [1:0] expected_response, input string what);
    logic [31:0] data;
    logic [1:0] response;
    lite_read(address, data, response);
    if (response !== expected_response || (data & mask) !== (expected & mask))
      fail($sformatf("%s: read of 0x%03h gave 0x%08h response %0d, expected 0x%08h response %0d",
                     what, address, data, response, expected & mask, expected_response));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    lite_read(address, data, response);
    if (response !== OKAY)
      fail($sformatf("read of 0x%03h answered %0d", address, response));
  endtask

  task automatic write_field(input logic [11:0] base, input logic [255:0] value, input logic [1:0] expected, input string what);
    for (int k = 0; k < 8; k++)
      write_expect(base + 12'(4 * k), value[32*k +: 32], 4'hF, expected, what);
  endtask

  task automatic read_field(input logic [11:0] base, input logic [255:0] expected, input string what);
    for (int k = 0; k < 8; k++)
      read_expect(base + 12'(4 * k), expected[32*k +: 32], 32'hFFFFFFFF, OKAY, what);
  endtask

  // Pass control
  task automatic control_write(input logic [31:0] value, input int slot, input logic [1:0] expected, input string what);
    logic [1:0] response;
    lite_write_issue(REG_CONTROL, value, 4'hF);
    if (expected == OKAY && value == 32'd1)
      begin_cross(slot);
    if (expected == OKAY && value == 32'd2)
      begin_fold(slot);
    lite_write_response(response);
    if (response !== expected)
      fail($sformatf("%s: CONTROL write of %0d answered %0d, expected %0d", what, value, response, expected));
  endtask

  task automatic wait_status(input int bit_index, input logic value, input string what);
    logic [31:0] status;
    for (int tries = 0; tries < 50; tries++) begin
      read_register(REG_STATUS, status);
      if (status[bit_index] == value)
        return;
    end
    fail($sformatf("%s: STATUS bit %0d never read %0d (last 0x%08h)", what, bit_index, value, status));
  endtask

  task automatic wait_pass_end(input string what);
    longint limit = cycle + 200000;
    while (pass_kind != PASS_IDLE && cycle < limit)
      @(posedge clk);
    if (pass_kind != PASS_IDLE)
      fail($sformatf("%s: pass did not end, %0d T rows and %0d commits out, %0d fold results, %0d beats expected",
                     what, t_rows_out, commit_rows_out, fold_results_out, out_expected.size()));
  endtask

  // Take a done flag by interrupt, or by polling when interrupts are off
  task automatic take_done(input int bit_index, input logic use_irq, input string what);
    logic [31:0] status;
    if (use_irq) begin
      for (int waited = 0; waited < 100 && !irq; waited++)
        @(posedge lite_clk);
      if (!irq)
        fail($sformatf("%s: no interrupt after the pass ended", what));
    end
    status = 0;
    for (int tries = 0; tries < 20 && !status[bit_index]; tries++)
      read_register(REG_IRQ_STATUS, status);
    if (!status[bit_index])
      fail($sformatf("%s: IRQ_STATUS 0x%08h lacks bit %0d", what, status, bit_index));
    write_expect(REG_IRQ_STATUS, 32'd1 << bit_index, 4'hF, OKAY, what);
    read_register(REG_STATUS, status);
    if (status[1:0] != 2'b00)
      fail($sformatf("%s: STATUS 0x%08h still busy after the done flag", what, status));
  endtask

  task automatic expect_stream_error(input string what);
    logic [31:0] status = 0;
    for (int tries = 0; tries < 20 && !status[IRQ_STREAM]; tries++)
      read_register(REG_IRQ_STATUS, status);
    if (!status[IRQ_STREAM])
      fail($sformatf("%s: stream_error not set", what));
    write_expect(REG_IRQ_STATUS, 32'd1 << IRQ_STREAM, 4'hF, OKAY, what);
    read_expect(REG_IRQ_STATUS, 32'd0, 32'd1 << IRQ_STREAM, OKAY, {what, ", after clearing"});
  endtask

  task automatic setup_cross(input int slot);
    write_expect(REG_ROW_BASE, case_row_base(slot), 4'hF, OKAY, "ROW_BASE");
    write_field(REG_U1, case_word(slot, OFFSET_U1), OKAY, "U1");
  endtask

  task automatic setup_fold(input int slot);
    write_field(REG_R, case_word(slot, OFFSET_R), OKAY, "R");
    write_field(REG_U1, case_word(slot, OFFSET_U1), OKAY, "U1");
  endtask

  // Queue the cross-term inputs, at most two chunks ahead of the vectors, and return the mark after the table
  function automatic longint push_cross_inputs(input int slot);
    longint mark;
    push_chunks(slot, 0, 2);
    push_vector(slot, OFFSET_Z1, ELEMENTS, DEST_Z1);
    push_vector(slot, OFFSET_Z2, ELEMENTS, DEST_Z2);
    push_vector(slot, OFFSET_COEF, 64, DEST_COEF);
    mark = stream_pushed;
    push_chunks(slot, 2, case_chunks(slot));
    return mark;
  endfunction

  function automatic void push_fold_inputs(input int slot);
    push_vector(slot, OFFSET_W1, ELEMENTS, DEST_Z1);
    push_vector(slot, OFFSET_E, ROWS, DEST_E);
    push_vector(slot, OFFSET_W2, ELEMENTS, DEST_W2);
    push_vector(slot, OFFSET_T, ROWS, DEST_T);
  endfunction

  task automatic run_fold(input int slot, input string what);
    note($sformatf("%s: fold pass", what));
    setup_fold(slot);
    control_write(32'd2, slot, OKAY, what);
    push_fold_inputs(slot);
    wait_pass_end(what);
    take_done(IRQ_FOLD, 1'b0, what);
    read_field(REG_UP, case_word(slot, OFFSET_U_PRIME), {what, ", U_PRIME"});
  endtask

  // Reset pins, changed between clock edges
  longint core_release_edge = 0;
  longint lite_release_edge = 0;

  task automatic core_reset_now(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    core_release_edge = cycle + 1;
  endtask

  task automatic lite_reset_now(input int lite_cycles);
    lite_rst_n = 1'b0;
    repeat (2 * lite_cycles) @(negedge clk);
    lite_rst_n = 1'b1;
    lite_release_edge = cycle + (lite_clk ? 2 : 1);
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(negedge clk);
    core_reset_now(cycles);
  endtask

  task automatic idle_lite_master();
    @(negedge clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  // Present a Z1 vector during a core reset and check its first beat is taken on the third edge after release
  task automatic first_beat_after_core_reset(input int slot);
    longint mark;
    flush_stream();
    mark = stream_accepted + 1;
    mark_watch = mark;
    push_vector(slot, OFFSET_Z1, ELEMENTS, DEST_Z1);
    while (rst_n == 1'b0)
      @(posedge clk);
    wait_accepted(mark, "first beat after core reset");
    mark_watch = -1;
    if (mark_cycle != core_release_edge + CORE_FIRST_TRANSFER_EDGE - 1)
      fail($sformatf("first beat after core reset taken on edge %0d after release, expected edge %0d",
                     mark_cycle - core_release_edge + 1, CORE_FIRST_TRANSFER_EDGE));
  endtask

  // Hold a read address across a lite reset and check it is taken on the third lite edge after release
  task automatic first_read_after_lite_reset(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic [1:0] response;
    longint taken;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    while (lite_rst_n == 1'b0)
      @(posedge clk);
    do lite_tick(); while (s_axil_arready !== 1'b1 && cycle < lite_release_edge + 40);
    taken = cycle + 1;
    if (taken != lite_release_edge + 2 * (LITE_FIRST_TRANSFER_EDGE - 1))
      fail($sformatf("first read after lite reset taken on lite edge %0d after release, expected edge %0d",
                     (taken - lite_release_edge) / 2 + 1, LITE_FIRST_TRANSFER_EDGE));
    lite_after_edge();
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    #0.01;
    while (s_axil_rvalid !== 1'b1 && cycle < lite_release_edge + 80)
      lite_tick();
    data = s_axil_rdata;
    response = s_axil_rresp;
    lite_after_edge();
    s_axil_rready = 1'b0;
    if (data !== expected || response !== OKAY)
      fail($sformatf("first read after lite reset gave 0x%08h response %0d, expected 0x%08h", data, response, expected));
  endtask

  // Settle a start command that a reset met, which either starts the pass or is dropped
  task automatic settle_start(input int slot, input string what);
    logic [31:0] status;
    read_register(REG_STATUS, status);
    if (status[STATUS_CROSS]) begin
      note($sformatf("%s: the pass runs, checking its first row", what));
      if (pass_kind != PASS_CROSS) begin
        begin_cross(slot);
        push_chunks(slot, 0, 2);
      end
      while ((t_rows_out < 1 || commit_rows_out < 1) && pass_kind == PASS_CROSS)
        @(posedge clk);
      pulse_core_reset(4);
      repeat (4) @(posedge clk);
    end else begin
      note($sformatf("%s: no pass runs", what));
      flush_scoreboard();
      repeat (1500) @(posedge clk);
      read_expect(REG_STATUS, 32'h0, 32'h3, OKAY, {what, ", still idle"});
    end
    read_expect(REG_IRQ_STATUS, 32'h0, 32'h3, OKAY, {what, ", no done flag"});
  endtask

  // Load the first two chunks again where a core reset emptied the entry buffers
  task automatic refill_entries(input int slot);
    logic [31:0] status;
    read_register(REG_STATUS, status);
    if (status[STATUS_BUFFER1:STATUS_BUFFER0] == 2'b00) begin
      push_chunks(slot, 0, 2);
      wait_accepted(stream_pushed, "entry chunks");
    end else if (status[STATUS_BUFFER1:STATUS_BUFFER0] != 2'b11)
      fail($sformatf("STATUS 0x%08h shows one entry buffer full", status));
  endtask

  // Tests
  task automatic test_workload();
    longint mark;
    longint start_cycle;
    longint end_cycle;
    real start_ns;
    real end_ns;
    int products = 0;
    watchdog_cycles = 400000;
    write_expect(REG_IRQ_ENABLE, 32'h3, 4'hF, OKAY, "IRQ_ENABLE");

    // Run three cross-term passes back to back
    note("workload: window 0 cross-term pass");
    mark = push_cross_inputs(0);
    setup_cross(0);
    wait_accepted(mark, "window 0 load");
    control_write(32'd1, 0, OKAY, "window 0 start");
    start_cycle = write_handshake_cycle;
    start_ns = write_handshake_ns;
    for (int k = 1; k < 3; k++) begin
      wait_status(STATUS_CROSS, 1'b1, "cross-term pass busy");
      mark = push_cross_inputs(k);
      wait_pass_end($sformatf("window %0d cross-term pass", k - 1));
      take_done(IRQ_CROSS, 1'b1, "cross-term done");
      note($sformatf("workload: window %0d cross-term pass", k));
      setup_cross(k);
      wait_accepted(mark, $sformatf("window %0d load", k));
      control_write(32'd1, k, OKAY, $sformatf("window %0d start", k));
    end
    wait_pass_end("window 2 cross-term pass");
    take_done(IRQ_CROSS, 1'b1, "cross-term done");

    // Fold the three windows
    for (int k = 0; k < 3; k++) begin
      note($sformatf("workload: window %0d fold pass", k));
      setup_fold(k);
      control_write(32'd2, k, OKAY, $sformatf("window %0d fold", k));
      push_fold_inputs(k);
      wait_pass_end($sformatf("window %0d fold pass", k));
      take_done(IRQ_FOLD, 1'b1, "fold done");
    end
    end_cycle = last_result_cycle;
    end_ns = start_ns + (end_cycle - start_cycle) * period_ns;
    for (int k = 0; k < 3; k++)
      products += case_products(k);
    note($sformatf("workload: %0d products in %0d cycles", products, end_cycle - start_cycle));
    $display("FIGURE product_cycles %0.2f", real'(end_cycle - start_cycle) / real'(products));
    $display("FIGURE busy_start_ns %0d", longint'(start_ns));
    $display("FIGURE busy_end_ns %0d", longint'(end_ns));
  endtask

  task automatic test_order();
    longint mark;
    int slot = SLOT_ORDER;
    watchdog_cycles = 160000;

    // Load with an early tlast, a missing tlast and reserved beats
    note("order: malformed loads");
    for (int k = 0; k < 10; k++)
      push_beat(case_word(slot, OFFSET_Z1 + k) ^ 256'd1, DEST_Z1, k == 9);
    wait_accepted(stream_pushed, "early tlast");
    expect_stream_error("Z1 with tlast on element 9");
    push_chunks(slot, 0, 2);
    push_vector(slot, OFFSET_Z1, ELEMENTS, DEST_Z1);
    for (int k = 0; k < ELEMENTS; k++)
      push_beat(case_word(slot, OFFSET_Z2 + k), DEST_Z2, 1'b0);
    for (int k = 0; k < 64; k++) begin
      if (k == 0 || k == 17 || k == 63)
        push_beat(256'hDEAD, DEST_RESERVED, 1'b0);
      push_beat(case_word(slot, OFFSET_COEF + k), DEST_COEF, k == 63);
    end
    wait_accepted(stream_pushed, "malformed loads");
    expect_stream_error("Z2 without tlast and reserved beats");
    read_expect(REG_STATUS, 32'h0000000C, 32'h0000000F, OKAY, "both entry buffers full");

    // Check that a third chunk is held while both buffers are full
    mark = stream_pushed;
    push_chunks(slot, 2, case_chunks(slot));
    repeat (200) @(posedge clk);
    if (stream_accepted > mark + 1)
      fail($sformatf("entry chunk accepted with both buffers full (%0d beats past the mark)", stream_accepted - mark));

    // Walk rows that finish out of order, loading chunks during the walk
    setup_cross(slot);
    control_write(32'd1, slot, OKAY, "order start");
    wait_status(STATUS_CROSS, 1'b1, "order busy");
    // Send another window's vectors, so that one written before the walk is done changes T
    note("order: vectors of the next window held until the walk is done");
    push_vector(0, OFFSET_Z1, ELEMENTS, DEST_Z1);
    push_vector(0, OFFSET_Z2, ELEMENTS, DEST_Z2);
    push_vector(0, OFFSET_COEF, 64, DEST_COEF);
    wait_pass_end("order cross-term pass");
    take_done(IRQ_CROSS, 1'b0, "order cross-term done");
    wait_accepted(stream_pushed, "vectors after the pass");

    // Hold E before the fold command, then start the lanes out of phase
    note("order: fold with E sent early and gaps in W2");
    setup_fold(slot);
    mark = stream_accepted;
    push_vector(slot, OFFSET_E, ROWS, DEST_E);
    repeat (100) @(posedge clk);
    if (stream_accepted > mark + 1)
      fail("E beats accepted before the fold command beyond the one the input queue holds");
    control_write(32'd2, slot, OKAY, "order fold");
    push_vector(slot, OFFSET_W1, ELEMENTS, DEST_Z1);
    for (int k = 0; k < ELEMENTS; k++)
      push_beat(case_word(slot, OFFSET_W2 + k), DEST_W2, k == ELEMENTS - 1, k < 12 ? (k * 37 + 5) % 43 : 0);
    push_vector(slot, OFFSET_T, ROWS, DEST_T);

    // Stall the output while E results queue up, so that banks see back-to-back updates
    while (fold_t < 20 && pass_kind == PASS_FOLD)
      @(posedge clk);
    m_stall = 300;
    wait_pass_end("order fold pass");
    take_done(IRQ_FOLD, 1'b0, "order fold done");
    read_field(REG_UP, case_word(slot, OFFSET_U_PRIME), "U_PRIME");
  endtask

  task automatic test_backpressure();
    int slot = 1;
    longint mark;
    watchdog_cycles = 150000;
    m_ready_percent = 30 + random_below(40);
    commit_ready_percent = 30 + random_below(40);
    note($sformatf("backpressure: m_axis ready %0d%%, commit ready %0d%%", m_ready_percent, commit_ready_percent));
    mark = push_cross_inputs(slot);
    setup_cross(slot);
    wait_accepted(mark, "load");
    control_write(32'd1, slot, OKAY, "start");

    // Stall each output alone and then both
    while (t_rows_out < 20 && pass_kind == PASS_CROSS)
      @(posedge clk);
    note("backpressure: m_axis stalled 400 cycles");
    m_stall = 400;
    repeat (400) @(posedge clk);
    while (commit_rows_out < 50 && pass_kind == PASS_CROSS)
      @(posedge clk);
    note("backpressure: commit stalled 400 cycles");
    commit_stall = 400;
    repeat (400) @(posedge clk);
    while (t_rows_out < 80 && pass_kind == PASS_CROSS)
      @(posedge clk);
    note("backpressure: both stalled 300 cycles");
    m_stall = 300;
    commit_stall = 300;
    wait_pass_end("cross-term pass");
    take_done(IRQ_CROSS, 1'b0, "cross-term done");

    // Fold with W2 and T interleaved
    note("backpressure: fold with W2 and T interleaved");
    m_ready_percent = 20 + random_below(60);
    setup_fold(slot);
    control_write(32'd2, slot, OKAY, "fold");
    push_vector(slot, OFFSET_W1, ELEMENTS, DEST_Z1);
    push_vector(slot, OFFSET_E, ROWS, DEST_E);
    for (int k = 0; k < ELEMENTS; k++) begin
      push_beat(case_word(slot, OFFSET_W2 + k), DEST_W2, k == ELEMENTS - 1);
      if (k < ROWS)
        push_beat(case_word(slot, OFFSET_T + k), DEST_T, k == ROWS - 1);
    end
    while (fold_results_out < 100 && pass_kind == PASS_FOLD)
      @(posedge clk);
    note("backpressure: m_axis stalled 350 cycles");
    m_stall = 350;
    wait_pass_end("fold pass");
    take_done(IRQ_FOLD, 1'b0, "fold done");
  endtask

  task automatic test_registers();
    int slot = 2;
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [255:0] wrong_r;
    logic [11:0] unmapped [5] = '{12'h01C, 12'h080, 12'h100, 12'h7FC, 12'hFFC};
    longint mark;
    watchdog_cycles = 120000;

    // Read every register at its reset value
    note("registers: reset values");
    read_expect(REG_ID, BLOCK_ID, 32'hFFFFFFFF, OKAY, "ID");
    read_expect(REG_LANES, LANE_COUNT, 32'hFFFFFFFF, OKAY, "LANES");
    read_expect(REG_CONTROL, 32'd0, 32'hFFFFFFFF, OKAY, "CONTROL");
    read_expect(REG_STATUS, 32'd0, 32'h3F, OKAY, "STATUS");
    read_expect(REG_IRQ_ENABLE, 32'd0, 32'h7, OKAY, "IRQ_ENABLE");
    read_expect(REG_IRQ_STATUS, 32'd0, 32'h7, OKAY, "IRQ_STATUS");
    read_expect(REG_ROW_BASE, 32'd0, 32'hFFFFFFFF, OKAY, "ROW_BASE");
    read_field(REG_R, 256'd0, "R");
    read_field(REG_U1, 256'd0, "U1");
    read_field(REG_UP, 256'd0, "U_PRIME");

    // Unmapped and read-only addresses
    note("registers: unmapped and read-only addresses");
    foreach (unmapped[k]) begin
      logic [11:0] address = unmapped[k];
      read_expect(address, 32'd0, 32'hFFFFFFFF, SLVERR, "unmapped read");
      write_expect(address, 32'hFFFFFFFF, 4'hF, SLVERR, "unmapped write");
      read_expect(address, 32'd0, 32'hFFFFFFFF, SLVERR, "unmapped read after write");
    end
    write_expect(REG_ID, 32'h0, 4'hF, SLVERR, "ID write");
    read_expect(REG_ID, BLOCK_ID, 32'hFFFFFFFF, OKAY, "ID after write");
    write_expect(REG_LANES, 32'h0, 4'hF, SLVERR, "LANES write");
    read_expect(REG_LANES, LANE_COUNT, 32'hFFFFFFFF, OKAY, "LANES after write");
    write_expect(REG_STATUS, 32'hFFFFFFFF, 4'hF, SLVERR, "STATUS write");
    write_expect(REG_UP + 12'h8, 32'hFFFFFFFF, 4'hF, SLVERR, "U_PRIME write");
    read_expect(REG_UP + 12'h8, 32'd0, 32'hFFFFFFFF, OKAY, "U_PRIME after write");
    read_expect(REG_STATUS, 32'd0, 32'h3F, OKAY, "STATUS after write");

    // Byte strobes
    note("registers: byte strobes");
    write_expect(REG_ROW_BASE, 32'hAABBCCDD, 4'hF, OKAY, "ROW_BASE");
    write_expect(REG_ROW_BASE, 32'h11223344, 4'b0101, OKAY, "ROW_BASE bytes 0 and 2");
    read_expect(REG_ROW_BASE, 32'hAA22CC44, 32'hFFFFFFFF, OKAY, "ROW_BASE after strobes");
    write_expect(REG_ROW_BASE, 32'h55667788, 4'b0000, OKAY, "ROW_BASE no strobes");
    read_expect(REG_ROW_BASE, 32'hAA22CC44, 32'hFFFFFFFF, OKAY, "ROW_BASE after no strobes");
    write_expect(REG_R + 12'h0C, 32'h01020304, 4'b1010, OKAY, "R3 bytes 1 and 3");
    read_expect(REG_R + 12'h0C, 32'h01000300, 32'hFFFFFFFF, OKAY, "R3 after strobes");
    write_expect(REG_IRQ_ENABLE, 32'h7, 4'b1110, OKAY, "IRQ_ENABLE upper bytes");
    read_expect(REG_IRQ_ENABLE, 32'd0, 32'h7, OKAY, "IRQ_ENABLE after upper bytes");

    // Read and write of one register in the same cycle
    note("registers: read and write in the same cycle");
    write_expect(REG_U1 + 12'h4, 32'h00001234, 4'hF, OKAY, "U1_1");
    @(posedge lite_clk);
    fork
      lite_write(REG_U1 + 12'h4, 32'h00005678, 4'hF, write_response);
      lite_read(REG_U1 + 12'h4, data, read_response);
    join
    if (write_handshake_cycle != read_handshake_cycle)
      fail($sformatf("read and write of U1_1 not accepted together (write cycle %0d, read cycle %0d)",
                     write_handshake_cycle, read_handshake_cycle));
    else if (data !== 32'h00001234 || read_response !== OKAY || write_response !== OKAY)
      fail($sformatf("read beside a write of U1_1 gave 0x%08h, expected the old 0x00001234", data));
    read_expect(REG_U1 + 12'h4, 32'h00005678, 32'hFFFFFFFF, OKAY, "U1_1 after the write");

    // Interrupt and write-one-to-clear
    note("registers: interrupt and IRQ_STATUS");
    push_beat(256'd0, DEST_RESERVED, 1'b1);
    wait_accepted(stream_pushed, "reserved beat");
    repeat (20) @(posedge lite_clk);
    read_expect(REG_IRQ_STATUS, 32'h4, 32'h7, OKAY, "stream_error after a reserved beat");
    if (irq !== 1'b0)
      fail("irq high with IRQ_ENABLE clear");
    write_expect(REG_IRQ_ENABLE, 32'h4, 4'hF, OKAY, "IRQ_ENABLE stream_error");
    repeat (4) @(posedge lite_clk);
    if (irq !== 1'b1)
      fail("irq low with stream_error set and enabled");
    write_expect(REG_IRQ_STATUS, 32'h0, 4'hF, OKAY, "IRQ_STATUS write of zeros");
    write_expect(REG_IRQ_STATUS, 32'h3, 4'hF, OKAY, "IRQ_STATUS write of other bits");
    read_expect(REG_IRQ_STATUS, 32'h4, 32'h7, OKAY, "stream_error kept");
    write_expect(REG_IRQ_STATUS, 32'h4, 4'hF, OKAY, "IRQ_STATUS clear");
    read_expect(REG_IRQ_STATUS, 32'h0, 32'h7, OKAY, "stream_error cleared");
    repeat (4) @(posedge lite_clk);
    if (irq !== 1'b0)
      fail("irq high after IRQ_STATUS cleared");

    // CONTROL with no start bit or both while idle
    write_expect(REG_CONTROL, 32'h3, 4'hF, SLVERR, "CONTROL with both start bits");
    write_expect(REG_CONTROL, 32'h0, 4'hF, OKAY, "CONTROL with no start bit");
    read_expect(REG_STATUS, 32'd0, 32'h3, OKAY, "STATUS idle after CONTROL");

    // Entry buffer flags, and R written early before the cross-term pass
    note("registers: cross-term pass with writes during the pass");
    wrong_r = case_word(slot, OFFSET_R) ^ {8{32'h5A5A5A5A}};
    write_field(REG_R, wrong_r, OKAY, "R early");
    push_chunks(slot, 0, 1);
    wait_accepted(stream_pushed, "first chunk");
    wait_status(STATUS_BUFFER0, 1'b1, "entry buffer 0 full");
    push_chunks(slot, 1, 2);
    wait_accepted(stream_pushed, "second chunk");
    wait_status(STATUS_BUFFER1, 1'b1, "entry buffer 1 full");
    push_vector(slot, OFFSET_Z1, ELEMENTS, DEST_Z1);
    push_vector(slot, OFFSET_Z2, ELEMENTS, DEST_Z2);
    push_vector(slot, OFFSET_COEF, 64, DEST_COEF);
    mark = stream_pushed;
    push_chunks(slot, 2, case_chunks(slot));
    setup_cross(slot);
    write_expect(REG_IRQ_ENABLE, 32'h3, 4'hF, OKAY, "IRQ_ENABLE");
    wait_accepted(mark, "load");
    control_write(32'd1, slot, OKAY, "start");
    wait_status(STATUS_CROSS, 1'b1, "cross-term busy");

    // Refuse changes to the copied values while the pass runs
    write_expect(REG_ROW_BASE, 32'h0BAD0000, 4'hF, SLVERR, "ROW_BASE during the pass");
    write_expect(REG_U1 + 12'h8, 32'h0BAD0001, 4'hF, SLVERR, "U1_2 during the pass");
    write_expect(REG_R, 32'h0BAD0002, 4'hF, SLVERR, "R0 during the pass");
    control_write(32'd1, slot, SLVERR, "CONTROL start_cross during the pass");
    control_write(32'd2, slot, SLVERR, "CONTROL start_fold during the pass");
    control_write(32'd3, slot, SLVERR, "CONTROL both bits during the pass");
    lite_write(REG_CONTROL, 32'd0, 4'hF, write_response);
    note($sformatf("registers: CONTROL of 0 during the pass answered %0d", write_response));
    read_expect(REG_ROW_BASE, case_row_base(slot), 32'hFFFFFFFF, OKAY, "ROW_BASE kept");
    read_field(REG_U1, case_word(slot, OFFSET_U1), "U1 kept");
    read_field(REG_R, wrong_r, "R kept");
    read_expect(REG_STATUS, 32'h1, 32'h3, OKAY, "STATUS during the cross-term pass");
    wait_pass_end("cross-term pass");
    take_done(IRQ_CROSS, 1'b1, "cross-term done");

    // Write R twice, then fold with writes during the pass
    note("registers: fold pass with writes during the pass");
    write_field(REG_R, ~wrong_r, OKAY, "R first write");
    setup_fold(slot);
    control_write(32'd2, slot, OKAY, "fold");
    push_fold_inputs(slot);
    write_expect(REG_R + 12'h1C, 32'h0BAD0003, 4'hF, SLVERR, "R7 during the fold");
    write_expect(REG_U1, 32'h0BAD0004, 4'hF, SLVERR, "U1_0 during the fold");
    write_expect(REG_ROW_BASE, 32'h0BAD0005, 4'hF, SLVERR, "ROW_BASE during the fold");
    control_write(32'd1, slot, SLVERR, "CONTROL start_cross during the fold");
    read_field(REG_R, case_word(slot, OFFSET_R), "R kept during the fold");
    while (fold_e < ROWS && pass_kind == PASS_FOLD)
      @(posedge clk);
    read_expect(REG_STATUS, 32'h32, 32'h33, OKAY, "STATUS with W1 and E complete");
    wait_pass_end("fold pass");
    take_done(IRQ_FOLD, 1'b1, "fold done");
    read_field(REG_UP, case_word(slot, OFFSET_U_PRIME), "U_PRIME");
  endtask

  task automatic test_reset_core();
    int slot = 0;
    longint mark;
    longint start;
    int latency;
    int lead;
    logic [1:0] response;
    watchdog_cycles = 150000;
    write_expect(REG_IRQ_ENABLE, 32'h3, 4'hF, OKAY, "IRQ_ENABLE");

    // Refuse a start written while only the core domain is in reset
    note("reset_core: start written while rst_n holds the core in reset");
    @(negedge clk);
    fork
      core_reset_now(40);
    join_none
    repeat (6) @(negedge clk);
    control_write(32'd1, slot, SLVERR, "start in core reset");
    repeat (40) @(posedge clk);
    read_expect(REG_STATUS, 32'h0, 32'h3, OKAY, "idle after a start refused in core reset");
    read_expect(REG_IRQ_STATUS, 32'h0, 32'h3, OKAY, "no done flag after a start refused in core reset");

    // Reset the core in the middle of a cross-term pass with traffic on every port
    mark = push_cross_inputs(slot);
    setup_cross(slot);
    wait_accepted(mark, "load");
    control_write(32'd1, slot, OKAY, "start");
    wait_status(STATUS_CROSS, 1'b1, "busy");
    push_vector(slot, OFFSET_Z1, ELEMENTS, DEST_Z1);
    m_ready_percent = 50;
    while (t_rows_out < 10 && pass_kind == PASS_CROSS)
      @(posedge clk);
    note("reset_core: rst_n for 4 cycles in the cross-term pass");
    @(negedge clk);
    fork
      core_reset_now(4);
    join_none
    #0.01;
    first_beat_after_core_reset(slot);
    m_ready_percent = 100;

    // Lite registers and SRAM contents survive, the pass and the entry buffers do not
    read_expect(REG_ROW_BASE, case_row_base(slot), 32'hFFFFFFFF, OKAY, "ROW_BASE after rst_n");
    read_field(REG_U1, case_word(slot, OFFSET_U1), "U1 after rst_n");
    read_expect(REG_IRQ_ENABLE, 32'h3, 32'h7, OKAY, "IRQ_ENABLE after rst_n");
    read_expect(REG_STATUS, 32'h0, 32'hF, OKAY, "STATUS after rst_n");
    read_expect(REG_IRQ_STATUS, 32'h0, 32'h3, OKAY, "no done flag after rst_n");
    if (irq !== 1'b0)
      fail("irq high after rst_n ended a pass");
    note("reset_core: repeat the pass with Z2 and the table kept from before the reset");
    wait_accepted(stream_pushed, "Z1 after reset");
    push_chunks(slot, 0, case_chunks(slot));
    control_write(32'd1, slot, OKAY, "restart");
    wait_pass_end("cross-term pass after rst_n");
    take_done(IRQ_CROSS, 1'b1, "cross-term done");
    run_fold(slot, "reset_core");

    // Sweep rst_n across the transfer of a start command
    write_expect(REG_IRQ_ENABLE, 32'h0, 4'hF, OKAY, "IRQ_ENABLE off");
    @(posedge lite_clk);
    start = cycle;
    write_expect(REG_IRQ_ENABLE, 32'h0, 4'hF, OKAY, "latency probe");
    latency = int'(write_handshake_cycle - start);
    note($sformatf("reset_core: CONTROL is taken %0d cycles after it is presented", latency));

    // Present CONTROL a few cycles after the sweep starts, so that rst_n can fall before it
    lead = 4;
    for (int offset = -lead; offset <= 5; offset++) begin
      string what = $sformatf("reset_core: rst_n %0d cycles from the CONTROL handshake", offset);
      int effect_edge = offset + CORE_RESET_EDGE;
      note(what);
      refill_entries(slot);
      @(posedge lite_clk);
      start = cycle;
      fork
        begin
          automatic int delay = lead + latency + offset;
          repeat (delay) @(posedge clk);
          @(negedge clk);
          core_reset_now(4);
        end
      join_none
      repeat (lead) @(posedge clk);
      lite_write_issue(REG_CONTROL, 32'd1, 4'hF);
      if (write_handshake_cycle != start + lead + latency)
        fail($sformatf("CONTROL taken on cycle %0d, not %0d, so the sweep point is not where intended",
                       write_handshake_cycle, start + lead + latency));
      begin_cross(slot);
      lite_write_response(response);
      if (response === 2'bxx)
        fail("CONTROL during rst_n got no response");
      else if (effect_edge < 0 && response !== SLVERR)
        fail($sformatf("CONTROL with the core already in reset answered %0d", response));
      else if (effect_edge > 0 && response !== OKAY)
        fail($sformatf("CONTROL during rst_n answered %0d", response));
      repeat (16) @(posedge clk);

      // A reset that takes effect on or before the handshake edge meets the start before the core has
      // taken it, so no pass may run once the reset has ended. Either answer is allowed on that edge.
      if (effect_edge <= 0) begin
        note($sformatf("%s: reset in effect before the core can take the start", what));
        flush_scoreboard();
        read_expect(REG_STATUS, 32'h0, 32'h3, OKAY, {what, ", idle after the reset"});
        repeat (1500) @(posedge clk);
        read_expect(REG_STATUS, 32'h0, 32'h3, OKAY, {what, ", still idle"});
        read_expect(REG_IRQ_STATUS, 32'h0, 32'h3, OKAY, {what, ", no done flag"});
      end else
        settle_start(slot, what);
    end
  endtask

  task automatic test_reset_lite();
    int slot = 0;
    logic [1:0] response;
    longint start;
    int latency;
    watchdog_cycles = 150000;

    // Reset the lite domain in the middle of a fold with a read in progress
    note("reset_lite: fold pass with lite_rst_n for 4 lite cycles");
    setup_fold(slot);
    write_expect(REG_ROW_BASE, 32'h00C0FFEE, 4'hF, OKAY, "ROW_BASE");
    write_expect(REG_IRQ_ENABLE, 32'h7, 4'hF, OKAY, "IRQ_ENABLE");
    control_write(32'd2, slot, OKAY, "fold");
    push_fold_inputs(slot);
    m_ready_percent = 60;
    while (fold_t < 40 && pass_kind == PASS_FOLD)
      @(posedge clk);
    lite_tick();
    s_axil_araddr = REG_STATUS;
    s_axil_arvalid = 1'b1;
    #0.01;
    while (s_axil_arready !== 1'b1)
      lite_tick();
    lite_after_edge();
    s_axil_arvalid = 1'b0;
    repeat (3) lite_tick();
    if (s_axil_rvalid !== 1'b1)
      fail("read data not pending before the lite reset");
    @(negedge clk);
    fork
      lite_reset_now(4);
    join_none
    #0.01;
    first_read_after_lite_reset(REG_ID, BLOCK_ID);

    // Registers return to their reset values while the pass goes on
    read_expect(REG_ROW_BASE, 32'h0, 32'hFFFFFFFF, OKAY, "ROW_BASE after lite reset");
    read_field(REG_R, 256'd0, "R after lite reset");
    read_expect(REG_IRQ_ENABLE, 32'h0, 32'h7, OKAY, "IRQ_ENABLE after lite reset");
    read_expect(REG_STATUS, 32'h2, 32'h3, OKAY, "fold still busy after lite reset");
    wait_pass_end("fold after lite reset");
    take_done(IRQ_FOLD, 1'b0, "fold done after lite reset");
    read_field(REG_UP, case_word(slot, OFFSET_U_PRIME), "U_PRIME after lite reset");
    m_ready_percent = 100;

    // Sweep lite_rst_n across the transfer of a start command
    @(posedge lite_clk);
    start = cycle;
    write_expect(REG_IRQ_ENABLE, 32'h0, 4'hF, OKAY, "latency probe");
    latency = int'(write_handshake_cycle - start);
    push_chunks(slot, 0, 2);
    push_vector(slot, OFFSET_Z1, ELEMENTS, DEST_Z1);
    push_vector(slot, OFFSET_Z2, ELEMENTS, DEST_Z2);
    push_vector(slot, OFFSET_COEF, 64, DEST_COEF);
    wait_accepted(stream_pushed, "load");
    for (int offset = -2; offset <= 5; offset++) begin
      string what = $sformatf("reset_lite: lite_rst_n %0d cycles from the CONTROL handshake", offset);
      note(what);
      refill_entries(slot);
      setup_cross(slot);
      @(posedge lite_clk);
      start = cycle;
      fork
        begin
          automatic int delay = latency + offset;
          repeat (delay) @(posedge clk);
          @(negedge clk);
          lite_reset_now(4);
        end
      join_none
      lite_write_issue(REG_CONTROL, 32'd1, 4'hF);
      if (write_handshake_cycle != start + latency)
        fail($sformatf("CONTROL taken on cycle %0d, not %0d", write_handshake_cycle, start + latency));
      begin_cross(slot);
      lite_write_response(response, 12);
      idle_lite_master();
      while (lite_rst_n == 1'b0)
        @(posedge clk);
      repeat (8) @(posedge lite_clk);
      settle_start(slot, what);
    end
  endtask

  task automatic test_reset_both();
    int slot = 1;
    watchdog_cycles = 80000;

    // Reset both domains together in the middle of a fold
    note("reset_both: fold pass met by both resets at their minimum length");
    setup_fold(slot);
    control_write(32'd2, slot, OKAY, "fold");
    push_fold_inputs(slot);
    m_ready_percent = 70;
    commit_ready_percent = 70;
    while (fold_results_out < 60 && pass_kind == PASS_FOLD)
      @(posedge clk);
    @(negedge clk);
    fork
      core_reset_now(4);
      lite_reset_now(4);
    join_none
    #0.01;
    fork
      first_beat_after_core_reset(slot);
      first_read_after_lite_reset(REG_LANES, LANE_COUNT);
    join
    read_expect(REG_STATUS, 32'h0, 32'h3, OKAY, "idle after both resets");
    read_expect(REG_IRQ_STATUS, 32'h0, 32'h7, OKAY, "no flags after both resets");
    read_field(REG_R, 256'd0, "R after both resets");

    // Fold again from the start, with E ahead of W1
    wait_accepted(stream_pushed, "Z1 after both resets");
    m_ready_percent = 100;
    commit_ready_percent = 100;
    setup_fold(slot);
    control_write(32'd2, slot, OKAY, "fold again");
    push_vector(slot, OFFSET_E, ROWS, DEST_E);
    push_vector(slot, OFFSET_W1, ELEMENTS, DEST_Z1);
    push_vector(slot, OFFSET_W2, ELEMENTS, DEST_W2);
    push_vector(slot, OFFSET_T, ROWS, DEST_T);
    wait_pass_end("fold after both resets");
    take_done(IRQ_FOLD, 1'b0, "fold done after both resets");
  endtask

  // Sweep each reset across the end of a fold and the transfer of its done event to the lite domain.
  // A lite reset that begins at least two lite cycles before the pass ends must leave fold_done set,
  // since the pass ends normally and then sets its flag. Nearer the end either outcome is allowed,
  // because the flag may be set before the reset clears every register.
  task automatic test_reset_done();
    int slot = 2;
    logic [31:0] status;
    longint end_edge;
    int core_offsets [6] = '{-2, -1, 0, 1, 2, 3};
    int lite_offsets [8] = '{-12, -8, -6, -4, -2, 0, 2, 4};
    watchdog_cycles = 260000;
    for (int point = 0; point < 14; point++) begin
      logic lite_kind = point >= 6;
      int offset = lite_kind ? lite_offsets[point - 6] : core_offsets[point];
      string what = $sformatf("reset_done: %s falls %0d cycles from the last output beat",
                              lite_kind ? "lite_rst_n" : "rst_n", offset);
      note(what);
      setup_fold(slot);
      control_write(32'd2, slot, OKAY, "fold");
      fold_taken = 0;
      hold_u_prime = 1'b1;
      push_fold_inputs(slot);
      while (!(m_axis_tvalid && m_axis_tuser == KIND_U) && pass_kind == PASS_FOLD)
        @(posedge clk);

      // Release u' so that it is taken on a lite edge 16 cycles after this one
      @(posedge lite_clk);
      end_edge = cycle + 16;
      @(negedge clk);
      fork
        begin
          repeat (14) @(negedge clk);
          hold_u_prime = 1'b0;
        end
        begin
          automatic int delay = 16 + offset;
          automatic logic lite = lite_kind;
          repeat (delay) @(negedge clk);
          if (lite)
            lite_reset_now(4);
          else
            core_reset_now(4);
        end
      join
      repeat (24) @(posedge clk);
      if (pass_kind != PASS_IDLE || pass_end_cycle != end_edge)
        fail($sformatf("%s: u' taken on cycle %0d, not %0d", what, pass_end_cycle, end_edge));
      read_register(REG_STATUS, status);
      if (status[1:0] != 2'b00)
        fail($sformatf("%s: STATUS 0x%08h busy after the pass ended", what, status));
      read_register(REG_IRQ_STATUS, status);
      if (lite_kind && offset <= -4 && !status[IRQ_FOLD])
        fail($sformatf("%s: fold_done lost", what));
      else
        note($sformatf("%s: fold_done reads %0d", what, status[IRQ_FOLD]));
      write_expect(REG_IRQ_STATUS, 32'h7, 4'hF, OKAY, "IRQ_STATUS clear");
    end
  endtask

  // Build a window of single unit C entries whose rows end in the subtraction a - (a + d), with d
  // below 2^64. Its result q - d borrows through a long run of equal bits above bit 128, which random
  // operands almost never reach. U1 is one in Montgomery form, so u1*CZ2 = CZ2 = a + d.
  function automatic void build_carry_window();
    int base = SLOT_CARRY * CASE_WORDS;
    for (int k = 0; k < CASE_WORDS; k++)
      store[base + k] = '0;
    for (int i = 0; i < ROWS; i++) begin
      logic [255:0] value = random_word() >> 2;
      logic [255:0] step = {192'd0, next_random(), next_random() | 32'd1};
      if (value == '0)
        value = 256'd1;
      store[base + OFFSET_Z1 + i] = MODULUS - value;
      store[base + OFFSET_Z2 + i] = value + step;
      store[base + OFFSET_T + i] = MODULUS - step;
      store[base + OFFSET_COMMIT + i] = from_montgomery(MODULUS - step);
    end

    // Row i is one unit entry of matrix C on column i, four entries a beat
    for (int beat = 0; beat < ROWS / 4; beat++)
      for (int k = 0; k < 4; k++)
        store[base + OFFSET_ENTRIES + beat][64*k +: 64] = {45'd0, 1'b1, 1'b1, 1'b1, 6'd0, 2'd2, 8'(4 * beat + k)};
    store[base + OFFSET_CHUNKS] = 256'(ROWS / 4);
    store[base + OFFSET_INFO] = {160'd0, 32'(4 * ROWS), 16'd1, 16'd0, 32'hFFFFFFC0};
    store[base + OFFSET_U1] = MONTGOMERY_ONE;
  endfunction

  task automatic test_corners();
    int slot = 0;
    longint mark;
    int first_spacing = 64;
    int chain_groups = CHAIN_WINDOW - first_spacing + 1;
    watchdog_cycles = 120000;

    // Cross-term pass on the built window, with the commit index wrapping at row 64
    note("corners: cross-term pass with long borrow runs in the last subtraction of each row");
    build_carry_window();
    mark = push_cross_inputs(SLOT_CARRY);
    setup_cross(SLOT_CARRY);
    wait_accepted(mark, "carry window load");
    control_write(32'd1, SLOT_CARRY, OKAY, "carry window start");
    wait_pass_end("carry window cross-term pass");
    take_done(IRQ_CROSS, 1'b0, "carry window done");

    // Send T[5] with tlast first, so the beat after it is row 0 again. Both products for E row 0
    // come from idle lanes one cycle apart, and the second must read E[0] after the first has written it.
    note("corners: fold with an early tlast on T, so that E row 0 is updated twice back to back");
    setup_fold(slot);
    control_write(32'd2, slot, OKAY, "fold");
    push_vector(slot, OFFSET_W1, ELEMENTS, DEST_Z1);
    push_vector(slot, OFFSET_E, ROWS, DEST_E);
    push_beat(case_word(slot, OFFSET_T + 5), DEST_T, 1'b1);
    for (int k = 0; k < ROWS - 1; k++)
      push_beat(case_word(slot, OFFSET_T + k), DEST_T, k == ROWS - 2);

    // Offer both lanes their second W2 beat late in the chaining window, 64 to 78 cycles after the
    // first, with the lanes idle before each group
    note("corners: W2 beats offered late in each lane's chaining window");
    for (int group = 0; group < chain_groups; group++) begin
      int first = 4 * group;
      int spacing = first_spacing + group;
      push_beat(case_word(slot, OFFSET_W2 + first), DEST_W2, 1'b0, 500);
      push_beat(case_word(slot, OFFSET_W2 + first + 1), DEST_W2, 1'b0);
      push_beat(case_word(slot, OFFSET_W2 + first + 2), DEST_W2, 1'b0, spacing - 2);
      push_beat(case_word(slot, OFFSET_W2 + first + 3), DEST_W2, 1'b0);
    end
    for (int k = 4 * chain_groups; k < ELEMENTS; k++)
      push_beat(case_word(slot, OFFSET_W2 + k), DEST_W2, k == ELEMENTS - 1);
    wait_pass_end("corners fold pass");
    take_done(IRQ_FOLD, 1'b0, "corners fold done");
    expect_stream_error("T beat with an early tlast");

    // Check that each late beat chained onto its lane's product without a gap
    for (int group = 0; group < chain_groups; group++)
      for (int pair = 0; pair < 2; pair++) begin
        int earlier = 4 * group + pair;
        int later = earlier + 2;
        longint offered = w2_accept_cycle[later] - w2_accept_cycle[earlier];
        longint interval = w_out_cycle[later] - w_out_cycle[earlier];
        if (offered != first_spacing + group)
          fail($sformatf("W2[%0d] accepted %0d cycles after W2[%0d], not %0d", later, offered, earlier, first_spacing + group));
        else if (interval != RESTART_INTERVAL)
          fail($sformatf("W'[%0d] left %0d cycles after W'[%0d] although its W2 beat came %0d cycles after, expected %0d",
                         later, interval, earlier, offered, RESTART_INTERVAL));
      end
    note($sformatf("corners: %0d lane restarts inside the chaining window checked", 2 * chain_groups));
  endtask

  // A stream beat taken on the edge after a start write is sent during the pass, so the next window's
  // Z1 waits for the walk and a fold counts its first W1 beat
  task automatic test_start_edges();
    int slot = 0;
    longint mark;
    logic [1:0] response;
    watchdog_cycles = 150000;

    // Cross-term pass with every entry loaded, and the next window's Z1 from the edge after its start
    note("start_edges: next window's Z1 taken on the edge after the cross-term start");
    build_carry_window();
    mark = push_cross_inputs(SLOT_CARRY);
    setup_cross(SLOT_CARRY);
    wait_accepted(mark, "carry window load");
    lite_tick();
    mark_watch = stream_accepted + 1;
    push_beat(case_word(slot, OFFSET_Z1), DEST_Z1, 1'b0, 2);
    for (int k = 1; k < ELEMENTS; k++)
      push_beat(case_word(slot, OFFSET_Z1 + k), DEST_Z1, k == ELEMENTS - 1);
    lite_write_issue(REG_CONTROL, 32'd1, 4'hF);
    begin_cross(SLOT_CARRY);
    lite_write_response(response);
    if (response !== OKAY)
      fail($sformatf("start_edges: cross-term start answered %0d", response));
    if (mark_cycle != write_handshake_cycle + 1)
      fail($sformatf("start_edges: first Z1 beat taken on cycle %0d, not on the edge after the start write (%0d)",
                     mark_cycle, write_handshake_cycle));
    mark_watch = -1;
    wait_pass_end("cross-term pass with the next Z1 behind its start");
    take_done(IRQ_CROSS, 1'b0, "cross-term done");
    wait_accepted(stream_pushed, "next window's Z1");

    // Fold whose first W1 beat is taken on the edge after its start
    note("start_edges: first W1 beat taken on the edge after the fold start");
    setup_fold(slot);
    lite_tick();
    mark_watch = stream_accepted + 1;
    push_beat(case_word(slot, OFFSET_W1), DEST_Z1, 1'b0, 2);
    for (int k = 1; k < ELEMENTS; k++)
      push_beat(case_word(slot, OFFSET_W1 + k), DEST_Z1, k == ELEMENTS - 1);
    push_vector(slot, OFFSET_E, ROWS, DEST_E);
    push_vector(slot, OFFSET_W2, ELEMENTS, DEST_W2);
    push_vector(slot, OFFSET_T, ROWS, DEST_T);
    lite_write_issue(REG_CONTROL, 32'd2, 4'hF);
    begin_fold(slot);
    lite_write_response(response);
    if (response !== OKAY)
      fail($sformatf("start_edges: fold start answered %0d", response));
    if (mark_cycle != write_handshake_cycle + 1)
      fail($sformatf("start_edges: first W1 beat taken on cycle %0d, not on the edge after the start write (%0d)",
                     mark_cycle, write_handshake_cycle));
    mark_watch = -1;
    wait_pass_end("fold with W1 from the edge after its start");
    take_done(IRQ_FOLD, 1'b0, "fold done");
    read_field(REG_UP, case_word(slot, OFFSET_U_PRIME), "start_edges: U_PRIME");

    // A lite reset that takes effect two edges after a start write, while an entry chunk beat taken
    // on the write's edge is still being written: the pass keeps R, U1 and ROW_BASE from before it
    slot = 1;
    held_start_lite_reset(slot, 1'b0);
    held_start_lite_reset(slot, 1'b1);
  endtask

  task automatic held_start_lite_reset(input int slot, input logic fold);
    int first = chunk_start(slot, 0);
    int length = chunk_length(slot, 0);
    logic [1:0] response;
    string what = fold ? "start_edges: lite reset after a fold start behind an entry beat"
                       : "start_edges: lite reset after a cross-term start behind an entry beat";
    note(what);
    if (fold)
      setup_fold(slot);
    else
      setup_cross(slot);

    // The first chunk but its last beat, and for a cross-term pass the vectors after it
    for (int k = 0; k < length - 1; k++)
      push_beat(case_word(slot, OFFSET_ENTRIES + first + k), DEST_ENTRY, 1'b0);
    if (!fold) begin
      push_vector(slot, OFFSET_Z1, ELEMENTS, DEST_Z1);
      push_vector(slot, OFFSET_Z2, ELEMENTS, DEST_Z2);
      push_vector(slot, OFFSET_COEF, 64, DEST_COEF);
    end
    wait_accepted(stream_pushed, {what, ", load"});
    repeat (20) @(posedge clk);

    // The entry beat is taken on the write's edge a, and lite_rst_n falls before a so that the
    // lite reset takes effect on a + 2
    lite_tick();
    mark_watch = stream_accepted + 1;
    push_beat(case_word(slot, OFFSET_ENTRIES + first + length - 1), DEST_ENTRY, 1'b1, 1);
    fork
      begin
        repeat (2) @(posedge clk);
        @(negedge clk);
        lite_reset_now(4);
      end
    join_none
    lite_write_issue(REG_CONTROL, fold ? 32'd2 : 32'd1, 4'hF);
    if (fold)
      begin_fold(slot);
    else
      begin_cross(slot);
    lite_write_response(response, 12);
    idle_lite_master();
    if (mark_cycle != write_handshake_cycle)
      fail($sformatf("%s: entry beat taken on cycle %0d, not on the start write's edge %0d, so the case is not set up",
                     what, mark_cycle, write_handshake_cycle));
    mark_watch = -1;
    if (fold)
      push_fold_inputs(slot);
    else
      push_chunks(slot, 1, case_chunks(slot));
    while (lite_rst_n == 1'b0)
      @(posedge clk);
    wait_pass_end(what);
    take_done(fold ? IRQ_FOLD : IRQ_CROSS, 1'b0, what);
    if (fold)
      read_field(REG_UP, case_word(slot, OFFSET_U_PRIME), {what, ", U_PRIME"});
  endtask

  // Sweep rst_n across the transfer of a fold start. No pass may run after the reset, since the core
  // either has not taken the start or the reset aborts the pass that it took.
  task automatic test_fold_start_reset();
    int slot = 0;
    longint start;
    int latency;
    int lead;
    logic [1:0] response;
    watchdog_cycles = 40000;
    @(posedge lite_clk);
    start = cycle;
    write_expect(REG_IRQ_ENABLE, 32'h0, 4'hF, OKAY, "latency probe");
    latency = int'(write_handshake_cycle - start);
    lead = 6;
    for (int offset = -5; offset <= 0; offset++) begin
      string what = $sformatf("fold_start_reset: rst_n %0d cycles from the fold start write", offset);
      int effect_edge = offset + CORE_RESET_EDGE;
      note(what);
      setup_fold(slot);
      @(posedge lite_clk);
      start = cycle;
      fork
        begin
          automatic int delay = lead + latency + offset;
          repeat (delay) @(posedge clk);
          @(negedge clk);
          core_reset_now(4);
        end
      join_none
      repeat (lead) @(posedge clk);
      lite_write_issue(REG_CONTROL, 32'd2, 4'hF);
      if (write_handshake_cycle != start + lead + latency)
        fail($sformatf("CONTROL taken on cycle %0d, not %0d, so the sweep point is not where intended",
                       write_handshake_cycle, start + lead + latency));
      lite_write_response(response);
      if (response === 2'bxx)
        fail({what, ": no response"});
      else if (effect_edge < 0 && response !== SLVERR)
        fail($sformatf("%s: answered %0d with the core already in reset", what, response));
      else if (effect_edge > 0 && response !== OKAY)
        fail($sformatf("%s: answered %0d", what, response));
      repeat (16) @(posedge clk);
      flush_scoreboard();
      read_expect(REG_STATUS, 32'h0, 32'h3, OKAY, {what, ", idle after the reset"});
      repeat (1500) @(posedge clk);
      read_expect(REG_STATUS, 32'h0, 32'h3, OKAY, {what, ", still idle"});
      read_expect(REG_IRQ_STATUS, 32'h0, 32'h3, OKAY, {what, ", no done flag"});
    end
  endtask

  task automatic test_xcheck();
    watchdog_cycles = 5000;
    note("xcheck: idle block after reset");
    repeat (50) @(posedge clk);
    read_expect(REG_ID, BLOCK_ID, 32'hFFFFFFFF, OKAY, "ID");
    push_beat(256'd0, DEST_RESERVED, 1'b1);
    wait_accepted(stream_pushed, "reserved beat");
    expect_stream_error("reserved beat");
    repeat (50) @(posedge clk);
  endtask

  // Main sequence
  initial begin
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    commit_ready = 1'b1;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    for (int d = 0; d < 8; d++)
      accepted_by_destination[d] = 0;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state ^= seed * 32'h9E3779B9;
    m_random ^= seed * 32'h85EBCA6B;
    commit_random ^= seed * 32'hC2B2AE35;
    for (int k = 0; k < 4; k++)
      void'(next_random());
    note($sformatf("test %s, seed %0d, clk period %0.3f ns, test mode %0d", test_name, seed, period_ns, test_mode_run));

    // Load the cases
    $readmemh("tests/cases/workload_0.hex", store, 0 * CASE_WORDS, 1 * CASE_WORDS - 1);
    $readmemh("tests/cases/workload_1.hex", store, 1 * CASE_WORDS, 2 * CASE_WORDS - 1);
    $readmemh("tests/cases/workload_2.hex", store, 2 * CASE_WORDS, 3 * CASE_WORDS - 1);
    $readmemh("tests/cases/order.hex", store, 3 * CASE_WORDS, 4 * CASE_WORDS - 1);
    for (int slot = 0; slot < SLOTS; slot++)
      if ($isunknown(case_word(slot, OFFSET_INFO)) || case_products(slot) == 0) begin
        fail($sformatf("case %0d not loaded from tests/cases", slot));
        finish_bench();
      end

    // Hold both resets for 8 lite cycles, then release them
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    repeat (4) @(posedge lite_clk);

    case (test_name)
      "workload": test_workload();
      "order": test_order();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "reset_core": test_reset_core();
      "reset_lite": test_reset_lite();
      "reset_both": test_reset_both();
      "reset_done": test_reset_done();
      "xcheck": test_xcheck();
      "corners": test_corners();
      "start_edges": test_start_edges();
      "fold_start_reset": test_fold_start_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Nothing may remain expected at the end
    repeat (20) @(posedge clk);
    if (out_expected.size() != 0 || commit_expected.size() != 0)
      fail($sformatf("%0d output beats and %0d commits still expected", out_expected.size(), commit_expected.size()));
    note($sformatf("test %s done, %0d passes ended", test_name, passes_ended));
    finish_bench();
  end

endmodule
