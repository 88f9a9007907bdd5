package rx_probe_pkg;

  logic [11:0] commit_live = '0;
  int          reads = 0;
  int          violations = 0;
  int          commits = 0;

endpackage

module rx_commit_probe (
  input logic        clk,
  input logic [11:0] commit_pointer
);

  always @(commit_pointer)
    rx_probe_pkg::commit_live = commit_pointer;

  always @(posedge clk)
    if (commit_pointer != rx_probe_pkg::commit_live)
      rx_probe_pkg::commits++;

endmodule

// The read address is widened to 12 bits with the wrap bit of the read pointer nearest to it,
// then checked against the receive-domain committed pointer as it stands at the core edge.
module rx_read_probe (
  input logic        clk,
  input logic        rst,
  input logic        buffer_read,
  input logic [10:0] buffer_address,
  input logic [11:0] read_pointer
);

  logic [11:0] address, offset, distance;

  always_comb begin
    address = {read_pointer[11], buffer_address};
    offset  = address - read_pointer;
    if (offset[11] ? (offset < 12'hC00) : (offset > 12'h400))
      address[11] = ~address[11];
    distance = rx_probe_pkg::commit_live - address;
  end

  always @(posedge clk)
    if (!rst && buffer_read) begin
      rx_probe_pkg::reads++;
      if (distance == 12'd0 || distance > 12'd2048) begin
        rx_probe_pkg::violations++;
        if (rx_probe_pkg::violations <= 5)
          $display("  R9: core reads buffer word %0d (read pointer %0d) with committed end %0d at %0t",
                   address, read_pointer, rx_probe_pkg::commit_live, $time);
      end
    end

endmodule

bind rip_rx_deframe rx_commit_probe commit_probe (.clk (clk), .commit_pointer (commit_pointer));

bind rip_rx_seq rx_read_probe read_probe (
  .clk            (clk),
  .rst            (rst),
  .buffer_read    (buffer_read),
  .buffer_address (buffer_address),
  .read_pointer   (read_pointer)
);

module rx_link_top (
  input  logic            rx_sclk,
  input  logic            rx_rst,
  input  logic [6:0]      rx_clk_bits,
  input  logic [3:0][6:0] rx_lane_bits,
  output logic            rx_align,
  output logic [3:0]      rx_delay_load_n,
  output logic [3:0]      rx_delay_move,
  output logic [3:0]      rx_delay_direction,
  input  logic [3:0]      rx_delay_limit,

  input  logic            core_clk,
  input  logic            core_rst,
  input  logic            rx_in_reset,
  input  logic            realign,
  input  logic            retrain,
  input  logic            pause_force,
  output logic            pause,

  input  logic            seq_write,
  input  logic [31:0]     seq_write_value,
  output logic [31:0]     expected_seq,
  output logic            seq_wait,

  output logic            pkt_valid,
  input  logic            pkt_ready,
  output logic [31:0]     pkt_data,
  output logic            pkt_sop,
  output logic            pkt_eop,
  output logic            pkt_empty,
  output logic [3:0]      pkt_type,

  output logic            rx_aligned,
  output logic            rx_train_fail,
  output logic            rx_heartbeat,
  output logic            space_low,
  output logic            packet_ok,
  output logic            crc_error,
  output logic            framing_error,
  output logic            overflow,
  output logic            align_lost,
  output logic            accepted,
  output logic            gap,
  output logic            duplicate,
  output logic [31:0]     packet_seq,

  output int              probe_reads,
  output int              probe_violations,
  output int              probe_commits
);

  rip_rx_link link (.*);

  assign probe_reads      = rx_probe_pkg::reads;
  assign probe_violations = rx_probe_pkg::violations;
  assign probe_commits    = rx_probe_pkg::commits;

endmodule
