// Input queue start edge testbench

module stream_in_start_tb;

  localparam integer TAG_WIDTH = 11;
  localparam integer CLK_PERIOD = 10;
  localparam integer BEAT_TIMEOUT = 64;
  localparam integer MAX_START_DELAY = 8;
  localparam integer WRITE_DELAY = 3;

  localparam [2:0] USER_Z1 = 3'd0;
  localparam [2:0] USER_Z2 = 3'd1;
  localparam [2:0] USER_CONSTANT = 3'd2;
  localparam [2:0] USER_ENTRY = 3'd3;
  localparam [2:0] USER_E = 3'd4;
  localparam [2:0] USER_W2 = 3'd5;
  localparam [2:0] USER_T = 3'd6;

  localparam [1:0] TARGET_Z1 = 2'd0;
  localparam [1:0] TARGET_Z2 = 2'd1;
  localparam [1:0] TARGET_CONSTANT = 2'd2;
  localparam [1:0] TARGET_E = 2'd3;

  localparam integer NONE = 0;
  localparam integer CROSS = 1;
  localparam integer FOLD = 2;

  // Clock and edge count
  logic clk = 1'b0;
  integer edge_number = 0;

  initial begin
    forever begin
      #(CLK_PERIOD / 2);
      edge_number = edge_number + 1;
      clk = 1'b1;
      #(CLK_PERIOD / 2);
      clk = 1'b0;
    end
  end

  // Ports
  logic                 reset = 1'b1;
  logic                 port_reset = 1'b0;
  logic                 scan_en = 1'b0;
  logic [255:0]         s_axis_tdata = '0;
  logic [2:0]           s_axis_tuser = '0;
  logic                 s_axis_tlast = 1'b0;
  logic                 s_axis_tvalid = 1'b0;
  wire                  s_axis_tready;
  logic                 cross_busy = 1'b0;
  logic                 fold_busy = 1'b0;
  logic                 start_requested = 1'b0;
  logic                 cross_taken = 1'b0;
  logic                 fold_taken = 1'b0;
  wire                  cross_start;
  wire                  fold_start;
  wire                  write_valid;
  logic                 write_ready = 1'b1;
  wire  [1:0]           write_target;
  wire  [7:0]           write_index;
  wire  [255:0]         write_data;
  logic                 entry_open = 1'b1;
  wire                  entry_write_valid;
  wire  [7:0]           entry_write_address;
  wire  [63:0]          entry_write_data;
  wire                  chunk_done;
  wire  [8:0]           chunk_entries;
  wire                  product_valid;
  logic                 product_ready = 1'b1;
  wire  [255:0]         product_b;
  wire  [TAG_WIDTH-1:0] product_tag;
  wire                  w1_complete;
  wire                  e_complete;
  wire                  stream_error;

  stream_in #(.TAG_WIDTH(TAG_WIDTH)) dut (
    .clk                 (clk),
    .reset               (reset),
    .port_reset          (port_reset),
    .scan_en             (scan_en),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tuser        (s_axis_tuser),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .cross_busy          (cross_busy),
    .fold_busy           (fold_busy),
    .start_requested     (start_requested),
    .cross_taken         (cross_taken),
    .fold_taken          (fold_taken),
    .cross_start         (cross_start),
    .fold_start          (fold_start),
    .write_valid         (write_valid),
    .write_ready         (write_ready),
    .write_target        (write_target),
    .write_index         (write_index),
    .write_data          (write_data),
    .entry_open          (entry_open),
    .entry_write_valid   (entry_write_valid),
    .entry_write_address (entry_write_address),
    .entry_write_data    (entry_write_data),
    .chunk_done          (chunk_done),
    .chunk_entries       (chunk_entries),
    .product_valid       (product_valid),
    .product_ready       (product_ready),
    .product_b           (product_b),
    .product_tag         (product_tag),
    .w1_complete         (w1_complete),
    .e_complete          (e_complete),
    .stream_error        (stream_error)
  );

  integer errors = 0;
  integer checks = 0;

  task automatic check(input bit condition, input string message);
    checks = checks + 1;
    if (!condition) begin
      errors = errors + 1;
      $display("  ERROR on edge %0d: %s", edge_number, message);
    end
  endtask

  // Start handshake
  // A start ordered after edge a-1 is accepted on edge a. The request is seen in the
  // cycle after edge a, and the taken pulse is high from edge a+1 to a+2.
  integer start_order = NONE;
  integer start_kind = NONE;
  integer start_edge = -1;

  always @(posedge clk) begin
    if (reset) begin
      start_requested <= 1'b0;
      cross_taken <= 1'b0;
      fold_taken <= 1'b0;
      start_kind <= NONE;
    end else begin
      start_requested <= start_order != NONE;
      cross_taken <= start_requested && start_kind == CROSS;
      fold_taken <= start_requested && start_kind == FOLD;
      if (start_order != NONE) begin
        start_kind <= start_order;
        start_order <= NONE;
      end
    end
  end

  task automatic order_start(input integer kind);
    start_order = kind;
    start_edge = edge_number + 1;
  endtask

  // Passes
  // cross_busy stands for the walk and falls after walk_cycles cycles. fold_busy stays
  // high until the case ends the fold.
  integer walk_cycles = 12;
  integer walk_remaining = 0;
  logic   fold_end = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      cross_busy <= 1'b0;
      fold_busy <= 1'b0;
      walk_remaining <= 0;
    end else begin
      if (cross_start) begin
        cross_busy <= 1'b1;
        walk_remaining <= walk_cycles;
      end else if (walk_remaining > 0) begin
        walk_remaining <= walk_remaining - 1;
        if (walk_remaining == 1)
          cross_busy <= 1'b0;
      end
      if (fold_start)
        fold_busy <= 1'b1;
      else if (fold_end)
        fold_busy <= 1'b0;
    end
  end

  // Write and product back-pressure
  logic write_stall = 1'b0;
  logic product_stall = 1'b0;

  always @(posedge clk) begin
    write_ready <= !(write_stall && (edge_number % 5 == 2 || edge_number % 7 == 0));
    product_ready <= !(product_stall && edge_number % 3 != 0);
  end

  // Expected writes, entries and products, in the order the beats were taken
  typedef struct {
    logic [1:0]   target;
    logic [7:0]   index;
    logic [255:0] data;
  } write_t;

  typedef struct {
    logic [1:0] target;
    logic [7:0] index;
    integer     landing;
  } landed_t;

  write_t       expected_writes [$];
  logic [63:0]  expected_entries [$];
  logic [255:0] expected_products [$];
  integer       beat_index [0:7];
  integer       beat_length [0:7] = '{256, 256, 64, 64, 128, 256, 128, 1};

  // Events by the edge they land on
  landed_t writes_log [$];
  integer  entry_log [$];
  integer  product_log [$];
  integer  cross_start_log [$];
  integer  fold_start_log [$];
  integer  cross_taken_log [$];
  integer  fold_taken_log [$];

  task automatic clear_logs;
    writes_log.delete();
    entry_log.delete();
    product_log.delete();
    cross_start_log.delete();
    fold_start_log.delete();
    cross_taken_log.delete();
    fold_taken_log.delete();
  endtask

  // Cycle checks
  // same_start asks for both start outputs to equal the taken pulses. w1_needed > 0
  // watches w1_complete against the W1 writes that land from the fold's start on.
  bit     same_start = 1'b0;
  integer w1_needed = 0;
  integer w1_counted = 0;
  integer w1_done_edge = -1;
  integer fold_landing = -1;
  integer cross_owed = -1;
  integer fold_owed = -1;
  logic   cross_start_last = 1'b0;
  logic   fold_start_last = 1'b0;
  logic   cross_taken_last = 1'b0;
  logic   fold_taken_last = 1'b0;
  write_t expected_write;
  landed_t landed;

  always @(posedge clk) begin
    if (reset) begin
      expected_writes.delete();
      expected_entries.delete();
      expected_products.delete();
      for (int user = 0; user < 8; user++)
        beat_index[user] = 0;
      cross_owed = -1;
      fold_owed = -1;
      fold_landing = -1;
      cross_start_last = 1'b0;
      fold_start_last = 1'b0;
      cross_taken_last = 1'b0;
      fold_taken_last = 1'b0;
    end else begin
      // Compare the start outputs with the taken pulses
      if (same_start) begin
        check(cross_start === cross_taken, $sformatf("cross_start %b, cross_taken %b", cross_start, cross_taken));
        check(fold_start === fold_taken, $sformatf("fold_start %b, fold_taken %b", fold_start, fold_taken));
      end
      check(!(cross_start && cross_start_last), "cross_start high for two cycles");
      check(!(fold_start && fold_start_last), "fold_start high for two cycles");
      check(!(cross_start && fold_start), "cross_start and fold_start together");
      if (cross_taken && !cross_taken_last) begin
        cross_taken_log.push_back(edge_number);
        cross_owed = edge_number;
      end
      if (fold_taken && !fold_taken_last) begin
        fold_taken_log.push_back(edge_number);
        fold_owed = edge_number;
      end
      if (cross_start && !cross_start_last) begin
        cross_start_log.push_back(edge_number);
        check(cross_owed >= 0, "cross_start without a cross_taken pulse");
        cross_owed = -1;
      end
      if (fold_start && !fold_start_last) begin
        fold_start_log.push_back(edge_number);
        check(fold_owed >= 0, "fold_start without a fold_taken pulse");
        fold_owed = -1;
        fold_landing = edge_number;
        w1_counted = 0;
        w1_done_edge = -1;
      end
      if (cross_owed >= 0 && edge_number - cross_owed > MAX_START_DELAY) begin
        check(1'b0, $sformatf("no cross_start within %0d cycles of cross_taken", MAX_START_DELAY));
        cross_owed = -1;
      end
      if (fold_owed >= 0 && edge_number - fold_owed > MAX_START_DELAY) begin
        check(1'b0, $sformatf("no fold_start within %0d cycles of fold_taken", MAX_START_DELAY));
        fold_owed = -1;
      end
      cross_start_last = cross_start;
      fold_start_last = fold_start;
      cross_taken_last = cross_taken;
      fold_taken_last = fold_taken;

      // Check the completion flags of a running fold
      if (fold_busy) begin
        check(!e_complete, "e_complete high with fewer than 128 E elements");
        if (w1_needed > 0) begin
          if (w1_counted < w1_needed)
            check(!w1_complete, $sformatf("w1_complete high after %0d W1 writes of the pass", w1_counted));
          else if (edge_number >= w1_done_edge + 2)
            check(w1_complete, $sformatf("w1_complete low %0d cycles after the W1 write that completed W1",
                                         edge_number - w1_done_edge));
        end
      end
      check(!stream_error, "stream_error set");

      // Compare writes, entries and products with the taken beats
      if (write_valid)
        check(expected_writes.size() > 0, "write_valid with no beat to write");
      if (write_valid && write_ready && expected_writes.size() > 0) begin
        expected_write = expected_writes.pop_front();
        check(write_target === expected_write.target && write_index === expected_write.index,
              $sformatf("write to target %0d index %0d, expected target %0d index %0d",
                        write_target, write_index, expected_write.target, expected_write.index));
        check(write_data === expected_write.data, $sformatf("write data of target %0d index %0d", write_target, write_index));
        landed.target = write_target;
        landed.index = write_index;
        landed.landing = edge_number;
        writes_log.push_back(landed);
        if (write_target == TARGET_Z1 && fold_landing >= 0 && edge_number >= fold_landing) begin
          w1_counted = w1_counted + 1;
          if (w1_counted == w1_needed)
            w1_done_edge = edge_number;
        end
      end
      if (entry_write_valid) begin
        check(expected_entries.size() > 0, "entry_write_valid with no entry to write");
        if (expected_entries.size() > 0)
          check(entry_write_data === expected_entries.pop_front(), "entry write data");
        entry_log.push_back(edge_number);
      end
      if (product_valid)
        check(expected_products.size() > 0, "product_valid with no W2 or T beat");
      if (product_valid && product_ready && expected_products.size() > 0) begin
        check(product_b === expected_products.pop_front(), "product_b");
        product_log.push_back(edge_number);
      end

      // Queue what a taken beat must do
      if (s_axis_tvalid && s_axis_tready) begin
        case (s_axis_tuser)
          USER_Z1, USER_Z2, USER_CONSTANT, USER_E: begin
            expected_write.target = s_axis_tuser == USER_E ? TARGET_E : s_axis_tuser[1:0];
            expected_write.index = beat_index[s_axis_tuser];
            expected_write.data = s_axis_tdata;
            expected_writes.push_back(expected_write);
          end
          USER_ENTRY:
            for (int k = 0; k < 4; k++)
              expected_entries.push_back(s_axis_tdata[64 * k +: 64]);
          USER_W2, USER_T:
            expected_products.push_back(s_axis_tdata);
          default: ;
        endcase
        if (s_axis_tlast || beat_index[s_axis_tuser] == beat_length[s_axis_tuser] - 1)
          beat_index[s_axis_tuser] = 0;
        else
          beat_index[s_axis_tuser] = beat_index[s_axis_tuser] + 1;
      end
    end
  end

  // Stream source
  // Steps run 1 ns after an edge. A beat driven there is taken on a later edge that
  // samples tvalid and tready high.
  integer serial = 0;

  task automatic step;
    @(posedge clk);
    #1;
  endtask

  task automatic wait_edges(input integer count);
    repeat (count)
      step();
  endtask

  function automatic logic [255:0] beat_data(input integer number);
    logic [255:0] data;
    for (int word = 0; word < 8; word++)
      data[32 * word +: 32] = {number[15:0], 4'(word), 12'hA5C};
    return data;
  endfunction

  task automatic put_beat(input logic [2:0] user, input bit last, output integer taken);
    bit fire;
    serial = serial + 1;
    s_axis_tuser = user;
    s_axis_tdata = beat_data(serial);
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    taken = -1;
    for (int guard = 0; guard < BEAT_TIMEOUT && taken < 0; guard++) begin
      @(posedge clk);
      fire = s_axis_tvalid && s_axis_tready;
      #1;
      if (fire)
        taken = edge_number;
    end
    s_axis_tvalid = 1'b0;
    check(taken >= 0, $sformatf("beat of tuser %0d not taken within %0d cycles", user, BEAT_TIMEOUT));
  endtask

  // Send W1 elements first to last, stopping at a beat that is not taken
  task automatic put_w1(input integer first, input integer last);
    integer taken;
    for (int element = first; element <= last; element++) begin
      put_beat(USER_Z1, element == 255, taken);
      if (taken < 0)
        return;
    end
  endtask

  task automatic wait_writes_done;
    for (int guard = 0; guard < BEAT_TIMEOUT && expected_writes.size() > 0; guard++)
      step();
    check(expected_writes.size() == 0, $sformatf("%0d beats still unwritten", expected_writes.size()));
  endtask

  task automatic end_fold;
    fold_end = 1'b1;
    step();
    fold_end = 1'b0;
    wait_edges(2);
  endtask

  // Reset the queue and the models
  task automatic reset_core;
    reset = 1'b1;
    entry_open = 1'b1;
    write_stall = 1'b0;
    product_stall = 1'b0;
    same_start = 1'b0;
    w1_needed = 0;
    walk_cycles = 12;
    wait_edges(3);
    reset = 1'b0;
    wait_edges(2);
  endtask

  task automatic begin_case(input string title);
    $display("%s", title);
    reset_core();
    clear_logs();
  endtask

  // Name an edge relative to the start write
  function automatic string at(input integer number);
    integer offset = number - start_edge;
    if (number < 0)
      return "none";
    if (offset == 0)
      return "a";
    return $sformatf("a%s%0d", offset > 0 ? "+" : "-", offset > 0 ? offset : -offset);
  endfunction

  function automatic integer first_write(input logic [1:0] target);
    foreach (writes_log[position])
      if (writes_log[position].target == target)
        return writes_log[position].landing;
    return -1;
  endfunction

  function automatic integer count_writes(input logic [1:0] target);
    integer count = 0;
    foreach (writes_log[position])
      if (writes_log[position].target == target)
        count = count + 1;
    return count;
  endfunction

  // Check one start pulse that lands together with its taken pulse, two cycles after a
  task automatic start_on_time(input integer taken_log [$], input integer start_log [$], input string name, output bit found);
    found = 1'b0;
    check(taken_log.size() == 1 && start_log.size() == 1,
          $sformatf("%0d %s_taken and %0d %s_start pulses, expected one each", taken_log.size(), name, start_log.size(), name));
    if (taken_log.size() != 1 || start_log.size() != 1)
      return;
    check(taken_log[0] == start_edge + 2, $sformatf("%s_taken landed on edge %s", name, at(taken_log[0])));
    check(start_log[0] == taken_log[0], $sformatf("%s_start landed on edge %s, %s_taken on %s",
                                                   name, at(start_log[0]), name, at(taken_log[0])));
    found = 1'b1;
  endtask

  // Case 1
  task automatic cross_beat_after;
    bit found;
    integer taken;
    integer fall = -1;
    integer written;
    begin_case("case 1: cross-term start, Z1 beat taken on edge a+1");
    same_start = 1'b1;
    order_start(CROSS);
    step();
    put_beat(USER_Z1, 1'b0, taken);
    check(taken == start_edge + 1, $sformatf("Z1 beat taken on edge %s, expected a+1", at(taken)));

    // Hold the beat through the start pulse and the walk
    for (int guard = 0; guard < walk_cycles + 2 * MAX_START_DELAY && fall < 0; guard++) begin
      @(posedge clk);
      if (edge_number == start_edge + 2 || cross_busy)
        check(!write_valid, $sformatf("Z1 beat taken on edge a+1 offered on edge %s, cross_busy %b",
                                      at(edge_number), cross_busy));
      else
        fall = edge_number;
      #1;
    end
    check(fall > start_edge + 2, "cross_busy never fell");
    wait_edges(WRITE_DELAY + 1);

    start_on_time(cross_taken_log, cross_start_log, "cross", found);
    if (found) begin
      written = first_write(TARGET_Z1);
      check(count_writes(TARGET_Z1) == 1, $sformatf("%0d Z1 writes, expected one", count_writes(TARGET_Z1)));
      check(written >= fall && written <= fall + WRITE_DELAY,
            $sformatf("Z1 written on edge %s, cross_busy seen low from edge %s", at(written), at(fall)));
      $display("  cross_start with cross_taken on edge a+2, walk over from edge %s, Z1 written on edge %s",
               at(fall), at(written));
    end
  endtask

  // Case 2
  task automatic fold_beat_after;
    bit found;
    integer taken;
    integer written;
    begin_case("case 2: fold start, W1[0] taken on edge a+1 and W1[1] to W1[255] behind it");
    same_start = 1'b1;
    w1_needed = 256;
    write_stall = 1'b1;
    order_start(FOLD);
    step();
    put_beat(USER_Z1, 1'b0, taken);
    check(taken == start_edge + 1, $sformatf("W1[0] taken on edge %s, expected a+1", at(taken)));
    if (taken >= 0)
      put_w1(1, 255);
    wait_writes_done();
    write_stall = 1'b0;
    wait_edges(3);
    check(w1_complete, "w1_complete low after 256 W1 writes");

    // Issue two products once W1 is complete
    product_stall = 1'b1;
    put_beat(USER_W2, 1'b0, taken);
    put_beat(USER_W2, 1'b0, taken);
    for (int guard = 0; guard < BEAT_TIMEOUT && expected_products.size() > 0; guard++)
      step();
    check(product_log.size() == 2, $sformatf("%0d products issued, expected two", product_log.size()));
    product_stall = 1'b0;
    end_fold();

    start_on_time(fold_taken_log, fold_start_log, "fold", found);
    if (found) begin
      written = first_write(TARGET_Z1);
      check(written > fold_start_log[0], $sformatf("W1[0] written on edge %s, before fold_busy rose on %s",
                                                   at(written), at(fold_start_log[0])));
      check(count_writes(TARGET_Z1) == 256, $sformatf("%0d W1 writes, expected 256", count_writes(TARGET_Z1)));
      $display("  fold_start with fold_taken on edge a+2, W1[0] written on edge %s, w1_complete after the 256th write on edge %s",
               at(written), at(w1_done_edge));
    end
  endtask

  // Case 3, after case 2 without a reset
  task automatic fold_beat_before;
    integer taken;
    integer written;
    integer landing;
    $display("case 3: fold start, Z1 beat taken on edge a, then 256 W1 beats");

    // Start from the W1 count of case 2's fold, unless that fold left beats queued
    if (expected_writes.size() > 0 || expected_products.size() > 0) begin
      $display("  beats of case 2 still queued, reset first");
      reset_core();
    end

    // Load Z2[0] first. s_axis_tready is predicted from the last beat on the port, and the
    // W2 beats of case 2 now have a closed destination, which would cost the Z1 beat a cycle.
    put_beat(USER_Z2, 1'b0, taken);
    wait_writes_done();
    clear_logs();
    w1_needed = 256;
    order_start(FOLD);
    put_beat(USER_Z1, 1'b0, taken);
    check(taken == start_edge, $sformatf("Z1 beat taken on edge %s, expected a", at(taken)));
    if (taken >= 0)
      put_w1(1, 255);
    wait_writes_done();
    wait_edges(3);
    check(!w1_complete, "w1_complete high after 255 W1 beats of the pass");
    put_w1(0, 0);
    wait_writes_done();
    wait_edges(3);
    check(w1_complete, "w1_complete low after 256 W1 beats of the pass");
    end_fold();

    check(fold_taken_log.size() == 1 && fold_start_log.size() == 1,
          $sformatf("%0d fold_taken and %0d fold_start pulses", fold_taken_log.size(), fold_start_log.size()));
    check(writes_log.size() > 0, "no write");
    if (fold_start_log.size() == 1 && writes_log.size() > 0) begin
      landing = fold_start_log[0];
      written = writes_log[0].landing;
      check(written < landing, $sformatf("Z1 beat written on edge %s, fold_start landed on %s",
                                         at(written), at(landing)));
      $display("  Z1 written on edge %s, fold_start landed on edge %s (fold_taken on a+2), then 256 W1 beats",
               at(written), at(landing));
    end
  endtask

  // Case 4
  task automatic cross_entry_before;
    integer taken;
    integer entry_taken;
    integer written;
    integer landing;
    integer taken_landing;
    begin_case("case 4: cross-term start, entry chunk beat taken on edge a-2 and Z1 beat on edge a");
    put_beat(USER_ENTRY, 1'b1, taken);
    entry_taken = taken;

    // Offer the Z1 beat at once. The chunk's pacing holds s_axis_tready low on the edge
    // after an entry beat, so the entry beat goes on edge a-2 to let Z1 land on edge a.
    fork
      put_beat(USER_Z1, 1'b0, taken);
      begin
        step();
        order_start(CROSS);
      end
    join
    check(entry_taken == start_edge - 2, $sformatf("entry beat taken on edge %s, expected a-2", at(entry_taken)));
    check(taken == start_edge, $sformatf("Z1 beat taken on edge %s, expected a", at(taken)));
    wait_edges(2 * MAX_START_DELAY + walk_cycles);

    check(entry_log.size() == 4, $sformatf("%0d entry_write_valid cycles, expected four", entry_log.size()));
    check(count_writes(TARGET_Z1) == 1, $sformatf("%0d Z1 writes, expected one", count_writes(TARGET_Z1)));
    check(cross_taken_log.size() == 1 && cross_start_log.size() == 1,
          $sformatf("%0d cross_taken and %0d cross_start pulses", cross_taken_log.size(), cross_start_log.size()));
    if (entry_log.size() == 4 && count_writes(TARGET_Z1) == 1 && cross_start_log.size() == 1 && cross_taken_log.size() == 1) begin
      landing = cross_start_log[0];
      taken_landing = cross_taken_log[0];
      written = first_write(TARGET_Z1);
      check(landing > taken_landing, "cross_start not held back");
      check(landing - taken_landing <= MAX_START_DELAY,
            $sformatf("cross_start %0d cycles after cross_taken", landing - taken_landing));
      check(entry_log[3] < landing, $sformatf("last entry written on edge %s, cross_start landed on %s",
                                               at(entry_log[3]), at(landing)));
      check(written < landing, $sformatf("Z1 written on edge %s, cross_start landed on %s",
                                         at(written), at(landing)));
      $display("  entries written on edges %s to %s, Z1 on %s, cross_start landed on %s, %0d cycles after cross_taken",
               at(entry_log[0]), at(entry_log[3]), at(written),
               at(landing), landing - taken_landing);
    end
  endtask

  // Case 5
  task automatic cross_closed_head;
    bit found;
    integer taken;
    integer fall;
    integer written;
    begin_case("case 5: cross-term start with an E beat at the head and a Z1 beat behind it");
    same_start = 1'b1;
    put_beat(USER_E, 1'b0, taken);
    put_beat(USER_Z1, 1'b0, taken);
    wait_edges(2);
    order_start(CROSS);

    // Keep both beats queued through the walk and after it
    for (int guard = 0; guard < walk_cycles + 12; guard++) begin
      @(posedge clk);
      check(!write_valid, $sformatf("write on edge %s with E at the head outside a fold", at(edge_number)));
      #1;
    end
    start_on_time(cross_taken_log, cross_start_log, "cross", found);
    check(writes_log.size() == 0, "a beat written before the fold");
    $display("  cross_start with cross_taken on edge a+2, nothing written during the walk or after it");

    // Drain the queue in a fold, where the Z1 beat counts as W1[0]
    $display("case 5: fold start with the E beat still at the head");
    clear_logs();
    w1_needed = 256;
    order_start(FOLD);
    wait_edges(3);
    put_w1(1, 255);
    wait_writes_done();
    wait_edges(3);
    check(w1_complete, "w1_complete low after the queued Z1 beat and 255 W1 beats");
    end_fold();
    start_on_time(fold_taken_log, fold_start_log, "fold", found);
    if (found) begin
      written = first_write(TARGET_E);
      check(written > fold_start_log[0], $sformatf("E written on edge %s, fold_start landed on %s",
                                                   at(written), at(fold_start_log[0])));
      check(count_writes(TARGET_E) == 1 && count_writes(TARGET_Z1) == 256,
            $sformatf("%0d E and %0d W1 writes, expected 1 and 256", count_writes(TARGET_E), count_writes(TARGET_Z1)));
      $display("  fold_start with fold_taken on edge a+2, E[0] written on edge %s, then W1[0] to W1[255]",
               at(written));
    end

    // Repeat the cross-term start with a closed entry chunk at the head
    begin_case("case 5: cross-term start with an entry chunk beat at the head, entry_open low, and a Z1 beat behind it");
    same_start = 1'b1;
    entry_open = 1'b0;
    put_beat(USER_ENTRY, 1'b1, taken);
    put_beat(USER_Z1, 1'b0, taken);
    wait_edges(2);
    order_start(CROSS);
    wait_edges(4);
    check(entry_log.size() == 0 && writes_log.size() == 0, "a beat written while entry_open was low");
    entry_open = 1'b1;
    fall = -1;
    for (int guard = 0; guard < walk_cycles + 2 * MAX_START_DELAY && fall < 0; guard++) begin
      @(posedge clk);
      if (cross_busy)
        check(!write_valid, $sformatf("Z1 beat queued before the start written on edge %s during the walk",
                                      at(edge_number)));
      else
        fall = edge_number;
      #1;
    end
    wait_edges(WRITE_DELAY + 1);
    start_on_time(cross_taken_log, cross_start_log, "cross", found);
    if (found) begin
      written = first_write(TARGET_Z1);
      check(entry_log.size() == 4, $sformatf("%0d entry_write_valid cycles, expected four", entry_log.size()));
      check(written >= fall && written <= fall + WRITE_DELAY,
            $sformatf("Z1 written on edge %s, cross_busy seen low from edge %s", at(written), at(fall)));
      $display("  cross_start with cross_taken on edge a+2, entries written once entry_open rose, Z1 written on edge %s after the walk",
               at(written));
    end
  endtask

  // Case 6
  task automatic empty_queue;
    bit found;
    begin_case("case 6: cross-term start and fold start with nothing queued");
    same_start = 1'b1;
    order_start(CROSS);
    wait_edges(walk_cycles + 6);
    start_on_time(cross_taken_log, cross_start_log, "cross", found);
    order_start(FOLD);
    wait_edges(6);
    end_fold();
    start_on_time(fold_taken_log, fold_start_log, "fold", found);
    check(writes_log.size() == 0 && entry_log.size() == 0 && product_log.size() == 0, "a write with no beat sent");
    $display("  cross_start and fold_start each with its taken pulse on edge a+2");
  endtask

  // Case 7
  task automatic fold_tail_after;
    integer taken;
    integer entry_taken;
    integer written;
    integer landing;
    integer taken_landing;
    begin_case("case 7: fold start, entry chunk beat taken on edge a-1 and W1[0] on edge a+1 behind it");
    w1_needed = 256;
    put_beat(USER_ENTRY, 1'b1, entry_taken);

    // Offer W1[0] at once, which the chunk's pacing takes on edge a+1
    order_start(FOLD);
    put_beat(USER_Z1, 1'b0, taken);
    check(entry_taken == start_edge - 1, $sformatf("entry beat taken on edge %s, expected a-1", at(entry_taken)));
    check(taken == start_edge + 1, $sformatf("W1[0] taken on edge %s, expected a+1", at(taken)));
    if (taken >= 0)
      put_w1(1, 255);
    wait_writes_done();
    wait_edges(3);
    check(w1_complete, "w1_complete low after 256 W1 beats of the pass");
    end_fold();

    check(entry_log.size() == 4, $sformatf("%0d entry_write_valid cycles, expected four", entry_log.size()));
    check(count_writes(TARGET_Z1) == 256, $sformatf("%0d W1 writes, expected 256", count_writes(TARGET_Z1)));
    check(fold_taken_log.size() == 1 && fold_start_log.size() == 1,
          $sformatf("%0d fold_taken and %0d fold_start pulses", fold_taken_log.size(), fold_start_log.size()));
    if (entry_log.size() == 4 && writes_log.size() > 0 && fold_start_log.size() == 1 && fold_taken_log.size() == 1) begin
      landing = fold_start_log[0];
      taken_landing = fold_taken_log[0];
      written = first_write(TARGET_Z1);
      check(landing > taken_landing, "fold_start not held back for the entry beat");
      check(landing - taken_landing <= MAX_START_DELAY,
            $sformatf("fold_start %0d cycles after fold_taken", landing - taken_landing));
      check(entry_log[3] < landing, $sformatf("last entry written on edge %s, fold_start landed on %s",
                                               at(entry_log[3]), at(landing)));
      check(written > landing, $sformatf("W1[0] written on edge %s, fold_start landed on %s", at(written), at(landing)));
      $display("  entries written on edges %s to %s, fold_start landed on %s, W1[0] written on %s",
               at(entry_log[0]), at(entry_log[3]), at(landing), at(written));
    end
  endtask

  initial begin
    wait_edges(2);
    cross_beat_after();
    fold_beat_after();
    fold_beat_before();
    cross_entry_before();
    cross_closed_head();
    empty_queue();
    fold_tail_after();
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(2_000_000);
    $display("time-out");
    $display("%0d checks, %0d errors", checks, errors + 1);
    $display("FAIL");
    $finish;
  end

endmodule
