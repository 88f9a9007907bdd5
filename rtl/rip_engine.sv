module rip_engine
  import rip_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         flush_req,
  output logic         idle,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  stamp_cmd_t   cmd,

  input  logic         table_write,
  input  logic [9:0]   table_cell,
  input  logic         table_identity,
  input  logic         table_half,
  input  logic [31:0]  table_data,

  output logic         lreq_valid,
  input  logic         lreq_ready,
  output logic [18:0]  lreq_line,
  output logic [3:0]   lreq_rows,
  input  logic         lrsp_valid,
  input  logic [127:0] lrsp_data,

  output logic         upd_valid,
  input  logic         upd_ready,
  output logic         upd_mark,
  output logic [7:0]   upd_row,
  output logic [2:0]   upd_col,
  output logic [127:0] upd_data,
  output logic [15:0]  upd_stripe,
  output logic [15:0]  upd_tile,
  output logic         upd_last
);

  localparam int LINES      = 4;
  localparam int META_DEPTH = 8;

  typedef enum logic [1:0] {
    KIND_ROWS,
    KIND_FILL,
    KIND_MARK
  } kind_t;

  // per line work, written when the line is requested and read when its beats arrive
  typedef struct packed {
    kind_t        kind;
    logic [7:0]   row;
    logic         row_down;
    logic [3:0]   row_mask;
    logic [2:0]   group;
    logic         block_end;
    logic [4:0]   first_index;
    logic [4:0]   last_index;
    logic [4:0]   column;
    logic [4:0]   shift;
    logic         reverse;
    logic [4:0]   valid_lo;
    logic [4:0]   valid_hi;
    logic         main_ok;
    logic         tail_ok;
    logic         first;
    logic         last;
    logic [32:0]  mark;
  } meta_t;

  // line beats owed by the cache
  // The cache drops every lookup and unread response while a flush is requested and reports
  // flushed only once nothing is left in flight, so the count, the two lookup registers and the
  // table queue are simply cleared.

  logic [4:0] beats_due;
  logic       lreq_fire;

  assign lreq_fire = lreq_valid && lreq_ready;

  always_ff @(posedge clk) begin
    if (rst || flush_req)
      beats_due <= '0;
    else
      beats_due <= beats_due + (lreq_fire ? 5'd4 : 5'd0) - {4'd0, lrsp_valid};
  end

  // command setup

  typedef enum logic [2:0] {
    GEN_IDLE,
    GEN_RANGE,
    GEN_PLACE,
    GEN_OFFSET,
    GEN_BASE,
    GEN_LINES
  } gen_state_t;

  gen_state_t  gen_state;
  /* verilator lint_off UNUSEDSIGNAL */ // mark fields
  stamp_cmd_t  stamp;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        swap, down, left;
  logic [13:0] dx, dy;
  logic [9:0]  p_m1, q_m1;

  assign swap = stamp.orient[2];
  assign down = swap ? stamp.orient[0] : stamp.orient[1];
  assign left = swap ? stamp.orient[1] : stamp.orient[0];
  assign dx   = {{1{stamp.dx[12]}}, stamp.dx};
  assign dy   = {{1{stamp.dy[12]}}, stamp.dy};
  assign p_m1 = swap ? stamp.w_m1 : stamp.h_m1;
  assign q_m1 = swap ? stamp.h_m1 : stamp.w_m1;

  // clip the row axis p and the column axis q to the tile

  logic [13:0] p_lo_raw, p_hi_raw, q_lo_raw, q_hi_raw;
  logic [13:0] p_lo_clip, p_hi_clip, q_lo_clip, q_hi_clip;
  logic        range_empty;

  assign p_lo_raw  = down ? dy - 14'd255 : -dy;
  assign p_hi_raw  = down ? dy : 14'd255 - dy;
  assign q_lo_raw  = left ? dx - 14'd255 : -dx;
  assign q_hi_raw  = left ? dx : 14'd255 - dx;
  assign p_lo_clip = p_lo_raw[13] ? 14'd0 : p_lo_raw;
  assign p_hi_clip = $signed(p_hi_raw) > $signed({4'd0, p_m1}) ? {4'd0, p_m1} : p_hi_raw;
  assign q_lo_clip = q_lo_raw[13] ? 14'd0 : q_lo_raw;
  assign q_hi_clip = $signed(q_hi_raw) > $signed({4'd0, q_m1}) ? {4'd0, q_m1} : q_hi_raw;
  assign range_empty = $signed(p_hi_clip) < $signed(p_lo_clip) || $signed(q_hi_clip) < $signed(q_lo_clip);

  logic [9:0] p_lo, p_hi, q_lo, q_hi;

  // placement of the first block column on the word grid

  logic [13:0] x_start;
  /* verilator lint_off UNUSEDSIGNAL */ // clipped to the tile, only the column bits matter
  logic [13:0] x_low, x_high;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]  shift;
  logic [8:0]  column_base;
  logic [2:0]  column_first, column_last;
  logic [4:0]  inner_first, inner_last;
  logic [7:0]  outer_lo, outer_hi;
  logic [7:0]  row_start;
  logic [5:0]  blocks_wide;

  assign x_start = left ? dx - 14'd31 : dx;
  assign x_low   = left ? dx - {4'd0, q_hi} : dx + {4'd0, q_lo};
  assign x_high  = left ? dx - {4'd0, q_lo} : dx + {4'd0, q_hi};

  logic [7:0] p_align;
  assign p_align = swap ? {p_lo[7:5], 5'd0} : {p_lo[7:2], 2'd0};

  // block row base, block_row * blocks_wide by shift and add over two cycles

  function automatic logic [8:0] block_offset(input logic [2:0] block_row, input logic [5:0] width);
    logic [8:0] sum;
    sum = '0;
    for (int b = 0; b < 3; b++)
      if (block_row[b])
        sum = sum + ({3'd0, width} << b);
    return sum;
  endfunction

  logic [4:0]  row_block, row_block_q;
  logic [8:0]  offset_low;
  /* verilator lint_off UNUSEDSIGNAL */ // at most 3 * 32
  logic [8:0]  offset_high;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]  base_start;

  // line loop

  logic [7:0] outer;
  logic [4:0] inner;
  logic [2:0] group;
  logic [9:0] block_base;
  logic [7:0] row_at;

  logic [4:0] valid_first, valid_last;
  logic [2:0] group_hi;
  logic [4:0] column_now;
  logic [8:0] column_start, column_at;
  logic [3:0] tail_first, tail_last;
  logic       main_ok, tail_ok;
  logic [3:0] row_mask;
  logic [4:0] index_lo, index_hi;
  logic       inner_done, outer_done, group_done;
  logic [4:0] inner_next;
  logic [2:0] group_lo_next;

  assign valid_first = inner == q_lo[9:5] ? q_lo[4:0] : 5'd0;
  assign valid_last  = inner == q_hi[9:5] ? q_hi[4:0] : 5'd31;
  assign group_hi    = valid_last[4:2];
  assign column_now  = column_at[4:0];
  assign main_ok     = $signed(column_at) >= $signed({6'd0, column_first}) && $signed(column_at) <= $signed({6'd0, column_last});
  assign tail_ok     = shift != 0 && $signed(column_at) >= $signed({{5{tail_first[3]}}, tail_first}) &&
                       $signed(column_at) <= $signed({{5{tail_last[3]}}, tail_last});

  // block rows of the line that the stamp uses
  always_comb
    for (int k = 0; k < 4; k++)
      if (swap)
        row_mask[k] = !(group == valid_first[4:2] && 2'(k) < valid_first[1:0]) &&
                      !(group == valid_last[4:2] && 2'(k) > valid_last[1:0]);
      else
        row_mask[k] = !(outer == outer_lo && 2'(k) < p_lo[1:0]) && !(outer == outer_hi && 2'(k) > p_hi[1:0]);

  assign row_block = swap ? (left ? q_hi[9:5] : q_lo[9:5]) : p_lo[9:5];

  assign index_lo = outer[4:0] == p_lo[9:5] ? p_lo[4:0] : 5'd0;
  assign index_hi = outer[4:0] == p_hi[9:5] ? p_hi[4:0] : 5'd31;

  assign inner_done    = inner == inner_last;
  assign outer_done    = outer == outer_hi;
  assign group_done    = group == group_hi;
  assign inner_next    = left ? inner - 1'b1 : inner + 1'b1;
  assign group_lo_next = inner_next == q_lo[9:5] ? q_lo[4:2] : 3'd0;

  // cell tables, T[1] to T[8] in the low half and T[9] to T[15] in the high half
  // Tables are written only during a library load, which starts once the render path is idle,
  // so a read never meets a write.
  localparam logic [31:0] IDENTITY_LOW  = 32'h8765_4321;
  localparam logic [27:0] IDENTITY_HIGH = 28'hFED_CBA9;

  logic [31:0] table_low  [CELLS];
  logic [27:0] table_high [CELLS];
  logic [59:0] cell_table;
  logic        stamp_take;

  always_ff @(posedge clk) begin
    if (table_write && (table_identity || !table_half))
      table_low[table_cell] <= table_identity ? IDENTITY_LOW : table_data;
    if (table_write && (table_identity || table_half))
      table_high[table_cell] <= table_identity ? IDENTITY_HIGH : table_data[27:0];
  end

  // read once per stamp, held until the next one is taken
  assign stamp_take = gen_state == GEN_IDLE && cmd_valid && cmd_ready && !cmd.mark;

  always_ff @(posedge clk)
    if (stamp_take)
      cell_table <= {table_high[cmd.cell_id], table_low[cmd.cell_id]};

  // line credits and work queue
  logic [1:0]  request_count;
  logic        request_room, request_write, request_read, request_push;
  logic [18:0] request_line [2];
  logic [3:0]  request_rows [2];
  logic [18:0] request_next;

  logic [2:0] credits;
  logic       credit_return;
  meta_t      meta_mem [META_DEPTH];
  logic [2:0] meta_wr_ptr, meta_rd_ptr;
  logic [3:0] meta_count;
  logic       meta_push, meta_pop;
  meta_t      meta_in, meta_head;

  logic issue;
  logic mark_take;

  assign issue     = gen_state == GEN_LINES && request_room && credits != 0 &&
                     meta_count < 4'(META_DEPTH) && !flush_req;
  assign mark_take = gen_state == GEN_IDLE && cmd_valid && cmd.mark && meta_count < 4'(META_DEPTH) &&
                     !flush_req;
  assign cmd_ready = !rst && !flush_req && gen_state == GEN_IDLE &&
                     (!cmd.mark || meta_count < 4'(META_DEPTH));
  assign meta_push = issue || mark_take;

  always_comb begin
    meta_in             = '0;
    if (mark_take)
      meta_in.kind = KIND_MARK;
    else if (swap)
      meta_in.kind = KIND_FILL;
    else
      meta_in.kind = KIND_ROWS;
    meta_in.row         = row_at;
    meta_in.row_down    = down;
    meta_in.row_mask    = row_mask;
    meta_in.group       = swap ? group : outer[2:0];
    meta_in.block_end   = group_done;
    meta_in.first_index = index_lo;
    meta_in.last_index  = index_hi;
    meta_in.column      = column_now;
    meta_in.shift       = shift;
    meta_in.reverse     = left;
    meta_in.valid_lo    = left ? 5'd31 - valid_last : valid_first;
    meta_in.valid_hi    = left ? 5'd31 - valid_first : valid_last;
    meta_in.main_ok     = main_ok;
    meta_in.tail_ok     = tail_ok;
    meta_in.first       = inner == inner_first;
    meta_in.last        = inner_done;
    meta_in.mark        = {cmd.stripe, cmd.tile, cmd.last};
  end

  assign request_push = issue;
  assign request_next = {stamp.base + {6'd0, block_base} + {11'd0, swap ? outer[4:0] : inner},
                         swap ? group : outer[2:0]};

  // line requests leave through a two-entry queue, so the cache's ready never reaches the
  // generator; it only pops the queue
  assign request_room = request_count != 2'd2;
  assign lreq_valid   = request_count != 2'd0;
  assign lreq_line    = request_line[request_read];
  assign lreq_rows    = request_rows[request_read];

  always_ff @(posedge clk) begin
    if (rst || flush_req) begin
      request_count <= '0;
      request_write <= 1'b0;
      request_read  <= 1'b0;
    end else begin
      request_count <= request_count + 2'(request_push) - 2'(lreq_fire);
      if (request_push)
        request_write <= !request_write;
      if (lreq_fire)
        request_read <= !request_read;
    end
    if (request_push) begin
      request_line[request_write] <= request_next;
      request_rows[request_write] <= row_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush_req) begin
      gen_state  <= GEN_IDLE;
    end else begin
      case (gen_state)
        GEN_IDLE:
          if (stamp_take) begin
            stamp       <= cmd;
            blocks_wide <= {1'b0, cmd.w_m1[9:5]} + 6'd1;
            gen_state   <= GEN_RANGE;
          end

        GEN_RANGE: begin
          p_lo <= p_lo_clip[9:0];
          p_hi <= p_hi_clip[9:0];
          q_lo <= q_lo_clip[9:0];
          q_hi <= q_hi_clip[9:0];
          if (range_empty)
            gen_state <= GEN_IDLE;
          else
            gen_state <= GEN_PLACE;
        end

        GEN_PLACE: begin
          shift        <= x_start[4:0];
          column_base  <= x_start[13:5];
          column_first <= x_low[7:5];
          column_last  <= x_high[7:5];
          inner_first  <= left ? q_hi[9:5] : q_lo[9:5];
          inner_last   <= left ? q_lo[9:5] : q_hi[9:5];
          outer_lo     <= swap ? {3'd0, p_lo[9:5]} : p_lo[9:2];
          outer_hi     <= swap ? {3'd0, p_hi[9:5]} : p_hi[9:2];
          row_start    <= down ? stamp.dy[7:0] - p_align : stamp.dy[7:0] + p_align;
          row_block_q  <= row_block;
          gen_state    <= GEN_OFFSET;
        end

        GEN_OFFSET: begin
          offset_low   <= block_offset(row_block_q[2:0], blocks_wide);
          offset_high  <= block_offset({1'b0, row_block_q[4:3]}, blocks_wide);
          column_start <= left ? column_base - {4'd0, inner_first} : column_base + {4'd0, inner_first};
          tail_first   <= {1'b0, column_first} - 4'd1;
          tail_last    <= {1'b0, column_last} - 4'd1;
          gen_state    <= GEN_BASE;
        end

        GEN_BASE: begin
          base_start <= {1'b0, offset_low} + {offset_high[6:0], 3'd0};
          block_base <= {1'b0, offset_low} + {offset_high[6:0], 3'd0};
          outer      <= outer_lo;
          inner      <= inner_first;
          column_at  <= column_start;
          row_at     <= row_start;
          group      <= inner_first == q_lo[9:5] ? q_lo[4:2] : 3'd0;
          gen_state  <= GEN_LINES;
        end

        GEN_LINES:
          if (issue) begin

            if (!swap) begin
              if (inner_done) begin
                inner     <= inner_first;
                column_at <= column_start;
                if (outer_done) begin
                  gen_state <= GEN_IDLE;
                end else begin
                  outer  <= outer + 1'b1;
                  row_at <= down ? row_at - 8'd4 : row_at + 8'd4;
                  if (&outer[2:0])
                    block_base <= block_base + {4'd0, blocks_wide};
                end
              end else begin
                inner     <= inner_next;
                column_at <= column_at + 9'd1;
              end
            end else if (group_done) begin
              if (inner_done) begin
                inner      <= inner_first;
                column_at  <= column_start;
                block_base <= base_start;
                group      <= inner_first == q_lo[9:5] ? q_lo[4:2] : 3'd0;
                if (outer_done) begin
                  gen_state <= GEN_IDLE;
                end else begin
                  outer  <= outer + 1'b1;
                  row_at <= down ? row_at - 8'd32 : row_at + 8'd32;
                end
              end else begin
                inner      <= inner_next;
                column_at  <= column_at + 9'd1;
                block_base <= left ? block_base - {4'd0, blocks_wide} : block_base + {4'd0, blocks_wide};
                group      <= group_lo_next;
              end
            end else begin
              group <= group + 1'b1;
            end
          end

        default: gen_state <= GEN_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush_req)
      credits <= 3'(LINES);
    else
      credits <= credits - {2'd0, issue} + {2'd0, credit_return};
  end

  always_ff @(posedge clk)
    if (meta_push)
      meta_mem[meta_wr_ptr] <= meta_in;

  assign meta_head = meta_mem[meta_rd_ptr];

  always_ff @(posedge clk) begin
    if (rst || flush_req) begin
      meta_wr_ptr <= '0;
      meta_rd_ptr <= '0;
      meta_count  <= '0;
    end else begin
      if (meta_push)
        meta_wr_ptr <= meta_wr_ptr + 1'b1;
      if (meta_pop)
        meta_rd_ptr <= meta_rd_ptr + 1'b1;
      meta_count <= meta_count + {3'd0, meta_push} - {3'd0, meta_pop};
    end
  end

  // table of each requested line, taken off when its fourth beat arrives
  logic [59:0] line_table [LINES];
  logic [1:0]  table_wr_ptr, table_rd_ptr;
  logic [1:0]  rsp_beat;

  always_ff @(posedge clk)
    if (issue)
      line_table[table_wr_ptr] <= cell_table;

  always_ff @(posedge clk) begin
    if (rst || flush_req) begin
      table_wr_ptr <= '0;
      table_rd_ptr <= '0;
      rsp_beat     <= '0;
    end else begin
      if (issue)
        table_wr_ptr <= table_wr_ptr + 1'b1;
      if (lrsp_valid) begin
        rsp_beat <= rsp_beat + 1'b1;
        if (rsp_beat == 2'd3)
          table_rd_ptr <= table_rd_ptr + 1'b1;
      end
    end
  end

  // dose lookup between two registers on the response
  logic         rsp_valid, corrected_valid;
  logic [127:0] rsp_data, corrected, corrected_data;
  logic [59:0]  rsp_table;

  always_ff @(posedge clk) begin
    if (rst || flush_req) begin
      rsp_valid       <= 1'b0;
      corrected_valid <= 1'b0;
    end else begin
      rsp_valid       <= lrsp_valid;
      corrected_valid <= rsp_valid;
    end
    rsp_data       <= lrsp_data;
    rsp_table      <= line_table[table_rd_ptr];
    corrected_data <= corrected;
  end

  rip_dose_select dose_select (
    .table_entries(rsp_table),
    .pixels(rsp_data),
    .corrected
  );

  // line staging, 4 lines of 4 block rows

  logic [127:0] stage_mem [16];
  logic [3:0]   stage_wr_ptr, stage_rd_ptr;
  logic [4:0]   stage_count;
  logic         stage_push, stage_pop;

  assign stage_push = corrected_valid && !flush_req;

  always_ff @(posedge clk)
    if (stage_push)
      stage_mem[stage_wr_ptr] <= corrected_data;

  always_ff @(posedge clk) begin
    if (rst || flush_req) begin
      stage_wr_ptr <= '0;
      stage_rd_ptr <= '0;
      stage_count  <= '0;
    end else begin
      if (stage_push)
        stage_wr_ptr <= stage_wr_ptr + 1'b1;
      if (stage_pop)
        stage_rd_ptr <= stage_rd_ptr + 1'b1;
      stage_count <= stage_count + {4'd0, stage_push} - {4'd0, stage_pop};
    end
  end

  // beat sequencing

  logic [1:0]  beat;
  logic        advance;
  logic        room;
  logic        item_valid;
  kind_t       item_kind;
  logic [127:0] item_data;
  logic [4:0]  item_rotate;
  logic [7:0]  item_row;
  logic [4:0]  item_slot;
  /* verilator lint_off UNUSEDSIGNAL */ // line fields used by the sequencer only
  meta_t       item_meta;
  /* verilator lint_on UNUSEDSIGNAL */

  logic         beat_ready;
  logic [3:0]   head_rows;
  logic         head_fill, head_end;

  assign beat_ready = stage_count != 0;
  assign head_rows  = meta_head.row_mask;
  assign head_fill  = meta_count != 0 && meta_head.kind == KIND_FILL;
  assign head_end   = beat == 2'd3 && meta_head.block_end;

  // transpose buffers, one filled from the stage while the other drains

  logic         fill_take, fill_write;
  logic         fill_valid, fill_end, fill_buffer, fill_target;
  logic [4:0]   fill_row;
  logic [127:0] fill_data;
  logic [1:0]   buffer_full;
  meta_t        buffer_meta [2];

  logic         drain_buffer, drain_now, drain_last, transpose_busy;
  logic [4:0]   drain_index;
  meta_t        drain_meta;
  logic [127:0] transpose_data;

  assign fill_write     = fill_valid && !buffer_full[fill_buffer];
  assign fill_take      = head_fill && beat_ready && (!fill_valid || fill_write);
  assign drain_now      = buffer_full[drain_buffer];
  assign drain_last     = drain_index == drain_meta.last_index;
  assign transpose_busy = fill_valid || buffer_full != 2'b00;

  always_comb begin
    item_valid  = 1'b0;
    item_kind   = meta_head.kind;
    item_data   = stage_mem[stage_rd_ptr];
    item_rotate = meta_head.shift;
    item_row    = meta_head.row_down ? meta_head.row - 8'(beat) : meta_head.row + 8'(beat);
    item_slot   = {3'd0, beat};
    item_meta   = meta_head;
    stage_pop   = fill_take;
    meta_pop    = 1'b0;
    credit_return = 1'b0;

    if (drain_now) begin
      item_kind   = KIND_ROWS;
      item_data   = transpose_data;
      item_meta   = drain_meta;
      item_row    = drain_meta.row_down ? drain_meta.row - {3'd0, drain_index} : drain_meta.row + {3'd0, drain_index};
      item_rotate = drain_meta.reverse ? drain_meta.shift + drain_index : drain_meta.shift - drain_index;
      item_slot   = drain_index;
      item_valid  = advance;
    end else if (meta_count != 0 && !transpose_busy) begin
      case (meta_head.kind)
        KIND_MARK: begin
          item_data  = {95'd0, meta_head.mark};
          item_valid = advance;
          meta_pop   = advance;
        end
        KIND_ROWS: begin
          item_valid = beat_ready && head_rows[beat] && advance;
          stage_pop  = beat_ready && (advance || !head_rows[beat]);
        end
        default: ;
      endcase
    end

    if (stage_pop && beat == 2'd3) begin
      meta_pop      = 1'b1;
      credit_return = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush_req) begin
      beat         <= '0;
      fill_valid   <= 1'b0;
      fill_target  <= 1'b0;
      drain_buffer <= 1'b0;
      buffer_full  <= 2'b00;
    end else begin
      if (stage_pop)
        beat <= beat + 1'b1;

      if (fill_take) begin
        fill_valid <= 1'b1;
        if (head_end)
          fill_target <= !fill_target;
      end else if (fill_write) begin
        fill_valid <= 1'b0;
      end

      if (fill_write && fill_end)
        buffer_full[fill_buffer] <= 1'b1;
      if (drain_now && advance && drain_last) begin
        buffer_full[drain_buffer] <= 1'b0;
        drain_buffer              <= !drain_buffer;
      end
    end

    if (fill_take) begin
      fill_data   <= stage_mem[stage_rd_ptr];
      fill_row    <= {meta_head.group, beat};
      fill_end    <= head_end;
      fill_buffer <= fill_target;
    end
    if (fill_take && head_end)
      buffer_meta[fill_target] <= meta_head;

    // a block's work is written one cycle or more before its buffer is full, so it is reloaded until then
    if (drain_now && advance) begin
      if (drain_last) begin
        drain_index <= buffer_meta[!drain_buffer].first_index;
        drain_meta  <= buffer_meta[!drain_buffer];
      end else begin
        drain_index <= drain_index + 1'b1;
      end
    end else if (!drain_now) begin
      drain_index <= buffer_meta[drain_buffer].first_index;
      drain_meta  <= buffer_meta[drain_buffer];
    end
  end

  // stage 1, selected source

  logic         e1_valid;
  kind_t        e1_kind;
  logic [127:0] e1_data;
  logic [4:0]   e1_rotate, e1_shift, e1_valid_lo, e1_valid_hi;
  logic [7:0]   e1_row;
  logic [4:0]   e1_slot;
  logic [2:0]   e1_column;
  logic         e1_reverse, e1_main_ok, e1_tail_ok, e1_first, e1_last;

  always_ff @(posedge clk) begin
    if (rst || flush_req)
      e1_valid <= 1'b0;
    else if (advance)
      e1_valid <= item_valid;

    if (advance) begin
      e1_kind     <= item_kind;
      e1_data     <= item_data;
      e1_rotate   <= item_rotate;
      e1_shift    <= item_meta.shift;
      e1_valid_lo <= item_meta.valid_lo;
      e1_valid_hi <= item_meta.valid_hi;
      e1_row      <= item_row;
      e1_slot     <= item_slot;
      e1_column   <= item_meta.column[2:0];
      e1_reverse  <= item_meta.reverse && item_kind == KIND_ROWS;
      e1_main_ok  <= item_meta.main_ok;
      e1_tail_ok  <= item_meta.tail_ok;
      e1_first    <= item_meta.first;
      e1_last     <= item_meta.last;
    end
  end

  function automatic logic [127:0] reverse_pixels(input logic [127:0] value);
    logic [127:0] result;
    for (int i = 0; i < 32; i++)
      result[4*i +: 4] = value[4*(31-i) +: 4];
    return result;
  endfunction

  function automatic logic [127:0] rotate_pixels(input logic [127:0] value, input logic [4:0] amount);
    logic [127:0] result;
    logic [255:0] doubled;
    result = value;
    for (int b = 0; b < 5; b++) begin
      doubled = {result, result};
      if (amount[b])
        result = doubled[128 - (4 << b) +: 128];
    end
    return result;
  endfunction

  function automatic logic [31:0] rotate_mask(input logic [31:0] value, input logic [4:0] amount);
    logic [31:0] result;
    logic [63:0] doubled;
    result = value;
    for (int b = 0; b < 5; b++) begin
      doubled = {result, result};
      if (amount[b])
        result = doubled[32 - (1 << b) +: 32];
    end
    return result;
  endfunction

  function automatic logic [127:0] expand_mask(input logic [31:0] mask);
    logic [127:0] result;
    for (int i = 0; i < 32; i++)
      result[4*i +: 4] = {4{mask[i]}};
    return result;
  endfunction

  // transpose buffer storage, block row r is stored rotated by r so that a column reads one pixel from every bank

  logic [127:0] fill_pixels;

  assign fill_pixels = rotate_pixels(fill_data, fill_row);

  for (genvar j = 0; j < 32; j++) begin : g_transpose
    logic [3:0] bank [64];

    always_ff @(posedge clk)
      if (fill_write)
        bank[{fill_buffer, fill_row}] <= fill_pixels[4*j +: 4];

    assign transpose_data[4*j +: 4] = bank[{drain_buffer, 5'(j) - drain_index}];
  end

  // stage 2, reverse and valid pixel range

  logic         e2_valid;
  kind_t        e2_kind;
  logic [127:0] e2_data;
  logic [31:0]  e2_range;
  logic [4:0]   e2_rotate, e2_shift;
  logic [7:0]   e2_row;
  logic [4:0]   e2_slot;
  logic [2:0]   e2_column;
  logic         e2_main_ok, e2_tail_ok, e2_first, e2_last;

  always_ff @(posedge clk) begin
    if (rst || flush_req)
      e2_valid <= 1'b0;
    else if (advance)
      e2_valid <= e1_valid;

    if (advance) begin
      e2_kind     <= e1_kind;
      e2_data     <= e1_reverse ? reverse_pixels(e1_data) : e1_data;
      for (int i = 0; i < 32; i++)
        e2_range[i] <= e1_kind != KIND_ROWS || (5'(i) >= e1_valid_lo && 5'(i) <= e1_valid_hi);
      e2_rotate   <= e1_rotate;
      e2_shift    <= e1_shift;
      e2_row      <= e1_row;
      e2_slot     <= e1_slot;
      e2_column   <= e1_column;
      e2_main_ok  <= e1_main_ok;
      e2_tail_ok  <= e1_tail_ok;
      e2_first    <= e1_first;
      e2_last     <= e1_last;
    end
  end

  // stage 3, onto the word grid, split at the word boundary, spill carried to the next block

  logic         e3_valid;
  kind_t        e3_kind;
  logic [127:0] e3_data;
  logic [31:0]  e3_high, e3_low;
  logic [7:0]   e3_row;
  logic [4:0]   e3_slot;
  logic [2:0]   e3_column;
  logic         e3_need_main, e3_need_tail, e3_first, e3_last;

  logic [31:0]  e2_rotated_range, e2_upper;

  assign e2_rotated_range = rotate_mask(e2_range, e2_shift);

  always_comb
    for (int i = 0; i < 32; i++)
      e2_upper[i] = 5'(i) >= e2_shift;

  always_ff @(posedge clk) begin
    if (rst || flush_req)
      e3_valid <= 1'b0;
    else if (advance)
      e3_valid <= e2_valid;

    if (advance) begin
      e3_need_main <= e2_kind == KIND_MARK || (e2_kind == KIND_ROWS && e2_main_ok);
      e3_kind      <= e2_kind;
      e3_data      <= e2_kind == KIND_MARK ? e2_data : rotate_pixels(e2_data, e2_rotate);
      e3_high      <= e2_kind == KIND_ROWS ? e2_rotated_range & e2_upper : '1;
      e3_low       <= e2_rotated_range & ~e2_upper;
      e3_row       <= e2_row;
      e3_slot      <= e2_slot;
      e3_column    <= e2_column;
      e3_need_tail <= e2_kind == KIND_ROWS && e2_last && e2_tail_ok;
      e3_first     <= e2_first || e2_kind != KIND_ROWS;
      e3_last      <= e2_last;
    end else if (e3_valid && e3_kind == KIND_ROWS && e3_need_main && room) begin
      e3_need_main <= 1'b0;
    end
  end

  // spill of the previous block column, per block row slot or per transposed row
  logic [127:0] residue [32];
  logic [127:0] word_main, word_tail;
  logic         emit, emit_tail, e3_done;

  assign word_main = (e3_data & expand_mask(e3_high)) | (e3_first ? 128'd0 : residue[e3_slot]);
  assign word_tail = e3_data & expand_mask(e3_low);

  always_comb begin
    emit      = 1'b0;
    emit_tail = 1'b0;
    e3_done   = 1'b0;
    if (e3_valid) begin
      if (e3_need_main) begin
        emit    = room;
        e3_done = room && !e3_need_tail;
      end else if (e3_need_tail) begin
        emit      = room;
        emit_tail = 1'b1;
        e3_done   = room;
      end else begin
        e3_done = 1'b1;
      end
    end
  end

  assign advance = !e3_valid || e3_done;

  always_ff @(posedge clk)
    if (e3_done && e3_kind == KIND_ROWS && !e3_last)
      residue[e3_slot] <= word_tail;

  // output with one skid entry

  typedef struct packed {
    logic         mark;
    logic [7:0]   row;
    logic [2:0]   column;
    logic [127:0] data;
  } update_t;

  update_t emit_word, out_word, skid_word;
  logic    skid_valid;
  logic [2:0] tail_column;

  assign tail_column = e3_column + 3'd1;
  assign room        = !skid_valid && !flush_req;

  always_comb begin
    emit_word.mark   = e3_kind == KIND_MARK;
    emit_word.row    = e3_row;
    emit_word.column = emit_tail ? tail_column : e3_column;
    emit_word.data   = emit_tail ? word_tail : word_main;
  end

  always_ff @(posedge clk) begin
    if (rst || flush_req) begin
      upd_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!upd_valid || upd_ready) begin
      if (skid_valid) begin
        upd_valid  <= 1'b1;
        skid_valid <= 1'b0;
      end else begin
        upd_valid <= emit;
      end
    end else if (emit) begin
      skid_valid <= 1'b1;
    end

    if (!upd_valid || upd_ready)
      out_word <= skid_valid ? skid_word : emit_word;
    if (emit && upd_valid && !upd_ready)
      skid_word <= emit_word;
  end

  assign upd_mark   = out_word.mark;
  assign upd_row    = out_word.row;
  assign upd_col    = out_word.column;
  assign upd_data   = out_word.data;
  assign upd_stripe = out_word.data[32:17];
  assign upd_tile   = out_word.data[16:1];
  assign upd_last   = out_word.data[0];

  // The idle output starts at flip-flops, so that the render path's idle gather across the die
  // starts at a register in each engine. An idle engine leaves idle only on a command that it
  // accepts or a line beat that it is given, so idle_now in the last cycle with neither of those
  // in it means idle now. The output falls in the cycle in which idle_now falls and rises one
  // cycle after it. The top-level testbench checks in every scenario that idle is never high
  // while idle_now is low (engine_idle_check).
  logic idle_now, idle_last, woken;

  assign idle_now = gen_state == GEN_IDLE && !lreq_valid && meta_count == 0 && stage_count == 0 &&
                    !transpose_busy && !e1_valid && !e2_valid && !e3_valid && !upd_valid &&
                    !skid_valid && beats_due == 0 && !rsp_valid && !corrected_valid;

  initial begin
    idle_last = 1'b0;
    woken     = 1'b0;
  end

  always_ff @(posedge clk) begin
    idle_last <= idle_now;
    woken     <= (cmd_valid && cmd_ready) || lrsp_valid;
  end

  assign idle = idle_last && !woken;

endmodule
