// Wolin-FAU folding accumulator slice

module wolin_fau #(
  parameter LANES = 2
) (
  input  wire         clk,
  input  wire         lite_clk,
  input  wire         rst_n,
  input  wire         lite_rst_n,
  input  wire         test_mode,
  input  wire         scan_en,
  // Left open until the scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [15:0]  scan_out,
  output wire         irq,

  input  wire [255:0] s_axis_tdata,
  input  wire [2:0]   s_axis_tuser,
  input  wire         s_axis_tlast,
  input  wire         s_axis_tvalid,
  output wire         s_axis_tready,

  output wire [255:0] m_axis_tdata,
  output wire [2:0]   m_axis_tuser,
  output wire         m_axis_tlast,
  output wire         m_axis_tvalid,
  input  wire         m_axis_tready,

  output wire [255:0] commit_scalar,
  output wire [31:0]  commit_index,
  output wire         commit_valid,
  input  wire         commit_ready,

  input  wire [11:0]  s_axil_awaddr,
  input  wire         s_axil_awvalid,
  output wire         s_axil_awready,
  input  wire [31:0]  s_axil_wdata,
  input  wire [3:0]   s_axil_wstrb,
  input  wire         s_axil_wvalid,
  output wire         s_axil_wready,
  output wire [1:0]   s_axil_bresp,
  output wire         s_axil_bvalid,
  input  wire         s_axil_bready,
  input  wire [11:0]  s_axil_araddr,
  input  wire         s_axil_arvalid,
  output wire         s_axil_arready,
  output wire [31:0]  s_axil_rdata,
  output wire [1:0]   s_axil_rresp,
  output wire         s_axil_rvalid,
  input  wire         s_axil_rready
);

  localparam TAG_WIDTH = 11;

  // Scan chains are stitched after placement
  assign scan_out = 16'd0;

  // Clocks and resets
  wire core_reset_sync;
  wire lite_clock;
  wire lite_reset;

  reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset_out  (core_reset_sync)
  );

  // Distribute the core reset from registers. core_reset_state drives the state of the
  // core; the two copies gate the handshake outputs on the west and east edges, so that
  // the gate is a short path from a register placed beside its ports. All three load on
  // the same edge, so the outputs are gated exactly while the state is in reset.
  reg core_reset_state;
  reg core_reset_west;
  reg core_reset_east;

  always @(posedge clk) begin
    core_reset_state <= core_reset_sync;
    core_reset_west <= core_reset_sync;
    core_reset_east <= core_reset_sync;
  end

  clock_mux u_lite_clock_mux (
    .clk_functional (lite_clk),
    .clk_test       (clk),
    .select_test    (test_mode),
    .clk_out        (lite_clock)
  );

  reset_sync u_lite_reset_sync (
    .clk        (lite_clock),
    .reset_n_in (lite_rst_n),
    .reset_out  (lite_reset)
  );

  // Control registers
  wire         start_cross;
  wire         start_fold;
  wire         start_requested;
  wire         cross_taken;
  wire         fold_taken;
  wire [255:0] r_value;
  wire [255:0] u1_value;
  wire [31:0]  row_base;
  wire         cross_busy;
  wire         walk_done;

  // The cross-term pass reads Z1, Z2 and the constant table only until its walk is done
  wire         vectors_in_use = cross_busy & ~walk_done;
  wire         fold_busy;
  wire         cross_done;
  wire         fold_done;
  wire         stream_error;
  wire [255:0] u_prime;
  wire [1:0]   entry_full;
  wire         w1_complete;
  wire         e_complete;

  control_regs #(
    .LANES (LANES)
  ) u_control (
    .lite_clk       (lite_clock),
    .lite_reset     (lite_reset),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .clk            (clk),
    .core_reset     (core_reset_state),
    .start_cross    (cross_taken),
    .start_fold     (fold_taken),
    .start_requested (start_requested),
    .r_value        (r_value),
    .u1_value       (u1_value),
    .row_base       (row_base),
    .cross_busy     (cross_busy),
    .fold_busy      (fold_busy),
    .status_flags   ({e_complete, w1_complete, entry_full}),
    .cross_done     (cross_done),
    .fold_done      (fold_done),
    .stream_error   (stream_error),
    .u_prime        (u_prime)
  );

  // Memories
  wire [3:0]    z1_chip_enable;
  wire [3:0]    z1_write_enable;
  wire [23:0]   z1_address;
  wire [1023:0] z1_read_data;
  wire [3:0]    z2_chip_enable;
  wire [3:0]    z2_write_enable;
  wire [23:0]   z2_address;
  wire [1023:0] z2_read_data;
  wire [1:0]    e_chip_enable;
  wire [1:0]    e_write_enable;
  wire [11:0]   e_address;
  wire [255:0]  e_write_data;
  wire [511:0]  e_read_data;
  wire          constant_chip_enable;
  wire          constant_write_enable;
  wire [5:0]    constant_address;
  wire [255:0]  constant_read_data;
  wire [255:0]  bank_write_data;
  wire [1:0]    buffer_chip_enable;
  wire [1:0]    buffer_write_enable;
  wire [7:0]    buffer0_address;
  wire [7:0]    buffer1_address;
  wire [63:0]   buffer_write_data;
  wire [63:0]   buffer0_read_data;
  wire [63:0]   buffer1_read_data;

  sram_64x256 u_z1_bank0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (z1_chip_enable[0]),
    .write_enable (z1_write_enable[0]),
    .address      (z1_address[5:0]),
    .write_data   (bank_write_data),
    .read_data    (z1_read_data[255:0])
  );

  sram_64x256 u_z1_bank1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (z1_chip_enable[1]),
    .write_enable (z1_write_enable[1]),
    .address      (z1_address[11:6]),
    .write_data   (bank_write_data),
    .read_data    (z1_read_data[511:256])
  );

  sram_64x256 u_z1_bank2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (z1_chip_enable[2]),
    .write_enable (z1_write_enable[2]),
    .address      (z1_address[17:12]),
    .write_data   (bank_write_data),
    .read_data    (z1_read_data[767:512])
  );

  sram_64x256 u_z1_bank3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (z1_chip_enable[3]),
    .write_enable (z1_write_enable[3]),
    .address      (z1_address[23:18]),
    .write_data   (bank_write_data),
    .read_data    (z1_read_data[1023:768])
  );

  sram_64x256 u_z2_bank0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (z2_chip_enable[0]),
    .write_enable (z2_write_enable[0]),
    .address      (z2_address[5:0]),
    .write_data   (bank_write_data),
    .read_data    (z2_read_data[255:0])
  );

  sram_64x256 u_z2_bank1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (z2_chip_enable[1]),
    .write_enable (z2_write_enable[1]),
    .address      (z2_address[11:6]),
    .write_data   (bank_write_data),
    .read_data    (z2_read_data[511:256])
  );

  sram_64x256 u_z2_bank2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (z2_chip_enable[2]),
    .write_enable (z2_write_enable[2]),
    .address      (z2_address[17:12]),
    .write_data   (bank_write_data),
    .read_data    (z2_read_data[767:512])
  );

  sram_64x256 u_z2_bank3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (z2_chip_enable[3]),
    .write_enable (z2_write_enable[3]),
    .address      (z2_address[23:18]),
    .write_data   (bank_write_data),
    .read_data    (z2_read_data[1023:768])
  );

  sram_64x256 u_e_bank0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (e_chip_enable[0]),
    .write_enable (e_write_enable[0]),
    .address      (e_address[5:0]),
    .write_data   (e_write_data),
    .read_data    (e_read_data[255:0])
  );

  sram_64x256 u_e_bank1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (e_chip_enable[1]),
    .write_enable (e_write_enable[1]),
    .address      (e_address[11:6]),
    .write_data   (e_write_data),
    .read_data    (e_read_data[511:256])
  );

  sram_64x256 u_constant_table (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (constant_chip_enable),
    .write_enable (constant_write_enable),
    .address      (constant_address),
    .write_data   (bank_write_data),
    .read_data    (constant_read_data)
  );

  sram_256x64 u_entry_buffer0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (buffer_chip_enable[0]),
    .write_enable (buffer_write_enable[0]),
    .address      (buffer0_address),
    .write_data   (buffer_write_data),
    .read_data    (buffer0_read_data)
  );

  sram_256x64 u_entry_buffer1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (buffer_chip_enable[1]),
    .write_enable (buffer_write_enable[1]),
    .address      (buffer1_address),
    .write_data   (buffer_write_data),
    .read_data    (buffer1_read_data)
  );

  // Input stream
  wire                 stream_write_valid;
  wire                 stream_write_ready;
  wire [1:0]           stream_write_target;
  wire [7:0]           stream_write_index;
  wire [255:0]         stream_write_data;
  wire                 entry_open;
  wire                 entry_write_valid;
  wire [7:0]           entry_write_address;
  wire [63:0]          entry_write_data;
  wire                 chunk_done;
  wire [8:0]           chunk_entries;
  wire                 fold_request_valid;
  wire                 fold_request_ready;
  wire [255:0]         fold_request_b;
  wire [TAG_WIDTH-1:0] fold_request_tag;

  stream_in #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_stream_in (
    .clk                 (clk),
    .reset               (core_reset_state),
    .port_reset          (core_reset_west),
    .scan_en             (scan_en),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tuser        (s_axis_tuser),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .cross_busy          (vectors_in_use),
    .fold_busy           (fold_busy),
    .start_requested     (start_requested),
    .cross_taken         (cross_taken),
    .fold_taken          (fold_taken),
    .cross_start         (start_cross),
    .fold_start          (start_fold),
    .write_valid         (stream_write_valid),
    .write_ready         (stream_write_ready),
    .write_target        (stream_write_target),
    .write_index         (stream_write_index),
    .write_data          (stream_write_data),
    .entry_open          (entry_open),
    .entry_write_valid   (entry_write_valid),
    .entry_write_address (entry_write_address),
    .entry_write_data    (entry_write_data),
    .chunk_done          (chunk_done),
    .chunk_entries       (chunk_entries),
    .product_valid       (fold_request_valid),
    .product_ready       (fold_request_ready),
    .product_b           (fold_request_b),
    .product_tag         (fold_request_tag),
    .w1_complete         (w1_complete),
    .e_complete          (e_complete),
    .stream_error        (stream_error)
  );

  // Walker
  wire                 fetch_valid;
  wire [7:0]           fetch_column;
  wire [5:0]           fetch_tag;
  wire                 fetch_coefficient;
  wire [255:0]         z1_data;
  wire [255:0]         z2_data;
  wire [255:0]         coefficient_data;
  wire                 walker_valid;
  wire                 walker_ready;
  wire [255:0]         walker_a;
  wire [255:0]         walker_b;
  wire [TAG_WIDTH-1:0] walker_tag;
  wire                 unit_valid;
  wire                 unit_ready;
  wire [255:0]         unit_data;
  wire [3:0]           unit_target;
  wire [1:0]           slot_free;
  wire                 slot_allocate;
  wire                 row_slot;
  wire                 row_end;
  wire                 row_end_slot;

  sparse_walker #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_walker (
    .clk                 (clk),
    .reset               (core_reset_state),
    .start               (start_cross),
    .entry_write_valid   (entry_write_valid),
    .entry_write_address (entry_write_address),
    .entry_write_data    (entry_write_data),
    .chunk_done          (chunk_done),
    .chunk_entries       (chunk_entries),
    .entry_open          (entry_open),
    .entry_full          (entry_full),
    .buffer_chip_enable  (buffer_chip_enable),
    .buffer_write_enable (buffer_write_enable),
    .buffer0_address     (buffer0_address),
    .buffer1_address     (buffer1_address),
    .buffer_write_data   (buffer_write_data),
    .buffer0_read_data   (buffer0_read_data),
    .buffer1_read_data   (buffer1_read_data),
    .fetch_valid         (fetch_valid),
    .fetch_column        (fetch_column),
    .fetch_tag           (fetch_tag),
    .fetch_coefficient   (fetch_coefficient),
    .z1_data             (z1_data),
    .z2_data             (z2_data),
    .coefficient_data    (coefficient_data),
    .product_valid       (walker_valid),
    .product_ready       (walker_ready),
    .product_a           (walker_a),
    .product_b           (walker_b),
    .product_tag         (walker_tag),
    .unit_valid          (unit_valid),
    .unit_ready          (unit_ready),
    .unit_data           (unit_data),
    .unit_target         (unit_target),
    .slot_free           (slot_free),
    .slot_allocate       (slot_allocate),
    .row_slot            (row_slot),
    .row_end             (row_end),
    .row_end_slot        (row_end_slot),
    .walk_done           (walk_done)
  );

  // Bank arbiter
  wire         fold_read_valid;
  wire         fold_read_e;
  wire [7:0]   fold_read_index;
  wire         fold_write_valid;
  wire [6:0]   fold_write_index;
  wire [255:0] fold_write_data;

  bank_arbiter u_arbiter (
    .clk                   (clk),
    .reset                 (core_reset_state),
    .scan_en               (scan_en),
    .write_valid           (stream_write_valid),
    .write_ready           (stream_write_ready),
    .write_target          (stream_write_target),
    .write_index           (stream_write_index),
    .write_data            (stream_write_data),
    .fetch_valid           (fetch_valid),
    .fetch_column          (fetch_column),
    .fetch_tag             (fetch_tag),
    .fetch_coefficient     (fetch_coefficient),
    .fold_read_valid       (fold_read_valid),
    .fold_read_e           (fold_read_e),
    .fold_read_index       (fold_read_index),
    .fold_write_valid      (fold_write_valid),
    .fold_write_index      (fold_write_index),
    .fold_write_data       (fold_write_data),
    .z1_data               (z1_data),
    .z2_data               (z2_data),
    .coefficient_data      (coefficient_data),
    .z1_chip_enable        (z1_chip_enable),
    .z1_write_enable       (z1_write_enable),
    .z1_address            (z1_address),
    .z1_read_data          (z1_read_data),
    .z2_chip_enable        (z2_chip_enable),
    .z2_write_enable       (z2_write_enable),
    .z2_address            (z2_address),
    .z2_read_data          (z2_read_data),
    .e_chip_enable         (e_chip_enable),
    .e_write_enable        (e_write_enable),
    .e_address             (e_address),
    .e_write_data          (e_write_data),
    .e_read_data           (e_read_data),
    .constant_chip_enable  (constant_chip_enable),
    .constant_write_enable (constant_write_enable),
    .constant_address      (constant_address),
    .constant_read_data    (constant_read_data),
    .bank_write_data       (bank_write_data)
  );

  // Dispatch and lanes
  wire                       cross_request_valid;
  wire                       cross_request_ready;
  wire [255:0]               cross_request_a;
  wire [255:0]               cross_request_b;
  wire [TAG_WIDTH-1:0]       cross_request_tag;
  wire                       commit_credit;
  wire [255:0]               fold_r;
  wire [LANES-1:0]           lane_in_valid;
  wire [LANES-1:0]           lane_in_ready;
  wire [255:0]               lane_in_a;
  wire [255:0]               lane_in_b;
  wire [TAG_WIDTH-1:0]       lane_in_tag;
  wire [LANES-1:0]           lane_out_valid;
  wire [LANES-1:0]           lane_out_ready;
  wire [LANES*256-1:0]       lane_out_result;
  wire [LANES*TAG_WIDTH-1:0] lane_out_tag;
  wire [255:0]               result_data;
  wire [TAG_WIDTH-3:0]       result_tag;
  wire                       accumulate_valid;
  wire                       accumulate_ready;
  wire                       cross_result_valid;
  wire                       cross_result_ready;
  wire                       commit_in_valid;
  wire                       commit_in_ready;
  wire                       fold_result_valid;
  wire                       fold_result_ready;
  wire                       commit_slot_freed;

  product_dispatch #(
    .LANES     (LANES),
    .TAG_WIDTH (TAG_WIDTH)
  ) u_dispatch (
    .clk                (clk),
    .reset              (core_reset_state),
    .scan_en            (scan_en),
    .walker_valid       (walker_valid),
    .walker_ready       (walker_ready),
    .walker_a           (walker_a),
    .walker_b           (walker_b),
    .walker_tag         (walker_tag),
    .cross_valid        (cross_request_valid),
    .cross_ready        (cross_request_ready),
    .cross_a            (cross_request_a),
    .cross_b            (cross_request_b),
    .cross_tag          (cross_request_tag),
    .commit_credit      (commit_credit),
    .fold_valid         (fold_request_valid),
    .fold_ready         (fold_request_ready),
    .fold_a             (fold_r),
    .fold_b             (fold_request_b),
    .fold_tag           (fold_request_tag),
    .lane_in_valid      (lane_in_valid),
    .lane_in_ready      (lane_in_ready),
    .lane_in_a          (lane_in_a),
    .lane_in_b          (lane_in_b),
    .lane_in_tag        (lane_in_tag),
    .lane_out_valid     (lane_out_valid),
    .lane_out_ready     (lane_out_ready),
    .lane_out_result    (lane_out_result),
    .lane_out_tag       (lane_out_tag),
    .result_data        (result_data),
    .result_tag         (result_tag),
    .accumulate_valid   (accumulate_valid),
    .accumulate_ready   (accumulate_ready),
    .cross_result_valid (cross_result_valid),
    .cross_result_ready (cross_result_ready),
    .commit_valid       (commit_in_valid),
    .commit_ready       (commit_in_ready),
    .fold_result_valid  (fold_result_valid),
    .fold_result_ready  (fold_result_ready),
    .commit_slot_freed  (commit_slot_freed)
  );

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane
      montgomery_lane #(
        .TAG_WIDTH (TAG_WIDTH)
      ) u_lane (
        .clk        (clk),
        .reset      (core_reset_state),
        .scan_en    (scan_en),
        .in_valid   (lane_in_valid[lane]),
        .in_ready   (lane_in_ready[lane]),
        .in_a       (lane_in_a),
        .in_b       (lane_in_b),
        .in_tag     (lane_in_tag),
        .out_valid  (lane_out_valid[lane]),
        .out_ready  (lane_out_ready[lane]),
        .out_result (lane_out_result[lane*256 +: 256]),
        .out_tag    (lane_out_tag[lane*TAG_WIDTH +: TAG_WIDTH])
      );
    end
  endgenerate

  // Row sums
  wire [1:0]   slot_done;
  wire         read_slot;
  wire [255:0] sum_az1;
  wire [255:0] sum_az2;
  wire [255:0] sum_bz1;
  wire [255:0] sum_bz2;
  wire [255:0] sum_cz1;
  wire [255:0] sum_cz2;
  wire         slot_release;
  wire         release_slot;

  row_accumulator u_accumulator (
    .clk            (clk),
    .reset          (core_reset_state),
    .scan_en        (scan_en),
    .slot_allocate  (slot_allocate),
    .allocate_slot  (row_slot),
    .slot_free      (slot_free),
    .row_end        (row_end),
    .row_end_slot   (row_end_slot),
    .product_issued (walker_valid & walker_ready),
    .product_slot   (walker_tag[3]),
    .result_valid   (accumulate_valid),
    .result_ready   (accumulate_ready),
    .result_data    (result_data),
    .result_target  (result_tag[3:0]),
    .unit_valid     (unit_valid),
    .unit_ready     (unit_ready),
    .unit_data      (unit_data),
    .unit_target    (unit_target),
    .slot_done      (slot_done),
    .read_slot      (read_slot),
    .sum_az1        (sum_az1),
    .sum_az2        (sum_az2),
    .sum_bz1        (sum_bz1),
    .sum_bz2        (sum_bz2),
    .sum_cz1        (sum_cz1),
    .sum_cz2        (sum_cz2),
    .slot_release   (slot_release),
    .release_slot   (release_slot)
  );

  // Cross-term
  wire         t_valid;
  wire         t_ready;
  wire [255:0] t_data;
  wire         t_last;
  wire         t_last_sent;
  wire         commit_last_sent;

  cross_term #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_cross_term (
    .clk              (clk),
    .reset            (core_reset_state),
    .scan_en          (scan_en),
    .start            (start_cross),
    .start_taken      (cross_taken),
    .u1_value         (u1_value),
    .busy             (cross_busy),
    .done             (cross_done),
    .slot_done        (slot_done),
    .read_slot        (read_slot),
    .sum_az1          (sum_az1),
    .sum_az2          (sum_az2),
    .sum_bz1          (sum_bz1),
    .sum_bz2          (sum_bz2),
    .sum_cz1          (sum_cz1),
    .sum_cz2          (sum_cz2),
    .slot_release     (slot_release),
    .release_slot     (release_slot),
    .request_valid    (cross_request_valid),
    .request_ready    (cross_request_ready),
    .request_a        (cross_request_a),
    .request_b        (cross_request_b),
    .request_tag      (cross_request_tag),
    .commit_credit    (commit_credit),
    .result_valid     (cross_result_valid),
    .result_ready     (cross_result_ready),
    .result_data      (result_data),
    .result_context   (result_tag[1]),
    .result_subtract  (result_tag[0]),
    .t_valid          (t_valid),
    .t_ready          (t_ready),
    .t_data           (t_data),
    .t_last           (t_last),
    .t_last_sent      (t_last_sent),
    .commit_last_sent (commit_last_sent)
  );

  // Fold
  wire [1:0]   out_free;
  wire         fold_push_valid;
  wire [255:0] fold_push_data;
  wire [2:0]   fold_push_kind;
  wire         fold_push_last;
  wire         u_prime_sent;

  fold_unit u_fold (
    .clk          (clk),
    .reset        (core_reset_state),
    .scan_en      (scan_en),
    .start        (start_fold),
    .start_taken  (fold_taken),
    .r_value      (r_value),
    .u1_value     (u1_value),
    .busy         (fold_busy),
    .done         (fold_done),
    .u_prime      (u_prime),
    .r            (fold_r),
    .result_valid (fold_result_valid),
    .result_ready (fold_result_ready),
    .result_data  (result_data),
    .result_e     (result_tag[8]),
    .result_index (result_tag[7:0]),
    .read_valid   (fold_read_valid),
    .read_e       (fold_read_e),
    .read_index   (fold_read_index),
    .write_valid  (fold_write_valid),
    .write_index  (fold_write_index),
    .write_data   (fold_write_data),
    .z1_data      (z1_data),
    .e_data       (z2_data),
    .out_free     (out_free),
    .push_valid   (fold_push_valid),
    .push_data    (fold_push_data),
    .push_kind    (fold_push_kind),
    .push_last    (fold_push_last),
    .u_prime_sent (u_prime_sent)
  );

  // Output stream and commit port
  stream_out u_stream_out (
    .clk           (clk),
    .reset         (core_reset_state),
    .port_reset    (core_reset_east),
    .scan_en       (scan_en),
    .t_valid       (t_valid),
    .t_ready       (t_ready),
    .t_data        (t_data),
    .t_last        (t_last),
    .fold_valid    (fold_push_valid),
    .fold_data     (fold_push_data),
    .fold_kind     (fold_push_kind),
    .fold_last     (fold_push_last),
    .free_count    (out_free),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .t_last_sent   (t_last_sent),
    .u_prime_sent  (u_prime_sent)
  );

  commit_port u_commit (
    .clk           (clk),
    .reset         (core_reset_state),
    .port_reset    (core_reset_east),
    .scan_en       (scan_en),
    .start         (start_cross),
    .start_taken   (cross_taken),
    .row_base      (row_base),
    .in_valid      (commit_in_valid),
    .in_ready      (commit_in_ready),
    .in_data       (result_data),
    .commit_scalar (commit_scalar),
    .commit_index  (commit_index),
    .commit_valid  (commit_valid),
    .commit_ready  (commit_ready),
    .slot_freed    (commit_slot_freed),
    .last_sent     (commit_last_sent)
  );

endmodule
