module rip_walker
  import rip_pkg::*;
  import rip_render_pkg::*;
#(
  parameter int FIFO_DEPTH = 32
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               flush_req,
  output logic               idle,

  input  logic               rec_valid,
  output logic               rec_ready,
  input  logic [63:0]        rec_data,
  output logic [$clog2(FIFO_DEPTH+1)-1:0] rec_free,

  input  logic               desc_valid,
  output logic               desc_ready,
  input  logic [9:0]         desc_cell,
  input  logic [9:0]         desc_w_m1,
  input  logic [9:0]         desc_h_m1,
  input  logic [15:0]        desc_base,
  input  logic               lib_invalidate,

  output logic               err_valid,
  output stream_err_t        err_cause,

  output logic               cmd_valid,
  input  logic               cmd_ready,
  output stamp_cmd_t         cmd
);

  localparam int PTR_BITS  = $clog2(FIFO_DEPTH);
  localparam int OUT_DEPTH = 16;

  // record fifo

  logic [63:0]         fifo_mem [FIFO_DEPTH];
  logic [PTR_BITS-1:0] fifo_wr_ptr, fifo_rd_ptr;
  logic [PTR_BITS:0]   fifo_count;
  logic [63:0]         fifo_head;
  logic                fifo_push, fifo_pop;

  assign rec_ready = !rst && !flush_req && (fifo_count != FIFO_DEPTH[PTR_BITS:0]);
  assign fifo_push = rec_valid && rec_ready;
  assign fifo_head = fifo_mem[fifo_rd_ptr];

  always_ff @(posedge clk)
    if (fifo_push)
      fifo_mem[fifo_wr_ptr] <= rec_data;

  always_ff @(posedge clk) begin
    if (rst || flush_req) begin
      fifo_wr_ptr <= '0;
      fifo_rd_ptr <= '0;
      fifo_count  <= '0;
    end else begin
      if (fifo_push)
        fifo_wr_ptr <= fifo_wr_ptr + 1'b1;
      if (fifo_pop)
        fifo_rd_ptr <= fifo_rd_ptr + 1'b1;
      fifo_count <= fifo_count + {{PTR_BITS{1'b0}}, fifo_push} - {{PTR_BITS{1'b0}}, fifo_pop};
    end
  end

  always_ff @(posedge clk)
    if (rst || flush_req)
      rec_free <= FIFO_DEPTH[PTR_BITS:0];
    else
      rec_free <= FIFO_DEPTH[PTR_BITS:0] - fifo_count
                  - {{PTR_BITS{1'b0}}, fifo_push} + {{PTR_BITS{1'b0}}, fifo_pop};

  // descriptor table, {valid, w_m1, h_m1, base}

  logic [36:0] desc_mem [1024];
  logic [36:0] desc_rd;
  logic        desc_we;
  logic [9:0]  desc_wr_addr;
  logic [36:0] desc_wr_data;
  logic        sweep_busy;
  logic [9:0]  sweep_addr;
  logic        desc_accept;
  logic        lib_valid, lib_loading;
  logic        stripe_open;

  assign desc_accept  = desc_valid && desc_ready;
  assign desc_we      = sweep_busy || (desc_accept && lib_loading && !stripe_open);
  assign desc_wr_addr = sweep_busy ? sweep_addr : desc_cell;
  assign desc_wr_data = sweep_busy ? '0 : {1'b1, desc_w_m1, desc_h_m1, desc_base};

  always_ff @(posedge clk)
    if (desc_we)
      desc_mem[desc_wr_addr] <= desc_wr_data;

  // the read address comes straight off the fifo head so the entry is ready when the record reaches stage 1
  always_ff @(posedge clk)
    desc_rd <= desc_mem[fifo_head[53:44]];

  // pipeline registers

  logic        s1_valid;
  /* verilator lint_off UNUSEDSIGNAL */ // reserved record bits
  logic [63:0] s1_rec;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        s2_valid, s2_ovf, s2_leaf, s2_mark, s2_known;
  logic [21:0] s2_x, s2_y;
  logic [2:0]  s2_orient;
  logic [9:0]  s2_w_m1, s2_h_m1;
  logic [15:0] s2_base;
  logic [15:0] s2_stripe, s2_tile;
  logic        s2_last;

  logic                s3_valid;
  logic [CMD_BITS-1:0] s3_cmd;

  logic [CMD_BITS-1:0] out_mem [OUT_DEPTH];
  logic [3:0]          out_wr_ptr, out_rd_ptr;
  logic [4:0]          out_count;
  logic                out_pop;

  // record issue

  logic [4:0] inflight;
  assign inflight = out_count + {4'd0, s1_valid} + {4'd0, s2_valid} + {4'd0, s3_valid};
  assign fifo_pop = (fifo_count != 0) && !sweep_busy && !flush_req && (inflight < 5'(OUT_DEPTH - 1));

  // stage 1 decode

  logic [3:0]  rec_type;
  logic [2:0]  rec_orient;
  logic [21:0] rec_dx, rec_dy;
  logic [15:0] rec_stripe, rec_tile;

  assign rec_type   = s1_rec[63:60];
  assign rec_orient = s1_rec[59:57];
  assign rec_dx     = s1_rec[43:22];
  assign rec_dy     = s1_rec[21:0];
  assign rec_stripe = s1_rec[47:32];
  assign rec_tile   = s1_rec[15:0];

  logic is_start, is_push, is_pop, is_leaf, is_tile_end, is_lib_begin, is_lib_end, is_lib, is_unknown;
  logic is_placement;

  assign is_start     = rec_type == REC_STRIPE_START;
  assign is_push      = rec_type == REC_PUSH;
  assign is_pop       = rec_type == REC_POP;
  assign is_leaf      = rec_type == REC_LEAF;
  assign is_tile_end  = rec_type == REC_TILE_END;
  assign is_lib_begin = rec_type == REC_LIB_BEGIN;
  assign is_lib_end   = rec_type == REC_LIB_END;
  assign is_lib       = is_lib_begin || is_lib_end || rec_type == REC_DESC;
  assign is_unknown   = rec_type > REC_LIB_END;
  assign is_placement = is_push || is_pop || is_leaf || is_tile_end;

  // walker state

  logic        discard;
  logic [15:0] stripe_id, tile_next, tile_last;
  logic [4:0]  depth;
  logic [21:0] top_x, top_y;
  logic [2:0]  top_orient;
  logic [46:0] stack_mem [STACK_LIMIT];
  logic [46:0] stack_top;

  assign stack_top = stack_mem[4'(depth - 1'b1)];

  // compose child offset under the current transform

  logic        swap, neg_x, neg_y;
  logic [21:0] term_x, term_y;
  logic        sub_x, sub_y;
  /* verilator lint_off UNUSEDSIGNAL */ // bit 0 only carries the subtract
  logic [23:0] sum_x, sum_y;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [22:0] comp_x, comp_y;
  logic        comp_ovf;
  logic [2:0]  comp_orient;

  assign swap   = top_orient[2];
  assign neg_y  = top_orient[1];
  assign neg_x  = top_orient[0];
  assign term_x = swap ? rec_dy : rec_dx;
  assign term_y = swap ? rec_dx : rec_dy;
  assign sub_x  = swap ? neg_y : neg_x;
  assign sub_y  = swap ? neg_x : neg_y;

  // subtraction uses the spare low bit as carry in, so each axis stays a single carry chain
  assign sum_x = {top_x[21], top_x, 1'b1} + {{23{sub_x}} ^ {term_x[21], term_x}, sub_x};
  assign sum_y = {top_y[21], top_y, 1'b1} + {{23{sub_y}} ^ {term_y[21], term_y}, sub_y};
  assign comp_x = sum_x[23:1];
  assign comp_y = sum_y[23:1];
  assign comp_ovf = (comp_x[22] != comp_x[21]) || (comp_y[22] != comp_y[21]);
  assign comp_orient = orient_compose(top_orient, rec_orient);

  // stage 1 checks

  logic        s1_drop;
  stream_err_t s1_err;

  always_comb begin
    s1_drop = 1'b0;
    s1_err  = ERR_NONE;
    if (is_unknown)
      s1_err = ERR_UNKNOWN_TYPE;
    else if (is_placement && discard)
      s1_drop = 1'b1;
    else if (is_placement && !stripe_open)
      s1_err = ERR_NO_STRIPE;
    else if (is_placement && !lib_valid)
      s1_err = ERR_NO_LIBRARY;
    else if (is_push && depth == 5'(STACK_LIMIT))
      s1_err = ERR_STACK_OVERFLOW;
    else if (is_pop && depth == 0)
      s1_err = ERR_STACK_UNDER;
    else if (is_tile_end && depth != 0)
      s1_err = ERR_TILE_END_DEPTH;
    else if (is_tile_end && (rec_stripe != stripe_id || rec_tile != tile_next))
      s1_err = ERR_TILE_NUMBER;
    else if (is_start && stripe_open)
      s1_err = ERR_STRIPE_OPEN;
    else if (is_start && rec_tile == 0)
      s1_err = ERR_TILE_COUNT;
    else if (is_lib && stripe_open)
      s1_err = ERR_LIB_IN_STRIPE;
  end

  // errors found in stage 2 belong to an older record than the one in stage 1, so they kill it
  logic s2_error, s1_live, s1_error, s1_ok, desc_error;

  assign s2_error   = s2_valid && (s2_ovf || (s2_leaf && !s2_known));
  assign s1_live    = s1_valid && !s2_error;
  assign s1_error   = s1_live && s1_err != ERR_NONE;
  assign s1_ok      = s1_live && s1_err == ERR_NONE && !s1_drop;
  assign desc_error = desc_accept && stripe_open && !s2_error;

  // stack moves decoded apart from the tile number compare, which is too slow for the wide top registers
  logic placement_ok, push_ok, pop_ok;

  assign placement_ok = s1_live && !discard && stripe_open && lib_valid;
  assign push_ok      = placement_ok && is_push && depth != 5'(STACK_LIMIT);
  assign pop_ok       = placement_ok && is_pop && depth != 0;

  always_ff @(posedge clk) begin
    if (rst || flush_req) begin
      err_valid <= 1'b0;
      err_cause <= ERR_NONE;
    end else begin
      err_valid <= s2_error || s1_error || desc_error;
      if (s2_error && s2_ovf)
        err_cause <= ERR_COORD_OVERFLOW;
      else if (s2_error)
        err_cause <= ERR_UNKNOWN_CELL;
      else if (s1_error)
        err_cause <= s1_err;
      else if (desc_error)
        err_cause <= ERR_LIB_IN_STRIPE;
    end
  end

  // stripe, stack and library state

  always_ff @(posedge clk)
    if (push_ok)
      stack_mem[depth[3:0]] <= {top_orient, top_x, top_y};

  always_ff @(posedge clk) begin
    if (rst || flush_req) begin
      stripe_open <= 1'b0;
      discard     <= 1'b0;
    end else if (s2_error || s1_error || desc_error) begin
      stripe_open <= 1'b0;
      discard     <= 1'b1;
    end else if (s1_ok) begin
      if (is_start) begin
        stripe_open <= 1'b1;
        discard     <= 1'b0;
        stripe_id   <= rec_stripe;
        tile_next   <= '0;
        tile_last   <= rec_tile - 1'b1;
      end
      if (is_tile_end) begin
        tile_next <= tile_next + 1'b1;
        if (rec_tile == tile_last)
          stripe_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush_req || (s1_live && is_start)) begin
      depth      <= '0;
      top_x      <= '0;
      top_y      <= '0;
      top_orient <= OR_R0;
    end else if (push_ok) begin
      depth      <= depth + 1'b1;
      top_x      <= comp_x[21:0];
      top_y      <= comp_y[21:0];
      top_orient <= comp_orient;
    end else if (pop_ok) begin
      depth                      <= depth - 1'b1;
      {top_orient, top_x, top_y} <= stack_top;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lib_valid   <= 1'b0;
      lib_loading <= 1'b0;
      sweep_busy  <= 1'b1;
      sweep_addr  <= '0;
    end else begin
      if (sweep_busy) begin
        sweep_addr <= sweep_addr + 1'b1;
        if (&sweep_addr)
          sweep_busy <= 1'b0;
      end
      if (s1_ok && is_lib_begin) begin
        lib_valid   <= 1'b0;
        lib_loading <= 1'b1;
        sweep_busy  <= 1'b1;
        sweep_addr  <= '0;
      end
      if (s1_ok && is_lib_end) begin
        lib_valid   <= 1'b1;
        lib_loading <= 1'b0;
      end
      if (lib_invalidate)
        lib_valid <= 1'b0;
    end
  end

  // descriptors are taken only while nothing is queued, so they always follow the LIB_BEGIN before them
  assign desc_ready = !rst && !flush_req && !sweep_busy && fifo_count == 0 && !s1_valid;

  // stage 1 to 2

  always_ff @(posedge clk) begin
    if (rst || flush_req) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= fifo_pop;
      s2_valid <= s1_ok && (is_push || is_leaf || is_tile_end);
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop)
      s1_rec <= fifo_head;

    s2_ovf    <= (is_push || is_leaf) && comp_ovf;
    s2_leaf   <= is_leaf;
    s2_mark   <= is_tile_end;
    s2_x      <= comp_x[21:0];
    s2_y      <= comp_y[21:0];
    s2_orient <= comp_orient;
    s2_known  <= desc_rd[36];
    s2_w_m1   <= desc_rd[35:26];
    s2_h_m1   <= desc_rd[25:16];
    s2_base   <= desc_rd[15:0];
    s2_stripe <= rec_stripe;
    s2_tile   <= rec_tile;
    s2_last   <= rec_tile == tile_last;
  end

  // stage 2 tile clip

  logic        box_neg_x, box_neg_y;
  logic [9:0]  ext_x, ext_y;
  /* verilator lint_off UNUSEDSIGNAL */ // only the range bits matter
  logic [22:0] far_x, far_y;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        hit_x, hit_y;

  assign box_neg_x = s2_orient[2] ? s2_orient[1] : s2_orient[0];
  assign box_neg_y = s2_orient[2] ? s2_orient[0] : s2_orient[1];
  assign ext_x     = s2_orient[2] ? s2_h_m1 : s2_w_m1;
  assign ext_y     = s2_orient[2] ? s2_w_m1 : s2_h_m1;
  assign far_x     = box_neg_x ? {s2_x[21], s2_x} - {13'd0, ext_x} : {s2_x[21], s2_x} + {13'd0, ext_x};
  assign far_y     = box_neg_y ? {s2_y[21], s2_y} - {13'd0, ext_y} : {s2_y[21], s2_y} + {13'd0, ext_y};

  // true when the coordinate is at most 255
  function automatic logic below_end(input logic [22:8] value);
    return value[22] || value[21:8] == 0;
  endfunction

  assign hit_x = box_neg_x ? (!s2_x[21] && below_end(far_x[22:8])) : (below_end({s2_x[21], s2_x[21:8]}) && !far_x[22]);
  assign hit_y = box_neg_y ? (!s2_y[21] && below_end(far_y[22:8])) : (below_end({s2_y[21], s2_y[21:8]}) && !far_y[22]);

  // stage 2 to 3

  stamp_cmd_t s2_cmd;

  always_comb begin
    s2_cmd        = '0;
    s2_cmd.mark   = s2_mark;
    s2_cmd.orient = s2_orient;
    s2_cmd.dx     = s2_x[12:0];
    s2_cmd.dy     = s2_y[12:0];
    s2_cmd.w_m1   = s2_w_m1;
    s2_cmd.h_m1   = s2_h_m1;
    s2_cmd.base   = s2_base;
    s2_cmd.stripe = s2_stripe;
    s2_cmd.tile   = s2_tile;
    s2_cmd.last   = s2_last;
  end

  always_ff @(posedge clk) begin
    if (rst || flush_req)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid && !s2_error && (s2_mark || (s2_leaf && hit_x && hit_y));
    s3_cmd <= pack_cmd(s2_cmd);
  end

  // command queue

  always_ff @(posedge clk)
    if (s3_valid)
      out_mem[out_wr_ptr] <= s3_cmd;

  assign out_pop = cmd_valid && cmd_ready;

  always_ff @(posedge clk) begin
    if (rst || flush_req) begin
      out_wr_ptr <= '0;
      out_rd_ptr <= '0;
      out_count  <= '0;
    end else begin
      if (s3_valid)
        out_wr_ptr <= out_wr_ptr + 1'b1;
      if (out_pop)
        out_rd_ptr <= out_rd_ptr + 1'b1;
      out_count <= out_count + {4'd0, s3_valid} - {4'd0, out_pop};
    end
  end

  assign cmd_valid = out_count != 0 && !flush_req;
  assign cmd       = unpack_cmd(out_mem[out_rd_ptr]);

  assign idle = fifo_count == 0 && !s1_valid && !s2_valid && !s3_valid && out_count == 0 && !sweep_busy;

endmodule
