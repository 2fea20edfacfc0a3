// Test clock multiplexer

module clock_mux (
  input  wire clk_functional,
  input  wire clk_test,
  input  wire select_test,
  output wire clk_out
);

  wire select_functional;

  // Build the multiplexer from instantiated cells. The kit has no MUX2 cell, and synthesis
  // must not restructure a clock path.
  INVx1_ASAP7_75t_L u_select_inverter (
    .A (select_test),
    .Y (select_functional)
  );

  AO22x2_ASAP7_75t_L u_clock_select (
    .A1 (clk_functional),
    .A2 (select_functional),
    .B1 (clk_test),
    .B2 (select_test),
    .Y  (clk_out)
  );

endmodule
