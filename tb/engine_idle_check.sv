`timescale 1ns / 1ps

// The engine's idle output comes from registers and is allowed to rise one cycle after the
// engine's state is idle, never earlier. Every cycle in which it shows idle while the state
// is not idle is counted as a failure.
module engine_idle_check (
  input logic clk,
  input logic rst,
  input logic idle,
  input logic idle_now
);

  always @(posedge clk)
    if (!rst && idle === 1'b1 && idle_now !== 1'b1) begin
      tb_pkg::check_failures++;
      $error("engine_idle_check: %m shows idle while the engine is busy");
    end

endmodule

bind rip_engine engine_idle_check idle_check (
  .clk      (clk),
  .rst      (rst),
  .idle     (idle),
  .idle_now (idle_now)
);
