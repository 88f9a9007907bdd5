module output_path (
  input  logic                core_clk,
  input  logic                core_rst,
  input  logic                tx_clk,
  input  logic                tx_rst,
  input  logic                tx_in_reset,

  input  logic                drain_valid,
  output logic                drain_ready,
  input  logic [127:0]        drain_data,
  input  logic                drain_sot,
  input  logic                drain_eot,
  input  logic [15:0]         drain_stripe,
  input  logic [15:0]         drain_tile,
  input  logic                drain_last,
  input  logic [1:0]          ready_frames,

  input  logic                flush_req,
  output logic                flushed,
  output logic                stripe_begin,
  output logic                stripe_end,
  output logic                underrun,
  output logic                beam_blank,
  output logic                start_toggle,
  output logic                fifo_full,
  output logic [10:0]         fifo_count,
  output logic [2:0]          tx_status,

  output logic [15:0][6:0]    tx_lane_bits,
  output logic [1:0][6:0]     tx_clk_bits
);

  logic         fifo_valid, fifo_ready, fifo_in_reset, fifo_flush;
  logic [127:0] fifo_data;
  logic         rd_valid, rd_ready, rd_busy;
  logic [127:0] rd_data;
  logic [10:0]  rd_count;
  logic         end_toggle, underrun_toggle, sending;
  logic         tile_request, tile_ack;
  logic [15:0]  tx_tile, link_tile;

  // toggles and levels cross through two flops
  logic [1:0] start_sync, end_sync, underrun_sync, sending_sync;
  always_ff @(posedge tx_clk) start_sync <= {start_sync[0], start_toggle};
  always_ff @(posedge core_clk) begin
    end_sync      <= {end_sync[0], end_toggle};
    underrun_sync <= {underrun_sync[0], underrun_toggle};
    sending_sync  <= {sending_sync[0], sending};
  end

  assign tx_status = {sending_sync[1], underrun_sync[1], end_sync[1]};

  rip_framer framer (
    .clk(core_clk), .rst(core_rst),
    .drain_valid, .drain_ready, .drain_data, .drain_sot, .drain_eot, .drain_stripe, .drain_tile,
    .drain_last, .ready_frames,
    .fifo_valid, .fifo_ready, .fifo_data, .fifo_full, .fifo_in_reset, .fifo_flush,
    .start_toggle, .end_toggle(end_sync[1]), .underrun_toggle(underrun_sync[1]),
    .tx_sending(sending_sync[1]), .tx_in_reset, .tx_reset_settled(),
    .tx_tile, .tile_request, .tile_ack, .link_tile,
    .flush_req, .abort_hold(1'b0), .flushed, .stripe_begin, .stripe_end, .last_queued(),
    .underrun, .clock_fault(1'b0), .beam_blank
  );

  rip_out_fifo fifo (
    .wr_clk(core_clk), .wr_rst(core_rst || fifo_flush),
    .wr_valid(fifo_valid), .wr_ready(fifo_ready), .wr_data(fifo_data), .wr_count(fifo_count),
    .wr_full(fifo_full), .wr_in_reset(fifo_in_reset),
    .rd_clk(tx_clk), .rd_rst(tx_rst), .rd_busy, .rd_valid, .rd_ready, .rd_data, .rd_count,
    .rd_in_reset()
  );

  rip_tx_gearbox gearbox (
    .clk(tx_clk), .rst(tx_rst),
    .fifo_valid(rd_valid), .fifo_ready(rd_ready), .fifo_data(rd_data), .fifo_count(rd_count),
    .fifo_busy(rd_busy),
    .start_toggle(start_sync[1]), .end_toggle, .underrun_toggle, .sending,
    .tile_hold(tx_tile), .tile_request, .tile_ack,
    .tx_lane_bits, .tx_clk_bits
  );

endmodule
