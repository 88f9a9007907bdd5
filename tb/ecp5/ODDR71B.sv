`timescale 1ns / 1ps

// D0 leaves first, on the first ECLK edge after the SCLK edge that loaded the word
module ODDR71B #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  ECLK,
  input  RST,
  input  D6,
  input  D5,
  input  D4,
  input  D3,
  input  D2,
  input  D1,
  input  D0,
  output Q
);

  logic [6:0] hold, shift;
  logic       load, loaded;
  logic       out;
  int         index;

  initial begin
    hold   = '0;
    shift  = '0;
    load   = 1'b0;
    loaded = 1'b0;
    out    = 1'b0;
    index  = 0;
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST === 1'b1) begin
      hold <= '0;
    end else begin
      hold <= {D6, D5, D4, D3, D2, D1, D0};
      load <= !load;
    end
  end

  always @(posedge ECLK or negedge ECLK or posedge RST) begin
    if (RST === 1'b1) begin
      shift = '0;
      index = 0;
      out  <= 1'b0;
    end else if (ECLK !== 1'bx) begin
      if (load != loaded) begin
        loaded = load;
        shift  = hold;
        index  = 0;
      end
      out <= shift[index];
      if (index < 6)
        index++;
    end
  end

  assign Q = out;

endmodule
