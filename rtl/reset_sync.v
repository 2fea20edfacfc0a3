// Reset synchronizer

module reset_sync (
  input  wire clk,
  input  wire reset_n_in,
  output wire reset_out
);

  reg stage1;
  reg stage2;

  // Shift the inverted pin through both stages
  always @(posedge clk) begin
    stage1 <= ~reset_n_in;
    stage2 <= stage1;
  end

  assign reset_out = stage2;

endmodule
