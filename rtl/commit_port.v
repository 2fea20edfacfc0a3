// Commit port

module commit_port (
  input  wire         clk,
  input  wire         reset,
  input  wire         port_reset,
  input  wire         scan_en,

  input  wire         start,
  input  wire         start_taken,
  input  wire [31:0]  row_base,

  input  wire         in_valid,
  output wire         in_ready,
  input  wire [255:0] in_data,

  output wire [255:0] commit_scalar,
  output reg  [31:0]  commit_index,
  output wire         commit_valid,
  input  wire         commit_ready,

  output wire         slot_freed,
  output wire         last_sent
);

  reg         head_valid;
  reg [255:0] head_data;
  reg         tail_valid;
  reg [255:0] tail_data;
  reg [7:0]   sent;

  assign in_ready = ~tail_valid;
  assign commit_valid = head_valid & ~port_reset;
  assign commit_scalar = head_data;

  wire push = in_valid & in_ready;
  wire pop = commit_valid & commit_ready;
  wire head_open = ~head_valid | pop;
  wire head_load = head_open & (tail_valid | push);
  wire tail_load = push & (tail_valid | ~head_open);

  // Two-entry skid buffer
  wire head_clock;
  wire tail_clock;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clock)
  );

  always @(posedge head_clock)
    head_data <= tail_valid ? tail_data : in_data;

  always @(posedge tail_clock)
    tail_data <= in_data;

  always @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= ~head_open | tail_valid | push;
      tail_valid <= tail_load | (tail_valid & ~head_open);
    end
  end

  // Index is the row base plus the row. The base is copied when the core takes the start
  // write, ahead of a lite reset that can clear ROW_BASE before the pass starts.
  always @(posedge clk) begin
    if (reset)
      commit_index <= 32'd0;
    else if (start_taken)
      commit_index <= row_base;
    else if (pop)
      commit_index <= commit_index + 32'd1;
  end

  always @(posedge clk) begin
    if (reset | start)
      sent <= 8'd0;
    else if (pop)
      sent <= sent + 8'd1;
  end

  assign slot_freed = pop;
  assign last_sent = pop & (sent == 8'd127);

endmodule
