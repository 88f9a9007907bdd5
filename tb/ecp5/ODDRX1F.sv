`timescale 1ns / 1ps

module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);

  logic first, second;

  initial begin
    first  = 1'b0;
    second = 1'b0;
  end

  always @(posedge SCLK or posedge RST)
    if (RST === 1'b1) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= D0;
      second <= D1;
    end

  // D0 in the high half of SCLK, D1 in the low half
  assign Q = SCLK ? first : second;

endmodule
