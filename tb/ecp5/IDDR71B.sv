`timescale 1ns / 1ps

// Q0 is the earliest bit on the wire. Each ALIGNWD rising edge moves the word boundary
// one bit earlier, so seven pulses return to the first boundary.
module IDDR71B #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  ECLK,
  input  RST,
  input  ALIGNWD,
  output Q6,
  output Q5,
  output Q4,
  output Q3,
  output Q2,
  output Q1,
  output Q0
);

  logic [12:0] history;
  logic [6:0]  word;
  logic        align_last;
  int          slip;

  initial begin
    history    = '0;
    word       = '0;
    align_last = 1'b0;
    slip       = 0;
  end

  // newest sample in bit 0
  always @(posedge ECLK or negedge ECLK)
    history <= {history[11:0], D === 1'b1};

  always @(posedge SCLK or posedge RST) begin
    if (RST === 1'b1) begin
      word       <= '0;
      align_last <= 1'b0;
      slip        = 0;
    end else begin
      if (ALIGNWD === 1'b1 && !align_last)
        slip = (slip + 1) % 7;
      align_last <= ALIGNWD === 1'b1;
      for (int k = 0; k < 7; k++)
        word[k] <= history[6 + slip - k];
    end
  end

  assign {Q6, Q5, Q4, Q3, Q2, Q1, Q0} = word;

endmodule
