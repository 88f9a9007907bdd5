module rip_dispatch
  import rip_pkg::*;
#(
  parameter int FREE_BITS = 6
) (
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      pkt_valid,
  output logic                      pkt_ready,
  input  logic [31:0]               pkt_data,
  input  logic                      pkt_sop,
  input  logic                      pkt_eop,
  input  logic                      pkt_empty,
  input  logic [3:0]                pkt_type,

  output logic [3:0]                rec_valid,
  input  logic [3:0]                rec_ready,
  output logic [63:0]               rec_data,
  input  logic [3:0][FREE_BITS-1:0] rec_free,

  output logic                      desc_valid,
  input  logic [3:0]                desc_ready,
  output logic [9:0]                desc_cell,
  output logic [9:0]                desc_w_m1,
  output logic [9:0]                desc_h_m1,
  output logic [15:0]               desc_base,

  output logic                      lib_wr_valid,
  input  logic                      lib_wr_ready,
  output logic [22:0]               lib_wr_addr,
  output logic [31:0]               lib_wr_data,
  input  logic                      lib_wr_empty,

  input  logic                      render_idle,
  input  logic                      miss_empty,
  output logic                      cache_inval_valid,
  input  logic                      cache_inval_ready,
  input  logic                      lib_invalidate,
  output logic                      library_valid,

  input  logic                      flush_req,
  input  logic                      discard,
  output logic                      flushed,
  output logic                      restart,

  output logic                      err_valid,
  output stream_err_t               err_cause
);

  typedef enum logic [1:0] {
    L_NONE,
    L_WAIT_IDLE,
    L_INVALIDATE,
    L_SEND
  } lib_phase_t;

  // input side
  // Library data waits behind a held record, so it never overtakes the
  // LIB_BEGIN that opens its load.
  logic        low_half;
  logic [31:0] low_word;
  logic        lib_first;
  logic        held;
  logic [63:0] record;
  logic        record_done;
  logic        lib_accept;
  logic        loading;
  logic        stripe_open;
  logic        lib_reject;
  logic        take_high;
  logic        data_error;
  logic [1:0]  lib_settle;
  logic [1:0]  restart_guard;
  logic        discard_last;
  rec_type_t   incoming_type;

  assign incoming_type = rec_type_t'(pkt_data[31:28]);
  assign take_high     = pkt_type == PKT_RECORDS && !pkt_sop && !low_half;
  assign lib_accept    = !lib_wr_valid || lib_wr_ready;

  always_comb begin
    pkt_ready = 1'b0;
    if (rst || flush_req || restart_guard != '0)
      pkt_ready = 1'b0;
    else if (discard || pkt_empty)
      pkt_ready = 1'b1;
    else if (pkt_type == PKT_RECORDS)
      pkt_ready = pkt_sop || low_half || !held;
    else if (pkt_type == PKT_LIBDATA)
      pkt_ready = lib_accept && !held;
    else
      pkt_ready = 1'b1;
  end

  always_ff @(posedge clk) begin
    restart    <= 1'b0;
    data_error <= 1'b0;

    if (rst) begin
      restart_guard <= '0;
      low_half     <= 1'b1;
      lib_first    <= 1'b1;
      lib_wr_valid <= 1'b0;
      lib_settle   <= '0;
    end else begin
      if (lib_wr_valid && lib_wr_ready) begin
        lib_wr_valid <= 1'b0;
        lib_wr_addr  <= lib_wr_addr + 1'b1;
      end

      // the write path may flag empty a few cycles late, so a handshake
      // blocks the empty test for three cycles
      if (lib_wr_valid && lib_wr_ready)
        lib_settle <= 2'd3;
      else if (lib_settle != '0)
        lib_settle <= lib_settle - 1'b1;

      if (restart_guard != '0)
        restart_guard <= restart_guard - 1'b1;

      if (pkt_valid && pkt_ready) begin
        if (pkt_empty) begin
          // the stripe control answers a restart by dropping discard, so input
          // waits three cycles to keep the next packet from being discarded
          if (pkt_type == PKT_RESTART) begin
            restart       <= 1'b1;
            restart_guard <= {discard, discard};
          end
        end else if (pkt_type == PKT_RECORDS) begin
          low_half <= pkt_eop || !(pkt_sop || low_half);
          if (pkt_sop || low_half)
            low_word <= pkt_data;
        end else if (pkt_type == PKT_LIBDATA) begin
          lib_first <= pkt_eop;
          if (pkt_sop || lib_first) begin
            lib_wr_addr <= pkt_data[22:0];
            lib_reject  <= !loading || stripe_open;
            data_error  <= !discard && (!loading || stripe_open);
          end else if (!discard && !lib_reject) begin
            lib_wr_valid <= 1'b1;
            lib_wr_data  <= pkt_data;
          end
        end
      end
    end
  end

  // record stage
  lib_phase_t                lib_phase;
  logic                      lib_dirty;
  logic [15:0]               last_tile;
  logic [4:0]                depth;
  logic [1:0]                walker;
  logic [1:0]                chosen, most_free;
  logic [3:0]                sent;
  logic                      broadcast, placement, library_record, to_walker;
  logic                      lib_error;
  logic                      lib_clear;
  rec_type_t                 held_type;

  assign held_type      = rec_type_t'(record[63:60]);
  assign library_record = held_type == REC_LIB_BEGIN || held_type == REC_DESC ||
                          held_type == REC_LIB_END;
  assign broadcast      = held_type == REC_STRIPE_START || held_type == REC_TILE_END ||
                          held_type == REC_LIB_BEGIN || held_type == REC_LIB_END;
  assign placement      = !library_record;
  assign lib_clear      = !lib_dirty || (lib_wr_empty && !lib_wr_valid && lib_settle == '0);

  // a library record inside an open stripe, or DESC and LIB_END outside a
  // load, is dropped as a stream error
  assign lib_error      = held && !flush_req && library_record &&
                          (stripe_open || (held_type != REC_LIB_BEGIN && !loading));

  // most free space, lowest index on a tie, one cycle behind the walkers
  always_comb begin
    most_free = 2'd0;
    for (int i = 1; i < 4; i++)
      if (rec_free[i] > rec_free[most_free])
        most_free = 2'(i);
  end

  always_ff @(posedge clk)
    chosen <= most_free;

  assign rec_data   = record;
  assign desc_cell  = record[59:50];
  assign desc_w_m1  = record[49:40];
  assign desc_h_m1  = record[39:30];
  assign desc_base  = record[15:0];
  assign to_walker  = held && !flush_req &&
                      ((placement && lib_clear) ||
                       ((held_type == REC_LIB_BEGIN) && lib_phase == L_SEND) ||
                       (held_type == REC_LIB_END && !lib_error));
  assign desc_valid = held && !flush_req && held_type == REC_DESC && !lib_error;

  always_comb begin
    rec_valid = '0;
    if (to_walker) begin
      if (broadcast)
        rec_valid = ~sent;
      else
        rec_valid[depth == '0 ? chosen : walker] = 1'b1;
    end
  end

  always_comb begin
    record_done = 1'b0;
    if (held && !flush_req) begin
      if (lib_error)
        record_done = 1'b1;
      else if (held_type == REC_DESC)
        record_done = &desc_ready;
      else if (to_walker)
        record_done = broadcast ? &(sent | rec_ready) : |(rec_valid & rec_ready);
    end
  end

  assign cache_inval_valid = lib_phase == L_INVALIDATE;

  always_ff @(posedge clk)
    flushed <= !rst && flush_req;

  always_ff @(posedge clk) begin
    if (rst) begin
      held        <= 1'b0;
      sent        <= '0;
      lib_phase   <= L_NONE;
      lib_dirty   <= 1'b0;
      loading     <= 1'b0;
      stripe_open <= 1'b0;
      depth       <= '0;
      walker      <= '0;
    end else if (flush_req) begin
      // a library record survives a flush, placements belong to the aborted stripe
      if (placement)
        held <= 1'b0;
      sent        <= '0;
      stripe_open <= 1'b0;
      depth       <= '0;
      if (lib_phase != L_INVALIDATE)
        lib_phase <= L_NONE;
    end else begin
      if (take_high && pkt_valid && pkt_ready && !discard &&
          incoming_type != REC_NOP) begin
        held   <= 1'b1;
        record <= {pkt_data, low_word};
        sent   <= '0;
      end else if (record_done) begin
        held <= 1'b0;
        sent <= '0;
      end else if (to_walker && broadcast) begin
        sent <= sent | rec_ready;
      end

      // library load order
      if (held && held_type == REC_LIB_BEGIN && !stripe_open) begin
        case (lib_phase)
          L_NONE:       lib_phase <= L_WAIT_IDLE;
          L_WAIT_IDLE:  if (render_idle && miss_empty) lib_phase <= L_INVALIDATE;
          L_INVALIDATE: if (cache_inval_ready) lib_phase <= L_SEND;
          default:      ;
        endcase
      end
      if (record_done)
        lib_phase <= L_NONE;
      if (record_done && held_type == REC_LIB_BEGIN && !stripe_open) begin
        loading       <= 1'b1;
        library_valid <= 1'b0;
      end
      if (record_done && held_type == REC_LIB_END && !lib_error) begin
        loading       <= 1'b0;
        library_valid <= 1'b1;
      end

      if (lib_wr_valid && lib_wr_ready)
        lib_dirty <= 1'b1;
      else if (held && placement && lib_clear)
        lib_dirty <= 1'b0;

      // subtree and stripe tracking
      if (record_done && placement) begin
        case (held_type)
          REC_STRIPE_START: begin
            depth <= '0;
            if (!stripe_open && record[15:0] != '0) begin
              stripe_open <= 1'b1;
              last_tile   <= record[15:0] - 1'b1;
            end
          end
          REC_TILE_END: begin
            depth <= '0;
            if (record[15:0] == last_tile)
              stripe_open <= 1'b0;
          end
          REC_PUSH: begin
            if (depth == '0)
              walker <= chosen;
            if (depth != '1)
              depth <= depth + 1'b1;
          end
          REC_POP:
            if (depth != '0)
              depth <= depth - 1'b1;
          default:
            if (depth == '0)
              walker <= chosen;
        endcase
      end
    end

    discard_last <= discard;
    if (rst || (discard && !discard_last) || lib_invalidate)
      loading <= 1'b0;
    if (rst || lib_invalidate)
      library_valid <= 1'b0;
  end

  // library data and records out of place share one cause
  always_ff @(posedge clk) begin
    err_valid <= !rst && (data_error || lib_error);
    err_cause <= ERR_LIB_IN_STRIPE;
  end

endmodule
