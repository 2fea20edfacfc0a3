// Row accumulator

module row_accumulator (
  input  wire                 clk,
  input  wire                 reset,
  input  wire                 scan_en,

  input  wire                 slot_allocate,
  input  wire                 allocate_slot,
  output wire [1:0]           slot_free,
  input  wire                 row_end,
  input  wire                 row_end_slot,
  input  wire                 product_issued,
  input  wire                 product_slot,

  input  wire                 result_valid,
  output wire                 result_ready,
  input  wire [255:0]         result_data,
  input  wire [3:0]           result_target,

  input  wire                 unit_valid,
  output wire                 unit_ready,
  input  wire [255:0]         unit_data,
  input  wire [3:0]           unit_target,

  output wire [1:0]           slot_done,
  input  wire                 read_slot,
  output wire [255:0]         sum_az1,
  output wire [255:0]         sum_az2,
  output wire [255:0]         sum_bz1,
  output wire [255:0]         sum_bz2,
  output wire [255:0]         sum_cz1,
  output wire [255:0]         sum_cz2,
  input  wire                 slot_release,
  input  wire                 release_slot
);

  // Sums are addressed {slot, matrix, vector}: AZ1 0, AZ2 1, BZ1 2, BZ2 3, CZ1 4, CZ2 5

  reg         select_valid;
  reg [3:0]   select_target;
  reg [255:0] select_sum;
  reg [255:0] select_value;
  reg         stage1_valid;
  reg [3:0]   stage1_target;
  reg         stage2_valid;
  reg [3:0]   stage2_target;

  wire         adder_valid;
  wire [255:0] adder_result;

  wire [16*256-1:0] sums;

  // Hold an add whose sum is still in the adder
  wire result_hazard = (select_valid & (select_target == result_target)) |
                       (stage1_valid & (stage1_target == result_target)) |
                       (stage2_valid & (stage2_target == result_target));
  wire unit_hazard = (select_valid & (select_target == unit_target)) |
                     (stage1_valid & (stage1_target == unit_target)) |
                     (stage2_valid & (stage2_target == unit_target));

  // Lane results go ahead of unit values. A unit value also waits behind a
  // result held by a hazard, so that the sum multiplexer is steered by
  // result_valid alone and not by the hazard compare.
  wire take_result = result_valid & ~result_hazard;
  wire take_unit = unit_valid & ~result_valid & ~unit_hazard;
  wire take = take_result | take_unit;
  wire [3:0] take_target = result_valid ? result_target : unit_target;

  assign result_ready = ~result_hazard;
  assign unit_ready = ~result_valid & ~unit_hazard;

  // Read the sum and register both operands, since the sum multiplexer
  // and the adder do not fit one cycle together
  wire select_clock;

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (select_clock)
  );

  always @(posedge select_clock) begin
    select_sum <= sums[take_target*256 +: 256];
    select_value <= result_valid ? result_data : unit_data;
  end

  always @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      select_valid <= take;
      stage1_valid <= select_valid;
      stage2_valid <= stage1_valid;
    end
  end

  always @(posedge clk) begin
    select_target <= take_target;
    stage1_target <= select_target;
    stage2_target <= stage1_target;
  end

  modular_adder u_adder (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .in_valid    (select_valid),
    .in_subtract (1'b0),
    .in_a        (select_sum),
    .in_b        (select_value),
    .out_valid   (adder_valid),
    .out_result  (adder_result)
  );

  // Slot state
  reg [1:0] in_use;
  reg [1:0] end_seen;
  reg [9:0] outstanding0;
  reg [9:0] outstanding1;

  wire issue0 = product_issued & ~product_slot;
  wire issue1 = product_issued & product_slot;
  wire return0 = take_result & ~result_target[3];
  wire return1 = take_result & result_target[3];

  always @(posedge clk) begin
    if (reset) begin
      outstanding0 <= 10'd0;
      outstanding1 <= 10'd0;
    end else begin
      if (issue0 & ~return0)
        outstanding0 <= outstanding0 + 10'd1;
      else if (return0 & ~issue0)
        outstanding0 <= outstanding0 - 10'd1;
      if (issue1 & ~return1)
        outstanding1 <= outstanding1 + 10'd1;
      else if (return1 & ~issue1)
        outstanding1 <= outstanding1 - 10'd1;
    end
  end

  wire [1:0] release_mask = {slot_release & release_slot, slot_release & ~release_slot};
  wire [1:0] allocate_mask = {slot_allocate & allocate_slot, slot_allocate & ~allocate_slot};
  wire [1:0] end_mask = {row_end & row_end_slot, row_end & ~row_end_slot};

  always @(posedge clk) begin
    if (reset) begin
      in_use <= 2'b00;
      end_seen <= 2'b00;
    end else begin
      in_use <= (in_use | allocate_mask) & ~release_mask;
      end_seen <= (end_seen | end_mask) & ~release_mask;
    end
  end

  wire [1:0] in_adder;

  assign in_adder[0] = (select_valid & ~select_target[3]) | (stage1_valid & ~stage1_target[3]) | (stage2_valid & ~stage2_target[3]);
  assign in_adder[1] = (select_valid & select_target[3]) | (stage1_valid & stage1_target[3]) | (stage2_valid & stage2_target[3]);
  assign slot_free = ~in_use;
  assign slot_done[0] = in_use[0] & end_seen[0] & (outstanding0 == 10'd0) & ~in_adder[0];
  assign slot_done[1] = in_use[1] & end_seen[1] & (outstanding1 == 10'd0) & ~in_adder[1];

  // Write back the sums, clearing a slot on release
  genvar slot;
  genvar index;
  generate
    for (slot = 0; slot < 2; slot = slot + 1) begin : gen_slot
      for (index = 0; index < 8; index = index + 1) begin : gen_sum
        if (index < 6) begin : gen_register
          reg [255:0] value;
          wire        clear = reset | release_mask[slot];
          wire        write = adder_valid & (stage2_target == (slot*8 + index));
          wire        sum_clock;

          clock_gate u_sum_gate (
            .clk         (clk),
            .enable      (clear | write),
            .test_enable (scan_en),
            .gated_clk   (sum_clock)
          );

          always @(posedge sum_clock)
            value <= clear ? 256'd0 : adder_result;

          assign sums[(slot*8 + index)*256 +: 256] = value;
        end else begin : gen_unused
          assign sums[(slot*8 + index)*256 +: 256] = 256'd0;
        end
      end
    end
  endgenerate

  // Present the sums of the slot being read
  assign sum_az1 = read_slot ? sums[8*256 +: 256] : sums[0*256 +: 256];
  assign sum_az2 = read_slot ? sums[9*256 +: 256] : sums[1*256 +: 256];
  assign sum_bz1 = read_slot ? sums[10*256 +: 256] : sums[2*256 +: 256];
  assign sum_bz2 = read_slot ? sums[11*256 +: 256] : sums[3*256 +: 256];
  assign sum_cz1 = read_slot ? sums[12*256 +: 256] : sums[4*256 +: 256];
  assign sum_cz2 = read_slot ? sums[13*256 +: 256] : sums[5*256 +: 256];

endmodule
