`timescale 1ns / 1ps

module diag_tb #(
  // SDRAM clock pin after sdram_clk, in ns
  parameter real CLOCK_PHASE = 3.5
);

  // clocks
  // The shifted clock has its own generator, because a delayed assignment longer than half
  // a period evaluates its right side late in Verilator and inverts the clock.
  logic core_clk = 1'b0, sdram_clk = 1'b0, sdram_clk_shift = 1'b0;
  logic core_rst = 1'b1, sdram_rst = 1'b1;

  always #(1000.0 / 75.0 / 2.0) core_clk = ~core_clk;
  always #4.0 sdram_clk = ~sdram_clk;

  initial begin
    #(4.0 + CLOCK_PHASE);
    forever begin
      sdram_clk_shift = ~sdram_clk_shift;
      #4.0;
    end
  end

  // the domain reset acknowledge, as rip_clocks makes it
  logic [1:0] acknowledge = '1;
  logic       sdram_in_reset;

  always_ff @(posedge core_clk)
    acknowledge <= {acknowledge[0], sdram_rst};
  assign sdram_in_reset = acknowledge[1];

  // host side of the unit
  logic        start = 1'b0, stop = 1'b0;
  logic [1:0]  mode = '0;
  logic [22:0] first = '0, last = '0;
  logic [31:0] seed = '0;
  logic        running, library_cleared, event_valid, done;
  logic [2:0]  state;
  logic [1:0]  run_mode;
  logic [3:0]  reason;
  logic [31:0] errors, fail_expected, fail_read, fail_bits, crc;
  logic [22:0] fail_address;
  logic [7:0]  event_code;
  logic [15:0] event_argument;

  logic        stripe_open = 1'b0, library_busy = 1'b0, render_idle = 1'b1, miss_empty = 1'b1;
  logic        clock_lost = 1'b0;
  logic        dispatch_hold, library_clear, cache_inval_valid, cache_inval_ready;

  // clients
  logic        lib_wr_valid = 1'b0, lib_wr_ready, lib_wr_empty;
  logic [22:0] lib_wr_addr = '0;
  logic [31:0] lib_wr_data = '0;
  logic        cache_req_valid = 1'b0, cache_req_ready;
  logic [18:0] cache_req_line = '0;
  logic [3:0]  cache_req_tag = '0;
  logic        cache_rsp_valid, cache_rsp_ready = 1'b1;
  logic [63:0] cache_rsp_data;
  logic [3:0]  cache_rsp_tag;
  logic [2:0]  cache_rsp_index;

  // controller side
  logic        ctrl_req_valid, ctrl_req_ready, ctrl_rsp_valid, ctrl_rsp_ready;
  logic [18:0] ctrl_req_line;
  logic [3:0]  ctrl_req_tag, ctrl_rsp_tag;
  logic [63:0] ctrl_rsp_data;
  logic [2:0]  ctrl_rsp_index;
  logic        ctrl_wr_valid, ctrl_wr_ready, ctrl_wr_empty;
  logic [22:0] ctrl_wr_addr;
  logic [31:0] ctrl_wr_data;
  logic        mem_ready;
  logic [31:0] refresh_count, refresh_forced_count;

  logic        pin_clk, cke, cs_n, ras_n, cas_n, we_n;
  logic [1:0]  ba;
  logic [11:0] a;
  logic [3:0]  dqm;
  wire  [31:0] dq;

  int model_errors, model_refreshes, model_reads, model_writes, model_unwritten, model_gap, model_collisions;

  rip_diag #(.TAG_BITS(4)) diag (
    .clk(core_clk), .rst(core_rst),
    .start, .stop, .mode, .first, .last, .seed,
    .running, .state, .run_mode, .reason, .library_cleared, .errors, .fail_address,
    .fail_expected, .fail_read, .fail_bits, .crc, .event_valid, .event_code, .event_argument, .done,
    .stripe_open, .library_busy, .render_idle, .miss_empty, .clock_lost, .sdram_in_reset, .mem_ready,
    .dispatch_hold, .library_clear, .cache_inval_valid, .cache_inval_ready,
    .lib_wr_valid, .lib_wr_ready, .lib_wr_addr, .lib_wr_data, .lib_wr_empty,
    .cache_req_valid, .cache_req_ready, .cache_req_line, .cache_req_tag,
    .cache_rsp_valid, .cache_rsp_ready, .cache_rsp_data, .cache_rsp_tag, .cache_rsp_index,
    .ctrl_req_valid, .ctrl_req_ready, .ctrl_req_line, .ctrl_req_tag,
    .ctrl_rsp_valid, .ctrl_rsp_ready, .ctrl_rsp_data, .ctrl_rsp_tag, .ctrl_rsp_index,
    .ctrl_wr_valid, .ctrl_wr_ready, .ctrl_wr_addr, .ctrl_wr_data, .ctrl_wr_empty
  );

  rip_sdram_ctrl ctrl (
    .core_clk, .core_rst, .command_rst(core_rst),
    .line_req_valid(ctrl_req_valid), .line_req_ready(ctrl_req_ready), .line_req_line(ctrl_req_line),
    .line_req_tag(ctrl_req_tag),
    .line_rsp_valid(ctrl_rsp_valid), .line_rsp_ready(ctrl_rsp_ready), .line_rsp_data(ctrl_rsp_data),
    .line_rsp_tag(ctrl_rsp_tag), .line_rsp_index(ctrl_rsp_index),
    .lib_wr_valid(ctrl_wr_valid), .lib_wr_ready(ctrl_wr_ready), .lib_wr_addr(ctrl_wr_addr),
    .lib_wr_data(ctrl_wr_data), .lib_wr_empty(ctrl_wr_empty),
    .mem_ready, .counters_clear(1'b0), .refresh_count, .refresh_forced_count,
    .sdram_clk, .sdram_clk_shift, .sdram_rst({4{sdram_rst}}), .sdram_fifo_rst(sdram_rst), .sdram_in_reset,
    .sdram_clk_pin (pin_clk), .sdram_cke (cke), .sdram_cs_n (cs_n), .sdram_ras_n (ras_n),
    .sdram_cas_n (cas_n), .sdram_we_n (we_n), .sdram_ba (ba), .sdram_a (a), .sdram_dqm (dqm),
    .sdram_dq (dq)
  );

  sdram_model memory (
    .clk (pin_clk), .cke, .cs_n, .ras_n, .cas_n, .we_n, .ba, .a, .dqm, .dq,
    .errors (model_errors), .refreshes (model_refreshes), .reads (model_reads), .writes (model_writes),
    .unwritten_reads (model_unwritten), .max_refresh_gap_ns (model_gap),
    .refresh_collisions (model_collisions)
  );

  // the cache takes an invalidation three cycles after it is asked
  logic [1:0] inval_delay = '0;

  always_ff @(posedge core_clk)
    inval_delay <= cache_inval_valid && !cache_inval_ready ? inval_delay + 1'b1 : '0;
  assign cache_inval_ready = inval_delay == 2'd3;

  // reporting
  int passed = 0, failed = 0, problems = 0, errors_before = 0;
  string current = "";

  function automatic void fail(input string text);
    problems++;
    if (problems <= 8)
      $display("  %s (at %0t)", text, $time);
  endfunction

  function automatic void expect_equal(input string what, input longint got, input longint want);
    if (got != want)
      fail($sformatf("%s 0x%0h, expected 0x%0h", what, got, want));
  endfunction

  task automatic begin_test(input string name);
    current = name;
    problems = 0;
  endtask

  task automatic end_test();
    // violations between two tests count against the next
    if (model_errors != errors_before)
      fail($sformatf("SDRAM model found %0d timing or protocol errors", model_errors - errors_before));
    errors_before = model_errors;
    if (problems == 0) begin
      $display("PASS diag.%s", current);
      passed++;
    end else begin
      $display("FAIL diag.%s: %0d problems", current, problems);
      failed++;
    end
  endtask

  // board faults of the model, in word address terms for the reference below
  localparam int FAULT_NONE = 0, FAULT_DATA_STUCK_0 = 1, FAULT_DATA_STUCK_1 = 2, FAULT_DATA_AND = 3,
                 FAULT_DATA_OR = 4, FAULT_ROW_STUCK_0 = 5, FAULT_ROW_STUCK_1 = 6, FAULT_ROW_AND = 7,
                 FAULT_COLUMN_STUCK_0 = 8, FAULT_COLUMN_STUCK_1 = 9, FAULT_COLUMN_AND = 10,
                 FAULT_BANK_STUCK_0 = 11, FAULT_BANK_STUCK_1 = 12, FAULT_BANK_AND = 13, FAULT_BAD_WORD = 14;

  int          fault_kind = FAULT_NONE, fault_first = 0, fault_second = 0;
  int unsigned fault_word = 0;
  logic [31:0] fault_mask = '0;

  task automatic set_fault(input int kind, input int first_line = 0, input int second_line = 0,
                           input int unsigned word = 0, input logic [31:0] flip = '0);
    fault_kind   = kind;
    fault_first  = first_line;
    fault_second = second_line;
    fault_word   = word;
    fault_mask   = flip;
    memory.fault_kind   = kind;
    memory.fault_first  = first_line;
    memory.fault_second = second_line;
    memory.fault_word   = word;
    memory.fault_mask   = flip;
  endtask

  // word address bit of row, column or bank line k
  function automatic int address_bit(input int kind, input int line);
    if (kind >= FAULT_ROW_STUCK_0 && kind <= FAULT_ROW_AND)
      return 11 + line;
    if (kind >= FAULT_COLUMN_STUCK_0 && kind <= FAULT_COLUMN_AND)
      return line < 4 ? line : line + 2;
    return 4 + line;
  endfunction

  function automatic int unsigned aliased(input int unsigned address);
    int i, j;
    if (fault_kind < FAULT_ROW_STUCK_0 || fault_kind > FAULT_BANK_AND)
      return address;
    i = address_bit(fault_kind, fault_first);
    j = address_bit(fault_kind, fault_second);
    case ((fault_kind - FAULT_ROW_STUCK_0) % 3)
      0: address &= ~(1 << i);
      1: address |= 1 << i;
      default:
        if (((address >> i) & 1) == 0 || ((address >> j) & 1) == 0)
          address &= ~((1 << i) | (1 << j));
    endcase
    return address;
  endfunction

  // A line read passes only the start column of each burst through the fault, and the part
  // counts word address bits 2:0 from there.
  function automatic int unsigned read_location(input int unsigned address);
    int unsigned start;
    start = aliased(address & ~32'd7);
    return (start & ~32'd7) | ((start + (address & 7)) & 7);
  endfunction

  // a column fault on lines 0 to 2, which the burst counter drives within a burst
  function automatic bit burst_fault(input int kind, input int line, input int other);
    if (kind < FAULT_COLUMN_STUCK_0 || kind > FAULT_COLUMN_AND)
      return 1'b0;
    return line < 3 || (kind == FAULT_COLUMN_AND && other < 3);
  endfunction

  function automatic logic [31:0] on_bus(input logic [31:0] value);
    logic both;
    case (fault_kind)
      FAULT_DATA_STUCK_0: value[fault_first] = 1'b0;
      FAULT_DATA_STUCK_1: value[fault_first] = 1'b1;
      FAULT_DATA_AND, FAULT_DATA_OR: begin
        both = fault_kind == FAULT_DATA_AND ? value[fault_first] & value[fault_second]
                                            : value[fault_first] | value[fault_second];
        value[fault_first]  = both;
        value[fault_second] = both;
      end
      default: ;
    endcase
    return value;
  endfunction

  // reference: the modes as the specification defines them, run on a memory with the fault
  // A word never written reads as the model's fill pattern of its location, which only a
  // fault on column lines 0 to 2 may reach.
  logic [31:0] shadow [int unsigned];
  int          shadow_unwritten;

  function automatic void shadow_write(input int unsigned address, input logic [31:0] value);
    int unsigned where;
    where = aliased(address);
    value = on_bus(value);
    if (fault_kind == FAULT_BAD_WORD && where == fault_word)
      value ^= fault_mask;
    shadow[where] = value;
  endfunction

  function automatic logic [31:0] shadow_read(input int unsigned address);
    int unsigned where;
    where = read_location(address);
    if (!shadow.exists(where)) begin
      shadow_unwritten++;
      return on_bus(memory.filler(memory.word_location(where)));
    end
    return on_bus(shadow[where]);
  endfunction

  function automatic logic [31:0] data_at(input int unsigned address, input logic [31:0] data_seed);
    logic [22:0] word;
    word = address[22:0];
    return data_seed ^ {word[8:0], word};
  endfunction

  typedef struct {
    int          state;
    int          errors;
    int unsigned fail_address;
    logic [31:0] fail_expected, fail_read, fail_bits, crc;
  } result_t;

  function automatic void compare_word(inout result_t result, input int unsigned address,
                                       input logic [31:0] expected, input logic [31:0] got);
    if (got == expected)
      return;
    if (result.errors == 0) begin
      result.fail_address  = address;
      result.fail_expected = expected;
      result.fail_read     = got;
    end
    result.errors++;
    result.fail_bits |= expected ^ got;
  endfunction

  function automatic logic [31:0] crc_word(input logic [31:0] state_in, input logic [31:0] word);
    logic [31:0] value;
    value = state_in;
    for (int b = 0; b < 32; b++)
      value = ((value ^ word[b]) & 1) != 0 ? (value >> 1) ^ 32'hEDB8_8320 : value >> 1;
    return value;
  endfunction

  function automatic result_t reference(input int run, input int unsigned from, input int unsigned to,
                                        input logic [31:0] data_seed);
    result_t result;
    result = '{state: 2, errors: 0, fail_address: 0, fail_expected: 0, fail_read: 0, fail_bits: 0, crc: 0};
    shadow_unwritten = 0;
    case (run)
      0:
        for (int p = 0; p < 64; p++) begin
          logic [31:0] value;
          value = p < 32 ? 32'd1 << p : ~(32'd1 << (p - 32));
          shadow_write(from, value);
          compare_word(result, from, value, shadow_read(from));
        end
      1: begin
        for (int n = -1; n < 23; n++)
          shadow_write(n < 0 ? 0 : 1 << n, data_at(n < 0 ? 0 : 1 << n, data_seed));
        for (int n = -1; n < 23; n++)
          compare_word(result, n < 0 ? 0 : 1 << n, data_at(n < 0 ? 0 : 1 << n, data_seed),
                       shadow_read(n < 0 ? 0 : 1 << n));
      end
      2:
        // March C-, one line of 16 words as the cell: a line's reads before its writes
        for (int element = 0; element < 6; element++) begin
          bit down, reads, writes;
          logic [31:0] flip_read, flip_write;
          down       = element == 3 || element == 4;
          reads      = element != 0;
          writes     = element != 5;
          flip_read  = (element == 2 || element == 4) ? '1 : '0;
          flip_write = (element == 1 || element == 3) ? '1 : '0;
          for (int k = 0; k <= int'(to >> 4) - int'(from >> 4); k++) begin
            int unsigned line;
            line = down ? (to >> 4) - k : (from >> 4) + k;
            if (reads)
              for (int w = 0; w < 16; w++)
                if (line * 16 + w >= from && line * 16 + w <= to)
                  compare_word(result, line * 16 + w, data_at(line * 16 + w, data_seed) ^ flip_read,
                               shadow_read(line * 16 + w));
            if (writes)
              for (int i = 0; i < 16; i++) begin
                int w;
                w = down ? 15 - i : i;
                if (line * 16 + w >= from && line * 16 + w <= to)
                  shadow_write(line * 16 + w, data_at(line * 16 + w, data_seed) ^ flip_write);
              end
          end
        end
      default: begin
        logic [31:0] value;
        value = '1;
        for (int unsigned word = from * 128; word < to * 128 + 128; word++)
          value = crc_word(value, shadow_read(word));
        result.crc = ~value;
      end
    endcase
    if (result.errors != 0)
      result.state = 3;
    return result;
  endfunction

  // port drive at the falling edge, as in the SDRAM bench
  realtime port_time = -1.0;

  task automatic port_edge();
    if ($realtime != port_time)
      @(negedge core_clk);
  endtask

  task automatic write_word(input int unsigned address, input logic [31:0] data);
    port_edge();
    lib_wr_valid = 1'b1;
    lib_wr_addr  = address[22:0];
    lib_wr_data  = data;
    while (!lib_wr_ready)
      @(negedge core_clk);
    @(negedge core_clk);
    lib_wr_valid = 1'b0;
    port_time = $realtime;
    shadow_write(address, data);
  endtask

  task automatic wait_write_empty();
    int guard = 0;
    @(posedge core_clk);
    while (!lib_wr_empty && guard < 200000) begin
      @(posedge core_clk);
      guard++;
    end
    if (!lib_wr_empty)
      fail("lib_wr_empty never rose");
  endtask

  // cache port: every beat that reaches the cache must answer a request of its tag
  logic [18:0] tag_line [16];
  bit          tag_busy [16];
  int          tag_beats [16];
  int          cache_lines_done, stray_beats;

  always @(posedge core_clk)
    if (!core_rst && cache_rsp_valid && cache_rsp_ready) begin
      int tag;
      int unsigned word;
      tag = int'(cache_rsp_tag);
      if (!tag_busy[tag]) begin
        stray_beats++;
        fail($sformatf("line beat for tag %0d reached the cache with no request of it", tag));
      end else begin
        word = tag_line[tag] * 16 + 2 * int'(cache_rsp_index);
        if (int'(cache_rsp_index) != tag_beats[tag])
          fail($sformatf("tag %0d: beat %0d, %0d expected", tag, cache_rsp_index, tag_beats[tag]));
        if (cache_rsp_data != {shadow_read(word + 1), shadow_read(word)})
          fail($sformatf("line %0d beat %0d: %016h, expected %08h%08h", tag_line[tag], cache_rsp_index,
                         cache_rsp_data, shadow_read(word + 1), shadow_read(word)));
        tag_beats[tag]++;
        if (tag_beats[tag] == 8) begin
          tag_busy[tag] = 1'b0;
          cache_lines_done++;
        end
      end
    end

  task automatic cache_request(input int unsigned line, input int tag);
    tag_busy[tag]  = 1'b1;
    tag_beats[tag] = 0;
    tag_line[tag]  = line[18:0];
    port_edge();
    cache_req_valid = 1'b1;
    cache_req_line  = line[18:0];
    cache_req_tag   = tag[3:0];
    while (!cache_req_ready)
      @(negedge core_clk);
    @(negedge core_clk);
    cache_req_valid = 1'b0;
    port_time = $realtime;
  endtask

  // the unit's own traffic on the controller ports; the bench's clients are quiet meanwhile
  int unit_requests, unit_lines, unit_writes;

  always @(posedge core_clk)
    if (!core_rst) begin
      if (running && ctrl_req_valid && ctrl_req_ready)
        unit_requests++;
      if (running && ctrl_rsp_valid && ctrl_rsp_ready && ctrl_rsp_index == 3'd7)
        unit_lines++;
      if (ctrl_wr_valid && ctrl_wr_ready)
        unit_writes++;
    end

  // the dispatcher's empty must count a word still in the unit's skid
  int client_writes = 0, controller_writes = 0;

  always @(posedge core_clk)
    if (core_rst) begin
      client_writes = 0;
      controller_writes = 0;
    end else begin
      if (lib_wr_empty && client_writes != controller_writes)
        fail($sformatf("lib_wr_empty with %0d of the dispatcher's words not yet taken by the controller",
                       client_writes - controller_writes));
      if (lib_wr_valid && lib_wr_ready)
        client_writes++;
      if (!running && ctrl_wr_valid && ctrl_wr_ready)
        controller_writes++;
    end

  // refresh forced into the controller just after a write enters it
  // The controller's deadline is raised for one SDRAM cycle, so the refresh comes ahead of
  // the write that has just crossed into its command FIFO.
  bit force_on_write = 1'b0;
  int forced_refreshes = 0, refresh_before_write = 0;

  always @(posedge core_clk)
    if (force_on_write && running && ctrl_wr_valid && ctrl_wr_ready) begin
      int writes_then, refreshes_then;
      writes_then = model_writes;
      refreshes_then = model_refreshes;
      @(negedge sdram_clk);
      force ctrl.refresh_timer = 10'd860;
      @(negedge sdram_clk);
      release ctrl.refresh_timer;
      forced_refreshes++;
      while (model_writes == writes_then && model_refreshes == refreshes_then)
        @(posedge sdram_clk);
      if (model_refreshes != refreshes_then)
        refresh_before_write++;
    end

  // host
  task automatic pulse_start(input int run, input int unsigned from, input int unsigned to,
                             input logic [31:0] data_seed);
    @(negedge core_clk);
    mode  = run[1:0];
    first = from[22:0];
    last  = to[22:0];
    seed  = data_seed;
    start = 1'b1;
    @(negedge core_clk);
    start = 1'b0;
  endtask

  task automatic pulse_stop();
    @(negedge core_clk);
    stop = 1'b1;
    @(negedge core_clk);
    stop = 1'b0;
  endtask

  task automatic wait_done(input int limit_cycles);
    int guard = 0;
    while (!done && guard < limit_cycles) begin
      @(posedge core_clk);
      guard++;
    end
    if (!done)
      fail($sformatf("no end within %0d cycles", limit_cycles));
    @(negedge core_clk);
  endtask

  function automatic void check_result(input int run, input result_t want, input bit cleared);
    expect_equal("state", state, want.state);
    expect_equal("mode", run_mode, run);
    expect_equal("reason", reason, 0);
    expect_equal("library cleared", library_cleared, cleared);
    expect_equal("errors", errors, want.errors);
    expect_equal("first failing address", fail_address, want.fail_address);
    expect_equal("expected value", fail_expected, want.fail_expected);
    expect_equal("value read", fail_read, want.fail_read);
    expect_equal("failing bits", fail_bits, want.fail_bits);
    expect_equal("crc", crc, want.crc);
  endfunction

  // one run of a mode, judged against the reference, with the refreshes it saw
  task automatic run_mode_checked(input int run, input int unsigned from, input int unsigned to,
                                  input logic [31:0] data_seed, input int limit_cycles,
                                  input int refreshes_wanted = 1);
    result_t want;
    int refresh_start;
    want = reference(run, from, to, data_seed);
    if (shadow_unwritten != 0 && !burst_fault(fault_kind, fault_first, fault_second))
      fail($sformatf("the reference read %0d unwritten words, so the expectation is void", shadow_unwritten));
    refresh_start = model_refreshes;
    pulse_start(run, from, to, data_seed);
    wait_done(limit_cycles);
    check_result(run, want, run != 3);
    if (model_refreshes - refresh_start < refreshes_wanted)
      fail($sformatf("%0d refreshes inside the run, %0d wanted", model_refreshes - refresh_start,
                     refreshes_wanted));
    $display("  mode %0d, words 0x%0h to 0x%0h: state %0d, %0d errors, first at 0x%0h, bits 0x%08h, %0d refreshes",
             run, from, to, state, errors, fail_address, fail_bits, model_refreshes - refresh_start);
  endtask

  // cases: up to three runs each, a fault, and values stated here from the data functions
  // (-1 where the reference alone decides)
  typedef struct {
    int          run;
    int unsigned from, to;
    logic [31:0] data_seed;
    int          limit, refreshes;
  } run_t;

  typedef struct {
    string       name;
    int          kind, line, other;
    int unsigned word;
    logic [31:0] flip;
    run_t        runs [3];
    longint      errors, address, expected, read, bits;
  } case_t;

  localparam run_t NO_RUN = '{0, 0, 0, 0, 0, 0};

  case_t cases [21] = '{
    '{"data_bus_clean", FAULT_NONE, 0, 0, 0, 0,
      '{'{0, 23'h2A5, 0, 0, 20000, 1}, NO_RUN, NO_RUN}, 0, 0, 0, 0, 0},
    // the address bus test is short, so a refresh inside it is forced in refresh_after_write
    '{"address_bus_clean", FAULT_NONE, 0, 0, 0, 0,
      '{'{1, 0, 0, 32'h5EED_0001, 20000, 0}, NO_RUN, NO_RUN}, 0, 0, 0, 0, 0},
    '{"march_clean", FAULT_NONE, 0, 0, 0, 0,
      '{'{2, 23'h1F3, 23'h4A7, 32'hC0DE_0002, 200000, 1}, '{2, 23'h7FFFF9, 23'h7FFFFF, 32'h3, 20000, 0},
        '{2, 23'h123, 23'h123, 32'hFFFF_FFFF, 20000, 0}}, 0, 0, 0, 0, 0},
    // walking one in bit 5 reads 0, and so do the 31 walking zeros that hold bit 5 high
    '{"data_stuck_0", FAULT_DATA_STUCK_0, 5, 0, 0, 0,
      '{'{0, 23'h1000, 0, 0, 20000, 1}, NO_RUN, NO_RUN}, 32, 23'h1000, 32'h20, 32'h0, 32'h20},
    '{"data_stuck_1", FAULT_DATA_STUCK_1, 17, 0, 0, 0,
      '{'{0, 23'h1001, 0, 0, 20000, 1}, NO_RUN, NO_RUN}, 32, 23'h1001, 32'h1, 32'h20001, 32'h20000},
    // wired-AND: walking ones in 3 and 12, and walking zeros in 3 and 12, fail
    '{"data_short_and", FAULT_DATA_AND, 3, 12, 0, 0,
      '{'{0, 23'h1002, 0, 0, 20000, 1}, NO_RUN, NO_RUN}, 4, 23'h1002, 32'h8, 32'h0, 32'h1008},
    '{"data_short_or", FAULT_DATA_OR, 30, 31, 0, 0,
      '{'{0, 23'h1003, 0, 0, 20000, 1}, NO_RUN, NO_RUN}, 4, 23'h1003, 32'h4000_0000, 32'hC000_0000,
      32'hC000_0000},
    // address lines: word 0 is read first and holds the value of the word that aliased it
    // Where a fault reaches column lines 0 to 2, later words read locations that this run
    // never wrote, so only the first error is stated here.
    '{"row_stuck_0", FAULT_ROW_STUCK_0, 4, 0, 0, 0,
      '{'{1, 0, 0, 32'h3C3C_0005, 20000, 0}, NO_RUN, NO_RUN}, 1, 0, 32'h3C3C_0005, 32'h3C3C_8005, 32'h8000},
    '{"row_stuck_1", FAULT_ROW_STUCK_1, 11, 0, 0, 0,
      '{'{1, 0, 0, 32'h3C3C_0006, 20000, 0}, NO_RUN, NO_RUN}, 1, 0, 32'h3C3C_0006, 32'h3C7C_0006, 32'h40_0000},
    '{"row_short", FAULT_ROW_AND, 4, 9, 0, 0,
      '{'{1, 0, 0, 32'h3C3C_0007, 20000, 0}, NO_RUN, NO_RUN}, 2, 0, 32'h3C3C_0007, 32'h3C2C_0007, 32'h10_8000},
    '{"column_stuck_0", FAULT_COLUMN_STUCK_0, 6, 0, 0, 0,
      '{'{1, 0, 0, 32'h3C3C_0008, 20000, 0}, NO_RUN, NO_RUN}, 1, 0, 32'h3C3C_0008, 32'hBC3C_0108, 32'h8000_0100},
    '{"column_stuck_1", FAULT_COLUMN_STUCK_1, 2, 0, 0, 0,
      '{'{1, 0, 0, 32'h3C3C_0009, 20000, 0}, NO_RUN, NO_RUN}, -1, 0, 32'h3C3C_0009, 32'h3E3C_000D, -1},
    '{"column_short", FAULT_COLUMN_AND, 6, 1, 0, 0,
      '{'{1, 0, 0, 32'h3C3C_000A, 20000, 0}, NO_RUN, NO_RUN}, -1, 0, 32'h3C3C_000A, 32'hBC3C_010A, -1},
    '{"burst_column0_stuck_0", FAULT_COLUMN_STUCK_0, 0, 0, 0, 0,
      '{'{1, 0, 0, 32'h3C3C_0011, 20000, 0}, NO_RUN, NO_RUN}, -1, 0, 32'h3C3C_0011, 32'h3CBC_0010, -1},
    '{"burst_column1_stuck_1", FAULT_COLUMN_STUCK_1, 1, 0, 0, 0,
      '{'{1, 0, 0, 32'h3C3C_0012, 20000, 0}, NO_RUN, NO_RUN}, -1, 0, 32'h3C3C_0012, 32'h3D3C_0010, -1},
    '{"burst_column_short", FAULT_COLUMN_AND, 0, 2, 0, 0,
      '{'{1, 0, 0, 32'h3C3C_0013, 20000, 0}, NO_RUN, NO_RUN}, -1, 0, 32'h3C3C_0013, 32'h3E3C_0017, -1},
    '{"bank_stuck_0", FAULT_BANK_STUCK_0, 1, 0, 0, 0,
      '{'{1, 0, 0, 32'h3C3C_000B, 20000, 0}, NO_RUN, NO_RUN}, 1, 0, 32'h3C3C_000B, 32'h2C3C_002B, 32'h1000_0020},
    '{"bank_stuck_1", FAULT_BANK_STUCK_1, 0, 0, 0, 0,
      '{'{1, 0, 0, 32'h3C3C_000C, 20000, 0}, NO_RUN, NO_RUN}, 1, 0, 32'h3C3C_000C, 32'h343C_001C, 32'h0800_0010},
    '{"bank_short", FAULT_BANK_AND, 1, 0, 0, 0,
      '{'{1, 0, 0, 32'h3C3C_000D, 20000, 0}, NO_RUN, NO_RUN}, 2, 0, 32'h3C3C_000D, 32'h2C3C_002D, 32'h1800_0030},
    // a bad word fails each of its five reads
    '{"march_bad_word", FAULT_BAD_WORD, 0, 0, 23'h2345, 32'h0080_0001,
      '{'{2, 23'h2300, 23'h23FF, 32'h7777_0000, 200000, 1}, NO_RUN, NO_RUN}, 5, 23'h2345,
      32'h7777_0000 ^ {9'h145, 23'h2345}, 32'h7777_0000 ^ {9'h145, 23'h2345} ^ 32'h0080_0001, 32'h0080_0001},
    // lines 0x80 to 0x8F fall onto lines 0 to 15, 128 lines away, so no read of the element
    // is near the write it must see
    '{"march_row_fault", FAULT_ROW_STUCK_0, 0, 0, 0, 0,
      '{'{2, 23'h0, 23'h8FF, 32'h0, 400000, 1}, NO_RUN, NO_RUN}, -1, 0, 0, 32'h0000_0800, -1}
  };

  function automatic void check_stated(input case_t given);
    if (given.errors >= 0)   expect_equal("errors, as stated", errors, given.errors);
    if (given.address >= 0)  expect_equal("first failing address, as stated", fail_address, given.address);
    if (given.expected >= 0) expect_equal("expected value, as stated", fail_expected, given.expected);
    if (given.read >= 0)     expect_equal("value read, as stated", fail_read, given.read);
    if (given.bits >= 0)     expect_equal("failing bits, as stated", fail_bits, given.bits);
    if (given.kind >= FAULT_ROW_STUCK_0 && given.kind <= FAULT_BANK_AND && given.runs[0].run == 1) begin
      logic [31:0] rule;
      rule = address_rule_bits(given.kind, given.line, given.other);
      expect_equal("state, failed by the address fault", state, 3);
      if (!burst_fault(given.kind, given.line, given.other))
        expect_equal("failing bits by the address rule", fail_bits, rule);
      else
        expect_equal("failing bits by the address rule, bits 3 to 22 only", fail_bits & rule, rule);
    end
  endfunction

  // An address fault must show the bits of the rule in the address bus test. Word address
  // bits 0 to 2 name no bits, because the words they bring in were never written.
  function automatic logic [31:0] address_rule_bits(input int kind, input int line, input int other);
    logic [31:0] bits;
    int i, j;
    i = address_bit(kind, line);
    j = address_bit(kind, other);
    bits = '0;
    if (i >= 3)
      bits |= 32'd1 << i | (i < 9 ? 32'd1 << (i + 23) : 32'd0);
    if ((kind - FAULT_ROW_STUCK_0) % 3 == 2 && j >= 3)
      bits |= 32'd1 << j | (j < 9 ? 32'd1 << (j + 23) : 32'd0);
    return bits;
  endfunction

  initial begin
    result_t want;
    int words_before;

    for (int t = 0; t < 16; t++)
      tag_busy[t] = 1'b0;
    cache_lines_done = 0;
    stray_beats = 0;
    unit_requests = 0;
    unit_lines = 0;
    unit_writes = 0;
    repeat (10) @(posedge core_clk);
    core_rst <= 1'b0;
    @(posedge sdram_clk);
    sdram_rst <= 1'b0;

    // a start before the SDRAM is initialized
    begin_test("refused_before_ready");
    repeat (20) @(posedge core_clk);
    pulse_start(0, 0, 0, 0);
    wait_done(20);
    expect_equal("state", state, 4);
    expect_equal("reason", reason, 1);
    expect_equal("library cleared", library_cleared, 0);
    while (!mem_ready)
      @(posedge core_clk);
    end_test();

    // the clean model in every mode, then every board fault in the mode meant to find it
    foreach (cases[i]) begin
      begin_test(cases[i].name);
      set_fault(cases[i].kind, cases[i].line, cases[i].other, cases[i].word, cases[i].flip);
      for (int r = 0; r < 3 && cases[i].runs[r].limit != 0; r++)
        run_mode_checked(cases[i].runs[r].run, cases[i].runs[r].from, cases[i].runs[r].to,
                         cases[i].runs[r].data_seed, cases[i].runs[r].limit, cases[i].runs[r].refreshes);
      check_stated(cases[i]);
      set_fault(FAULT_NONE);
      end_test();
    end

    // library check: the specification's two examples, then a range written by the dispatcher
    begin_test("library_check");
    for (int k = 0; k < 128; k++)
      write_word(200 * 128 + k, 0);
    for (int k = 0; k < 128; k++)
      write_word(201 * 128 + k, k);
    for (int k = 0; k < 3 * 128; k++)
      write_word(202 * 128 + k, data_at(k, 32'h1234_5678) ^ (k * 32'h0101_0101));
    wait_write_empty();
    pulse_start(3, 200, 200, 0);
    wait_done(20000);
    expect_equal("crc of a block of zeros", crc, 32'hB2AA7578);
    pulse_start(3, 201, 201, 0);
    wait_done(20000);
    expect_equal("crc of a block of word indices", crc, 32'h90D5523A);
    run_mode_checked(3, 200, 204, 0, 40000, 0);
    end_test();

    // refresh just after each write of a pattern, where a read that overtook the write
    // would see the previous pattern
    begin_test("refresh_after_write");
    force_on_write = 1'b1;
    for (int run = 0; run < 3; run++)
      run_mode_checked(run, run == 0 ? 23'h40 : run == 1 ? 0 : 23'h3F0, run == 2 ? 23'h44F : 0,
                       32'hA5A5_0F0F, 200000);
    force_on_write = 1'b0;
    $display("  %0d refreshes forced, %0d of them reached the SDRAM ahead of their write",
             forced_refreshes, refresh_before_write);
    if (refresh_before_write == 0)
      fail("no forced refresh came between a write and its command at the SDRAM");
    end_test();

    // the library check of a range that holds one bad word differs from the clean one
    begin_test("library_check_bad_word");
    set_fault(FAULT_BAD_WORD, 0, 0, 205 * 128 + 77, 32'h0000_0100);
    for (int k = 0; k < 128; k++)
      write_word(205 * 128 + k, data_at(k, 32'h5555_0000));
    wait_write_empty();
    want = reference(3, 205, 205, 0);
    pulse_start(3, 205, 205, 0);
    wait_done(20000);
    expect_equal("crc", crc, want.crc);
    set_fault(FAULT_NONE);
    shadow_write(205 * 128 + 77, data_at(77, 32'h5555_0000));
    if (reference(3, 205, 205, 0).crc == crc)
      fail("the crc of the block with a bad word equals that of the clean block");
    end_test();

    // start rule, each condition alone and the first of several
    begin_test("start_rule");
    stripe_open = 1'b1;
    pulse_start(0, 0, 0, 0);
    wait_done(20);
    expect_equal("reason, stripe", reason, 3);
    library_busy = 1'b1;
    pulse_start(0, 0, 0, 0);
    wait_done(20);
    expect_equal("reason, stripe and load", reason, 3);
    stripe_open = 1'b0;
    pulse_start(0, 0, 0, 0);
    wait_done(20);
    expect_equal("reason, load", reason, 4);
    library_busy = 1'b0;
    render_idle = 1'b0;
    pulse_start(0, 0, 0, 0);
    wait_done(20);
    expect_equal("reason, render path", reason, 5);
    render_idle = 1'b1;
    miss_empty = 1'b0;
    pulse_start(0, 0, 0, 0);
    wait_done(20);
    expect_equal("reason, miss path", reason, 6);
    miss_empty = 1'b1;
    clock_lost = 1'b1;
    pulse_start(0, 0, 0, 0);
    wait_done(20);
    expect_equal("reason, clock loss", reason, 2);
    clock_lost = 1'b0;
    pulse_start(2, 10, 9, 0);
    wait_done(20);
    expect_equal("reason, March range", reason, 7);
    pulse_start(3, 10, 9, 0);
    wait_done(20);
    expect_equal("reason, block range", reason, 7);
    expect_equal("state", state, 4);
    expect_equal("library cleared", library_cleared, 0);
    end_test();

    // a STOP with reads outstanding returns the port only after they have come back
    begin_test("stop_with_reads_outstanding");
    for (int k = 0; k < 10 * 128; k++)
      write_word(206 * 128 + k, data_at(k, 32'h0F0F_0000));
    wait_write_empty();
    unit_requests = 0;
    unit_lines = 0;
    pulse_start(3, 206, 2000, 0);
    while (unit_requests - unit_lines < 4)
      @(posedge core_clk);
    pulse_stop();
    while (!done)
      @(posedge core_clk);
    expect_equal("lines read by the unit, at its end", unit_lines, unit_requests);
    @(negedge core_clk);
    expect_equal("state", state, 5);
    expect_equal("reason", reason, 8);
    expect_equal("library cleared", library_cleared, 0);
    // the lines that were last in flight, now read by the cache
    cache_lines_done = 0;
    for (int line = 0; line < 8; line++)
      cache_request(206 * 8 + unit_requests - 8 + line, line);
    begin
      int guard = 0;
      while (cache_lines_done < 8 && guard < 4000) begin
        @(posedge core_clk);
        guard++;
      end
    end
    expect_equal("cache lines answered", cache_lines_done, 8);
    end_test();

    begin_test("clock_loss_with_reads_outstanding");
    unit_requests = 0;
    unit_lines = 0;
    pulse_start(3, 206, 2000, 0);
    while (unit_requests - unit_lines < 4)
      @(posedge core_clk);
    @(negedge core_clk);
    clock_lost = 1'b1;
    while (!done)
      @(posedge core_clk);
    expect_equal("lines read by the unit, at its end", unit_lines, unit_requests);
    @(negedge core_clk);
    clock_lost = 1'b0;
    expect_equal("state", state, 5);
    expect_equal("reason", reason, 10);
    end_test();

    // an SDRAM reset in mid-test ends the run at once, and a start in the first cycle after
    // the reset ends is refused until the SDRAM is ready
    begin_test("sdram_reset_mid_test");
    pulse_start(2, 0, 23'h3FFF, 0);
    repeat (2000) @(posedge core_clk);
    @(posedge sdram_clk);
    sdram_rst <= 1'b1;
    wait_done(200);
    expect_equal("state", state, 5);
    expect_equal("reason", reason, 9);
    repeat (20) @(posedge sdram_clk);
    sdram_rst <= 1'b0;
    while (sdram_in_reset)
      @(posedge core_clk);
    pulse_start(0, 0, 0, 0);
    wait_done(20);
    expect_equal("state after the reset", state, 4);
    expect_equal("reason after the reset", reason, 1);
    while (!mem_ready)
      @(posedge core_clk);
    run_mode_checked(0, 23'h77, 0, 0, 20000, 0);
    end_test();

    // a core reset in mid-test leaves the unit idle; as in the image, it resets the SDRAM
    // domain too, so a start in the first cycle after it is refused with reason 1
    begin_test("core_reset_mid_test");
    pulse_start(2, 0, 23'h3FFF, 0);
    repeat (2000) @(posedge core_clk);
    @(negedge core_clk);
    core_rst = 1'b1;
    sdram_rst <= 1'b1;
    repeat (4) @(negedge core_clk);
    core_rst = 1'b0;
    expect_equal("state after the core reset", state, 0);
    expect_equal("running", running, 0);
    fork
      begin
        repeat (3) @(posedge sdram_clk);
        sdram_rst <= 1'b0;
      end
    join_none
    start = 1'b1;
    mode  = 2'd1;
    @(negedge core_clk);
    start = 1'b0;
    wait_done(20);
    expect_equal("state after a start in the first cycle", state, 4);
    expect_equal("reason after a start in the first cycle", reason, 1);
    while (!mem_ready)
      @(posedge core_clk);
    run_mode_checked(1, 0, 0, 32'h1, 20000, 0);
    end_test();

    if (stray_beats != 0)
      $display("  %0d beats reached the cache without a request", stray_beats);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #60ms;
    $display("FAIL diag.%s: simulation time-out", current);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
