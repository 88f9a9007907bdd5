module rip_cache #(
  parameter int MISS_REGS = 8,
  parameter int TAG_BITS  = 5
) (
  input  logic                       clk,
  input  logic                       rst,

  input  logic [3:0]                 lreq_valid,
  output logic [3:0]                 lreq_ready,
  input  logic [3:0][18:0]           lreq_line,
  input  logic [3:0][3:0]            lreq_rows,
  output logic [3:0]                 lrsp_valid,
  output logic [3:0][127:0]          lrsp_data,

  input  logic                       flush_req,
  output logic                       flushed,
  input  logic                       invalidate,
  output logic                       invalidating,
  output logic                       miss_empty,

  input  logic                       mem_ready,
  output logic                       line_req_valid,
  input  logic                       line_req_ready,
  output logic [18:0]                line_req_line,
  output logic [TAG_BITS-1:0]        line_req_tag,
  input  logic                       line_rsp_valid,
  output logic                       line_rsp_ready,
  input  logic [63:0]                line_rsp_data,
  input  logic [TAG_BITS-1:0]        line_rsp_tag,
  input  logic [2:0]                 line_rsp_index,

  input  logic                       counters_clear,
  output logic [47:0]                count_reads,
  output logic [47:0]                count_hits,
  output logic [47:0]                count_bytes,
  output logic [47:0]                count_hit_bytes,
  output logic [47:0]                count_lines_fetched
);

  localparam int MISS_BITS  = $clog2(MISS_REGS);
  localparam int EPOCH_BITS = TAG_BITS - MISS_BITS;

  // the tag carries the miss register and the issue epoch above it
  if (EPOCH_BITS < 1) begin : g_tag_check
    $error("TAG_BITS must leave at least one epoch bit above the miss register number");
  end
  localparam int WAYS      = 3;
  localparam logic [3:0] LAST_WAY_FIELD = 4'b1000;

  function automatic logic [17:0] make_field(input logic valid, input logic [10:0] tag);
    return {valid, 6'd0, tag};
  endfunction

  function automatic logic [2:0] way_bit(input logic [1:0] way);
    return 3'(1) << way;
  endfunction

  // callers pass a nonzero set of ways, so bit 2 need not be looked at
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [1:0] first_way(input logic [2:0] ways);
    return ways[0] ? 2'd0 : ways[1] ? 2'd1 : 2'd2;
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // miss registers
  logic [MISS_REGS-1:0]        miss_pending, miss_generation, miss_issued;
  logic [MISS_REGS-1:0][18:0]  miss_line;
  logic [MISS_REGS-1:0][1:0]   miss_way;
  logic                        generation, issue_found;
  logic [MISS_BITS-1:0]        issue_miss;

  // fill and engine ports
  logic                        fill_valid, fill_last, fill_current, fill_tag_write;
  logic                        fill_write, fill_done, done_valid, done_current;
  logic [MISS_BITS-1:0]        fill_reg, fill_miss, done_reg;
  logic [MISS_REGS-1:0]        done_mask;
  logic [1:0]                  done_way;
  logic [7:0]                  done_set;
  logic [2:0]                  fill_index;
  logic [63:0]                 fill_high, fill_low;
  logic [1:0]                  fill_way;
  logic [9:0]                  fill_address;
  logic [127:0]                fill_data;

  logic [3:0]                  push, read_enable, port_empty;
  logic                        push_waiting, drop_responses;
  logic [MISS_BITS-1:0]        push_miss;
  logic [2:0]                  rows_used;
  logic [3:0][1:0]             read_way;
  logic [3:0][9:0]             read_address;

  // invalidation
  typedef enum logic [1:0] {
    CACHE_READY,
    CACHE_WAIT,
    CACHE_SWEEP
  } clear_state_t;

  clear_state_t clear_state;
  logic [7:0]   sweep_set;
  logic         mem_ready_q, mem_was_ready, mem_lost, accepting;
  logic [EPOCH_BITS-1:0] epoch;

  // mem_ready is registered at the input, so the SDRAM side's busy flags
  // never reach a decision in the cycle they change. The cache may therefore
  // see the SDRAM as ready for one cycle after it is lost. Nothing is lost by
  // that: the controller holds line_req_ready and line_rsp_valid low in that
  // cycle, and a request or word it still takes is handled like any other
  // before the loss (a line request is issued again, a word of a read of the
  // old epoch is ignored).
  always_ff @(posedge clk)
    mem_ready_q <= rst ? 1'b0 : mem_ready;

  assign mem_lost     = mem_was_ready && !mem_ready_q;
  assign invalidating = clear_state != CACHE_READY;
  assign accepting    = mem_ready_q && clear_state == CACHE_READY && !flush_req;
  assign miss_empty   = miss_pending == '0;

  // request arbitration
  logic [3:0]       credit_ok, grant;
  logic [1:0]       grant_engine, last_engine;
  logic [3:0][2:0]  outstanding;
  logic             s1_ready;
  logic             hold_valid;
  logic [1:0]       hold_engine;
  logic [18:0]      hold_line;
  logic [3:0]       hold_rows;

  // round robin from the engine after the last one granted, written flat so that the
  // engine number is a shallow function of the requests and last_engine
  logic [3:0] request;
  logic [2:0] rotated;
  logic [1:0] start, first;

  assign request = lreq_valid & credit_ok;
  assign start   = last_engine + 2'd1;
  assign rotated = 3'({request, request} >> start);

  always_comb begin
    if (rotated[0])      first = 2'd0;
    else if (rotated[1]) first = 2'd1;
    else if (rotated[2]) first = 2'd2;
    else                 first = 2'd3;
    grant_engine = start + first;
    grant        = 4'b0001 << grant_engine;
    if (!accepting || hold_valid || request == '0)
      grant = '0;
  end

  assign lreq_ready = grant;

  // the same as grant != '0, formed beside the round robin rather than after it
  logic grant_any;

  assign grant_any = accepting && !hold_valid && request != '0;

  // lookup pipeline
  // s1 reads the tags, s2 compares tags, miss registers and pins, and s3
  // acts. s3 must decide on the state at the start of its own cycle, so what
  // changed since the s2 compare is laid over the s2 results: the action of
  // the request ahead, the tag write of the action before it (made from s4
  // in the cycle the request leaves s2), and a fill that freed the merge
  // target. s3 writes the miss registers. s4 registers the action and is the
  // only source of the pushes into the response ports and of the tag writes
  // of lookups, one cycle after s3.
  //
  // s2 never waits on the s3 decision of the same cycle. A request that
  // leaves s2 while s3 stalls goes to the skid entry behind s3, and s2 and
  // s1 wait only while the skid entry is full, which is a register.
  logic             s1_valid, s2_valid, s3_valid, skid_valid;
  logic [1:0]       s1_engine, s2_engine, s3_engine;
  logic [18:0]      s1_line, s2_line, s3_line;
  logic [3:0]       s1_rows, s2_rows, s3_rows;
  logic             s2_ready, s3_ready, s3_done, drop_requests;

  // s4 registers
  logic                 s4_valid, s4_allocate, s4_done, s4_hit;
  logic [3:0]           s4_field;
  logic [7:0]           s4_set;
  logic [10:0]          s4_tag;
  logic [1:0]           s4_way;
  logic [2:0]           s4_rows_used;

  assign s3_ready = !s3_valid || s3_done;
  assign s2_ready = !s2_valid || !skid_valid;
  assign s1_ready = !s1_valid || s2_ready;

  // input hold register
  // The grant waits only on the hold register, not on s1_ready, so the
  // arbiter and the engines' request queues stay off the stall logic. A
  // request granted while s1 stalls waits here, and no request is granted
  // until it has moved on.
  always_ff @(posedge clk) begin
    if (rst || drop_requests) begin
      s1_valid    <= 1'b0;
      hold_valid  <= 1'b0;
      last_engine <= 2'd3;
    end else begin
      if (grant_any)
        last_engine <= grant_engine;
      if (s1_ready) begin
        s1_valid   <= hold_valid || grant_any;
        hold_valid <= 1'b0;
      end else if (grant_any) begin
        hold_valid <= 1'b1;
      end
    end

    if (s1_ready && hold_valid) begin
      s1_engine <= hold_engine;
      s1_line   <= hold_line;
      s1_rows   <= hold_rows;
    end else if (s1_ready && grant_any) begin
      s1_engine <= grant_engine;
      s1_line   <= lreq_line[grant_engine];
      s1_rows   <= lreq_rows[grant_engine];
    end
    if (!s1_ready && grant_any) begin
      hold_engine <= grant_engine;
      hold_line   <= lreq_line[grant_engine];
      hold_rows   <= lreq_rows[grant_engine];
    end
  end

  // tag store, fields 0 to 2 are the ways and field 3 the last used way
  logic [71:0] tag_read_data, tag_write_data;
  logic [3:0]  tag_write_field;
  logic [7:0]  tag_write_set;

  rip_cache_tags tags (
    .clk,
    .read_enable(s1_valid && s2_ready), .read_set(s1_line[7:0]), .read_data(tag_read_data),
    .write_field(tag_write_field), .write_set(tag_write_set), .write_data(tag_write_data)
  );

  // Tag writes made while a request is in s1 or waits in s2 are not in its
  // read data, so they are collected with the request and laid over it.
  logic [3:0]  s2_bypass_field;
  logic [71:0] s2_bypass_data;
  logic        s2_write_seen;

  assign s2_write_seen = tag_write_set == s2_line[7:0];

  always_ff @(posedge clk) begin
    if (rst || drop_requests)
      s2_valid <= 1'b0;
    else if (s2_ready)
      s2_valid <= s1_valid;

    if (s2_ready && s1_valid) begin
      s2_engine <= s1_engine;
      s2_line   <= s1_line;
      s2_rows   <= s1_rows;
    end

    if (s2_ready) begin
      s2_bypass_field <= tag_write_set == s1_line[7:0] ? tag_write_field : 4'd0;
      s2_bypass_data  <= tag_write_data;
    end else if (s2_write_seen) begin
      for (int f = 0; f < 4; f++)
        if (tag_write_field[f]) begin
          s2_bypass_field[f]          <= 1'b1;
          s2_bypass_data[18*f +: 18] <= tag_write_data[18*f +: 18];
        end
    end
  end

  // pins: a way is pinned while a miss register fills it or an unread
  // response points at it
  logic [3:0][3:0]        entry_valid;
  logic [3:0][3:0][7:0]   entry_set;
  logic [3:0][3:0][1:0]   entry_way;

  // The sources are padded to an even count, so that the lookups below pair
  // them.
  localparam int PIN_GROUPS  = (16 + MISS_REGS + 2) / 2;
  localparam int PIN_SOURCES = 2 * PIN_GROUPS;

  logic [PIN_SOURCES-1:0][7:0] pin_set;
  (* keep *) logic [PIN_SOURCES-1:0][2:0] pin_ways;

  always_comb begin
    pin_set  = '0;
    pin_ways = '0;
    for (int e = 0; e < 4; e++)
      for (int i = 0; i < 4; i++) begin
        pin_set[4*e + i]  = entry_set[e][i];
        pin_ways[4*e + i] = entry_valid[e][i] ? way_bit(entry_way[e][i]) : 3'd0;
      end
    for (int m = 0; m < MISS_REGS; m++) begin
      pin_set[16 + m]  = miss_line[m][7:0];
      pin_ways[16 + m] = miss_pending[m] ? way_bit(miss_way[m]) : 3'd0;
    end
    pin_set[16 + MISS_REGS]  = s4_set;
    pin_ways[16 + MISS_REGS] = s4_valid ? way_bit(s4_way) : 3'd0;
  end

  // pin lookups for the line entering s2 and the line in s3
  // Each is kept as 2-bit matches, set matches and pairs of sources, which
  // holds it to five LUT levels instead of the chains synthesis made.
  logic [1:0][7:0] pin_lookup_set;
  logic [1:0][2:0] pin_lookup;

  assign pin_lookup_set = {s3_line[7:0], s1_line[7:0]};

  for (genvar l = 0; l < 2; l++) begin : g_pin_lookup
    (* keep *) logic [PIN_SOURCES-1:0][3:0] pair;
    (* keep *) logic [PIN_SOURCES-1:0]      match;
    (* keep *) logic [PIN_GROUPS-1:0][2:0]  group;

    always_comb begin
      for (int i = 0; i < PIN_SOURCES; i++) begin
        for (int k = 0; k < 4; k++)
          pair[i][k] = pin_set[i][2*k +: 2] == pin_lookup_set[l][2*k +: 2];
        match[i] = &pair[i];
      end
      pin_lookup[l] = '0;
      for (int g = 0; g < PIN_GROUPS; g++) begin
        group[g] = (match[2*g] ? pin_ways[2*g] : 3'd0) | (match[2*g + 1] ? pin_ways[2*g + 1] : 3'd0);
        pin_lookup[l] |= group[g];
      end
    end
  end

  // The pins of s2 are looked up in s1. A pin added in between comes from
  // the s3 action of the s1 cycle, which is in s4 when the request is in s2,
  // so s4 is laid over them. While s2 waits its pins are only added to.
  logic [2:0] s2_pins_before, s2_pins_added, s2_pins;

  always_ff @(posedge clk)
    if (s2_ready) begin
      s2_pins_before <= pin_lookup[0];
      s2_pins_added  <= '0;
    end else begin
      s2_pins_added  <= s2_pins;
    end

  // s2 compare
  // The tag EBR output comes late in the cycle, so its compare is a tree of
  // kept 2-bit matches, and the bypass and the skid entry are laid over it
  // in the last level.
  (* keep *) logic [2:0][5:0] read_match;
  (* keep *) logic [2:0][1:0] read_group;

  for (genvar w = 0; w < WAYS; w++) begin : g_compare
    for (genvar k = 0; k < 5; k++) begin : g_pair
      assign read_match[w][k] = tag_read_data[18*w + 2*k +: 2] == s2_line[8 + 2*k +: 2];
    end
    assign read_match[w][5] = tag_read_data[18*w + 17] && tag_read_data[18*w + 10] == s2_line[18];
    assign read_group[w]    = {&read_match[w][5:4], &read_match[w][3:0]};
  end

  logic [2:0]           bypass_hit, s2_hit, s2_way_valid;
  logic [1:0]           s2_last_way;
  logic [MISS_REGS-1:0] s2_match;
  logic                 s2_merge;
  logic [MISS_BITS-1:0] s2_merge_miss;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      bypass_hit[w]   = s2_bypass_data[18*w + 17] && s2_bypass_data[18*w +: 11] == s2_line[18:8];
      s2_hit[w]       = s2_bypass_field[w] ? bypass_hit[w] : &read_group[w];
      s2_way_valid[w] = s2_bypass_field[w] ? s2_bypass_data[18*w + 17] : tag_read_data[18*w + 17];
    end
    s2_last_way = s2_bypass_field[3] ? s2_bypass_data[55:54] : tag_read_data[55:54];

    s2_merge      = 1'b0;
    s2_merge_miss = '0;
    for (int m = MISS_REGS - 1; m >= 0; m--) begin
      s2_match[m] = miss_pending[m] && miss_generation[m] == generation && miss_line[m] == s2_line;
      if (s2_match[m]) begin
        s2_merge      = 1'b1;
        s2_merge_miss = MISS_BITS'(m);
      end
    end

    s2_pins = s2_pins_before | s2_pins_added;
    if (s4_valid && s4_set == s2_line[7:0])
      s2_pins |= way_bit(s4_way);
  end

  // skid entry
  // It keeps the s2 results of its request and the s4 tag write of the cycle
  // it left s2. Only s3 allocates while it waits, and that action reaches it
  // through the fix registers as it moves on. A fill that completes its merge
  // target turns the merge into a hit on the filled way, because the freed
  // register may be allocated again by s3 before the request moves on.
  logic [1:0]           skid_engine;
  logic [18:0]          skid_line;
  logic [3:0]           skid_rows;
  logic [2:0]           skid_hit, skid_way_valid, skid_pins;
  logic [1:0]           skid_last_way, skid_fill_way;
  logic                 skid_merge, skid_filled;
  logic [MISS_BITS-1:0] skid_merge_miss;
  logic                 skid_prev_same_set, skid_prev_allocated;
  logic [1:0]           skid_prev_way;

  always_ff @(posedge clk) begin
    if (rst || drop_requests)
      skid_valid <= 1'b0;
    else
      skid_valid <= !s3_ready && (skid_valid || s2_valid);

    if (!skid_valid) begin
      skid_engine         <= s2_engine;
      skid_line           <= s2_line;
      skid_rows           <= s2_rows;
      skid_hit            <= s2_hit;
      skid_way_valid      <= s2_way_valid;
      skid_last_way       <= s2_last_way;
      skid_pins           <= s2_pins;
      skid_merge          <= s2_merge;
      skid_merge_miss     <= s2_merge_miss;
      skid_filled         <= (s2_match & done_mask) != '0;
      skid_fill_way       <= done_way;
      skid_prev_same_set  <= s4_field != '0 && s4_set == s2_line[7:0];
      skid_prev_allocated <= s4_allocate;
      skid_prev_way       <= s4_way;
    end else if (skid_merge && !skid_filled && done_mask[skid_merge_miss]) begin
      skid_filled   <= 1'b1;
      skid_fill_way <= done_way;
    end
  end

  // s3 input: the skid entry if it holds one, else s2
  logic [1:0]           next_engine;
  logic [18:0]          next_line;
  logic [3:0]           next_rows;
  logic [2:0]           next_hit, next_way_valid, next_pins;
  logic [1:0]           next_last_way;
  logic                 next_valid, next_merge;
  logic [MISS_BITS-1:0] next_merge_miss;
  logic                 next_prev_same_set, next_prev_allocated;
  logic [1:0]           next_prev_way;

  (* keep *) logic [2:0] hit_override, hit_forced;

  always_comb begin
    hit_override = {3{skid_valid}} | s2_bypass_field[2:0];
    hit_forced   = !skid_valid ? bypass_hit : skid_filled ? skid_hit | way_bit(skid_fill_way) : skid_hit;
    for (int w = 0; w < WAYS; w++)
      next_hit[w] = hit_override[w] ? hit_forced[w] : &read_group[w];

    next_valid = skid_valid || s2_valid;
    if (skid_valid) begin
      next_engine         = skid_engine;
      next_line           = skid_line;
      next_rows           = skid_rows;
      next_way_valid      = skid_way_valid;
      next_last_way       = skid_last_way;
      next_pins           = skid_pins;
      next_merge          = skid_merge && !skid_filled;
      next_merge_miss     = skid_merge_miss;
      next_prev_same_set  = skid_prev_same_set;
      next_prev_allocated = skid_prev_allocated;
      next_prev_way       = skid_prev_way;
    end else begin
      next_engine         = s2_engine;
      next_line           = s2_line;
      next_rows           = s2_rows;
      next_way_valid      = s2_way_valid;
      next_last_way       = s2_last_way;
      next_pins           = s2_pins;
      next_merge          = s2_merge;
      next_merge_miss     = s2_merge_miss;
      next_prev_same_set  = s4_field != '0 && s4_set == s2_line[7:0];
      next_prev_allocated = s4_allocate;
      next_prev_way       = s4_way;
    end
  end

  // s3 registers
  logic [2:0]           s3_hit, s3_way_valid, s3_pins, s3_pins_now;
  logic [1:0]           s3_last_way;
  logic                 s3_merge, s3_fresh;
  logic [MISS_BITS-1:0] s3_merge_miss;
  logic                 fix_same_set, fix_allocated, fix_same_line;
  logic [1:0]           fix_way;
  logic [MISS_BITS-1:0] fix_miss;
  logic                 fix_prev_same_set, fix_prev_allocated;
  logic [1:0]           fix_prev_way;

  // s3 decision
  logic [2:0]           hit_now, pins_now, free_ways, invalid_ways, victim_choice;
  logic                 merge_now, victim_found, free_found, tag_port_free;
  logic [MISS_BITS-1:0] merge_now_miss, free_miss;
  logic [1:0]           last_way_now, victim;
  logic                 act_hit, act_merge, act_allocate;
  logic [1:0]           act_way;

  always_comb begin
    hit_now        = s3_hit;
    merge_now      = s3_merge;
    merge_now_miss = s3_merge_miss;
    pins_now       = s3_fresh ? s3_pins : s3_pins_now;
    invalid_ways   = ~s3_way_valid;
    last_way_now   = s3_last_way;
    // The corrections hold for as long as the request waits in s3. Only the
    // pins are looked up again while it waits. The s4 tag write went in
    // before the action of the request ahead.
    if (fix_prev_same_set) begin
      last_way_now = fix_prev_way;
      if (fix_prev_allocated) begin
        hit_now      &= ~way_bit(fix_prev_way);
        invalid_ways &= ~way_bit(fix_prev_way);
      end
    end
    if (fix_same_set) begin
      if (s3_fresh)
        pins_now |= way_bit(fix_way);
      last_way_now = fix_way;
      if (fix_allocated) begin
        hit_now      &= ~way_bit(fix_way);
        invalid_ways &= ~way_bit(fix_way);
      end
    end
    if (fix_same_line) begin
      merge_now      = 1'b1;
      merge_now_miss = fix_miss;
    end

    free_found = 1'b0;
    free_miss  = '0;
    for (int m = MISS_REGS - 1; m >= 0; m--)
      if (!miss_pending[m]) begin
        free_found = 1'b1;
        free_miss  = MISS_BITS'(m);
      end

    // victim: an unpinned invalid way, else an unpinned way other than the
    // last one used, else the last one used
    free_ways    = ~pins_now;
    victim_found = free_ways != '0;
    if ((free_ways & invalid_ways) != '0)
      victim_choice = free_ways & invalid_ways;
    else if ((free_ways & ~way_bit(last_way_now)) != '0)
      victim_choice = free_ways & ~way_bit(last_way_now);
    else
      victim_choice = free_ways;
    victim = first_way(victim_choice);

    // A request that would merge into a register whose fill completes in
    // this cycle waits one cycle. The register is then free and its line
    // valid in its way, so the request is answered as ready, like a hit.
    // An allocation needs neither the SDRAM nor the line request port: its
    // register is issued from the miss table. It needs the tag port in the
    // next cycle, when s4 writes its tag.
    act_hit      = s3_valid && hit_now != '0;
    act_merge    = s3_valid && hit_now == '0 && merge_now && !(fill_done && fill_miss == merge_now_miss);
    act_allocate = s3_valid && hit_now == '0 && !merge_now && victim_found && free_found && tag_port_free;
    act_way      = act_hit ? first_way(hit_now) : act_merge ? miss_way[merge_now_miss] : victim;
  end

  assign s3_done = act_hit || act_merge || act_allocate;

  always_ff @(posedge clk) begin
    if (rst || drop_requests) begin
      s3_valid <= 1'b0;
      s3_fresh <= 1'b0;
    end else begin
      s3_pins_now <= pin_lookup[1];
      if (s3_ready) begin
        s3_valid <= next_valid;
        s3_fresh <= next_valid;
      end else begin
        s3_fresh <= 1'b0;
      end
    end

    if (s3_ready && next_valid) begin
      s3_engine          <= next_engine;
      s3_line            <= next_line;
      s3_rows            <= next_rows;
      s3_hit             <= next_hit;
      s3_way_valid       <= next_way_valid;
      s3_last_way        <= next_last_way;
      s3_merge           <= next_merge;
      s3_merge_miss      <= next_merge_miss;
      s3_pins            <= next_pins;
      fix_same_set       <= s3_done && s3_line[7:0] == next_line[7:0];
      fix_allocated      <= act_allocate;
      fix_same_line      <= act_allocate && s3_line == next_line;
      fix_way            <= act_way;
      fix_miss           <= free_miss;
      fix_prev_same_set  <= next_prev_same_set;
      fix_prev_allocated <= next_prev_allocated;
      fix_prev_way       <= next_prev_way;
    end
  end

  // fill
  assign line_rsp_ready = 1'b1;

  // The register's way, set and generation are looked up as the word is
  // taken, so the port steal that follows is a plain register.
  logic [MISS_BITS-1:0] arriving_reg;
  logic [7:0]           fill_set;

  assign arriving_reg = line_rsp_tag[MISS_BITS-1:0];

  // A word of a read issued before the SDRAM was lost is ignored. Its
  // register has been issued again under the new epoch. The epoch counts
  // losses, so only a word of a read issued a multiple of 2^EPOCH_BITS
  // losses earlier (four with two bits) would pass.
  always_ff @(posedge clk) begin
    if (rst || !mem_ready_q) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid   <= line_rsp_valid && line_rsp_tag[TAG_BITS-1:MISS_BITS] == epoch;
      fill_reg     <= arriving_reg;
      fill_index   <= line_rsp_index;
      fill_high    <= line_rsp_data;
      fill_way     <= miss_way[arriving_reg];
      fill_set     <= miss_line[arriving_reg][7:0];
      fill_current <= miss_generation[arriving_reg] == generation;
      if (fill_valid && !fill_index[0])
        fill_low <= fill_high;
    end
  end

  assign fill_last      = fill_valid && fill_index == 3'd7;
  assign fill_write     = fill_valid && fill_index[0] && fill_current;
  assign fill_address   = {fill_set, fill_index[2:1]};
  assign fill_data      = {fill_high, fill_low};

  // A fill completes (tag write, register freed, responses ready) in the
  // cycle after its last data write, so s3 knows a cycle ahead when the tag
  // port is taken.
  always_ff @(posedge clk) begin
    done_valid   <= rst ? 1'b0 : fill_last;
    done_mask    <= rst || !fill_last ? '0 : MISS_REGS'(1) << fill_reg;
    done_reg     <= fill_reg;
    done_way     <= fill_way;
    done_set     <= fill_set;
    done_current <= fill_current;
  end

  assign fill_done      = done_valid;
  assign fill_miss      = done_reg;
  assign fill_tag_write = done_valid && done_current;

  // tag writes: sweep, then fill, then s4. The tag port of the next cycle,
  // when s4 writes an allocation, is free of both: a sweep starts only after
  // a loss or with the lookups idle, and a fill completes a cycle after its
  // last word.
  assign tag_port_free = clear_state != CACHE_SWEEP && !mem_lost && !fill_last;

  always_comb begin
    tag_write_field = '0;
    tag_write_set   = s4_set;
    tag_write_data  = '0;
    tag_write_data[71:54] = 18'(s4_way);
    for (int w = 0; w < WAYS; w++)
      tag_write_data[18*w +: 18] = make_field(1'b0, s4_tag);

    if (clear_state == CACHE_SWEEP) begin
      tag_write_field = 4'b1111;
      tag_write_set   = sweep_set;
      tag_write_data  = '0;
    end else if (fill_tag_write) begin
      tag_write_field = 4'(way_bit(done_way));
      tag_write_set   = done_set;
      tag_write_data  = {4{make_field(1'b1, miss_line[done_reg][18:8])}};
    end else begin
      tag_write_field = s4_field;
    end
  end

  // miss registers and line requests
  // Every line request is sent from the miss table: the lowest pending
  // register not yet issued under the current epoch, new or left by a loss.
  // An SDRAM reset cancels the reads in flight but not the misses, so each
  // pending register is issued again once the SDRAM is ready and every
  // accepted request is still answered. A register whose fill completes in
  // this cycle is not issued, even if a loss has just cleared its issue: it
  // is freed, and a read issued for it would fill its next line.
  always_comb begin
    issue_found = 1'b0;
    issue_miss  = '0;
    for (int m = MISS_REGS - 1; m >= 0; m--)
      if (miss_pending[m] && !miss_issued[m] && !done_mask[m]) begin
        issue_found = 1'b1;
        issue_miss  = MISS_BITS'(m);
      end
  end

  assign line_req_valid = issue_found && mem_ready_q;
  assign line_req_line  = miss_line[issue_miss];
  assign line_req_tag   = {epoch, issue_miss};

  always_ff @(posedge clk) begin
    if (rst) begin
      miss_pending <= '0;
      miss_issued  <= '0;
      epoch        <= '0;
    end else begin
      if (fill_done)
        miss_pending[fill_miss] <= 1'b0;
      if (mem_lost) begin
        miss_issued <= '0;
        epoch       <= epoch + 1'b1;
      end else if (line_req_valid && line_req_ready) begin
        miss_issued[issue_miss] <= 1'b1;
      end
      if (act_allocate) begin
        miss_pending[free_miss]    <= 1'b1;
        miss_issued[free_miss]     <= 1'b0;
        miss_line[free_miss]       <= s3_line;
        miss_way[free_miss]        <= act_way;
        miss_generation[free_miss] <= generation;
      end
    end
  end

  // invalidation: at reset, when the SDRAM is lost, and for a library load
  // once no lookup or unread response is left and no older fill is pending.
  // Losing the SDRAM only sweeps the tags. The generation stays, because the
  // reissued misses must still fill, and a load already waiting keeps waiting.
  logic old_fill_pending, lookups_idle;

  always_comb begin
    old_fill_pending = 1'b0;
    for (int m = 0; m < MISS_REGS; m++)
      if (miss_pending[m] && miss_generation[m] != generation)
        old_fill_pending = 1'b1;
  end

  assign lookups_idle = !hold_valid && !s1_valid && !s2_valid && !skid_valid && !s3_valid && !s4_valid && s4_field == '0
                      && port_empty == '1;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_state   <= CACHE_SWEEP;
      sweep_set     <= '0;
      generation    <= 1'b0;
      mem_was_ready <= 1'b0;
    end else begin
      mem_was_ready <= mem_ready_q;
      case (clear_state)
        CACHE_READY:
          if (mem_lost)
            clear_state <= CACHE_SWEEP;
          else if (invalidate)
            clear_state <= CACHE_WAIT;
        CACHE_WAIT:
          if (lookups_idle && !old_fill_pending) begin
            clear_state <= CACHE_SWEEP;
            generation  <= !generation;
          end
        default:
          if (mem_lost) begin
            sweep_set <= '0;
          end else begin
            sweep_set <= sweep_set + 1'b1;
            if (sweep_set == 8'hff)
              clear_state <= CACHE_READY;
          end
      endcase
    end
  end

  // a flush drops the lookups and every unread response
  assign drop_requests  = flush_req;
  assign drop_responses = flush_req;
  assign flushed        = lookups_idle;

  // engine response queues and readers
  assign push         = s3_done ? 4'(1) << s3_engine : 4'd0;
  assign push_waiting = act_allocate || (act_merge && miss_pending[merge_now_miss]);
  assign push_miss    = act_allocate ? free_miss : merge_now_miss;

  always_comb begin
    rows_used = '0;
    for (int i = 0; i < 4; i++)
      rows_used += 3'(s3_rows[i]);
  end

  // s4: the action of s3, one cycle later. A flush drops its push but not its
  // tag write or its count.
  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid    <= 1'b0;
      s4_field    <= '0;
      s4_allocate <= 1'b0;
      s4_done     <= 1'b0;
      s4_hit      <= 1'b0;
    end else begin
      s4_valid    <= s3_done && !drop_requests;
      s4_field    <= act_allocate ? LAST_WAY_FIELD | 4'(way_bit(act_way)) : s3_done ? LAST_WAY_FIELD : 4'd0;
      s4_allocate <= act_allocate;
      s4_done     <= s3_done;
      s4_hit      <= act_hit;
    end
    s4_set       <= s3_line[7:0];
    s4_tag       <= s3_line[18:8];
    s4_way       <= act_way;
    s4_rows_used <= rows_used;
  end

  for (genvar e = 0; e < 4; e++) begin : g_port
    // Each port takes its own copy of the s4 push, so the copies can be
    // placed beside their ports. The keep attribute stops synthesis from
    // merging the copies back into one register whose nets span the die.
    logic                 push_q, waiting_q;
    logic [7:0]           set_q;
    logic [1:0]           way_q;
    logic [MISS_BITS-1:0] miss_q;

    (* keep *) always_ff @(posedge clk) begin
      push_q    <= rst || drop_requests ? 1'b0 : push[e];
      set_q     <= s3_line[7:0];
      way_q     <= act_way;
      waiting_q <= push_waiting;
      miss_q    <= push_miss;
    end

    // engines 1 and 3 share port B with the fills. A response whose register
    // completes while it is in s4 enters its port ready.
    rip_cache_port #(.MISS_BITS(MISS_BITS)) port (
      .clk, .rst, .drop(drop_responses),
      .push(push_q), .push_set(set_q), .push_way(way_q),
      .push_waiting(waiting_q && !(fill_done && fill_miss == miss_q)), .push_miss(miss_q),
      .fill_done, .fill_miss,
      .port_free(e[0] ? !fill_write : 1'b1),
      .read_enable(read_enable[e]), .read_way(read_way[e]), .read_address(read_address[e]),
      .data_valid(lrsp_valid[e]),
      .entry_valid(entry_valid[e]), .entry_set(entry_set[e]), .entry_way(entry_way[e]),
      .empty(port_empty[e])
    );
  end

  for (genvar r = 0; r < 2; r++) begin : g_replica
    rip_cache_data #(.WAYS(WAYS)) data (
      .clk,
      .a_way(read_way[2*r]), .a_address(read_address[2*r]), .a_data(lrsp_data[2*r]),
      .b_write(fill_write), .b_way(fill_write ? fill_way : read_way[2*r+1]),
      .b_address(fill_write ? fill_address : read_address[2*r+1]),
      .b_write_data(fill_data), .b_data(lrsp_data[2*r+1])
    );
  end

  // outstanding requests per engine
  always_ff @(posedge clk) begin
    if (rst || drop_responses) begin
      outstanding <= '0;
    end else begin
      for (int e = 0; e < 4; e++)
        outstanding[e] <= outstanding[e] + 3'(grant[e])
                        - 3'(read_enable[e] && read_address[e][1:0] == 2'd3);
    end
  end

  always_comb
    for (int e = 0; e < 4; e++)
      credit_ok[e] = outstanding[e] < 3'd4;

  // counters, from s4
  logic clear_counts;

  always_ff @(posedge clk) begin
    clear_counts <= counters_clear;
    if (rst || clear_counts) begin
      count_reads         <= '0;
      count_hits          <= '0;
      count_bytes         <= '0;
      count_hit_bytes     <= '0;
      count_lines_fetched <= '0;
    end else begin
      if (s4_done) begin
        count_reads <= count_reads + 1'b1;
        count_bytes <= count_bytes + 48'({s4_rows_used, 4'd0});
      end
      if (s4_hit) begin
        count_hits      <= count_hits + 1'b1;
        count_hit_bytes <= count_hit_bytes + 48'({s4_rows_used, 4'd0});
      end
      if (line_req_valid && line_req_ready)
        count_lines_fetched <= count_lines_fetched + 1'b1;
    end
  end

endmodule
