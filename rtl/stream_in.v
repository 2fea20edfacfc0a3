// Input stream

module stream_in #(
  parameter TAG_WIDTH = 11
) (
  input  wire                 clk,
  input  wire                 reset,
  input  wire                 port_reset,
  input  wire                 scan_en,

  input  wire [255:0]         s_axis_tdata,
  input  wire [2:0]           s_axis_tuser,
  input  wire                 s_axis_tlast,
  input  wire                 s_axis_tvalid,
  output wire                 s_axis_tready,

  input  wire                 cross_busy,
  input  wire                 fold_busy,
  input  wire                 start_requested,
  input  wire                 cross_taken,
  input  wire                 fold_taken,
  output wire                 cross_start,
  output wire                 fold_start,

  output wire                 write_valid,
  input  wire                 write_ready,
  output reg  [1:0]           write_target,
  output reg  [7:0]           write_index,
  output wire [255:0]         write_data,

  input  wire                 entry_open,
  output wire                 entry_write_valid,
  output wire [7:0]           entry_write_address,
  output wire [63:0]          entry_write_data,
  output wire                 chunk_done,
  output wire [8:0]           chunk_entries,

  output wire                 product_valid,
  input  wire                 product_ready,
  output wire [255:0]         product_b,
  output wire [TAG_WIDTH-1:0] product_tag,

  output wire                 w1_complete,
  output wire                 e_complete,
  output reg                  stream_error
);

  localparam [2:0] USER_Z1       = 3'd0;
  localparam [2:0] USER_Z2       = 3'd1;
  localparam [2:0] USER_CONSTANT = 3'd2;
  localparam [2:0] USER_ENTRY    = 3'd3;
  localparam [2:0] USER_E        = 3'd4;
  localparam [2:0] USER_W2       = 3'd5;
  localparam [2:0] USER_T        = 3'd6;
  localparam [2:0] USER_RESERVED = 3'd7;
  localparam [1:0] DEST_FOLD     = 2'd3;

  reg         ready;
  reg [2:0]   last_user;
  reg         head_valid;
  reg [255:0] head_data;
  reg [2:0]   head_user;
  reg         head_last;
  reg         tail_valid;
  reg [255:0] tail_data;
  reg [2:0]   tail_user;
  reg         tail_last;

  reg [7:0]   z1_index;
  reg [7:0]   z2_index;
  reg [5:0]   constant_index;
  reg [5:0]   entry_beat;
  reg [1:0]   entry_part;
  reg [6:0]   e_index;
  reg [7:0]   w2_index;
  reg [6:0]   t_index;
  reg [8:0]   w1_count;
  reg [7:0]   e_count;

  assign s_axis_tready = ready & ~port_reset;

  // Destinations open in the present state
  wire idle = ~cross_busy & ~fold_busy;
  wire w1_open = idle | (fold_busy & ~w1_count[8]);
  wire e_open = fold_busy & ~e_count[7];
  wire w2_open = fold_busy & w1_count[8];
  wire t_open = fold_busy & e_count[7];

  reg head_open;

  always @* begin
    case (head_user)
      USER_Z1:       head_open = w1_open;
      USER_Z2:       head_open = idle;
      USER_CONSTANT: head_open = idle;
      USER_ENTRY:    head_open = entry_open;
      USER_E:        head_open = e_open;
      USER_W2:       head_open = w2_open;
      USER_T:        head_open = t_open;
      default:       head_open = 1'b1;
    endcase
  end

  // Pass a start to the core once no beat taken before its write can still leave the head
  reg cross_start_held;
  reg fold_start_held;
  reg head_after;
  reg tail_after;

  wire start_wait = head_valid & head_open & ~head_after;
  wire cross_due = cross_taken | cross_start_held;
  wire fold_due = fold_taken | fold_start_held;
  wire start_window = start_requested | cross_due | fold_due;

  assign cross_start = cross_due & ~start_wait;
  assign fold_start = fold_due & ~start_wait;

  always @(posedge clk) begin
    if (reset) begin
      cross_start_held <= 1'b0;
      fold_start_held <= 1'b0;
    end else begin
      cross_start_held <= cross_due & start_wait;
      fold_start_held <= fold_due & start_wait;
    end
  end

  // Execute the head beat, and hold one taken after a start write until its pass has
  // started. The tag lasts one cycle past the window, which keeps the window's far
  // sources off the queue's own paths.
  wire head_go = head_valid & head_open & ~head_after;
  wire head_is_write = (head_user == USER_Z1) | (head_user == USER_Z2) | (head_user == USER_CONSTANT) | (head_user == USER_E);
  wire head_is_product = (head_user == USER_W2) | (head_user == USER_T);
  wire head_is_entry = head_user == USER_ENTRY;

  assign write_valid = head_go & head_is_write;
  assign write_data = head_data;

  always @* begin
    case (head_user)
      USER_Z1: begin
        write_target = 2'd0;
        write_index = z1_index;
      end
      USER_Z2: begin
        write_target = 2'd1;
        write_index = z2_index;
      end
      USER_CONSTANT: begin
        write_target = 2'd2;
        write_index = {2'b00, constant_index};
      end
      default: begin
        write_target = 2'd3;
        write_index = {1'b0, e_index};
      end
    endcase
  end

  assign entry_write_valid = head_go & head_is_entry;
  assign entry_write_address = {entry_beat, entry_part};
  assign entry_write_data = head_data[entry_part*64 +: 64];

  wire product_e = head_user == USER_T;
  wire [7:0] product_index = product_e ? {1'b0, t_index} : w2_index;

  assign product_valid = head_go & head_is_product;
  assign product_b = head_data;
  assign product_tag = {DEST_FOLD, {(TAG_WIDTH-2){1'b0}}} | {{(TAG_WIDTH-9){1'b0}}, product_e, product_index};

  wire entry_done = entry_write_valid & (entry_part == 2'd3);
  wire pop = (write_valid & write_ready) | entry_done | (product_valid & product_ready) | (head_go & (head_user == USER_RESERVED));

  // Four entries a beat, one write each
  always @(posedge clk) begin
    if (reset)
      entry_part <= 2'd0;
    else if (entry_write_valid)
      entry_part <= entry_part + 2'd1;
  end

  wire chunk_end = head_last | (entry_beat == 6'd63);

  assign chunk_done = entry_done & chunk_end;
  assign chunk_entries = {entry_beat + 7'd1, 2'b00};

  // Beat indices and the pass counts
  wire z1_last = z1_index == 8'd255;
  wire z2_last = z2_index == 8'd255;
  wire constant_last = constant_index == 6'd63;
  wire e_last = e_index == 7'd127;
  wire w2_last = w2_index == 8'd255;
  wire t_last = t_index == 7'd127;

  wire pop_z1 = pop & (head_user == USER_Z1);
  wire pop_z2 = pop & (head_user == USER_Z2);
  wire pop_constant = pop & (head_user == USER_CONSTANT);
  wire pop_e = pop & (head_user == USER_E);
  wire pop_w2 = pop & (head_user == USER_W2);
  wire pop_t = pop & (head_user == USER_T);

  always @(posedge clk) begin
    if (reset) begin
      z1_index <= 8'd0;
      z2_index <= 8'd0;
      constant_index <= 6'd0;
      entry_beat <= 6'd0;
      e_index <= 7'd0;
      w2_index <= 8'd0;
      t_index <= 7'd0;
    end else begin
      if (pop_z1)
        z1_index <= (head_last | z1_last) ? 8'd0 : z1_index + 8'd1;
      if (pop_z2)
        z2_index <= (head_last | z2_last) ? 8'd0 : z2_index + 8'd1;
      if (pop_constant)
        constant_index <= (head_last | constant_last) ? 6'd0 : constant_index + 6'd1;
      if (entry_done)
        entry_beat <= chunk_end ? 6'd0 : entry_beat + 6'd1;
      if (pop_e)
        e_index <= (head_last | e_last) ? 7'd0 : e_index + 7'd1;
      if (pop_w2)
        w2_index <= (head_last | w2_last) ? 8'd0 : w2_index + 8'd1;
      if (pop_t)
        t_index <= (head_last | t_last) ? 7'd0 : t_index + 7'd1;
    end
  end

  always @(posedge clk) begin
    if (reset | fold_start) begin
      w1_count <= 9'd0;
      e_count <= 8'd0;
    end else begin
      if (pop_z1 & fold_busy)
        w1_count <= w1_count + 9'd1;
      if (pop_e)
        e_count <= e_count + 8'd1;
    end
  end

  assign w1_complete = fold_busy & w1_count[8];
  assign e_complete = fold_busy & e_count[7];

  // Flag tlast away from the last element, and reserved beats
  reg beat_error;

  always @* begin
    case (head_user)
      USER_Z1:       beat_error = head_last ^ z1_last;
      USER_Z2:       beat_error = head_last ^ z2_last;
      USER_CONSTANT: beat_error = head_last ^ constant_last;
      USER_ENTRY:    beat_error = ~head_last & (entry_beat == 6'd63);
      USER_E:        beat_error = head_last ^ e_last;
      USER_W2:       beat_error = head_last ^ w2_last;
      USER_T:        beat_error = head_last ^ t_last;
      default:       beat_error = 1'b1;
    endcase
  end

  always @(posedge clk) begin
    if (reset)
      stream_error <= 1'b0;
    else
      stream_error <= pop & beat_error;
  end

  // Two-beat input queue
  wire push = s_axis_tvalid & s_axis_tready;
  wire head_open_slot = ~head_valid | pop;
  wire head_load = head_open_slot & (tail_valid | push);
  wire tail_load = push & (tail_valid | ~head_open_slot);
  wire head_next_valid = ~head_open_slot | tail_valid | push;
  wire tail_next_valid = tail_load | (tail_valid & ~head_open_slot);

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
      head_user <= tail_user;
      head_last <= tail_last;
    end else begin
      head_data <= s_axis_tdata;
      head_user <= s_axis_tuser;
      head_last <= s_axis_tlast;
    end
  end

  always @(posedge tail_clock) begin
    tail_data <= s_axis_tdata;
    tail_user <= s_axis_tuser;
    tail_last <= s_axis_tlast;
  end

  always @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_next_valid;
      tail_valid <= tail_next_valid;
    end
  end

  // Tag the beats taken while a start is on its way to the core
  always @(posedge clk) begin
    if (reset) begin
      head_after <= 1'b0;
      tail_after <= 1'b0;
    end else begin
      head_after <= start_window & (head_load ? (~tail_valid | tail_after) : head_after);
      tail_after <= start_window & (tail_load | tail_after);
    end
  end

  // Predict the next beat's destination from the beat on the port. Beats
  // of one vector then see an exact tready. A beat whose destination
  // differs from the one before it may enter the queue while closed, and
  // waits there.
  always @(posedge clk) begin
    if (reset)
      last_user <= 3'd0;
    else if (s_axis_tvalid)
      last_user <= s_axis_tuser;
  end

  wire [2:0] predicted_user = s_axis_tvalid ? s_axis_tuser : last_user;

  // Count beats queued ahead of the predicted one
  wire [1:0] queued_z1 = {1'b0, head_valid & (head_user == USER_Z1)} + {1'b0, tail_valid & (tail_user == USER_Z1)} + {1'b0, push & (s_axis_tuser == USER_Z1)};
  wire [1:0] queued_e = {1'b0, head_valid & (head_user == USER_E)} + {1'b0, tail_valid & (tail_user == USER_E)} + {1'b0, push & (s_axis_tuser == USER_E)};
  wire       queued_entry = (head_valid & head_is_entry) | (tail_valid & (tail_user == USER_ENTRY)) | (push & (s_axis_tuser == USER_ENTRY));

  // Room left in the pass counts for 0 to 3 queued beats, from registers only
  wire [3:0] w1_room;
  wire [3:0] w1_reached;
  wire [3:0] e_room;
  wire [3:0] e_reached;

  genvar queued;
  generate
    for (queued = 0; queued < 4; queued = queued + 1) begin : gen_room
      assign w1_room[queued] = ({1'b0, w1_count} + queued) < 10'd256;
      assign w1_reached[queued] = ({1'b0, w1_count} + queued) == 10'd256;
      assign e_room[queued] = ({1'b0, e_count} + queued) < 9'd128;
      assign e_reached[queued] = ({1'b0, e_count} + queued) == 9'd128;
    end
  endgenerate

  reg predicted_open;

  always @* begin
    case (predicted_user)
      USER_Z1:       predicted_open = idle | (fold_busy & w1_room[queued_z1]);
      USER_Z2:       predicted_open = idle;
      USER_CONSTANT: predicted_open = idle;
      USER_ENTRY:    predicted_open = entry_open & ~queued_entry;
      USER_E:        predicted_open = fold_busy & e_room[queued_e];
      USER_W2:       predicted_open = fold_busy & w1_reached[queued_z1];
      USER_T:        predicted_open = fold_busy & e_reached[queued_e];
      default:       predicted_open = 1'b1;
    endcase
  end

  // Hold ready high through reset, so that the port opens on the edge that ends it
  always @(posedge clk) begin
    if (reset)
      ready <= 1'b1;
    else
      ready <= ~tail_next_valid & predicted_open;
  end

endmodule
