`timescale 1ns / 1ps

module IFS1P3DX #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SP,
  input  SCLK,
  input  CD,
  output Q
);

  logic state;

  initial state = 1'b0;

  always @(posedge SCLK or posedge CD)
    if (CD === 1'b1) state <= 1'b0;
    else if (SP)     state <= D;

  assign Q = state;

endmodule
