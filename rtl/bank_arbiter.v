// Bank arbiter

module bank_arbiter (
  input  wire           clk,
  input  wire           reset,
  input  wire           scan_en,

  input  wire           write_valid,
  output wire           write_ready,
  input  wire [1:0]     write_target,
  input  wire [7:0]     write_index,
  input  wire [255:0]   write_data,

  input  wire           fetch_valid,
  input  wire [7:0]     fetch_column,
  input  wire [5:0]     fetch_tag,
  input  wire           fetch_coefficient,

  input  wire           fold_read_valid,
  input  wire           fold_read_e,
  input  wire [7:0]     fold_read_index,
  input  wire           fold_write_valid,
  input  wire [6:0]     fold_write_index,
  input  wire [255:0]   fold_write_data,

  output reg  [255:0]   z1_data,
  output reg  [255:0]   z2_data,
  output reg  [255:0]   coefficient_data,

  output wire [3:0]     z1_chip_enable,
  output wire [3:0]     z1_write_enable,
  output wire [23:0]    z1_address,
  input  wire [1023:0]  z1_read_data,
  output wire [3:0]     z2_chip_enable,
  output wire [3:0]     z2_write_enable,
  output wire [23:0]    z2_address,
  input  wire [1023:0]  z2_read_data,
  output wire [1:0]     e_chip_enable,
  output wire [1:0]     e_write_enable,
  output wire [11:0]    e_address,
  output wire [255:0]   e_write_data,
  input  wire [511:0]   e_read_data,
  output wire           constant_chip_enable,
  output wire           constant_write_enable,
  output wire [5:0]     constant_address,
  input  wire [255:0]   constant_read_data,
  output wire [255:0]   bank_write_data
);

  localparam [1:0] TARGET_Z1       = 2'd0;
  localparam [1:0] TARGET_Z2       = 2'd1;
  localparam [1:0] TARGET_CONSTANT = 2'd2;
  localparam [1:0] TARGET_E        = 2'd3;

  wire [3:0] z1_read;
  wire [3:0] z1_write;
  wire [3:0] z1_blocked;
  wire [3:0] z2_read;
  wire [3:0] z2_write;
  wire [3:0] z2_blocked;
  wire [1:0] e_read;
  wire [1:0] e_fold_write;
  wire [1:0] e_write;
  wire [1:0] e_blocked;

  // Readers of a pass take the bank first. Stream writes to a bank that a
  // pass reads are closed at the input, so a stream write waits only in
  // the cycle where a reader holds its bank.
  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : gen_z_bank
      wire walker_hit = fetch_valid & (fetch_column[1:0] == bank);
      wire fold_hit = fold_read_valid & ~fold_read_e & (fold_read_index[1:0] == bank);
      wire z1_stream = write_valid & (write_target == TARGET_Z1) & (write_index[1:0] == bank);
      wire z2_stream = write_valid & (write_target == TARGET_Z2) & (write_index[1:0] == bank);

      assign z1_read[bank] = walker_hit | fold_hit;
      assign z1_write[bank] = z1_stream & ~z1_read[bank];
      assign z1_blocked[bank] = z1_stream & z1_read[bank];
      assign z1_chip_enable[bank] = z1_read[bank] | z1_write[bank];
      assign z1_write_enable[bank] = z1_write[bank];
      assign z1_address[bank*6 +: 6] = walker_hit ? fetch_column[7:2] : fold_hit ? fold_read_index[7:2] : write_index[7:2];

      assign z2_read[bank] = walker_hit;
      assign z2_write[bank] = z2_stream & ~walker_hit;
      assign z2_blocked[bank] = z2_stream & walker_hit;
      assign z2_chip_enable[bank] = z2_read[bank] | z2_write[bank];
      assign z2_write_enable[bank] = z2_write[bank];
      assign z2_address[bank*6 +: 6] = walker_hit ? fetch_column[7:2] : write_index[7:2];
    end

    // Fold write-back, then fold read, then stream write
    for (bank = 0; bank < 2; bank = bank + 1) begin : gen_e_bank
      wire fold_write_hit = fold_write_valid & (fold_write_index[0] == bank);
      wire fold_read_hit = fold_read_valid & fold_read_e & (fold_read_index[0] == bank);
      wire e_stream = write_valid & (write_target == TARGET_E) & (write_index[0] == bank);

      assign e_fold_write[bank] = fold_write_hit;
      assign e_read[bank] = fold_read_hit & ~fold_write_hit;
      assign e_write[bank] = fold_write_hit | (e_stream & ~fold_read_hit);
      assign e_blocked[bank] = e_stream & (fold_read_hit | fold_write_hit);
      assign e_chip_enable[bank] = e_read[bank] | e_write[bank];
      assign e_write_enable[bank] = e_write[bank];
      assign e_address[bank*6 +: 6] = fold_write_hit ? fold_write_index[6:1] : fold_read_hit ? fold_read_index[6:1] : write_index[6:1];
    end
  endgenerate

  wire constant_read = fetch_valid & fetch_coefficient;
  wire constant_stream = write_valid & (write_target == TARGET_CONSTANT);

  assign constant_chip_enable = constant_read | constant_stream;
  assign constant_write_enable = constant_stream & ~constant_read;
  assign constant_address = constant_read ? fetch_tag : write_index[5:0];

  assign write_ready = ~(|z1_blocked) & ~(|z2_blocked) & ~(|e_blocked) & ~(constant_stream & constant_read);
  assign bank_write_data = write_data;
  assign e_write_data = (|e_fold_write) ? fold_write_data : write_data;

  // Remember which bank each read used
  reg       z1_read_q;
  reg [1:0] z1_bank_q;
  reg       z2_read_q;
  reg [1:0] z2_bank_q;
  reg       e_read_q;
  reg       e_bank_q;
  reg       constant_read_q;

  always @(posedge clk) begin
    if (reset) begin
      z1_read_q <= 1'b0;
      z2_read_q <= 1'b0;
      e_read_q <= 1'b0;
      constant_read_q <= 1'b0;
    end else begin
      z1_read_q <= |z1_read;
      z2_read_q <= |z2_read;
      e_read_q <= |e_read;
      constant_read_q <= constant_read;
    end
  end

  always @(posedge clk) begin
    z1_bank_q <= fetch_valid ? fetch_column[1:0] : fold_read_index[1:0];
    z2_bank_q <= fetch_column[1:0];
    e_bank_q <= fold_read_index[0];
  end

  // Register the read data
  wire z1_clock;
  wire z2_clock;
  wire constant_clock;

  clock_gate u_z1_data_gate (
    .clk         (clk),
    .enable      (z1_read_q),
    .test_enable (scan_en),
    .gated_clk   (z1_clock)
  );

  // Z2 and E are never read in the same pass, so they share a register
  clock_gate u_z2_data_gate (
    .clk         (clk),
    .enable      (z2_read_q | e_read_q),
    .test_enable (scan_en),
    .gated_clk   (z2_clock)
  );

  clock_gate u_constant_data_gate (
    .clk         (clk),
    .enable      (constant_read_q),
    .test_enable (scan_en),
    .gated_clk   (constant_clock)
  );

  always @(posedge z1_clock)
    z1_data <= z1_read_data[z1_bank_q*256 +: 256];

  always @(posedge z2_clock)
    z2_data <= e_read_q ? e_read_data[e_bank_q*256 +: 256] : z2_read_data[z2_bank_q*256 +: 256];

  always @(posedge constant_clock)
    coefficient_data <= constant_read_data;

endmodule
