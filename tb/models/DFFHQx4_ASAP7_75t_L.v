// Flip-flop cell model

module DFFHQx4_ASAP7_75t_L (
  output reg  Q,
  input  wire D,
  input  wire CLK
);

  always @(posedge CLK)
    Q <= D;

endmodule
