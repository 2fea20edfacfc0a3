// AXI4-Lite control registers

module control_regs #(
  parameter LANES = 3
) (
  input  wire         lite_clk,
  input  wire         lite_reset,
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
  input  wire         s_axil_rready,
  output wire         irq,
  input  wire         clk,
  input  wire         core_reset,
  output wire         start_cross,
  output wire         start_fold,
  output wire         start_requested,
  output wire [255:0] r_value,
  output wire [255:0] u1_value,
  output wire [31:0]  row_base,
  input  wire         cross_busy,
  input  wire         fold_busy,
  input  wire [3:0]   status_flags,
  input  wire         cross_done,
  input  wire         fold_done,
  input  wire         stream_error,
  input  wire [255:0] u_prime
);

  // Word addresses
  localparam [9:0] WORD_ID = 10'd0;
  localparam [9:0] WORD_CONTROL = 10'd1;
  localparam [9:0] WORD_STATUS = 10'd2;
  localparam [9:0] WORD_IRQ_ENABLE = 10'd3;
  localparam [9:0] WORD_IRQ_STATUS = 10'd4;
  localparam [9:0] WORD_ROW_BASE = 10'd5;
  localparam [9:0] WORD_LANES = 10'd6;

  // Eight-word groups, selected by word address bits 9:3
  localparam [6:0] GROUP_R = 7'd1;
  localparam [6:0] GROUP_U1 = 7'd2;
  localparam [6:0] GROUP_UP = 7'd3;

  localparam [31:0] ID_VALUE = 32'h5746_4155;
  localparam [31:0] LANES_VALUE = LANES;
  localparam [1:0] RESPONSE_OKAY = 2'b00;
  localparam [1:0] RESPONSE_SLVERR = 2'b10;

  // Core side of the start and event handshakes
  reg        start_cross_pulse;
  reg        start_fold_pulse;
  reg        start_ack_cross;
  reg        start_ack_fold;
  reg        pass_active_cross;
  reg        pass_active_fold;
  reg  [2:0] event_pending;
  reg  [2:0] event_request;

  // Lite side of the handshakes
  reg        start_request_cross;
  reg        start_request_fold;
  reg  [2:0] event_ack;

  // AXI4-Lite channel state
  reg        address_ready;
  reg        data_ready;
  reg        address_held;
  reg        data_held;
  reg  [9:0] held_word;
  reg [31:0] held_data;
  reg  [3:0] held_strobe;
  reg        response_valid;
  reg  [1:0] response_code;
  reg        read_ready;
  reg        read_valid;
  reg [31:0] read_data;
  reg  [1:0] read_code;

  // Registers
  reg  [2:0] irq_enable;
  reg  [2:0] irq_status;
  reg        irq_line;
  reg [31:0] row_base_register;
  reg [255:0] r_register;
  reg [255:0] u1_register;
  reg [255:0] u_prime_register;

  // Take a start request unless the lite domain is in reset. The core reads r_value,
  // u1_value and row_base during the pulse, and a lite reset seen here clears them no
  // earlier than the edge that ends it.
  wire take_cross = start_request_cross & ~start_ack_cross & ~lite_reset;
  wire take_fold = start_request_fold & ~start_ack_fold & ~lite_reset;

  // Launch a held event once the previous handshake has completed
  wire [2:0] core_events = {stream_error, fold_done, cross_done};
  wire [2:0] event_launch = event_pending & ~event_request & ~event_ack;

  // Generate the start pulses and carry done events toward the lite domain
  always @(posedge clk) begin
    if (core_reset) begin
      start_cross_pulse <= 1'b0;
      start_fold_pulse <= 1'b0;
      start_ack_cross <= 1'b0;
      start_ack_fold <= 1'b0;
      pass_active_cross <= 1'b0;
      pass_active_fold <= 1'b0;
      event_pending <= 3'b000;
      event_request <= 3'b000;
    end else begin
      start_cross_pulse <= take_cross;
      start_fold_pulse <= take_fold;
      start_ack_cross <= take_cross | (start_ack_cross & start_request_cross);
      start_ack_fold <= take_fold | (start_ack_fold & start_request_fold);
      pass_active_cross <= take_cross | (pass_active_cross & ~cross_done);
      pass_active_fold <= take_fold | (pass_active_fold & ~fold_done);
      event_pending <= core_events | (event_pending & ~event_launch);
      event_request <= event_launch | (event_request & ~event_ack);
    end
  end

  // Treat a pass as running from the accepted start until its done flag has landed
  wire cross_running = start_request_cross | start_ack_cross | pass_active_cross | cross_busy | event_pending[0] | event_request[0];
  wire fold_running = start_request_fold | start_ack_fold | pass_active_fold | fold_busy | event_pending[1] | event_request[1];
  wire pass_running = cross_running | fold_running;

  // Record an event on the lite edge that first sees its request
  wire [2:0] event_record = event_request & ~event_ack;

  // Handshake outputs
  assign s_axil_awready = address_ready & ~lite_reset;
  assign s_axil_wready = data_ready & ~lite_reset;
  assign s_axil_bvalid = response_valid & ~lite_reset;
  assign s_axil_arready = read_ready & ~lite_reset;
  assign s_axil_rvalid = read_valid & ~lite_reset;

  // Take address and data in either order, and write once both are present
  wire address_take = s_axil_awvalid & s_axil_awready;
  wire data_take = s_axil_wvalid & s_axil_wready;
  wire address_present = address_held | address_take;
  wire data_present = data_held | data_take;
  wire write_fire = address_present & data_present;
  wire address_held_next = address_present & ~write_fire;
  wire data_held_next = data_present & ~write_fire;
  wire response_valid_next = write_fire | (response_valid & ~(s_axil_bvalid & s_axil_bready));

  wire [9:0] write_word = address_held ? held_word : s_axil_awaddr[11:2];
  wire [31:0] write_data = data_held ? held_data : s_axil_wdata;
  wire [3:0] write_strobe = data_held ? held_strobe : s_axil_wstrb;
  wire [31:0] write_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  // Decode the write
  wire write_control = write_word == WORD_CONTROL;
  wire write_irq_enable = write_word == WORD_IRQ_ENABLE;
  wire write_irq_status = write_word == WORD_IRQ_STATUS;
  wire write_row_base = write_word == WORD_ROW_BASE;
  wire write_r = write_word[9:3] == GROUP_R;
  wire write_u1 = write_word[9:3] == GROUP_U1;
  wire [1:0] control_bits = write_data[1:0] & {2{write_strobe[0]}};

  // Refuse a start while the core is in reset, since the core could not take it
  wire control_allowed = ~pass_running & (control_bits != 2'b11) & ~(core_reset & (control_bits != 2'b00));
  wire pass_value_allowed = (write_row_base | write_r | write_u1) & ~pass_running;
  wire write_allowed = (write_control & control_allowed) | pass_value_allowed | write_irq_enable | write_irq_status;
  wire write_effect = write_fire & write_allowed;

  wire start_write_cross = write_effect & write_control & control_bits[0];
  wire start_write_fold = write_effect & write_control & control_bits[1];

  // Merge IRQ_STATUS clears with new events, events first
  wire [2:0] irq_clear = (write_effect & write_irq_status) ? write_data[2:0] & write_mask[2:0] : 3'b000;
  wire [2:0] irq_status_next = (irq_status & ~irq_clear) | event_record;
  wire [2:0] irq_enable_next = (write_effect & write_irq_enable) ? (irq_enable & ~write_mask[2:0]) | (write_data[2:0] & write_mask[2:0]) : irq_enable;

  // Run the write channels
  always @(posedge lite_clk) begin
    if (lite_reset) begin
      address_ready <= 1'b1;
      data_ready <= 1'b1;
      address_held <= 1'b0;
      data_held <= 1'b0;
      response_valid <= 1'b0;
      response_code <= RESPONSE_OKAY;
    end else begin
      address_ready <= ~address_held_next & ~response_valid_next;
      data_ready <= ~data_held_next & ~response_valid_next;
      address_held <= address_held_next;
      data_held <= data_held_next;
      response_valid <= response_valid_next;
      if (write_fire)
        response_code <= write_allowed ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end
  end

  // Hold an address or data beat that arrives alone
  always @(posedge lite_clk) begin
    if (address_take)
      held_word <= s_axil_awaddr[11:2];
    if (data_take)
      held_data <= s_axil_wdata;
    if (data_take)
      held_strobe <= s_axil_wstrb;
  end

  // Update the read-write registers
  integer word;
  always @(posedge lite_clk) begin
    if (lite_reset) begin
      row_base_register <= 32'd0;
      r_register <= 256'd0;
      u1_register <= 256'd0;
    end else if (write_effect) begin
      if (write_row_base)
        row_base_register <= (row_base_register & ~write_mask) | (write_data & write_mask);
      for (word = 0; word < 8; word = word + 1) begin
        if (write_r && write_word[2:0] == word[2:0])
          r_register[32*word +: 32] <= (r_register[32*word +: 32] & ~write_mask) | (write_data & write_mask);
        if (write_u1 && write_word[2:0] == word[2:0])
          u1_register[32*word +: 32] <= (u1_register[32*word +: 32] & ~write_mask) | (write_data & write_mask);
      end
    end
  end

  // Update the interrupt registers and the start requests
  always @(posedge lite_clk) begin
    if (lite_reset) begin
      irq_enable <= 3'b000;
      irq_status <= 3'b000;
      irq_line <= 1'b0;
      event_ack <= 3'b000;
      start_request_cross <= 1'b0;
      start_request_fold <= 1'b0;
    end else begin
      irq_enable <= irq_enable_next;
      irq_status <= irq_status_next;
      irq_line <= |(irq_enable_next & irq_status_next);
      event_ack <= event_request;
      start_request_cross <= start_write_cross | (start_request_cross & ~start_ack_cross & ~core_reset);
      start_request_fold <= start_write_fold | (start_request_fold & ~start_ack_fold & ~core_reset);
    end
  end

  // Keep u' of the last fold pass, taken when its done flag lands
  always @(posedge lite_clk) begin
    if (lite_reset)
      u_prime_register <= 256'd0;
    else if (event_record[1])
      u_prime_register <= u_prime;
  end

  // Select the read value
  wire [9:0] read_word = s_axil_araddr[11:2];
  wire [7:0] read_bit = {read_word[2:0], 5'd0};
  wire [31:0] status_value = {26'd0, status_flags, fold_running, cross_running};
  reg [31:0] read_value;
  reg read_listed;
  always @(*) begin
    read_value = 32'd0;
    read_listed = 1'b1;
    case (read_word)
      WORD_ID: read_value = ID_VALUE;
      WORD_CONTROL: read_value = 32'd0;
      WORD_STATUS: read_value = status_value;
      WORD_IRQ_ENABLE: read_value = {29'd0, irq_enable};
      WORD_IRQ_STATUS: read_value = {29'd0, irq_status};
      WORD_ROW_BASE: read_value = row_base_register;
      WORD_LANES: read_value = LANES_VALUE;
      default: begin
        if (read_word[9:3] == GROUP_R)
          read_value = r_register[read_bit +: 32];
        else if (read_word[9:3] == GROUP_U1)
          read_value = u1_register[read_bit +: 32];
        else if (read_word[9:3] == GROUP_UP)
          read_value = u_prime_register[read_bit +: 32];
        else
          read_listed = 1'b0;
      end
    endcase
  end

  // Run the read channels
  wire read_take = s_axil_arvalid & s_axil_arready;
  wire read_valid_next = read_take | (read_valid & ~(s_axil_rvalid & s_axil_rready));
  always @(posedge lite_clk) begin
    if (lite_reset) begin
      read_ready <= 1'b1;
      read_valid <= 1'b0;
      read_data <= 32'd0;
      read_code <= RESPONSE_OKAY;
    end else begin
      read_ready <= ~read_valid_next;
      read_valid <= read_valid_next;
      if (read_take)
        read_data <= read_value;
      if (read_take)
        read_code <= read_listed ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end
  end

  assign s_axil_bresp = response_code;
  assign s_axil_rdata = read_data;
  assign s_axil_rresp = read_code;
  assign irq = irq_line;
  assign start_cross = start_cross_pulse;
  assign start_fold = start_fold_pulse;
  assign start_requested = (start_request_cross & ~start_ack_cross) | (start_request_fold & ~start_ack_fold);
  assign r_value = r_register;
  assign u1_value = u1_register;
  assign row_base = row_base_register;

endmodule
