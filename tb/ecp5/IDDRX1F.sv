`timescale 1ns / 1ps

// both samples of one SCLK period are presented together at the next rising edge
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  RST,
  output Q0,
  output Q1
);

  logic rise_sample, fall_sample;
  logic first, second;

  initial begin
    rise_sample = 1'b0;
    fall_sample = 1'b0;
    first       = 1'b0;
    second      = 1'b0;
  end

  always @(negedge SCLK)
    fall_sample <= D;

  always @(posedge SCLK or posedge RST)
    if (RST === 1'b1) begin
      rise_sample <= 1'b0;
      first       <= 1'b0;
      second      <= 1'b0;
    end else begin
      rise_sample <= D;
      first       <= rise_sample;
      second      <= fall_sample;
    end

  assign Q0 = first;
  assign Q1 = second;

endmodule
