`timescale 1ns / 1ps

// Both edges of CLKI are counted so that the 3.5 mode keeps its edges on input edges.
// In that mode the output is high for four input half periods and low for three.
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output CDIVX
);

  localparam int HALVES = DIV == "3.5" ? 7 : DIV == "4.0" ? 8 : 4;
  localparam int HIGH   = (HALVES + 1) / 2;

  initial
    if (DIV != "2.0" && DIV != "3.5" && DIV != "4.0")
      $fatal(1, "CLKDIVF %m: DIV %s not modelled", DIV);

  int   count;
  logic out;
  logic slip, align_last;
  logic started;

  initial begin
    count      = 0;
    out        = 1'b0;
    slip       = 1'b0;
    align_last = 1'b0;
    started    = 1'b0;
  end

  // an ALIGNWD rising edge holds the output for one input cycle
  always @(posedge CLKI) begin
    if (ALIGNWD === 1'b1 && !align_last)
      slip = 1'b1;
    align_last = ALIGNWD === 1'b1;
  end

  always @(posedge CLKI or negedge CLKI or posedge RST) begin
    if (RST === 1'b1) begin
      count   = 0;
      out    <= 1'b0;
      started = 1'b0;
    end else if (!started) begin
      if (CLKI) begin
        started = 1'b1;
        count   = 1;
        out    <= 1'b1;
      end
    end else if (slip && count == 0) begin
      count = -1;
      slip  = 1'b0;
    end else begin
      if (count >= 0)
        out <= count < HIGH;
      count = count + 1 == HALVES ? 0 : count + 1;
    end
  end

  assign CDIVX = out;

endmodule
