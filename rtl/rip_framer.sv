module rip_framer
  import rip_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  input  logic          drain_valid,
  output logic          drain_ready,
  input  logic [127:0]  drain_data,
  input  logic          drain_sot,
  // verilator lint_off UNUSEDSIGNAL
  input  logic          drain_eot,    // tile ends already follow from the row count
  // verilator lint_on UNUSEDSIGNAL
  input  logic [15:0]   drain_stripe,
  input  logic [15:0]   drain_tile,
  input  logic          drain_last,
  input  logic [1:0]    ready_frames,

  output logic          fifo_valid,
  input  logic          fifo_ready,
  output logic [127:0]  fifo_data,
  input  logic          fifo_full,
  input  logic          fifo_in_reset,
  output logic          fifo_flush,

  output logic          start_toggle,
  input  logic          end_toggle,
  input  logic          underrun_toggle,
  input  logic          tx_sending,
  input  logic          tx_in_reset,
  output logic          tx_reset_settled,
  input  logic [15:0]   tx_tile,
  input  logic          tile_request,
  output logic          tile_ack,
  output logic [15:0]   link_tile,

  input  logic          flush_req,
  input  logic          abort_hold,
  output logic          flushed,
  output logic          stripe_begin,
  output logic          stripe_end,
  output logic          last_queued,
  output logic          underrun,
  input  logic          clock_fault,
  output logic          beam_blank
);

  typedef enum logic [2:0] {
    F_HEADER  = 3'd0,
    F_PAYLOAD = 3'd1,
    F_FLUSH   = 3'd2,
    F_SETTLE  = 3'd3,
    F_DONE    = 3'd4
  } framer_state_t;

  framer_state_t state;
  logic [6:0]    payload_count;
  logic [7:0]    row;
  logic          prestart;
  logic          single_tile;
  logic          running;
  logic          aborted;
  logic [127:0]  header;
  logic          header_first;
  logic          header_last;
  logic          packet_last;
  logic          fifo_open;

  logic [2:0]    end_sync;
  logic [2:0]    underrun_sync;
  logic [1:0]    sending_sync;
  logic [3:0]    quiet;
  logic          end_event;
  logic          underrun_event;
  logic [1:0]    request_sync;

  // header of the next packet, taken from the word at the drain head
  always_comb begin
    logic [7:0] header_row;
    header_row   = drain_sot ? 8'd0 : row;
    header_first = drain_tile == 16'd0 && header_row == 8'd0;
    header_last  = drain_last && header_row == 8'd240;
    header       = {32'h0, 32'h0, header_row, drain_tile, drain_stripe, 2'b00,
                    header_last, header_first, OUT_DATA, LINK_SYNC};
  end

  // fifo write
  // Nothing is written while the stripe control decides an abort or flushes, so the fifo
  // then holds exactly the packets that the link will still send.
  assign fifo_open = fifo_ready && !abort_hold && !flush_req;

  always_comb begin
    fifo_valid  = 1'b0;
    fifo_data   = drain_data;
    drain_ready = 1'b0;
    case (state)
      F_HEADER: begin
        fifo_valid = drain_valid && !abort_hold && !flush_req;
        fifo_data  = header;
      end
      F_PAYLOAD: begin
        fifo_valid  = drain_valid && !abort_hold && !flush_req;
        drain_ready = fifo_open;
      end
      default: drain_ready = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= F_HEADER;
      payload_count <= '0;
      row           <= '0;
      fifo_flush    <= 1'b0;
      flushed       <= 1'b0;
    end else begin
      case (state)
        F_HEADER: begin
          if (drain_valid && fifo_open) begin
            state         <= F_PAYLOAD;
            payload_count <= '0;
            row           <= (drain_sot ? 8'd0 : row) + 8'd16;
            packet_last   <= header_last;
          end
        end
        F_PAYLOAD: begin
          if (drain_valid && fifo_open) begin
            payload_count <= payload_count + 7'd1;
            if (payload_count == 7'd127)
              state <= F_HEADER;
          end
        end
        F_FLUSH: begin
          if (fifo_in_reset) begin
            fifo_flush <= 1'b0;
            state      <= F_SETTLE;
          end
        end
        F_SETTLE: begin
          if (!fifo_in_reset)
            state <= F_DONE;
        end
        F_DONE: begin
          flushed <= flush_req;
          if (!flush_req)
            state <= F_HEADER;
        end
        default: state <= F_HEADER;
      endcase

      if (flush_req && (state == F_HEADER || state == F_PAYLOAD)) begin
        state      <= F_FLUSH;
        fifo_flush <= 1'b1;
        row        <= '0;
      end
    end
  end

  // transmit side events
  // The transmit domain keeps the toggles' level through its reset, so every change is an
  // end or an underrun that happened on the link, and it is taken even while that domain is
  // held. The synchronizers only settle after a core reset.
  always_ff @(posedge clk) begin
    end_sync      <= {end_sync[1:0], end_toggle};
    underrun_sync <= {underrun_sync[1:0], underrun_toggle};
    sending_sync  <= {sending_sync[0], tx_sending};
    if (rst)
      quiet <= '1;
    else if (quiet != '0)
      quiet <= quiet - 4'd1;
  end

  assign end_event      = end_sync[2] != end_sync[1] && quiet == '0;
  assign underrun_event = underrun_sync[2] != underrun_sync[1] && quiet == '0;

  // transmit reset as an abort cause
  // An end that left the pins before the reset can reach the core up to two cycles after
  // tx_in_reset, because the two synchronizers resolve independently. The stripe control
  // takes the reset eight cycles late, so such an end has always been counted by then.
  logic [7:0] reset_delay;

  always_ff @(posedge clk) begin
    if (rst)
      reset_delay <= '1;
    else
      reset_delay <= {reset_delay[6:0], tx_in_reset};
  end

  assign tx_reset_settled = reset_delay[7];

  // tile of the slot on the link, held by the transmit side until acknowledged
  always_ff @(posedge clk) begin
    request_sync <= {request_sync[0], tile_request};
    if (rst) begin
      tile_ack  <= 1'b0;
      link_tile <= '0;
    end else if (request_sync[1] && !tile_ack) begin
      tile_ack  <= 1'b1;
      link_tile <= tx_tile;
    end else if (!request_sync[1]) begin
      tile_ack <= 1'b0;
    end
  end

  // stripe start rule
  always_ff @(posedge clk) begin
    if (rst) begin
      prestart     <= 1'b0;
      single_tile  <= 1'b0;
      running      <= 1'b0;
      aborted      <= 1'b0;
      start_toggle <= 1'b0;
      stripe_begin <= 1'b0;
      stripe_end   <= 1'b0;
      underrun     <= 1'b0;
    end else begin
      stripe_begin <= 1'b0;
      stripe_end   <= 1'b0;
      underrun     <= underrun_event && running;

      if (state == F_HEADER && drain_valid && fifo_open && header_first) begin
        prestart    <= 1'b1;
        single_tile <= drain_last;
      end

      if (prestart && !running && fifo_full && (ready_frames >= 2'd2 || single_tile)) begin
        prestart     <= 1'b0;
        running      <= 1'b1;
        aborted      <= 1'b0;
        start_toggle <= !start_toggle;
        stripe_begin <= 1'b1;
      end

      if (underrun_event && running)
        aborted <= 1'b1;

      if (end_event && running) begin
        running    <= 1'b0;
        stripe_end <= !aborted && !underrun_event;
      end

      // a stripe whose last packet is queued stays on the link through a flush
      if (flush_req && state != F_DONE) begin
        prestart <= 1'b0;
        if (!last_queued)
          running <= 1'b0;
      end
    end
  end

  // last packet of the stripe on the link whole in the fifo
  always_ff @(posedge clk) begin
    if (rst || tx_reset_settled || end_event || underrun_event)
      last_queued <= 1'b0;
    else if (state == F_PAYLOAD && drain_valid && fifo_open && payload_count == 7'd127 && packet_last)
      last_queued <= 1'b1;
  end

  // the power-up value blanks the beam from configuration, before the first clock edge
  initial beam_blank = 1'b1;

  // sending is unknown until the transmit domain leaves reset, so it is not looked at before.
  // The reset is taken one cycle late, because the lanes stop up to two tx_sclk edges after
  // tx_rst and the blank must not lead the stop.
  // A clock loss presets the register without an edge, since core_clk may have stopped.
  always_ff @(posedge clk or posedge clock_fault) begin
    if (clock_fault)
      beam_blank <= 1'b1;
    else if (rst || reset_delay[0])
      beam_blank <= 1'b1;
    else
      beam_blank <= !sending_sync[1];
  end

endmodule
