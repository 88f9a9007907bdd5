`timescale 1ns / 1ps

module sdram_tb #(
  // CLKOS3 after CLKOS2, 157.5 degrees
  parameter real CLOCK_PHASE = 3.5
);

  logic core_clk = 1'b0, sdram_clk = 1'b0, sdram_clk_shift = 1'b0;
  logic core_rst = 1'b1, sdram_rst = 1'b1;

  always #(1000.0 / 75.0 / 2.0) core_clk = ~core_clk;
  always #4.0 sdram_clk = ~sdram_clk;
  always @(sdram_clk) sdram_clk_shift <= #(CLOCK_PHASE) sdram_clk;

  logic        line_req_valid = 1'b0, line_req_ready;
  logic [18:0] line_req_line = '0;
  logic [3:0]  line_req_tag = '0;
  logic        line_rsp_valid, line_rsp_ready = 1'b1;
  logic [63:0] line_rsp_data;
  logic [3:0]  line_rsp_tag;
  logic [2:0]  line_rsp_index;
  logic        lib_wr_valid = 1'b0, lib_wr_ready;
  logic [22:0] lib_wr_addr = '0;
  logic [31:0] lib_wr_data = '0;
  logic        lib_wr_empty, mem_ready;
  logic [31:0] refresh_count, refresh_forced_count;

  logic        pin_clk, cke, cs_n, ras_n, cas_n, we_n;
  logic [1:0]  ba;
  logic [11:0] a;
  logic [3:0]  dqm;
  wire  [31:0] dq;

  int model_errors, model_refreshes, model_reads, model_writes, model_unwritten, model_gap, model_collisions;

  // the domain reset acknowledge, as rip_clocks makes it
  logic [1:0] acknowledge = '1;
  logic       sdram_in_reset;

  always_ff @(posedge core_clk)
    acknowledge <= {acknowledge[0], sdram_rst};
  assign sdram_in_reset = acknowledge[1];

  rip_sdram_ctrl dut (
    .core_clk, .core_rst, .command_rst(core_rst),
    .line_req_valid, .line_req_ready, .line_req_line, .line_req_tag,
    .line_rsp_valid, .line_rsp_ready, .line_rsp_data, .line_rsp_tag, .line_rsp_index,
    .lib_wr_valid, .lib_wr_ready, .lib_wr_addr, .lib_wr_data, .lib_wr_empty,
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

  // a second model driven straight from the bench, to probe its timing figures
  localparam logic [3:0] PROBE_MODE = 4'b0000, PROBE_REFRESH = 4'b0001, PROBE_PRECHARGE = 4'b0010,
                         PROBE_ACTIVE = 4'b0011, PROBE_WRITE = 4'b0100, PROBE_READ = 4'b0101,
                         PROBE_NOP = 4'b0111;

  logic        probe_clk = 1'b1, probe_cke = 1'b1, probe_drive = 1'b0;
  logic [3:0]  probe_command = PROBE_NOP;
  logic [1:0]  probe_ba = '0;
  logic [11:0] probe_a = '0;
  wire  [31:0] probe_dq;

  int probe_errors, probe_refreshes, probe_reads, probe_writes, probe_unwritten, probe_gap, probe_collisions;

  assign probe_dq = probe_drive ? 32'h5A5A_0F0F : 'z;

  sdram_model #(.T_POWER_UP(200.0)) probe (
    .clk (probe_clk), .cke (probe_cke), .cs_n (probe_command[3]), .ras_n (probe_command[2]),
    .cas_n (probe_command[1]), .we_n (probe_command[0]), .ba (probe_ba), .a (probe_a), .dqm (4'h0),
    .dq (probe_dq), .errors (probe_errors), .refreshes (probe_refreshes), .reads (probe_reads),
    .writes (probe_writes), .unwritten_reads (probe_unwritten), .max_refresh_gap_ns (probe_gap),
    .refresh_collisions (probe_collisions)
  );

  // reporting
  int passed = 0, failed = 0, problems = 0, errors_before = 0;
  string current;

  function automatic void fail(input string text);
    problems++;
    if (problems <= 8)
      $display("  %s (at %0t)", text, $time);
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
      $display("PASS sdram.%s", current);
      passed++;
    end else begin
      $display("FAIL sdram.%s: %0d problems", current, problems);
      failed++;
    end
  endtask

  // reference image of every word written through the port
  logic [31:0] image [int unsigned];

  function automatic logic [31:0] pattern(input int unsigned address, input int unsigned salt);
    return (address * 32'h9E37_79B1) ^ (salt * 32'h85EB_CA6B) ^ 32'h0F1E_2D3C;
  endfunction

  // port drive at the falling edge
  // A non-blocking assignment in a task called from an initial block runs as a blocking one
  // in Verilator, so an input written in the step of a rising edge was sampled at that same
  // edge, and a request dropped in the step where ready was first seen was never taken.
  // The ports are driven and ready is read at falling edges, where ready already holds the
  // value the next rising edge samples. A call made in the step where the last transfer
  // ended drives at once, so words still go back to back.
  realtime port_time = -1.0;

  task automatic port_edge();
    if ($realtime != port_time)
      @(negedge core_clk);
  endtask

  // write port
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
    image[address] = data;
  endtask

  task automatic write_line(input int unsigned line, input int unsigned salt);
    for (int k = 0; k < 16; k++)
      write_word(line * 16 + k, pattern(line * 16 + k, salt));
  endtask

  task automatic wait_empty();
    int guard = 0;
    @(posedge core_clk);
    while (!lib_wr_empty && guard < 200000) begin
      @(posedge core_clk);
      guard++;
    end
    if (!lib_wr_empty)
      fail("lib_wr_empty never rose");
  endtask

  // read port: tags are free until their eighth beat arrives
  logic [18:0] tag_line [16];
  bit          tag_busy [16];
  int          tag_beats [16];
  int          lines_done, beats_seen, stale_beats;
  bit          accept_beats = 1'b1;
  realtime     first_beat, last_beat;

  always @(posedge core_clk)
    if (!core_rst && line_rsp_valid && line_rsp_ready) begin
      int tag;
      int unsigned word;
      tag = int'(line_rsp_tag);
      beats_seen++;
      if (beats_seen == 1)
        first_beat = $realtime;
      last_beat = $realtime;
      if (!accept_beats || !tag_busy[tag]) begin
        stale_beats++;
        fail($sformatf("response beat for tag %0d index %0d with no request outstanding", tag, line_rsp_index));
      end else begin
        if (int'(line_rsp_index) != tag_beats[tag])
          fail($sformatf("tag %0d line %0d: beat index %0d, %0d expected", tag, tag_line[tag], line_rsp_index,
                         tag_beats[tag]));
        word = tag_line[tag] * 16 + 2 * int'(line_rsp_index);
        if (!image.exists(word) || !image.exists(word + 1) ||
            line_rsp_data != {image[word + 1], image[word]})
          fail($sformatf("line %0d beat %0d: %016h, expected %08h%08h", tag_line[tag], line_rsp_index,
                         line_rsp_data, image.exists(word + 1) ? image[word + 1] : 32'hx,
                         image.exists(word) ? image[word] : 32'hx));
        tag_beats[tag]++;
        if (tag_beats[tag] == 8) begin
          tag_busy[tag] = 1'b0;
          lines_done++;
        end
      end
    end

  task automatic clear_tags();
    for (int t = 0; t < 16; t++) begin
      tag_busy[t]  = 1'b0;
      tag_beats[t] = 0;
    end
    lines_done = 0;
    beats_seen = 0;
  endtask

  task automatic request(input int unsigned line);
    int tag;
    tag = -1;
    while (tag < 0) begin
      for (int t = 0; t < 16; t++)
        if (!tag_busy[t] && tag < 0)
          tag = t;
      if (tag < 0)
        @(posedge core_clk);
    end
    tag_busy[tag]  = 1'b1;
    tag_beats[tag] = 0;
    tag_line[tag]  = line[18:0];
    port_edge();
    line_req_valid = 1'b1;
    line_req_line  = line[18:0];
    line_req_tag   = tag[3:0];
    while (!line_req_ready)
      @(negedge core_clk);
    @(negedge core_clk);
    line_req_valid = 1'b0;
    port_time = $realtime;
  endtask

  task automatic wait_lines(input int count, input int limit);
    int guard = 0;
    while (lines_done < count && guard < limit) begin
      @(posedge core_clk);
      guard++;
    end
    if (lines_done < count)
      fail($sformatf("%0d of %0d lines returned", lines_done, count));
  endtask

  // port closed while the SDRAM is not ready
  always @(posedge core_clk)
    if (!core_rst && !mem_ready && (line_req_ready || lib_wr_ready) && current != "")
      fail($sformatf("line_req_ready %0b lib_wr_ready %0b while mem_ready is 0", line_req_ready, lib_wr_ready));

  task automatic wait_ready(input string what);
    int guard = 0;
    while (!mem_ready && guard < 40000) begin
      @(posedge core_clk);
      guard++;
    end
    if (!mem_ready)
      fail({"mem_ready never rose ", what});
  endtask

  // One command at the rising edge that comes gap ns after the last. The pins change at the
  // falling edge halfway between, well outside the model's setup and hold windows.
  task automatic probe_edge(input real gap, input logic [3:0] command, input int bank = 0, input int address = 0);
    #(gap / 2.0);
    probe_clk     = 1'b0;
    probe_command = command;
    probe_ba      = bank[1:0];
    probe_a       = address[11:0];
    probe_drive   = command == PROBE_WRITE;
    #(gap / 2.0);
    probe_clk     = 1'b1;
  endtask

  // burst of 8, sequential, single-location writes, CAS latency as given
  function automatic int mode_word(input int cas);
    return 'h203 | cas << 4;
  endfunction

  // Each case spaces one pair of commands by gap, and keeps every other figure by 100 ns or
  // more (two clocks after LOAD MODE). tMRD counts clocks and the CAS latency is a mode
  // register field, so those two take gap as a whole number.
  task automatic probe_pair(input int pair, input real gap);
    case (pair)
      0: begin
        probe_edge(100.0, PROBE_ACTIVE, 0, 1);
        probe_edge(gap, PROBE_READ, 0, 0);
        probe_edge(100.0, PROBE_PRECHARGE, 0, 0);
      end
      1: begin
        probe_edge(100.0, PROBE_ACTIVE, 0, 1);
        probe_edge(gap, PROBE_WRITE, 0, 0);
        probe_edge(100.0, PROBE_PRECHARGE, 0, 0);
      end
      2: begin
        probe_edge(100.0, PROBE_ACTIVE, 0, 1);
        probe_edge(100.0, PROBE_PRECHARGE, 0, 0);
        probe_edge(gap, PROBE_ACTIVE, 0, 2);
        probe_edge(100.0, PROBE_PRECHARGE, 0, 0);
      end
      3: begin
        probe_edge(100.0, PROBE_ACTIVE, 0, 1);
        probe_edge(100.0, PROBE_PRECHARGE, 0, 0);
        probe_edge(gap, PROBE_REFRESH);
      end
      4: begin
        probe_edge(100.0, PROBE_ACTIVE, 0, 1);
        probe_edge(100.0, PROBE_PRECHARGE, 0, 0);
        probe_edge(gap, PROBE_MODE, 0, mode_word(3));
      end
      5: begin
        probe_edge(100.0, PROBE_ACTIVE, 0, 1);
        probe_edge(gap, PROBE_PRECHARGE, 0, 0);
      end
      // a write with auto precharge starts tRP 12 ns after it, so tRC alone is missed
      6: begin
        probe_edge(100.0, PROBE_ACTIVE, 1, 1);
        probe_edge(20.0, PROBE_WRITE, 1, 'h400);
        probe_edge(gap - 20.0, PROBE_ACTIVE, 1, 2);
        probe_edge(100.0, PROBE_PRECHARGE, 1, 0);
      end
      7: begin
        probe_edge(100.0, PROBE_ACTIVE, 0, 1);
        probe_edge(gap, PROBE_ACTIVE, 1, 1);
        probe_edge(100.0, PROBE_PRECHARGE, 0, 'h400);
      end
      8: begin
        probe_edge(100.0, PROBE_REFRESH);
        probe_edge(gap, PROBE_ACTIVE, 0, 1);
        probe_edge(100.0, PROBE_PRECHARGE, 0, 0);
      end
      9: begin
        probe_edge(100.0, PROBE_REFRESH);
        probe_edge(gap, PROBE_REFRESH);
      end
      10: begin
        probe_edge(100.0, PROBE_REFRESH);
        probe_edge(gap, PROBE_PRECHARGE, 2, 0);
      end
      11: begin
        probe_edge(100.0, PROBE_REFRESH);
        probe_edge(gap, PROBE_MODE, 0, mode_word(3));
      end
      12: begin
        probe_edge(100.0, PROBE_ACTIVE, 0, 1);
        probe_edge(40.0, PROBE_WRITE, 0, 0);
        probe_edge(gap, PROBE_PRECHARGE, 0, 0);
      end
      13: begin
        probe_edge(100.0, PROBE_MODE, 0, mode_word(3));
        repeat (int'(gap) - 1)
          probe_edge(8.0, PROBE_NOP);
        probe_edge(8.0, PROBE_ACTIVE, 0, 1);
        probe_edge(100.0, PROBE_PRECHARGE, 0, 0);
      end
      14: begin
        probe_edge(100.0, PROBE_MODE, 0, mode_word(int'(gap)));
        probe_edge(100.0, PROBE_NOP);
        probe_edge(100.0, PROBE_MODE, 0, mode_word(3));
      end
      // LOAD MODE restarts the refresh count, so the interval before the first REFRESH is free
      15: begin
        probe_edge(100.0, PROBE_MODE, 0, mode_word(3));
        probe_edge(100.0, PROBE_NOP);
        probe_edge(100.0, PROBE_REFRESH);
        probe_edge(gap, PROBE_REFRESH);
      end
      default: ;
    endcase
    probe_edge(100.0, PROBE_NOP);
  endtask

  function automatic bit starts_with(input string text, input string prefix);
    return text.len() >= prefix.len() && text.substr(0, prefix.len() - 1) == prefix;
  endfunction

  // a case at the figure raises nothing, and one at the miss exactly the named violation
  task automatic probe_figure(input string rule, input int pair, input real limit, input real miss);
    int violations_before;
    violations_before = probe_errors;
    probe_pair(pair, limit);
    if (probe_errors != violations_before)
      fail($sformatf("%0d violations at %0.1f, the last '%s'", probe_errors - violations_before, limit, probe.last_violation));
    violations_before = probe_errors;
    probe.last_violation = "";
    probe_pair(pair, miss);
    if (probe_errors - violations_before != 1 || !starts_with(probe.last_violation, rule))
      fail($sformatf("%0d violations at %0.1f, the last '%s', where one '%s' was due", probe_errors - violations_before,
                     miss, probe.last_violation, rule));
  endtask

  initial begin
    int unsigned lines [$];
    int refresh_before, count_before;
    realtime span;
    real rate;

    clear_tags();
    stale_beats = 0;
    current = "";
    repeat (10) @(posedge core_clk);
    core_rst <= 1'b0;
    @(posedge sdram_clk);
    sdram_rst <= 1'b0;

    // initialization; a request waits on the port from the start
    begin_test("initialization");
    line_req_valid <= 1'b0;
    wait_ready("after power-up");
    end_test();

    // library writes, then line reads of every written word
    begin_test("write_then_read");
    for (int i = 0; i < 48; i++) begin
      int unsigned line;
      line = (i * 7919 + 13) % 524288;
      lines.push_back(line);
      write_line(line, 1);
    end
    write_word(23'h7FFFFF, 32'hCAFEF00D);
    wait_empty();
    if (model_writes != 48 * 16 + 1)
      fail($sformatf("%0d words written, the SDRAM saw %0d writes", 48 * 16 + 1, model_writes));
    clear_tags();
    foreach (lines[i])
      request(lines[i]);
    wait_lines(lines.size(), 20000);
    end_test();

    // a stream of consecutive line reads, bank interleaved, through refreshes
    begin_test("read_efficiency");
    for (int line = 4096; line < 4096 + 1024; line++)
      write_line(line, 2);
    wait_empty();
    clear_tags();
    refresh_before = model_refreshes;
    count_before = refresh_count;
    for (int line = 4096; line < 4096 + 1024; line++)
      request(line);
    wait_lines(1024, 200000);
    span = last_beat - first_beat;
    rate = 1024.0 * 64.0 / span * 1.0e3;
    $display("  1024 lines in %0.1f ns: %0.1f MB/s, %0d refreshes during the stream, longest refresh interval %0d ns",
             span, rate, model_refreshes - refresh_before, model_gap);
    if (rate < 350.0)
      fail($sformatf("line read rate %0.1f MB/s, below 350 MB/s (70%% of 500 MB/s)", rate));
    if (model_refreshes - refresh_before < 10)
      fail($sformatf("%0d refreshes during a %0.1f us stream", model_refreshes - refresh_before, span / 1000.0));
    if (refresh_count - count_before != model_refreshes - refresh_before)
      fail($sformatf("refresh_count advanced %0d, the SDRAM saw %0d", refresh_count - count_before,
                     model_refreshes - refresh_before));
    if (model_gap > 7200)
      fail($sformatf("refresh interval %0d ns above 7200 ns", model_gap));
    if (model_collisions == 0)
      fail("no refresh fell next to a read, so collisions were not exercised");
    end_test();

    // SDRAM reset alone with reads in flight
    begin_test("sdram_reset");
    clear_tags();
    fork
      for (int line = 4096; line < 4096 + 64; line++)
        request(line);
    join_none
    repeat (60) @(posedge core_clk);
    @(posedge sdram_clk);
    sdram_rst <= 1'b1;
    repeat (20) @(posedge sdram_clk);
    sdram_rst <= 1'b0;
    begin
      int guard = 0;
      while (mem_ready && guard < 100) begin
        @(posedge core_clk);
        guard++;
      end
      if (mem_ready)
        fail("mem_ready stayed 1 through an SDRAM reset");
    end
    // every outstanding request is cancelled, so any later beat is stale
    disable fork;
    line_req_valid <= 1'b0;
    repeat (4) @(posedge core_clk);
    accept_beats = 1'b0;
    begin
      int stale_before;
      stale_before = stale_beats;
      wait_ready("after the SDRAM reset");
      repeat (200) @(posedge core_clk);
      if (stale_beats != stale_before)
        fail($sformatf("%0d beats delivered after the SDRAM reset for cancelled requests", stale_beats - stale_before));
    end
    accept_beats = 1'b1;
    clear_tags();
    for (int line = 4096; line < 4096 + 32; line++)
      write_line(line, 3);
    wait_empty();
    for (int line = 4096; line < 4096 + 32; line++)
      request(line);
    wait_lines(32, 20000);
    end_test();

    // a request offered in the first cycle after mem_ready rises
    begin_test("first_access_after_reset");
    clear_tags();
    @(posedge sdram_clk);
    sdram_rst <= 1'b1;
    repeat (20) @(posedge sdram_clk);
    sdram_rst <= 1'b0;
    repeat (10) @(posedge core_clk);
    fork
      request(4100);
    join_none
    wait_ready("after the second SDRAM reset");
    wait_lines(1, 2000);
    end_test();

    // the model's own figures, each met at its limit and missed just past it
    begin_test("timing_figures");
    probe.violations_expected = 1'b1;
    repeat (24)
      probe_edge(8.0, PROBE_NOP);
    probe_edge(8.0, PROBE_PRECHARGE, 0, 'h400);
    probe_edge(100.0, PROBE_NOP);
    if (probe_errors != 1 || !starts_with(probe.last_violation, "PRECHARGE before the power-up wait"))
      fail($sformatf("%0d violations 200 ns after the first clock, the last '%s'", probe_errors,
                     probe.last_violation));
    probe_edge(100.0, PROBE_PRECHARGE, 0, 'h400);
    probe_edge(100.0, PROBE_REFRESH);
    probe_edge(100.0, PROBE_REFRESH);
    probe_edge(100.0, PROBE_MODE, 0, mode_word(3));
    probe_edge(100.0, PROBE_NOP);
    if (probe_errors != 1)
      fail($sformatf("%0d violations in the initialization, the last '%s'", probe_errors - 1, probe.last_violation));
    probe_figure("READ within tRCD of ACTIVE", 0, 18.0, 17.5);
    probe_figure("WRITE within tRCD of ACTIVE", 1, 18.0, 17.5);
    probe_figure("ACTIVE within tRP of PRECHARGE", 2, 18.0, 17.5);
    probe_figure("REFRESH within tRP of PRECHARGE", 3, 18.0, 17.5);
    probe_figure("LOAD MODE within tRP of PRECHARGE", 4, 18.0, 17.5);
    probe_figure("PRECHARGE within tRAS of ACTIVE", 5, 42.0, 41.5);
    probe_figure("ACTIVE within tRC of ACTIVE", 6, 60.0, 59.5);
    probe_figure("ACTIVE within tRRD of ACTIVE", 7, 12.0, 11.5);
    probe_figure("ACTIVE within tRFC of REFRESH", 8, 60.0, 59.5);
    probe_figure("REFRESH within tRFC of REFRESH", 9, 60.0, 59.5);
    probe_figure("PRECHARGE within tRFC of REFRESH", 10, 60.0, 59.5);
    probe_figure("LOAD MODE within tRFC of REFRESH", 11, 60.0, 59.5);
    probe_figure("PRECHARGE within tWR of WRITE", 12, 12.0, 11.5);
    probe_figure("ACTIVE within tMRD of LOAD MODE", 13, 2, 1);
    probe_figure("mode register CAS latency", 14, 3, 2);
    probe_figure("refresh interval", 15, 7200.0, 7200.5);
    $display("  %0d violations provoked in the probe model", probe_errors);
    end_test();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "sdram unit tests failed");
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL sdram.%s: simulation time-out", current);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "sdram unit tests timed out");
  end

endmodule
