module rip_merge (
  input  logic                  clk,
  input  logic                  rst,

  input  logic [3:0]            upd_valid,
  output logic [3:0]            upd_ready,
  input  logic [3:0]            upd_mark,
  input  logic [3:0][7:0]       upd_row,
  input  logic [3:0][2:0]       upd_col,
  input  logic [3:0][127:0]     upd_data,
  input  logic [3:0][15:0]      upd_stripe,
  input  logic [3:0][15:0]      upd_tile,
  input  logic [3:0]            upd_last,

  output logic                  drain_valid,
  input  logic                  drain_ready,
  output logic [127:0]          drain_data,
  output logic                  drain_sot,
  output logic                  drain_eot,
  output logic [15:0]           drain_stripe,
  output logic [15:0]           drain_tile,
  output logic                  drain_last,
  output logic [1:0]            ready_frames,

  input  logic                  flush_req,
  output logic                  flushed
);

  localparam int WINDOW      = 8;
  localparam int COUNT_BITS  = $clog2(WINDOW + 1);
  localparam int DRAIN_DEPTH = 16;
  localparam int PIPE_TAIL   = 7;

  typedef enum logic [1:0] {
    FREE   = 2'd0,
    RENDER = 2'd1,
    READY  = 2'd2,
    DRAIN  = 2'd3
  } frame_state_t;

  typedef enum logic [1:0] {
    M_SWEEP   = 2'd0,
    M_TAIL    = 2'd1,
    M_RUN     = 2'd2,
    M_FLUSHED = 2'd3
  } mode_t;

  function automatic logic [1:0] next_frame(input logic [1:0] f);
    return (f == 2'd2) ? 2'd0 : f + 2'd1;
  endfunction

  mode_t                      mode;
  logic [8:0]                 sweep_addr;
  logic [2:0]                 tail_count;
  logic                       run;

  // frame ring
  frame_state_t [2:0]         frame_state;
  logic [2:0][3:0]            frame_marks;
  logic [2:0][6:0]            frame_pending;
  logic [2:0][15:0]           frame_stripe;
  logic [2:0][15:0]           frame_tile;
  logic [2:0]                 frame_last;
  logic [1:0]                 alloc_ptr;
  logic [1:0]                 head_ptr;
  logic [1:0]                 frames_used;

  // engine state
  logic [3:0][1:0]            engine_frame;
  logic [3:0]                 mark_pending;
  logic [3:0][15:0]           mark_stripe;
  logic [3:0][15:0]           mark_tile;
  logic [3:0]                 mark_last;
  logic [3:0]                 advance;
  logic                       open_frame;

  // issue windows
  logic [3:0][WINDOW-1:0]        win_valid;
  logic [3:0][WINDOW-1:0][1:0]   win_frame;
  logic [3:0][WINDOW-1:0][1:0]   win_bank;
  logic [3:0][WINDOW-1:0][8:0]   win_addr;
  logic [3:0][WINDOW-1:0][127:0] win_data;
  logic [3:0][COUNT_BITS-1:0]    win_count;

  logic [3:0]                 accept;
  logic [3:0]                 accepted;
  logic [3:0][1:0]            accepted_frame;
  logic [3:0][WINDOW-1:0]     insert_slot;
  logic [3:0][3:0][COUNT_BITS-1:0] bank_count;
  logic [3:0][3:0]            has_bank;
  logic [3:0][3:0][WINDOW-1:0] first_slot;
  logic [3:0][3:0]            grant;
  logic [3:0][3:0]            grant_q;
  logic [3:0][3:0]            pick_bank;
  logic [3:0][WINDOW-1:0]     pick_slot;
  logic [3:0][WINDOW-1:0]     issue_slot;
  logic [3:0]                 issued;
  logic [1:0]                 rotate;

  // issue registers
  logic [3:0][3:0]            iss_bank;
  logic [3:0][2:0]            iss_frame;
  logic [3:0][8:0]            iss_addr;
  logic [3:0][127:0]          iss_data;

  // bank ports
  logic [2:0][3:0]            bank_valid;
  logic [2:0][3:0]            bank_clear;
  logic [2:0][3:0][8:0]       bank_addr;
  logic [3:0][8:0]            xbar_addr;
  logic [3:0][127:0]          xbar_data;
  logic [2:0][3:0]            bank_retire;
  logic [2:0][3:0]            bank_out_valid;
  logic [2:0][3:0][127:0]     bank_out_data;

  // sweep and drain generator
  logic [2:0][3:0]            gen_valid;
  logic                       gen_read;
  logic [8:0]                 gen_addr;
  logic                       drain_active;
  logic [11:0]                drain_count;
  logic [2:0]                 drain_tail;
  logic [4:0]                 drain_inflight;
  logic                       drain_issue;
  logic                       drain_done;

  // drain output buffer
  typedef struct packed {
    logic [127:0] data;
    logic         sot;
    logic         eot;
    logic [15:0]  stripe;
    logic [15:0]  tile;
    logic         last;
  } drain_word_t;

  drain_word_t                buffer_mem [DRAIN_DEPTH];
  drain_word_t                buffer_head;
  logic [3:0]                 buffer_wr_ptr;
  logic [3:0]                 buffer_rd_ptr;
  logic [4:0]                 buffer_count;
  logic                       collect_valid;
  logic [127:0]               collect_data;
  logic [10:0]                out_count;
  logic                       buffer_write;
  logic                       buffer_read;

  assign run = (mode == M_RUN);

  // mode: sweep after reset and on flush
  always_ff @(posedge clk) begin
    if (rst) begin
      mode       <= M_SWEEP;
      sweep_addr <= '0;
      tail_count <= '0;
    end else begin
      case (mode)
        M_SWEEP: begin
          sweep_addr <= sweep_addr + 9'd1;
          if (sweep_addr == 9'd511) begin
            mode       <= M_TAIL;
            tail_count <= '0;
          end
        end
        M_TAIL: begin
          tail_count <= tail_count + 3'd1;
          if (tail_count == 3'(PIPE_TAIL))
            mode <= flush_req ? M_FLUSHED : M_RUN;
        end
        M_RUN: begin
          if (flush_req) begin
            mode       <= M_SWEEP;
            sweep_addr <= '0;
          end
        end
        M_FLUSHED: begin
          if (!flush_req)
            mode <= M_RUN;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      flushed <= 1'b0;
    else
      flushed <= (mode == M_FLUSHED) && flush_req;
  end

  // frame advance on marks
  always_comb begin
    open_frame = 1'b0;
    for (int e = 0; e < 4; e++) begin
      advance[e] = run && mark_pending[e]
                   && (next_frame(engine_frame[e]) != alloc_ptr || frames_used != 2'd3);
      if (advance[e] && next_frame(engine_frame[e]) == alloc_ptr)
        open_frame = 1'b1;
    end
  end

  // window fill
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      accept[e]      = upd_valid[e] && upd_ready[e] && !upd_mark[e];
      insert_slot[e] = '0;
      for (int i = WINDOW - 1; i >= 0; i--)
        if (!win_valid[e][i])
          insert_slot[e] = WINDOW'(1) << i;
    end
  end

  // first window slot per bank
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      for (int k = 0; k < 4; k++) begin
        first_slot[e][k] = '0;
        for (int i = WINDOW - 1; i >= 0; i--)
          if (win_valid[e][i] && win_bank[e][i] == 2'(k))
            first_slot[e][k] = WINDOW'(1) << i;
      end
    end
  end

  // bank grant
  // Each cycle every engine owns one bank index in rotation. An engine with nothing for its
  // own bank may take an idle owner's bank, trying the next bank first, then the one after,
  // then the last. Nearer neighbours win, so the decision is a short fixed chain.
  always_comb begin
    logic [3:0] keep;
    logic [3:0] claim_next;
    logic [3:0] claim_after;
    logic [3:0] claim_last;

    for (int e = 0; e < 4; e++)
      keep[e] = has_bank[e][(e + 32'(rotate)) % 4];
    for (int e = 0; e < 4; e++)
      claim_next[e] = !keep[e] && !keep[(e + 1) % 4] && has_bank[e][(e + 32'(rotate) + 1) % 4];
    for (int e = 0; e < 4; e++)
      claim_after[e] = !keep[e] && !claim_next[e] && !keep[(e + 2) % 4]
                       && !claim_next[(e + 1) % 4] && has_bank[e][(e + 32'(rotate) + 2) % 4];

    for (int e = 0; e < 4; e++)
      claim_last[e] = !keep[e] && !claim_next[e] && !claim_after[e] && !keep[(e + 3) % 4]
                      && !claim_next[(e + 2) % 4] && !claim_after[(e + 1) % 4]
                      && has_bank[e][(e + 32'(rotate) + 3) % 4];

    grant = '0;
    if (run)
      for (int e = 0; e < 4; e++) begin
        grant[e][(e + 32'(rotate)) % 4]     = keep[e];
        grant[e][(e + 32'(rotate) + 1) % 4] = claim_next[e];
        grant[e][(e + 32'(rotate) + 2) % 4] = claim_after[e];
        grant[e][(e + 32'(rotate) + 3) % 4] = claim_last[e];
      end
  end

  // the granted entry is picked a cycle later and read out the cycle after that
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      issue_slot[e] = '0;
      for (int k = 0; k < 4; k++)
        if (grant_q[e][k])
          issue_slot[e] = issue_slot[e] | first_slot[e][k];
      issued[e] = |grant_q[e];
    end
  end

  // windows and engine state
  always_ff @(posedge clk) begin
    if (rst || !run) begin
      win_valid    <= '0;
      win_count    <= '0;
      bank_count   <= '0;
      has_bank     <= '0;
      mark_pending <= '0;
      upd_ready    <= '0;
      grant_q      <= '0;
      pick_bank    <= '0;
      pick_slot    <= '0;
      iss_bank     <= '0;
      rotate       <= '0;
      if (mode == M_TAIL)
        upd_ready <= {4{tail_count == 3'(PIPE_TAIL) && !flush_req}};
    end else begin
      rotate <= rotate + 2'd1;
      for (int e = 0; e < 4; e++) begin
        logic [COUNT_BITS-1:0] count_next;
        logic                  pending_next;
        logic [1:0] bank_in;

        bank_in = upd_row[e][1:0] + upd_col[e][1:0];
        // The grant arrives late, so both counts and both zero tests are formed from the
        // registered count and the grant only selects. A grant implies a count of at least
        // one, so an increment and a grant together leave the bank non-empty.
        for (int k = 0; k < 4; k++) begin
          logic                  bank_up, bank_down;
          logic [COUNT_BITS-1:0] count_kept, count_granted;
          bank_up       = accept[e] && bank_in == 2'(k);
          bank_down     = grant[e][k];
          count_kept    = bank_up ? bank_count[e][k] + COUNT_BITS'(1) : bank_count[e][k];
          count_granted = bank_up ? bank_count[e][k] : bank_count[e][k] - COUNT_BITS'(1);
          bank_count[e][k] <= bank_down ? count_granted : count_kept;
          has_bank[e][k]   <= bank_up || (bank_down ? bank_count[e][k] != COUNT_BITS'(1)
                                                    : bank_count[e][k] != '0);
        end

        win_valid[e] <= (win_valid[e] & ~issue_slot[e]) | (accept[e] ? insert_slot[e] : '0);
        count_next    = win_count[e] + COUNT_BITS'(accept[e]) - COUNT_BITS'(issued[e]);
        win_count[e] <= count_next;

        pending_next = (mark_pending[e] && !advance[e])
                       || (upd_valid[e] && upd_ready[e] && upd_mark[e]);
        mark_pending[e] <= pending_next;
        upd_ready[e]    <= !flush_req && count_next < COUNT_BITS'(WINDOW) && !pending_next;

        grant_q[e]   <= grant[e];
        pick_bank[e] <= grant_q[e];
        pick_slot[e] <= issue_slot[e];
        iss_bank[e]  <= pick_bank[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      for (int i = 0; i < WINDOW; i++)
        if (accept[e] && insert_slot[e][i]) begin
          win_frame[e][i] <= engine_frame[e];
          win_bank[e][i]  <= upd_row[e][1:0] + upd_col[e][1:0];
          win_addr[e][i]  <= {upd_row[e], upd_col[e][2]};
          win_data[e][i]  <= upd_data[e];
        end

      if (upd_valid[e] && upd_ready[e] && upd_mark[e]) begin
        mark_stripe[e] <= upd_stripe[e];
        mark_tile[e]   <= upd_tile[e];
        mark_last[e]   <= upd_last[e];
      end
    end
  end

  // issue registers
  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      logic [1:0]   frame;
      logic [8:0]   addr;
      logic [127:0] data;

      frame = '0;
      addr  = '0;
      data  = '0;
      for (int i = 0; i < WINDOW; i++)
        if (pick_slot[e][i]) begin
          frame = frame | win_frame[e][i];
          addr  = addr | win_addr[e][i];
          data  = data | win_data[e][i];
        end
      iss_frame[e] <= 3'b001 << frame;
      iss_addr[e]  <= addr;
      iss_data[e]  <= data;
    end
  end

  // crossbar
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      xbar_addr[k] = '0;
      xbar_data[k] = '0;
      for (int e = 0; e < 4; e++)
        if (iss_bank[e][k]) begin
          xbar_addr[k] = xbar_addr[k] | iss_addr[e];
          xbar_data[k] = xbar_data[k] | iss_data[e];
        end
    end

    for (int f = 0; f < 3; f++)
      for (int k = 0; k < 4; k++) begin
        logic hit;
        hit = 1'b0;
        for (int e = 0; e < 4; e++)
          hit = hit | (iss_bank[e][k] && iss_frame[e][f]);
        bank_valid[f][k] = hit || gen_valid[f][k];
        bank_clear[f][k] = gen_valid[f][k];
        bank_addr[f][k]  = gen_valid[f][k] ? gen_addr : xbar_addr[k];
      end
  end

  for (genvar f = 0; f < 3; f++) begin : g_frame
    for (genvar k = 0; k < 4; k++) begin : g_bank
      rip_merge_bank bank (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (bank_valid[f][k]),
        .in_clear  (bank_clear[f][k]),
        .in_read   (gen_valid[f][k] && gen_read),
        .in_addr   (bank_addr[f][k]),
        .in_data   (xbar_data[k]),
        .retire    (bank_retire[f][k]),
        .out_valid (bank_out_valid[f][k]),
        .out_data  (bank_out_data[f][k])
      );
    end
  end

  // frame ring
  always_ff @(posedge clk) begin
    if (rst || mode == M_SWEEP || mode == M_TAIL) begin
      frame_state   <= {FREE, FREE, RENDER};
      frame_marks   <= '0;
      frame_pending <= '0;
      alloc_ptr     <= 2'd1;
      head_ptr      <= 2'd0;
      frames_used   <= 2'd1;
      engine_frame  <= '0;
      drain_active  <= 1'b0;
      drain_count   <= '0;
      drain_tail    <= '0;
    end else if (run) begin
      logic [1:0] used;
      used = frames_used;

      for (int f = 0; f < 3; f++) begin
        logic [2:0] added;
        logic [2:0] retired;
        added   = '0;
        retired = '0;
        for (int e = 0; e < 4; e++)
          if (accepted[e] && accepted_frame[e] == 2'(f))
            added = added + 3'd1;
        for (int k = 0; k < 4; k++)
          retired = retired + 3'(bank_retire[f][k]);
        frame_pending[f] <= frame_pending[f] + 7'(added) - 7'(retired);

        if (frame_state[f] == RENDER && frame_marks[f] == 4'hF && frame_pending[f] == '0)
          frame_state[f] <= READY;
      end

      for (int e = 0; e < 4; e++)
        if (advance[e]) begin
          engine_frame[e]                  <= next_frame(engine_frame[e]);
          frame_marks[engine_frame[e]][e]  <= 1'b1;
          frame_stripe[engine_frame[e]]    <= mark_stripe[e];
          frame_tile[engine_frame[e]]      <= mark_tile[e];
          frame_last[engine_frame[e]]      <= mark_last[e];
        end

      if (open_frame) begin
        frame_state[alloc_ptr] <= RENDER;
        alloc_ptr              <= next_frame(alloc_ptr);
        used                   = used + 2'd1;
      end

      // drain of the head frame
      if (!drain_active && frames_used != 2'd0 && frame_state[head_ptr] == READY) begin
        frame_state[head_ptr] <= DRAIN;
        drain_active          <= 1'b1;
        drain_count           <= '0;
        drain_tail            <= '0;
      end else if (drain_active && !drain_count[11]) begin
        if (drain_issue)
          drain_count <= drain_count + 12'd1;
      end else if (drain_active) begin
        drain_tail <= drain_tail + 3'd1;
        if (drain_done) begin
          frame_state[head_ptr] <= FREE;
          frame_marks[head_ptr] <= '0;
          head_ptr              <= next_frame(head_ptr);
          drain_active          <= 1'b0;
          used                  = used - 2'd1;
        end
      end

      frames_used <= used;
    end
  end

  // Accepted updates are counted a cycle late to keep the engine handshake off the counter
  // path. Their mark follows at least one transfer later, so the frame cannot look empty early.
  always_ff @(posedge clk) begin
    if (rst || !run)
      accepted <= '0;
    else
      accepted <= accept;
    accepted_frame <= engine_frame;
  end

  // the last clear and the last collected word are both behind the tail wait
  assign drain_done  = drain_tail == 3'(PIPE_TAIL);
  assign drain_issue = run && drain_active && !drain_count[11]
                       && (5'(buffer_count) + drain_inflight < 5'(DRAIN_DEPTH));

  // generator registers
  always_ff @(posedge clk) begin
    if (rst) begin
      gen_valid <= '0;
      gen_read  <= 1'b0;
    end else if (mode == M_SWEEP) begin
      gen_valid <= '1;
      gen_read  <= 1'b0;
    end else begin
      gen_valid <= '0;
      gen_read  <= 1'b1;
      if (drain_issue)
        gen_valid[head_ptr][drain_count[4:3] + drain_count[1:0]] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (mode == M_SWEEP)
      gen_addr <= sweep_addr;
    else
      gen_addr <= {drain_count[10:3], drain_count[2]};
  end

  // drain collect
  always_ff @(posedge clk) begin
    logic         hit;
    logic [127:0] data;
    hit  = 1'b0;
    data = '0;
    for (int f = 0; f < 3; f++)
      for (int k = 0; k < 4; k++)
        if (bank_out_valid[f][k]) begin
          hit  = 1'b1;
          data = data | bank_out_data[f][k];
        end
    collect_valid <= hit && run && !rst;
    collect_data  <= data;
  end

  // drain buffer
  assign buffer_write = collect_valid && run;
  assign buffer_read  = drain_valid && drain_ready;
  assign buffer_head  = buffer_mem[buffer_rd_ptr];

  always_ff @(posedge clk) begin
    if (buffer_write)
      buffer_mem[buffer_wr_ptr] <= '{data:   collect_data,
                                     sot:    out_count == 11'd0,
                                     eot:    out_count == 11'd2047,
                                     stripe: frame_stripe[head_ptr],
                                     tile:   frame_tile[head_ptr],
                                     last:   frame_last[head_ptr]};
  end

  always_ff @(posedge clk) begin
    if (rst || !run) begin
      buffer_wr_ptr  <= '0;
      buffer_rd_ptr  <= '0;
      buffer_count   <= '0;
      drain_inflight <= '0;
      out_count      <= '0;
      drain_valid    <= 1'b0;
    end else begin
      logic [4:0] count_next;
      count_next = buffer_count + 5'(buffer_write) - 5'(buffer_read);
      if (buffer_write) begin
        buffer_wr_ptr <= buffer_wr_ptr + 4'd1;
        out_count     <= out_count + 11'd1;
      end
      if (buffer_read)
        buffer_rd_ptr <= buffer_rd_ptr + 4'd1;
      buffer_count   <= count_next;
      drain_inflight <= drain_inflight + 5'(drain_issue) - 5'(buffer_write);
      drain_valid    <= count_next != '0;
    end
  end

  assign drain_data   = buffer_head.data;
  assign drain_sot    = buffer_head.sot;
  assign drain_eot    = buffer_head.eot;
  assign drain_stripe = buffer_head.stripe;
  assign drain_tile   = buffer_head.tile;
  assign drain_last   = buffer_head.last;

  // A frame is freed when its last word leaves the banks, while up to 16 of its words still
  // wait in the output buffer. It is counted as draining until its last word is taken, so
  // the framer never sees the next READY tile as the first one.
  logic signed [2:0] freed_in_buffer;

  always_ff @(posedge clk) begin
    if (rst || !run)
      freed_in_buffer <= '0;
    else
      freed_in_buffer <= freed_in_buffer + 3'(drain_active && drain_count[11] && drain_done)
                         - 3'(drain_valid && drain_ready && drain_eot);
  end

  // frames ready in output order
  always_ff @(posedge clk) begin
    if (rst || !run) begin
      ready_frames <= '0;
    end else begin
      logic [1:0] frame;
      logic       chain;
      logic [1:0] count;
      frame = head_ptr;
      chain = 1'b1;
      count = 2'(freed_in_buffer > 0);
      for (int n = 0; n < 3; n++) begin
        chain = chain && 2'(n) < frames_used
                && (frame_state[frame] == READY || frame_state[frame] == DRAIN);
        if (chain && count != 2'd3)
          count = count + 2'd1;
        frame = next_frame(frame);
      end
      ready_frames <= count;
    end
  end

endmodule
