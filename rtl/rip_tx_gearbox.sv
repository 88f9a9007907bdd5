module rip_tx_gearbox
  import rip_pkg::*;
  import rip_crc_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic                fifo_valid,
  output logic                fifo_ready,
  input  logic [127:0]        fifo_data,
  input  logic [10:0]         fifo_count,
  output logic                fifo_busy,

  input  logic                start_toggle,
  output logic                end_toggle,
  output logic                underrun_toggle,
  output logic                sending,

  output logic [15:0]         tile_hold,
  output logic                tile_request,
  input  logic                tile_ack,

  output logic [15:0][6:0]    tx_lane_bits,
  output logic [1:0][6:0]     tx_clk_bits
);

  localparam logic [6:0] CLOCK_PATTERN = 7'b1100011;

  typedef enum logic [1:0] {
    T_IDLE  = 2'd0,
    T_DATA  = 2'd1,
    T_ABORT = 2'd2
  } tx_state_t;

  tx_state_t     state;
  logic [7:0]    pos;
  logic          packet_last;
  logic          start_pending;
  logic [2:0]    start_sync;
  logic [31:0]   sequence_number;
  logic [31:0]   crc;
  logic [15:0]   last_stripe;
  logic [15:0]   last_tile;
  logic [7:0]    last_row;
  logic          slot_start;
  logic          slot_data;
  logic [7:0]    abort_row;
  logic [15:0]   abort_tile;

  logic [15:0]   next_tile;
  logic [15:0]   slot_tile;
  logic          tile_waiting;
  logic [1:0]    ack_sync;

  logic [127:0]  word_q;
  logic          take;
  logic [6:0]    have;
  logic [111:0]  carry;
  logic [111:0]  frame;

  // start event from the core
  always_ff @(posedge clk) begin
    start_sync <= {start_sync[1:0], start_toggle};
    if (rst)
      start_pending <= 1'b0;
    else if (start_sync[2] != start_sync[1])
      start_pending <= 1'b1;
    else if (take && state == T_IDLE && start_pending)
      start_pending <= 1'b0;
  end

  // stripe end and underrun events to the core
  // The toggles start from configuration and keep their level through a domain reset, so
  // every change the core sees is a stripe that ended or an ABORT slot that was sent.
  initial begin
    end_toggle      = 1'b0;
    underrun_toggle = 1'b0;
  end

  // The last bit of a CRC word always lands in the carry, reaches the frame one edge later
  // and the lane register one edge after that. The end toggles in the cycle in which that
  // register takes it, and a reset in that cycle gives the serializers 0 instead, so a
  // stripe counts as ended exactly when its last bit goes to the pins.
  logic [1:0] crc_end;

  always_ff @(posedge clk) begin
    crc_end[0] <= !rst && take && state != T_IDLE && !slot_start && pos == 8'd130 && packet_last;
    crc_end[1] <= !rst && crc_end[0];
    if (!rst && crc_end[1])
      end_toggle <= !end_toggle;
  end

  // packet slots
  // A slot is 132 words (header, 128 payload, crc, two idles). The sequence number and crc
  // are filled in here, so an abort packet takes the number of the slot it replaces and the
  // count runs on without a gap. The fifo holds header and payload only.
  assign slot_start = (state == T_IDLE && start_pending) || (state != T_IDLE && pos == 8'd132);
  assign slot_data  = fifo_valid && fifo_count >= 11'd129;
  assign abort_row  = last_row + 8'd16;
  assign abort_tile = (abort_row == 8'd0) ? last_tile + 16'd1 : last_tile;

  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= T_IDLE;
      pos             <= '0;
      packet_last     <= 1'b0;
      sequence_number <= '0;
      crc             <= CRC_INIT;
      word_q          <= TX_IDLE_WORD;
      sending         <= 1'b0;
      last_stripe     <= '0;
      last_tile       <= '0;
      last_row        <= 8'd240;
    end else if (take) begin
      if (slot_start) begin
        pos <= 8'd1;
        if (slot_data) begin
          logic [127:0] header;
          header          = {fifo_data[127:96], sequence_number, fifo_data[63:0]};
          state           <= T_DATA;
          word_q          <= header;
          crc             <= crc32_update128(CRC_INIT, header);
          packet_last     <= fifo_data[21];
          sending         <= 1'b1;
          last_stripe     <= fifo_data[39:24];
          last_tile       <= fifo_data[55:40];
          last_row        <= fifo_data[63:56];
        end else begin
          logic [127:0] header;
          header = {32'h0, sequence_number, abort_row, abort_tile, last_stripe, 2'b00, 1'b1, 1'b0,
                    OUT_ABORT, LINK_SYNC};
          state           <= T_ABORT;
          word_q          <= header;
          crc             <= crc32_update128(CRC_INIT, header);
          packet_last     <= 1'b1;
          sending         <= 1'b0;
          underrun_toggle <= !underrun_toggle;
        end
        sequence_number <= sequence_number + 32'd1;
      end else if (state == T_IDLE) begin
        word_q <= TX_IDLE_WORD;
      end else begin
        pos <= pos + 8'd1;
        if (pos <= 8'd128) begin
          logic [127:0] payload;
          payload = (state == T_DATA) ? fifo_data : '0;
          word_q  <= payload;
          crc     <= crc32_update128(crc, payload);
        end else if (pos == 8'd129) begin
          word_q <= {96'h0, ~crc};
          if (packet_last)
            sending <= 1'b0;
        end else begin
          word_q <= TX_IDLE_WORD;
          if (pos == 8'd130 && packet_last)
            state <= T_IDLE;
        end
      end
    end
  end

  assign fifo_ready = take && ((slot_start && slot_data) || (state == T_DATA && pos >= 8'd1 && pos <= 8'd128));

  // tile of the slot on the link, to the core by a four-phase handshake
  // The request rises in the same cycle as the underrun toggle, so the core holds the tile of
  // an ABORT slot before that abort reaches the event log. A round trip takes about 16 cycles
  // and slots are at least 130 apart, so a tile normally goes at once. One that finds the
  // handshake busy waits for it.
  assign next_tile = slot_data ? fifo_data[55:40] : abort_tile;

  always_ff @(posedge clk) begin
    ack_sync <= {ack_sync[0], tile_ack};
    if (rst) begin
      tile_request <= 1'b0;
      tile_waiting <= 1'b0;
    end else if (!tile_request && !ack_sync[1] && ((take && slot_start) || tile_waiting)) begin
      tile_request <= 1'b1;
      tile_waiting <= 1'b0;
    end else begin
      if (tile_request && ack_sync[1])
        tile_request <= 1'b0;
      if (take && slot_start)
        tile_waiting <= 1'b1;
    end
  end

  // the held tile changes only while the handshake is idle
  always_ff @(posedge clk) begin
    if (!rst && take && slot_start)
      slot_tile <= next_tile;
    if (!rst && !tile_request && !ack_sync[1])
      tile_hold <= (take && slot_start) ? next_tile : slot_tile;
  end

  // the fifo keeps a reset request pending until the stripe has left
  assign fifo_busy = state != T_IDLE || start_pending;

  // 128 to 112 bit gearbox, seven words per eight frames
  assign take = have != 7'd112;

  always_ff @(posedge clk) begin
    if (rst) begin
      have  <= '0;
      carry <= '0;
      frame <= '0;
    end else if (take) begin
      logic [223:0] joined;
      joined = {112'h0, carry} | ({96'h0, word_q} << have);
      frame  <= joined[111:0];
      carry  <= joined[223:112];
      have   <= have + 7'd16;
    end else begin
      frame <= carry;
      carry <= '0;
      have  <= '0;
    end
  end

  // stream bit k to lane k mod 16, earliest bit in slot 0
  // A reset gives 0 to lanes and clocks from its first edge. The serializers are not reset
  // by it, so the link stops between two of their 7-bit loads.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 16; lane++)
      for (int slot = 0; slot < 7; slot++)
        tx_lane_bits[lane][slot] <= !rst && frame[16 * slot + lane];

    for (int group = 0; group < 2; group++)
      for (int slot = 0; slot < 7; slot++)
        tx_clk_bits[group][slot] <= !rst && CLOCK_PATTERN[6 - slot];
  end

endmodule
