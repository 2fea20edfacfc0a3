// Integrated clock gate cell model

module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latched;

  // Latch the enable while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latched <= ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
