`timescale 1ns / 1ps

// The committed pointer is sampled live from the receive domain, so a core read that
// passes it shows even when the crossing hands the core a wrong synchronized value.
module rx_commit_check (
  input logic        core_clk,
  input logic        core_rst,
  input logic [11:0] commit_pointer,
  input logic [11:0] read_pointer,
  input logic        read_enable
);

  logic [11:0] ahead;

  assign ahead = commit_pointer - read_pointer;

  always @(posedge core_clk)
    if (!core_rst && read_enable === 1'b1 && (ahead == 12'd0 || ahead > 12'd2048)) begin
      tb_pkg::check_failures++;
      $error("rx_commit_check: core reads buffer word %0d, committed end %0d", read_pointer, commit_pointer);
    end

endmodule

bind rip_rx_link rx_commit_check commit_check (
  .core_clk       (core_clk),
  .core_rst       (core_rst),
  .commit_pointer (commit_pointer),
  .read_pointer   (read_pointer),
  .read_enable    (read_enable)
);
