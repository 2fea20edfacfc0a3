// Product dispatch

module product_dispatch #(
  parameter LANES = 3,
  parameter TAG_WIDTH = 11,
  parameter COMMIT_DEPTH = 2
) (
  input  wire                       clk,
  input  wire                       reset,
  input  wire                       scan_en,

  input  wire                       walker_valid,
  output wire                       walker_ready,
  input  wire [255:0]               walker_a,
  input  wire [255:0]               walker_b,
  input  wire [TAG_WIDTH-1:0]       walker_tag,

  input  wire                       cross_valid,
  output wire                       cross_ready,
  input  wire [255:0]               cross_a,
  input  wire [255:0]               cross_b,
  input  wire [TAG_WIDTH-1:0]       cross_tag,
  output wire                       commit_credit,

  input  wire                       fold_valid,
  output wire                       fold_ready,
  input  wire [255:0]               fold_a,
  input  wire [255:0]               fold_b,
  input  wire [TAG_WIDTH-1:0]       fold_tag,

  output wire [LANES-1:0]           lane_in_valid,
  input  wire [LANES-1:0]           lane_in_ready,
  output wire [255:0]               lane_in_a,
  output wire [255:0]               lane_in_b,
  output wire [TAG_WIDTH-1:0]       lane_in_tag,
  input  wire [LANES-1:0]           lane_out_valid,
  output wire [LANES-1:0]           lane_out_ready,
  input  wire [LANES*256-1:0]       lane_out_result,
  input  wire [LANES*TAG_WIDTH-1:0] lane_out_tag,

  output wire [255:0]               result_data,
  output wire [TAG_WIDTH-3:0]       result_tag,
  output wire                       accumulate_valid,
  input  wire                       accumulate_ready,
  output wire                       cross_result_valid,
  input  wire                       cross_result_ready,
  output wire                       commit_valid,
  input  wire                       commit_ready,
  output wire                       fold_result_valid,
  input  wire                       fold_result_ready,

  input  wire                       commit_slot_freed
);

  localparam [1:0] DEST_ACCUMULATE = 2'd0;
  localparam [1:0] DEST_CROSS      = 2'd1;
  localparam [1:0] DEST_COMMIT     = 2'd2;
  localparam [1:0] DEST_FOLD       = 2'd3;

  // LANES is 2 to 4, so two bits hold a lane number
  localparam [31:0] LAST_LANE_NUMBER = LANES - 1;
  localparam [31:0] COMMIT_DEPTH_NUMBER = COMMIT_DEPTH;
  localparam [1:0]  LAST_LANE = LAST_LANE_NUMBER[1:0];
  localparam [1:0]  CREDIT_RESET = COMMIT_DEPTH_NUMBER[1:0];

  reg                  issue_valid;
  reg [1:0]            issue_lane;
  reg [255:0]          issue_a;
  reg [255:0]          issue_b;
  reg [TAG_WIDTH-1:0]  issue_tag;
  reg [1:0]            commit_credits;
  reg [1:0]            retire_lane;
  reg                  head_valid;
  reg                  retire_ready;
  reg [255:0]          head_result;
  reg [TAG_WIDTH-1:0]  head_tag;
  reg                  retire_valid;
  reg [255:0]          retire_data;
  reg [TAG_WIDTH-1:0]  retire_tag;
  reg                  issue_lane_ready;

  integer lane;

  // Select the issue lane's ready
  always @* begin
    issue_lane_ready = 1'b0;
    for (lane = 0; lane < LANES; lane = lane + 1)
      if (issue_lane == lane[1:0])
        issue_lane_ready = lane_in_ready[lane];
  end

  wire issue_taken = issue_valid & issue_lane_ready;
  wire issue_free = ~issue_valid | issue_taken;

  // Grant one source, cross-term first
  wire cross_is_commit = cross_tag[TAG_WIDTH-1 -: 2] == DEST_COMMIT;
  wire cross_allowed = cross_valid & (~cross_is_commit | commit_credit);
  wire grant_cross = issue_free & cross_allowed;
  wire grant_fold = issue_free & ~cross_allowed & fold_valid;
  wire grant_walker = issue_free & ~cross_allowed & ~fold_valid & walker_valid;
  wire issue_load = grant_cross | grant_fold | grant_walker;

  assign cross_ready = grant_cross;
  assign fold_ready = issue_free & ~cross_allowed;
  assign walker_ready = issue_free & ~cross_allowed & ~fold_valid;
  assign commit_credit = commit_credits != 2'd0;

  // Load the issue register
  wire issue_clock;

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_load),
    .test_enable (scan_en),
    .gated_clk   (issue_clock)
  );

  always @(posedge issue_clock) begin
    if (grant_cross) begin
      issue_a <= cross_a;
      issue_b <= cross_b;
      issue_tag <= cross_tag;
    end else if (grant_fold) begin
      issue_a <= fold_a;
      issue_b <= fold_b;
      issue_tag <= fold_tag;
    end else begin
      issue_a <= walker_a;
      issue_b <= walker_b;
      issue_tag <= walker_tag;
    end
  end

  always @(posedge clk) begin
    if (reset)
      issue_valid <= 1'b0;
    else if (issue_load)
      issue_valid <= 1'b1;
    else if (issue_taken)
      issue_valid <= 1'b0;
  end

  // Issue to the lanes in turn
  always @(posedge clk) begin
    if (reset)
      issue_lane <= 2'd0;
    else if (issue_taken)
      issue_lane <= (issue_lane == LAST_LANE) ? 2'd0 : issue_lane + 2'd1;
  end

  genvar lane_index;
  generate
    for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin : gen_issue
      assign lane_in_valid[lane_index] = issue_valid & (issue_lane == lane_index);
      assign lane_out_ready[lane_index] = ~retire_valid & (retire_lane == lane_index);
    end
  endgenerate

  assign lane_in_a = issue_a;
  assign lane_in_b = issue_b;
  assign lane_in_tag = issue_tag;

  // Count commit credits
  always @(posedge clk) begin
    if (reset)
      commit_credits <= CREDIT_RESET;
    else if (grant_cross & cross_is_commit & ~commit_slot_freed)
      commit_credits <= commit_credits - 2'd1;
    else if (commit_slot_freed & ~(grant_cross & cross_is_commit))
      commit_credits <= commit_credits + 2'd1;
  end

  // Take results from the lanes in issue order. A result is taken only
  // into an empty retire register, so a lane's out_ready comes from a
  // register and never from the destinations' hazard logic.
  always @* begin
    head_valid = 1'b0;
    head_result = 256'd0;
    head_tag = {TAG_WIDTH{1'b0}};
    for (lane = 0; lane < LANES; lane = lane + 1)
      if (retire_lane == lane[1:0]) begin
        head_valid = lane_out_valid[lane];
        head_result = lane_out_result[lane*256 +: 256];
        head_tag = lane_out_tag[lane*TAG_WIDTH +: TAG_WIDTH];
      end
  end

  wire head_take = head_valid & ~retire_valid;

  always @(posedge clk) begin
    if (reset)
      retire_lane <= 2'd0;
    else if (head_take)
      retire_lane <= (retire_lane == LAST_LANE) ? 2'd0 : retire_lane + 2'd1;
  end

  wire retire_clock;

  clock_gate u_retire_gate (
    .clk         (clk),
    .enable      (head_take),
    .test_enable (scan_en),
    .gated_clk   (retire_clock)
  );

  always @(posedge retire_clock) begin
    retire_data <= head_result;
    retire_tag <= head_tag;
  end

  // Hand the result to its destination
  wire [1:0] retire_destination = retire_tag[TAG_WIDTH-1 -: 2];

  assign result_data = retire_data;
  assign result_tag = retire_tag[TAG_WIDTH-3:0];
  assign accumulate_valid = retire_valid & (retire_destination == DEST_ACCUMULATE);
  assign cross_result_valid = retire_valid & (retire_destination == DEST_CROSS);
  assign commit_valid = retire_valid & (retire_destination == DEST_COMMIT);
  assign fold_result_valid = retire_valid & (retire_destination == DEST_FOLD);

  always @* begin
    case (retire_destination)
      DEST_ACCUMULATE: retire_ready = accumulate_ready;
      DEST_CROSS:      retire_ready = cross_result_ready;
      DEST_COMMIT:     retire_ready = commit_ready;
      default:         retire_ready = fold_result_ready;
    endcase
  end

  always @(posedge clk) begin
    if (reset)
      retire_valid <= 1'b0;
    else if (head_take)
      retire_valid <= 1'b1;
    else if (retire_ready)
      retire_valid <= 1'b0;
  end

endmodule
