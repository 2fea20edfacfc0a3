// Flip-flop cell model, inverted output

module DFFHQNx1_ASAP7_75t_L (
  output reg  QN,
  input  wire D,
  input  wire CLK
);

  always @(posedge CLK)
    QN <= ~D;

endmodule
