// Cross-term unit

module cross_term #(
  parameter TAG_WIDTH = 11
) (
  input  wire                 clk,
  input  wire                 reset,
  input  wire                 scan_en,

  input  wire                 start,
  input  wire                 start_taken,
  input  wire [255:0]         u1_value,
  output reg                  busy,
  output reg                  done,

  input  wire [1:0]           slot_done,
  output wire                 read_slot,
  input  wire [255:0]         sum_az1,
  input  wire [255:0]         sum_az2,
  input  wire [255:0]         sum_bz1,
  input  wire [255:0]         sum_bz2,
  input  wire [255:0]         sum_cz1,
  input  wire [255:0]         sum_cz2,
  output wire                 slot_release,
  output wire                 release_slot,

  output wire                 request_valid,
  input  wire                 request_ready,
  output reg  [255:0]         request_a,
  output reg  [255:0]         request_b,
  output wire [TAG_WIDTH-1:0] request_tag,
  input  wire                 commit_credit,

  input  wire                 result_valid,
  output wire                 result_ready,
  input  wire [255:0]         result_data,
  input  wire                 result_context,
  input  wire                 result_subtract,

  output wire                 t_valid,
  input  wire                 t_ready,
  output wire [255:0]         t_data,
  output wire                 t_last,

  input  wire                 t_last_sent,
  input  wire                 commit_last_sent
);

  localparam [1:0] DEST_CROSS  = 2'd1;
  localparam [1:0] DEST_COMMIT = 2'd2;

  reg [255:0] u1;
  reg [7:0]   take_count;
  reg         take_active;
  reg [1:0]   take_step;
  reg [7:0]   out_count;
  reg [1:0]   context_busy;
  reg [1:0]   returned0;
  reg [1:0]   returned1;
  reg [1:0]   t_sent;
  reg [1:0]   commit_sent;
  reg         t_last_seen;
  reg         commit_last_seen;

  reg         select_valid;
  reg         select_context;
  reg         select_init;
  reg         select_subtract;
  reg [255:0] select_a;
  reg [255:0] select_b;
  reg         stage1_valid;
  reg         stage1_context;
  reg         stage1_init;
  reg         stage2_context;
  reg         stage2_init;

  wire [255:0] context0;
  wire [255:0] context1;
  wire         adder_valid;
  wire [255:0] adder_result;

  // Copy u1 when the core takes the start write. The pass may start up to eight cycles
  // later, by which time a lite reset can have cleared U1.
  wire u1_clock;

  clock_gate u_u1_gate (
    .clk         (clk),
    .enable      (start_taken),
    .test_enable (scan_en),
    .gated_clk   (u1_clock)
  );

  always @(posedge u1_clock)
    u1 <= u1_value;

  // Slot and context follow the row parity
  wire take_context = take_count[0];
  wire out_context = out_count[0];

  // Track the contexts held in the select, stage1 or stage2 registers. The
  // flags are registered because they gate the 256-bit select mux.
  reg [1:0] in_adder;

  wire [1:0] formed;

  assign formed[0] = context_busy[0] & (returned0 == 2'd3) & ~in_adder[0];
  assign formed[1] = context_busy[1] & (returned1 == 2'd3) & ~in_adder[1];

  wire take_start = busy & ~take_active & ~take_count[7] & slot_done[take_context] & ~context_busy[take_context];

  // Adder inputs, lane results ahead of the context start
  wire take_result = result_valid & ~in_adder[result_context];
  wire take_init = take_active & (take_step == 2'd0) & ~take_result & ~in_adder[take_context];

  assign result_ready = ~in_adder[result_context];

  wire select_load = take_result | take_init;
  wire select_load_context = take_result ? result_context : take_context;

  wire select_clock;

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_load),
    .test_enable (scan_en),
    .gated_clk   (select_clock)
  );

  // A context starts at -CZ1, then adds AZ1*BZ2 and AZ2*BZ1 and subtracts u1*CZ2
  always @(posedge select_clock) begin
    if (take_result) begin
      select_a <= result_context ? context1 : context0;
      select_b <= result_data;
      select_subtract <= result_subtract;
      select_context <= result_context;
      select_init <= 1'b0;
    end else begin
      select_a <= 256'd0;
      select_b <= sum_cz1;
      select_subtract <= 1'b1;
      select_context <= take_context;
      select_init <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
      stage1_valid <= 1'b0;
    end else begin
      select_valid <= select_load;
      stage1_valid <= select_valid;
    end
  end

  wire [1:0] select_load_mask = {select_load & select_load_context, select_load & ~select_load_context};
  wire [1:0] select_mask = {select_valid & select_context, select_valid & ~select_context};
  wire [1:0] stage1_mask = {stage1_valid & stage1_context, stage1_valid & ~stage1_context};

  always @(posedge clk) begin
    if (reset)
      in_adder <= 2'b00;
    else
      in_adder <= select_load_mask | select_mask | stage1_mask;
  end

  always @(posedge clk) begin
    stage1_context <= select_context;
    stage1_init <= select_init;
    stage2_context <= stage1_context;
    stage2_init <= stage1_init;
  end

  modular_adder u_adder (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .in_valid    (select_valid),
    .in_subtract (select_subtract),
    .in_a        (select_a),
    .in_b        (select_b),
    .out_valid   (adder_valid),
    .out_result  (adder_result)
  );

  // Context registers
  genvar context_index;
  generate
    for (context_index = 0; context_index < 2; context_index = context_index + 1) begin : gen_context
      reg [255:0] value;
      wire        write = adder_valid & (stage2_context == context_index);
      wire        context_clock;

      clock_gate u_context_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gated_clk   (context_clock)
      );

      always @(posedge context_clock)
        value <= adder_result;
    end
  endgenerate

  assign context0 = gen_context[0].value;
  assign context1 = gen_context[1].value;

  wire [255:0] out_value = out_context ? context1 : context0;

  // Product requests, the commit product of a formed row first
  wire commit_pending = formed[out_context] & ~commit_sent[out_context];
  wire commit_request = commit_pending & commit_credit;
  wire take_request = take_active & (take_step != 2'd0);

  assign request_valid = commit_request | take_request;

  always @* begin
    if (commit_request) begin
      request_a = out_value;
      request_b = 256'd1;
    end else if (take_step == 2'd1) begin
      request_a = sum_az1;
      request_b = sum_bz2;
    end else if (take_step == 2'd2) begin
      request_a = sum_az2;
      request_b = sum_bz1;
    end else begin
      request_a = u1;
      request_b = sum_cz2;
    end
  end

  assign request_tag = commit_request ? {DEST_COMMIT, {(TAG_WIDTH-2){1'b0}}} :
                       {DEST_CROSS, {(TAG_WIDTH-4){1'b0}}, take_context, take_step == 2'd3};

  wire commit_fire = request_ready & commit_request;
  wire take_fire = request_ready & ~commit_request & take_request;
  wire take_finish = take_fire & (take_step == 2'd3);

  assign read_slot = take_context;
  assign slot_release = take_finish;
  assign release_slot = take_context;

  // T leaves in row order
  assign t_valid = formed[out_context] & ~t_sent[out_context];
  assign t_data = out_value;
  assign t_last = out_count == 8'd127;

  wire t_fire = t_valid & t_ready;
  wire out_finish = (t_sent[out_context] | t_fire) & (commit_sent[out_context] | commit_fire);

  always @(posedge clk) begin
    if (reset) begin
      take_active <= 1'b0;
      take_step <= 2'd0;
      take_count <= 8'd0;
    end else if (start) begin
      take_active <= 1'b0;
      take_step <= 2'd0;
      take_count <= 8'd0;
    end else begin
      if (take_start) begin
        take_active <= 1'b1;
        take_step <= 2'd0;
      end else if (take_init | take_fire) begin
        take_step <= take_step + 2'd1;
      end
      if (take_finish) begin
        take_active <= 1'b0;
        take_count <= take_count + 8'd1;
      end
    end
  end

  // Context bookkeeping
  wire [1:0] start_mask = {take_start & take_context, take_start & ~take_context};
  wire [1:0] finish_mask = {out_finish & out_context, out_finish & ~out_context};
  wire [1:0] t_mask = {t_fire & out_context, t_fire & ~out_context};
  wire [1:0] commit_mask = {commit_fire & out_context, commit_fire & ~out_context};
  wire       count0 = adder_valid & ~stage2_init & ~stage2_context;
  wire       count1 = adder_valid & ~stage2_init & stage2_context;

  always @(posedge clk) begin
    if (reset) begin
      context_busy <= 2'b00;
      t_sent <= 2'b00;
      commit_sent <= 2'b00;
      returned0 <= 2'd0;
      returned1 <= 2'd0;
      out_count <= 8'd0;
    end else begin
      context_busy <= (context_busy | start_mask) & ~finish_mask;
      t_sent <= (t_sent | t_mask) & ~finish_mask;
      commit_sent <= (commit_sent | commit_mask) & ~finish_mask;
      if (start_mask[0])
        returned0 <= 2'd0;
      else if (count0)
        returned0 <= returned0 + 2'd1;
      if (start_mask[1])
        returned1 <= 2'd0;
      else if (count1)
        returned1 <= returned1 + 2'd1;
      if (start)
        out_count <= 8'd0;
      else if (out_finish)
        out_count <= out_count + 8'd1;
    end
  end

  // The pass ends when T[127] has left both ports
  wire finish = busy & t_last_seen & commit_last_seen;

  always @(posedge clk) begin
    if (reset | start) begin
      t_last_seen <= 1'b0;
      commit_last_seen <= 1'b0;
    end else if (finish) begin
      t_last_seen <= 1'b0;
      commit_last_seen <= 1'b0;
    end else begin
      if (t_last_sent)
        t_last_seen <= 1'b1;
      if (commit_last_sent)
        commit_last_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset)
      busy <= 1'b0;
    else if (start)
      busy <= 1'b1;
    else if (finish)
      busy <= 1'b0;
  end

  // Send the done event from a register beside the busy flag
  always @(posedge clk) begin
    if (reset)
      done <= 1'b0;
    else
      done <= finish;
  end

endmodule
