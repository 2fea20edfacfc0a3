// Reset synchronizer

module reset_sync (
  input  wire clk,
  input  wire reset_n_in,
  output wire reset_out
);

  wire stage1;

  // Build both stages from kit flops, so that synthesis places no inverter after the
  // last stage. The first stage's inverted output turns the active-low pin into an
  // active-high reset.
  DFFHQNx1_ASAP7_75t_L u_stage1 (
    .CLK (clk),
    .D   (reset_n_in),
    .QN  (stage1)
  );

  DFFHQx4_ASAP7_75t_L u_stage2 (
    .CLK (clk),
    .D   (stage1),
    .Q   (reset_out)
  );

endmodule
