`timescale 1ns / 1ps

module OFS1P3BX #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SP,
  input  SCLK,
  input  PD,
  output Q
);

  logic state;

  initial state = 1'b1;

  always @(posedge SCLK or posedge PD)
    if (PD === 1'b1) state <= 1'b1;
    else if (SP)     state <= D;

  assign Q = state;

endmodule
