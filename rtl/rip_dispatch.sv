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

  output logic                      table_write,
  output logic [9:0]                table_cell,
  output logic                      table_identity,
  output logic                      table_half,
  output logic [31:0]               table_data,

  output logic                      lib_wr_valid,
  input  logic                      lib_wr_ready,
  output logic [22:0]               lib_wr_addr,
  output logic [31:0]               lib_wr_data,
  input  logic                      lib_wr_empty,

  input  logic                      render_idle,
  input  logic                      miss_empty,
  input  logic                      stripe_in_progress,
  output logic                      cache_inval_valid,
  input  logic                      cache_inval_ready,
  input  logic                      lib_invalidate,
  output logic                      library_valid,
  output logic                      load_failed,

  input  logic                      flush_req,
  input  logic                      discard,
  output logic                      flushed,
  output logic                      restart,

  input  logic                      stream_error,

  // sdram diagnostics
  input  logic                      hold,
  output logic                      library_busy,
  output logic                      output_empty,

  output logic                      err_valid,
  output stream_err_t               err_cause
);

  typedef enum logic [1:0] {
    L_NONE,
    L_WAIT_IDLE,
    L_INVALIDATE,
    L_SEND
  } lib_phase_t;

  typedef struct packed {
    logic [31:0] data;
    logic        sop;
    logic        eop;
    logic        empty;
    logic [3:0]  kind;
  } beat_t;

  // input buffer
  // pkt_ready is a register, so a beat that arrives while the beat stage is busy waits in spare
  beat_t beat, spare;
  logic  beat_valid, spare_valid;
  logic  beat_free, beat_take, pkt_take;

  assign pkt_take  = pkt_valid && pkt_ready;
  assign beat_free = !beat_valid || beat_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid  <= 1'b0;
      spare_valid <= 1'b0;
      pkt_ready   <= 1'b0;
    end else begin
      if (beat_free) begin
        beat_valid  <= spare_valid || pkt_take;
        spare_valid <= 1'b0;
      end else if (pkt_take) begin
        spare_valid <= 1'b1;
      end
      pkt_ready <= beat_free || !(spare_valid || pkt_take);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_free)
      beat <= spare_valid ? spare : beat_t'{pkt_data, pkt_sop, pkt_eop, pkt_empty, pkt_type};
    if (pkt_take && !beat_free)
      spare <= beat_t'{pkt_data, pkt_sop, pkt_eop, pkt_empty, pkt_type};
  end

  // beat stage
  // Library data waits behind a held record, so it never overtakes the LIB_BEGIN that opens its
  // load.
  logic        low_half;
  logic [31:0] low_word;
  logic        lib_first;
  logic        lib_reject;
  logic [22:0] lib_addr;
  logic        lib_write, lib_room;
  logic        held;
  logic [63:0] record;
  logic        loading;
  logic        stripe_open;
  logic        take_high;
  logic        data_error;
  logic [1:0]  restart_guard;
  logic        discard_last;

  assign take_high = beat.kind == PKT_RECORDS && !beat.sop && !low_half;

  always_comb begin
    beat_take = 1'b0;
    if (beat_valid && !flush_req && !hold && restart_guard == '0) begin
      if (discard || beat.empty)
        beat_take = 1'b1;
      else if (beat.kind == PKT_RECORDS)
        beat_take = !take_high || !held;
      else if (beat.kind == PKT_LIBDATA)
        beat_take = lib_room && !held;
      else
        beat_take = 1'b1;
    end
  end

  assign lib_write = beat_take && !beat.empty && beat.kind == PKT_LIBDATA && !beat.sop &&
                     !lib_first && !discard && !lib_reject;

  always_ff @(posedge clk) begin
    restart    <= 1'b0;
    data_error <= 1'b0;

    if (rst) begin
      restart_guard <= '0;
      low_half      <= 1'b1;
      lib_first     <= 1'b1;
    end else begin
      if (restart_guard != '0)
        restart_guard <= restart_guard - 1'b1;

      if (beat_take) begin
        if (beat.empty) begin
          // the stripe control answers a restart by dropping discard, so the beat stage waits
          // three cycles to keep the next packet from being discarded
          if (beat.kind == PKT_RESTART) begin
            restart       <= 1'b1;
            restart_guard <= {discard, discard};
          end
        end else if (beat.kind == PKT_RECORDS) begin
          low_half <= beat.eop || !(beat.sop || low_half);
          if (beat.sop || low_half)
            low_word <= beat.data;
        end else if (beat.kind == PKT_LIBDATA) begin
          lib_first <= beat.eop;
          if (beat.sop || lib_first) begin
            lib_addr   <= beat.data[22:0];
            lib_reject <= !loading || stripe_open;
            data_error <= !discard && (!loading || stripe_open);
          end else if (lib_write) begin
            lib_addr <= lib_addr + 1'b1;
          end
        end
      end
    end
  end

  // library write path
  logic        lib_spare_valid;
  logic [22:0] lib_spare_addr;
  logic [31:0] lib_spare_data;
  logic        lib_out_free;
  logic        lib_dirty, lib_drained;
  logic [1:0]  lib_settle;

  assign lib_room     = !lib_spare_valid;
  assign lib_out_free = !lib_wr_valid || lib_wr_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      lib_wr_valid    <= 1'b0;
      lib_spare_valid <= 1'b0;
    end else begin
      lib_wr_valid    <= (lib_wr_valid && !lib_wr_ready) || lib_spare_valid || lib_write;
      lib_spare_valid <= lib_wr_valid && !lib_wr_ready && (lib_spare_valid || lib_write);
    end
  end

  always_ff @(posedge clk) begin
    if (lib_out_free) begin
      lib_wr_addr <= lib_spare_valid ? lib_spare_addr : lib_addr;
      lib_wr_data <= lib_spare_valid ? lib_spare_data : beat.data;
    end
    if (lib_write) begin
      lib_spare_addr <= lib_addr;
      lib_spare_data <= beat.data;
    end
  end

  // the write path may flag empty a few cycles late, so a handshake blocks the empty test for
  // three cycles
  always_ff @(posedge clk) begin
    if (rst)
      lib_settle <= '0;
    else if (lib_wr_valid && lib_wr_ready)
      lib_settle <= 2'd3;
    else if (lib_settle != '0)
      lib_settle <= lib_settle - 1'b1;
    lib_drained <= !lib_wr_valid && !lib_spare_valid && lib_wr_empty && lib_settle == '0;
  end

  // record stage
  rec_type_t   held_type;
  logic        library_record, broadcast, placement;
  logic        is_lib_begin, is_lib_end, is_desc, is_dose;
  logic        lib_error, lib_clear;
  logic        issued;
  lib_phase_t  lib_phase, lib_phase_next;
  logic [15:0] last_tile;
  logic [4:0]  depth;
  logic [1:0]  walker, chosen, choice;
  logic        head;
  logic        desc_pending, desc_issue, desc_sent;
  logic        path_empty, out_room;
  logic        push, record_done;
  logic [3:0]  push_mask;

  assign held_type      = rec_type_t'(record[63:60]);
  assign is_lib_begin   = held_type == REC_LIB_BEGIN;
  assign is_lib_end     = held_type == REC_LIB_END;
  assign is_desc        = held_type == REC_DESC;
  assign is_dose        = held_type == REC_DOSE;
  assign library_record = is_lib_begin || is_desc || is_dose || is_lib_end;
  assign broadcast      = held_type == REC_STRIPE_START || held_type == REC_TILE_END ||
                          is_lib_begin || is_lib_end;
  assign placement      = !library_record;
  assign head           = placement && !broadcast && depth == '0;
  assign lib_clear      = !lib_dirty || lib_drained;

  // a library record inside an open stripe, or DESC, DOSE and LIB_END outside a load, is dropped
  // as a stream error
  assign lib_error = held && !flush_req && !hold && library_record &&
                     (stripe_open || (!is_lib_begin && !loading));

  // most free space, lowest index on a tie, one cycle behind the walkers, all pairs compared at once
  logic [3:0] most;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      most[i] = 1'b1;
      for (int j = 0; j < 4; j++)
        if (j < i && rec_free[j] >= rec_free[i])
          most[i] = 1'b0;
        else if (j > i && rec_free[j] > rec_free[i])
          most[i] = 1'b0;
    end
    chosen = 2'd0;
    for (int i = 3; i >= 0; i--)
      if (most[i])
        chosen = 2'(i);
  end

  always_ff @(posedge clk)
    choice <= chosen;

  // cells described since LIB_BEGIN, cleared by a sweep as the walkers clear their tables
  (* no_rw_check *) logic described_mem [CELLS];
  logic       described, described_seen, described_write;
  logic       sweep_busy;
  logic [9:0] sweep_addr;
  logic       dose_write, dose_unknown;

  assign described_write = sweep_busy || desc_issue;

  always_ff @(posedge clk)
    if (described_write)
      described_mem[sweep_busy ? sweep_addr : record[59:50]] <= !sweep_busy;

  // the flag counts once the held record's address has been read in a cycle without a write
  always_ff @(posedge clk) begin
    described      <= described_mem[record[59:50]];
    described_seen <= held && !record_done && !described_write && !flush_req;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_busy <= 1'b1;
      sweep_addr <= '0;
    end else begin
      if (sweep_busy) begin
        sweep_addr <= sweep_addr + 1'b1;
        if (&sweep_addr)
          sweep_busy <= 1'b0;
      end
      if (record_done && is_lib_begin && !lib_error) begin
        sweep_busy <= 1'b1;
        sweep_addr <= '0;
      end
    end
  end

  assign dose_write   = held && !flush_req && !hold && !lib_error && is_dose && described_seen && described;
  assign dose_unknown = held && !flush_req && !hold && !lib_error && is_dose && described_seen && !described;

  // LIB_END leaves after four cycles of an idle render path. An error that a walker raises on an
  // earlier record then has passed the walker's register and the error merge of the top level
  // and set load_failed before LIB_END ends the load.
  logic [2:0] quiet;

  always_ff @(posedge clk)
    if (rst || !render_idle || !path_empty || desc_pending)
      quiet <= '0;
    else if (!quiet[2])
      quiet <= quiet + 1'b1;

  // The first record of a subtree leaves only into an empty output stage. The pick it uses then
  // comes from a cycle after the last transfer of everything ahead of it.
  always_comb begin
    push        = 1'b0;
    desc_issue  = 1'b0;
    record_done = 1'b0;
    push_mask   = 4'hf;
    if (held && !flush_req && !hold) begin
      if (lib_error)
        record_done = 1'b1;
      else if (is_desc) begin
        desc_issue  = path_empty && !desc_pending && !sweep_busy;
        record_done = desc_issue;
      end else if (is_dose) begin
        record_done = described_seen;
      end else if (library_record) begin
        push        = !issued && out_room && !desc_pending &&
                      (is_lib_end ? quiet[2] : lib_phase == L_SEND);
        record_done = issued && path_empty;
      end else begin
        push        = out_room && !desc_pending && lib_clear && (!head || path_empty);
        record_done = push;
        if (!broadcast)
          push_mask = 4'b0001 << (depth == '0 ? choice : walker);
      end
    end
  end

  // library load order
  // The idle flags are sampled together with an empty output stage, so a record handed over in
  // the sampled cycle cannot hide behind a stale idle. A STRIPE_START shows as a stripe in
  // progress one cycle after it leaves, while the output stage is still busy with it, so the
  // stage can be empty only once the stripe is seen. An invalidation already started runs to its
  // end through a flush.
  logic idle_seen, to_invalidate;

  always_ff @(posedge clk)
    idle_seen <= render_idle && miss_empty && path_empty && !desc_pending && !stripe_in_progress;

  assign to_invalidate = !flush_req && !hold && held && is_lib_begin && !stripe_open &&
                         lib_phase == L_WAIT_IDLE && idle_seen && path_empty && !desc_pending;

  always_comb begin
    lib_phase_next = lib_phase;
    if (lib_phase == L_INVALIDATE) begin
      if (cache_inval_ready)
        lib_phase_next = held && !flush_req ? L_SEND : L_NONE;
    end else if (flush_req || record_done) begin
      lib_phase_next = L_NONE;
    end else if (held && is_lib_begin && !stripe_open && !hold) begin
      if (lib_phase == L_NONE)
        lib_phase_next = L_WAIT_IDLE;
      else if (to_invalidate)
        lib_phase_next = L_INVALIDATE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lib_phase         <= L_NONE;
      cache_inval_valid <= 1'b0;
    end else begin
      lib_phase         <= lib_phase_next;
      cache_inval_valid <= (cache_inval_valid && !cache_inval_ready) || to_invalidate;
    end
  end

  always_ff @(posedge clk)
    flushed <= !rst && flush_req;

  always_ff @(posedge clk) begin
    if (rst) begin
      held        <= 1'b0;
      issued      <= 1'b0;
      lib_dirty   <= 1'b0;
      load_failed <= 1'b0;
      loading     <= 1'b0;
      stripe_open <= 1'b0;
      depth       <= '0;
      walker      <= '0;
    end else if (flush_req) begin
      // Every held record came after the aborted stripe's STRIPE_START, so the server sends it
      // again, a LIB_BEGIN included.
      held        <= 1'b0;
      issued      <= 1'b0;
      stripe_open <= 1'b0;
      depth       <= '0;
    end else begin
      if (beat_take && take_high && !discard && rec_type_t'(beat.data[31:28]) != REC_NOP) begin
        held   <= 1'b1;
        record <= {beat.data, low_word};
      end else if (record_done) begin
        held   <= 1'b0;
        issued <= 1'b0;
      end else if (push) begin
        issued <= 1'b1;
      end

      if (record_done && is_lib_begin && !lib_error) begin
        loading       <= 1'b1;
        library_valid <= 1'b0;
        load_failed   <= 1'b0;
      end
      if (record_done && is_lib_end && !lib_error) begin
        loading       <= 1'b0;
        library_valid <= !load_failed && !stream_error;
      end

      if (lib_write)
        lib_dirty <= 1'b1;
      else if (push && placement)
        lib_dirty <= 1'b0;

      // subtree and stripe tracking
      if (push && placement) begin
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
              walker <= choice;
            if (depth != '1)
              depth <= depth + 1'b1;
          end
          REC_POP:
            if (depth != '0)
              depth <= depth - 1'b1;
          default:
            if (depth == '0)
              walker <= choice;
        endcase
      end
    end

    // any stream error inside a load keeps the library invalid after its LIB_END
    if (!rst && loading && (err_valid || stream_error))
      load_failed <= 1'b1;

    discard_last <= discard;
    if (rst || (discard && !discard_last) || lib_invalidate)
      loading <= 1'b0;
    if (rst || lib_invalidate)
      library_valid <= 1'b0;
  end

  // record output stage
  // rec_ready only decides whether the output register reloads. A record pushed while the output
  // is still waiting goes to the spare register, and push waits while the spare is full.
  logic [3:0]  remaining;
  logic        out_free;

  // kept as two LUTs so that synthesis does not chain the eight inputs
  (* keep *) logic [1:0] busy_pair;
  logic        rec_spare_valid;
  logic [3:0]  rec_spare_mask;
  logic [63:0] rec_spare_data;

  assign remaining  = rec_valid & ~rec_ready;
  assign busy_pair  = {remaining[3] || remaining[2], remaining[1] || remaining[0]};
  assign out_free   = busy_pair == '0;
  assign out_room   = !rec_spare_valid;
  assign path_empty = rec_valid == '0;

  // each valid bit is its own remaining flag, or the next mask bit once no other walker is left
  logic [3:0] next_mask;

  assign next_mask = rec_spare_valid ? rec_spare_mask : (push ? push_mask : '0);

  always_ff @(posedge clk) begin
    if (rst || flush_req) begin
      rec_valid       <= '0;
      rec_spare_valid <= 1'b0;
    end else begin
      for (int w = 0; w < 4; w++)
        rec_valid[w] <= remaining[w] || (!remaining[w ^ 1] && !busy_pair[(w >> 1) ^ 1] && next_mask[w]);
      rec_spare_valid <= !out_free && (rec_spare_valid || push);
    end
  end

  always_ff @(posedge clk) begin
    if (out_free)
      rec_data <= rec_spare_valid ? rec_spare_data : record;
    if (push) begin
      rec_spare_mask <= push_mask;
      rec_spare_data <= record;
    end
  end

  // descriptor broadcast
  // A descriptor taken out of the record stage stays pending through a flush. desc_valid is
  // dropped during the flush and raised again after it.
  logic all_ready;

  assign all_ready = desc_ready == '1;
  assign desc_sent = desc_valid && all_ready;

  always_ff @(posedge clk) begin
    if (rst)
      desc_pending <= 1'b0;
    else
      desc_pending <= desc_issue || (desc_pending && !desc_sent);
    if (rst || flush_req)
      desc_valid <= 1'b0;
    else
      desc_valid <= (desc_valid && !all_ready) || desc_issue || (desc_pending && !desc_valid);
  end

  always_ff @(posedge clk)
    if (desc_issue) begin
      desc_cell <= record[59:50];
      desc_w_m1 <= record[49:40];
      desc_h_m1 <= record[39:30];
      desc_base <= record[15:0];
    end

  // table write bus, the same write to every engine
  always_ff @(posedge clk) begin
    table_write    <= !rst && (desc_issue || dose_write);
    table_cell     <= record[59:50];
    table_identity <= is_desc;
    table_half     <= record[49];
    table_data     <= record[31:0];
  end

  // A load counts as open until its words have reached the SDRAM, and a LIB_BEGIN that waits in
  // the record stage opens one.
  assign library_busy = loading || lib_phase != L_NONE || (held && is_lib_begin) || lib_wr_valid ||
                        lib_spare_valid || (lib_dirty && !lib_drained);
  assign output_empty = rec_valid == '0 && !rec_spare_valid && !desc_pending && !desc_valid &&
                        !table_write;

  // library data and records out of place share one cause
  always_ff @(posedge clk) begin
    err_valid <= !rst && (data_error || lib_error || dose_unknown);
    err_cause <= dose_unknown ? ERR_UNKNOWN_CELL : ERR_LIB_IN_STRIPE;
  end

endmodule
