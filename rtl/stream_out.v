// Output stream

module stream_out (
  input  wire         clk,
  input  wire         reset,
  input  wire         port_reset,
  input  wire         scan_en,

  input  wire         t_valid,
  output wire         t_ready,
  input  wire [255:0] t_data,
  input  wire         t_last,

  input  wire         fold_valid,
  input  wire [255:0] fold_data,
  input  wire [2:0]   fold_kind,
  input  wire         fold_last,
  output wire [1:0]   free_count,

  output wire [255:0] m_axis_tdata,
  output wire [2:0]   m_axis_tuser,
  output wire         m_axis_tlast,
  output wire         m_axis_tvalid,
  input  wire         m_axis_tready,

  output wire         t_last_sent,
  output wire         u_prime_sent
);

  localparam [2:0] KIND_T       = 3'd0;
  localparam [2:0] KIND_U_PRIME = 3'd3;

  reg         head_valid;
  reg [255:0] head_data;
  reg [2:0]   head_kind;
  reg         head_last;
  reg         tail_valid;
  reg [255:0] tail_data;
  reg [2:0]   tail_kind;
  reg         tail_last;

  // Fold results have space reserved, so they never wait
  wire [1:0] occupancy = {1'b0, head_valid} + {1'b0, tail_valid};

  assign free_count = 2'd2 - occupancy;
  assign t_ready = ~fold_valid & ~tail_valid;

  wire         push = fold_valid | (t_valid & t_ready);
  wire [255:0] push_data = fold_valid ? fold_data : t_data;
  wire [2:0]   push_kind = fold_valid ? fold_kind : KIND_T;
  wire         push_last = fold_valid ? fold_last : t_last;

  assign m_axis_tvalid = head_valid & ~port_reset;
  assign m_axis_tdata = head_data;
  assign m_axis_tuser = head_kind;
  assign m_axis_tlast = head_last;

  wire pop = m_axis_tvalid & m_axis_tready;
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

  always @(posedge head_clock) begin
    if (tail_valid) begin
      head_data <= tail_data;
    end else begin
      head_data <= push_data;
    end
  end

  // Reset the head's kind and last bits, since they drive control outputs
  always @(posedge clk) begin
    if (reset) begin
      head_kind <= KIND_T;
      head_last <= 1'b0;
    end else if (head_load) begin
      if (tail_valid) begin
        head_kind <= tail_kind;
        head_last <= tail_last;
      end else begin
        head_kind <= push_kind;
        head_last <= push_last;
      end
    end
  end

  always @(posedge tail_clock) begin
    tail_data <= push_data;
    tail_kind <= push_kind;
    tail_last <= push_last;
  end

  always @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= ~head_open | tail_valid | push;
      tail_valid <= tail_load | (tail_valid & ~head_open);
    end
  end

  assign t_last_sent = pop & (head_kind == KIND_T) & head_last;
  assign u_prime_sent = pop & (head_kind == KIND_U_PRIME);

endmodule
