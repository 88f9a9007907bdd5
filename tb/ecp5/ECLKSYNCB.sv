`timescale 1ns / 1ps

// STOP is taken on the falling edge, so the output never shows a short pulse
module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  logic [1:0] stop_sync;
  logic       enable;

  initial begin
    stop_sync = 2'b11;
    enable    = 1'b0;
  end

  always @(negedge ECLKI) begin
    stop_sync = {stop_sync[0], STOP === 1'b1};
    enable    = !stop_sync[1];
  end

  assign ECLKO = ECLKI && enable;

endmodule
