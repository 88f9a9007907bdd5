module rip_top
  import rip_pkg::*;
(
  input  logic        clk100,
  input  logic        rst_n,

  input  logic        rx_clk,
  input  logic [3:0]  rx_data,
  output logic        pause,

  output logic [15:0] tx_data,
  output logic [1:0]  tx_clk,
  output logic        beam_blank,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [11:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        host_irq
);

  // Hash of the files that build the image, set by the synthesis flow. It is declared in the body
  // so that the port list stays the one that the pin check reads.
  parameter logic [31:0] IMAGE_ID = 32'd0;

  // clocks and resets
  localparam int RESET_LINK        = 0;
  localparam int RESET_DISPATCH    = 1;
  localparam int RESET_WALKERS     = 2;
  localparam int RESET_DISTRIBUTOR = 6;
  localparam int RESET_ENGINES     = 7;
  localparam int RESET_SKIDS       = 11;
  localparam int RESET_CACHE       = 12;
  localparam int RESET_SDRAM       = 13;
  localparam int RESET_MERGE       = 14;
  localparam int RESET_FRAMER      = 15;
  localparam int RESET_FIFO        = 16;
  localparam int RESET_CONTROL     = 17;
  localparam int RESET_REGS        = 18;
  localparam int RESET_COMMAND     = 19;
  localparam int RESET_DIAG        = 20;
  localparam int RESET_BRANCHES    = 21;

  localparam int FLUSH_DISPATCH    = 0;
  localparam int FLUSH_WALKERS     = 1;
  localparam int FLUSH_DISTRIBUTOR = 5;
  localparam int FLUSH_ENGINES     = 6;
  localparam int FLUSH_SKIDS       = 10;
  localparam int FLUSH_CACHE       = 14;
  localparam int FLUSH_MERGE       = 15;
  localparam int FLUSH_FRAMER      = 16;
  localparam int FLUSH_COPIES      = 17;

  // each unit takes its own copy of the core reset from rip_clocks
  logic core_clk, core_rst;
  logic [RESET_BRANCHES-1:0] core_rst_branch;
  logic sdram_clk_int, sdram_clk_shift, sdram_fifo_rst;
  logic [3:0] sdram_rst;
  logic rx_eclk, rx_sclk, rx_rst;
  logic tx_eclk, tx_sclk, tx_rst, tx_serial_rst;
  logic rx_rst_core, sdram_rst_core, tx_rst_core, rx_pll_locked;
  logic rx_reset_request, sdram_reset_request, tx_reset_request, rx_pll_reset;
  logic resume, clock_fault, clock_lost;
  logic [2:0] clock_lost_source;
  logic       phase_write, phase_busy;
  logic [7:0] phase_offset_in, phase_offset, phase_applied;

  rip_clocks #(.CORE_RESET_COPIES(RESET_BRANCHES)) clocks (
    .clk100, .rst_n, .rx_clk,
    .rx_reset_req(rx_reset_request),
    .sdram_reset_req(sdram_reset_request),
    .tx_reset_req(tx_reset_request),
    .rx_pll_reset, .resume,
    .phase_write, .phase_offset_in, .phase_offset, .phase_applied, .phase_busy,
    .core_clk, .core_rst, .core_rst_copy(core_rst_branch),
    .sdram_clk(sdram_clk_int), .sdram_clk_shift, .sdram_rst, .sdram_fifo_rst,
    .rx_eclk, .rx_sclk, .rx_rst,
    .tx_eclk, .tx_sclk, .tx_rst, .tx_serial_rst,
    .rx_rst_core, .sdram_rst_core, .tx_rst_core, .rx_pll_locked,
    .clock_fault, .clock_lost, .clock_lost_source
  );

  // input link
  logic            rx_align;
  logic [3:0]      rx_delay_load_n, rx_delay_move, rx_delay_direction, rx_delay_limit;
  logic [3:0][6:0] rx_lane_bits;

  rip_rx_phy rx_phy (
    .rx_eclk, .rx_sclk, .rx_rst, .rx_data,
    .rx_align, .rx_delay_load_n, .rx_delay_move, .rx_delay_direction, .rx_delay_limit,
    .rx_lane_bits
  );

  logic        realign, retrain, pause_force, pause_req;
  logic        seq_write;
  logic [31:0] seq_write_value, expected_seq;
  logic        seq_wait;
  logic        pkt_valid, pkt_ready, pkt_sop, pkt_eop, pkt_empty;
  logic [31:0] pkt_data;
  logic [3:0]  pkt_type;
  logic        rx_aligned, rx_train_fail, rx_heartbeat;
  logic        packet_ok, crc_error, framing_error, overflow, align_lost, accepted, gap, duplicate;
  logic [15:0] packet_seq;

  rip_rx_link rx_link (
    .rx_sclk, .rx_rst, .rx_lane_bits,
    .rx_align, .rx_delay_load_n, .rx_delay_move, .rx_delay_direction, .rx_delay_limit,
    .core_clk, .core_rst(core_rst_branch[RESET_LINK]), .rx_in_reset(rx_rst_core),
    .realign, .retrain, .pause_force, .pause(pause_req),
    .seq_write, .seq_write_value, .expected_seq, .seq_wait,
    .pkt_valid, .pkt_ready, .pkt_data, .pkt_sop, .pkt_eop, .pkt_empty, .pkt_type,
    .rx_aligned, .rx_train_fail, .rx_heartbeat,
    .packet_ok, .crc_error, .framing_error, .overflow, .align_lost, .accepted, .gap, .duplicate,
    .packet_seq
  );

  // dispatcher
  logic [3:0]       rec_valid, rec_ready;
  logic [63:0]      rec_data;
  logic [3:0][5:0]  rec_free;
  logic             desc_valid;
  logic [3:0]       desc_ready;
  logic [9:0]       desc_cell, desc_w_m1, desc_h_m1;
  logic [15:0]      desc_base;
  logic             lib_wr_valid, lib_wr_ready, lib_wr_empty;
  logic [22:0]      lib_wr_addr;
  logic [31:0]      lib_wr_data;
  logic             render_idle, miss_empty, stripe_open;
  logic             cache_inval_valid, cache_inval_ready;
  logic             flush_req, discard_until_restart;
  logic [FLUSH_COPIES-1:0] flush_copy;
  logic             dispatch_idle, restart_seen, library_valid;
  logic             dispatch_err_valid;
  stream_err_t      dispatch_err_cause;
  logic             stream_error, load_failed;
  logic             table_write, table_identity, table_half;
  logic [9:0]       table_cell;
  logic [31:0]      table_data;
  logic             diag_hold, diag_library_clear, library_busy, dispatch_output_empty;
  logic             library_invalidate;

  // an SDRAM reset and a destructive diagnostic both leave the library invalid
  assign library_invalidate = sdram_rst_core || diag_library_clear;

  rip_dispatch dispatch (
    .clk(core_clk), .rst(core_rst_branch[RESET_DISPATCH]),
    .pkt_valid, .pkt_ready, .pkt_data, .pkt_sop, .pkt_eop, .pkt_empty, .pkt_type,
    .rec_valid, .rec_ready, .rec_data, .rec_free,
    .desc_valid, .desc_ready, .desc_cell, .desc_w_m1, .desc_h_m1, .desc_base,
    .table_write, .table_cell, .table_identity, .table_half, .table_data,
    .lib_wr_valid, .lib_wr_ready, .lib_wr_addr, .lib_wr_data, .lib_wr_empty,
    .render_idle, .miss_empty, .stripe_in_progress(stripe_open),
    .cache_inval_valid, .cache_inval_ready,
    .lib_invalidate(library_invalidate),
    .flush_req(flush_copy[FLUSH_DISPATCH]), .discard(discard_until_restart),
    .flushed(dispatch_idle), .restart(restart_seen),
    .library_valid, .load_failed, .stream_error,
    .hold(diag_hold), .library_busy, .output_empty(dispatch_output_empty),
    .err_valid(dispatch_err_valid), .err_cause(dispatch_err_cause)
  );

  // walkers
  logic [3:0]       walker_idle, walker_err_valid;
  stream_err_t [3:0] walker_err_cause;
  logic [3:0]       walker_cmd_valid, walker_cmd_ready;
  stamp_cmd_t [3:0] walker_cmd;

  for (genvar index = 0; index < WALKERS; index++) begin : walkers
    rip_walker walker (
      .clk(core_clk), .rst(core_rst_branch[RESET_WALKERS + index]), .flush_req(flush_copy[FLUSH_WALKERS + index]),
      .idle(walker_idle[index]),
      .rec_valid(rec_valid[index]), .rec_ready(rec_ready[index]), .rec_data,
      .rec_free(rec_free[index]),
      .desc_valid, .desc_ready(desc_ready[index]), .desc_cell, .desc_w_m1, .desc_h_m1,
      .desc_base, .lib_invalidate(library_invalidate), .load_failed,
      .err_valid(walker_err_valid[index]), .err_cause(walker_err_cause[index]),
      .cmd_valid(walker_cmd_valid[index]), .cmd_ready(walker_cmd_ready[index]),
      .cmd(walker_cmd[index])
    );
  end

  // distributor and engines
  logic             distributor_idle;
  logic [3:0]       engine_cmd_valid, engine_cmd_ready;
  stamp_cmd_t [3:0] engine_cmd;

  rip_distributor distributor (
    .clk(core_clk), .rst(core_rst_branch[RESET_DISTRIBUTOR]), .flush_req(flush_copy[FLUSH_DISTRIBUTOR]),
    .idle(distributor_idle),
    .walker_valid(walker_cmd_valid), .walker_ready(walker_cmd_ready), .walker_cmd,
    .engine_valid(engine_cmd_valid), .engine_ready(engine_cmd_ready), .engine_cmd
  );

  logic [3:0]             engine_idle;
  logic [3:0]             lreq_valid, lreq_ready, lrsp_valid;
  logic [3:0][18:0]       lreq_line;
  logic [3:0][3:0]        lreq_rows;
  logic [3:0][127:0]      lrsp_data;
  logic [3:0]             upd_valid, upd_ready, upd_mark, upd_last;
  logic [3:0][7:0]        upd_row;
  logic [3:0][2:0]        upd_col;
  logic [3:0][127:0]      upd_data;
  logic [3:0][15:0]       upd_stripe, upd_tile;

  // table writes take one register on their way to the engines
  logic        engine_table_write, engine_table_identity, engine_table_half;
  logic [9:0]  engine_table_cell;
  logic [31:0] engine_table_data;

  always_ff @(posedge core_clk) begin
    engine_table_write    <= table_write;
    engine_table_cell     <= table_cell;
    engine_table_identity <= table_identity;
    engine_table_half     <= table_half;
    engine_table_data     <= table_data;
  end

  for (genvar index = 0; index < ENGINES; index++) begin : engines
    rip_engine engine (
      .clk(core_clk), .rst(core_rst_branch[RESET_ENGINES + index]), .flush_req(flush_copy[FLUSH_ENGINES + index]),
      .idle(engine_idle[index]),
      .cmd_valid(engine_cmd_valid[index]), .cmd_ready(engine_cmd_ready[index]),
      .cmd(engine_cmd[index]),
      .table_write(engine_table_write), .table_cell(engine_table_cell),
      .table_identity(engine_table_identity), .table_half(engine_table_half),
      .table_data(engine_table_data),
      .lreq_valid(lreq_valid[index]), .lreq_ready(lreq_ready[index]),
      .lreq_line(lreq_line[index]), .lreq_rows(lreq_rows[index]),
      .lrsp_valid(lrsp_valid[index]), .lrsp_data(lrsp_data[index]),
      .upd_valid(upd_valid[index]), .upd_ready(upd_ready[index]), .upd_mark(upd_mark[index]),
      .upd_row(upd_row[index]), .upd_col(upd_col[index]), .upd_data(upd_data[index]),
      .upd_stripe(upd_stripe[index]), .upd_tile(upd_tile[index]), .upd_last(upd_last[index])
    );
  end

  // Line requests pass a skid on their way to the cache, because the cache's ready comes
  // through its whole lookup pipeline and would otherwise reach every engine. A flush
  // drops what the skids hold, as the cache drops its own lookups.
  logic [3:0]        cache_lreq_valid, cache_lreq_ready;
  logic [3:0][18:0]  cache_lreq_line;
  logic [3:0][3:0]   cache_lreq_rows;
  logic              cache_requests_empty;

  for (genvar index = 0; index < ENGINES; index++) begin : request_skids
    rip_skid #(.WIDTH(23)) skid (
      .clk(core_clk), .rst(core_rst_branch[RESET_SKIDS]), .clear(flush_copy[FLUSH_SKIDS + index]),
      .in_valid(lreq_valid[index]), .in_ready(lreq_ready[index]),
      .in_data({lreq_rows[index], lreq_line[index]}),
      .out_valid(cache_lreq_valid[index]), .out_ready(cache_lreq_ready[index]),
      .out_data({cache_lreq_rows[index], cache_lreq_line[index]})
    );
  end

  assign cache_requests_empty = cache_lreq_valid == '0;
  assign render_idle          = &walker_idle && distributor_idle && &engine_idle && cache_requests_empty;

  // cache and sdram
  logic             cache_flushed, cache_invalidating, mem_ready;
  logic             line_req_valid, line_req_ready, line_rsp_valid, line_rsp_ready;
  logic [18:0]      line_req_line;
  logic [4:0]       line_req_tag, line_rsp_tag;
  logic [63:0]      line_rsp_data;
  logic [2:0]       line_rsp_index;
  logic [47:0]      cache_reads, cache_hits, cache_bytes, cache_hit_bytes, lines_fetched;
  logic             counters_clear;
  logic             cache_inval_pending, cache_inval_request, diag_inval_valid;

  // An invalidation request is held until the cache reports it started. The dispatcher and the
  // diagnostics never request at once, because the unit holds the dispatcher while it runs and
  // starts only with no library load open.
  assign cache_inval_request = cache_inval_valid || diag_inval_valid;

  always_ff @(posedge core_clk) begin
    if (core_rst_branch[RESET_CACHE])
      cache_inval_pending <= 1'b0;
    else if (cache_inval_request && cache_inval_ready)
      cache_inval_pending <= 1'b0;
    else if (cache_inval_request)
      cache_inval_pending <= 1'b1;
  end

  assign cache_inval_ready = cache_inval_pending && !cache_invalidating;

  rip_cache cache (
    .clk(core_clk), .rst(core_rst_branch[RESET_CACHE]),
    .lreq_valid(cache_lreq_valid), .lreq_ready(cache_lreq_ready), .lreq_line(cache_lreq_line),
    .lreq_rows(cache_lreq_rows),
    .lrsp_valid, .lrsp_data,
    .flush_req(flush_copy[FLUSH_CACHE]), .flushed(cache_flushed),
    .invalidate(cache_inval_request && !cache_inval_pending), .invalidating(cache_invalidating),
    .miss_empty, .mem_ready,
    .line_req_valid, .line_req_ready, .line_req_line, .line_req_tag,
    .line_rsp_valid, .line_rsp_ready, .line_rsp_data, .line_rsp_tag, .line_rsp_index,
    .counters_clear, .count_reads(cache_reads), .count_hits(cache_hits), .count_bytes(cache_bytes),
    .count_hit_bytes(cache_hit_bytes), .count_lines_fetched(lines_fetched)
  );

  // sdram diagnostics, between both clients and the controller
  logic             ctrl_req_valid, ctrl_req_ready, ctrl_rsp_valid, ctrl_rsp_ready;
  logic [18:0]      ctrl_req_line;
  logic [$bits(line_req_tag)-1:0] ctrl_req_tag, ctrl_rsp_tag;
  logic [63:0]      ctrl_rsp_data;
  logic [2:0]       ctrl_rsp_index;
  logic             ctrl_wr_valid, ctrl_wr_ready, ctrl_wr_empty;
  logic [22:0]      ctrl_wr_addr;
  logic [31:0]      ctrl_wr_data;

  logic             diag_start, diag_stop, diag_running, diag_library_cleared, diag_done;
  logic [1:0]       diag_mode, diag_run_mode;
  logic [22:0]      diag_first, diag_last, diag_fail_address;
  logic [31:0]      diag_seed, diag_errors, diag_fail_expected, diag_fail_read, diag_fail_bits, diag_crc;
  logic [2:0]       diag_state;
  logic [3:0]       diag_reason;
  logic             diag_event_valid;
  logic [7:0]       diag_event_code;
  logic [15:0]      diag_event_argument;
  logic             diag_render_idle;

  assign diag_render_idle = render_idle && dispatch_output_empty && !flush_req;

  rip_diag #(.TAG_BITS($bits(line_req_tag))) diag (
    .clk(core_clk), .rst(core_rst_branch[RESET_DIAG]),
    .start(diag_start), .stop(diag_stop), .mode(diag_mode), .first(diag_first), .last(diag_last),
    .seed(diag_seed),
    .running(diag_running), .state(diag_state), .run_mode(diag_run_mode), .reason(diag_reason),
    .library_cleared(diag_library_cleared), .errors(diag_errors), .fail_address(diag_fail_address),
    .fail_expected(diag_fail_expected), .fail_read(diag_fail_read), .fail_bits(diag_fail_bits),
    .crc(diag_crc),
    .event_valid(diag_event_valid), .event_code(diag_event_code), .event_argument(diag_event_argument),
    .done(diag_done),
    .stripe_open, .library_busy, .render_idle(diag_render_idle), .miss_empty, .clock_lost,
    .sdram_in_reset(sdram_rst_core), .mem_ready,
    .dispatch_hold(diag_hold), .library_clear(diag_library_clear),
    .cache_inval_valid(diag_inval_valid), .cache_inval_ready,
    .lib_wr_valid, .lib_wr_ready, .lib_wr_addr, .lib_wr_data, .lib_wr_empty,
    .cache_req_valid(line_req_valid), .cache_req_ready(line_req_ready), .cache_req_line(line_req_line),
    .cache_req_tag(line_req_tag),
    .cache_rsp_valid(line_rsp_valid), .cache_rsp_ready(line_rsp_ready), .cache_rsp_data(line_rsp_data),
    .cache_rsp_tag(line_rsp_tag), .cache_rsp_index(line_rsp_index),
    .ctrl_req_valid, .ctrl_req_ready, .ctrl_req_line, .ctrl_req_tag,
    .ctrl_rsp_valid, .ctrl_rsp_ready, .ctrl_rsp_data, .ctrl_rsp_tag, .ctrl_rsp_index,
    .ctrl_wr_valid, .ctrl_wr_ready, .ctrl_wr_addr, .ctrl_wr_data, .ctrl_wr_empty
  );

  logic [31:0] refresh_count;

  rip_sdram_ctrl #(.TAG_BITS(5)) sdram (
    .core_clk, .core_rst(core_rst_branch[RESET_SDRAM]), .command_rst(core_rst_branch[RESET_COMMAND]),
    .line_req_valid(ctrl_req_valid), .line_req_ready(ctrl_req_ready), .line_req_line(ctrl_req_line),
    .line_req_tag(ctrl_req_tag),
    .line_rsp_valid(ctrl_rsp_valid), .line_rsp_ready(ctrl_rsp_ready), .line_rsp_data(ctrl_rsp_data),
    .line_rsp_tag(ctrl_rsp_tag), .line_rsp_index(ctrl_rsp_index),
    .lib_wr_valid(ctrl_wr_valid), .lib_wr_ready(ctrl_wr_ready), .lib_wr_addr(ctrl_wr_addr),
    .lib_wr_data(ctrl_wr_data), .lib_wr_empty(ctrl_wr_empty),
    .mem_ready, .counters_clear, .refresh_count, .refresh_forced_count(),
    .sdram_clk(sdram_clk_int), .sdram_clk_shift, .sdram_rst, .sdram_fifo_rst, .sdram_in_reset(sdram_rst_core),
    .sdram_clk_pin(sdram_clk), .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n,
    .sdram_we_n, .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

  // merge
  logic         drain_valid, drain_ready, drain_sot, drain_eot, drain_last;
  logic [127:0] drain_data;
  logic [15:0]  drain_stripe, drain_tile;
  logic [1:0]   ready_frames;
  logic         merge_flushed;

  rip_merge merge (
    .clk(core_clk), .rst(core_rst_branch[RESET_MERGE]),
    .upd_valid, .upd_ready, .upd_mark, .upd_row, .upd_col, .upd_data,
    .upd_stripe, .upd_tile, .upd_last,
    .drain_valid, .drain_ready, .drain_data, .drain_sot, .drain_eot,
    .drain_stripe, .drain_tile, .drain_last, .ready_frames,
    .flush_req(flush_copy[FLUSH_MERGE]), .flushed(merge_flushed)
  );

  // output framer, fifo and gearbox
  logic         fifo_valid, fifo_ready, fifo_full, fifo_in_reset, fifo_flush;
  logic [127:0] fifo_data;
  logic         start_toggle, end_toggle, underrun_toggle, sending;
  logic         tile_request, tile_ack;
  logic [15:0]  tx_tile, link_tile;
  logic         framer_flushed, stripe_begin, stripe_end, underrun, tx_reset_settled;
  logic         abort_hold, last_queued;
  logic         out_rd_valid, out_rd_ready, out_rd_busy;
  logic [127:0] out_rd_data;
  logic [10:0]  out_rd_count;
  logic [15:0][6:0] tx_lane_bits;
  logic [1:0][6:0]  tx_clk_bits;

  rip_framer framer (
    .clk(core_clk), .rst(core_rst_branch[RESET_FRAMER]),
    .drain_valid, .drain_ready, .drain_data, .drain_sot, .drain_eot,
    .drain_stripe, .drain_tile, .drain_last, .ready_frames,
    .fifo_valid, .fifo_ready, .fifo_data, .fifo_full, .fifo_in_reset, .fifo_flush,
    .start_toggle, .end_toggle, .underrun_toggle,
    .tx_sending(sending), .tx_in_reset(tx_rst_core), .tx_reset_settled,
    .tx_tile, .tile_request, .tile_ack, .link_tile,
    .flush_req(flush_copy[FLUSH_FRAMER]), .abort_hold, .flushed(framer_flushed),
    .stripe_begin, .stripe_end, .last_queued, .underrun, .clock_fault, .beam_blank
  );

  rip_out_fifo out_fifo (
    .wr_clk(core_clk), .wr_rst(core_rst_branch[RESET_FIFO] || fifo_flush),
    .wr_valid(fifo_valid), .wr_ready(fifo_ready), .wr_data(fifo_data), .wr_count(),
    .wr_full(fifo_full), .wr_in_reset(fifo_in_reset),
    .rd_clk(tx_sclk), .rd_rst(tx_rst), .rd_busy(out_rd_busy),
    .rd_valid(out_rd_valid), .rd_ready(out_rd_ready), .rd_data(out_rd_data),
    .rd_count(out_rd_count), .rd_in_reset()
  );

  rip_tx_gearbox tx_gearbox (
    .clk(tx_sclk), .rst(tx_rst),
    .fifo_valid(out_rd_valid), .fifo_ready(out_rd_ready), .fifo_data(out_rd_data),
    .fifo_count(out_rd_count), .fifo_busy(out_rd_busy),
    .start_toggle, .end_toggle, .underrun_toggle, .sending,
    .tile_hold(tx_tile), .tile_request, .tile_ack,
    .tx_lane_bits, .tx_clk_bits
  );

  logic [17:0][6:0] output_delay;

  rip_tx_phy tx_phy (
    .tx_eclk, .tx_sclk, .tx_serial_rst, .tx_lane_bits, .tx_clk_bits, .tx_data, .tx_clk,
    .core_clk, .core_rst, .rx_rst, .pause_req, .pause, .output_delay
  );

  // stripe control
  logic        stripe_start;
  logic [15:0] stripe_number, last_stripe, stripe_done_number;
  logic        wait_resume;
  logic [1:0]  stripe_outcome;
  logic [4:0]  stripe_cause;
  logic        stripe_abort_event, stripe_done_event;
  stream_err_t stream_error_cause;

  // the dispatcher broadcasts STRIPE_START to all walkers, so walker 0 sees every one
  assign stripe_start  = rec_valid[0] && rec_ready[0] && rec_data[63:60] == REC_STRIPE_START;
  assign stripe_number = rec_data[47:32];

  // lowest cause wins when several units report in one cycle; registered, because the
  // reporting units are spread over the die
  logic        error_found;
  stream_err_t error_lowest;

  rip_error_gather #(.UNITS(WALKERS + 1)) error_gather (
    .valid({walker_err_valid, dispatch_err_valid}),
    .cause({walker_err_cause, dispatch_err_cause}),
    .found(error_found), .lowest(error_lowest)
  );

  always_ff @(posedge core_clk) begin
    stream_error       <= !core_rst_branch[RESET_CONTROL] && error_found;
    stream_error_cause <= error_lowest;
  end

  // The stripe control waits for every flushed flag to rise and then to fall again. Units that
  // report a plain idle level are gated with the request so that they fall with it.
  logic [6:0] flushed_units;

  // The flags are registered where they are made, because the stripe control
  // combines them into the next state of every flush_req copy. The flush then
  // ends a cycle later, which no unit can see: the merge alone sweeps for 512.
  logic [3:0] walker_idle_q, engine_idle_q;
  logic       dispatch_idle_q, distributor_idle_q, cache_flushed_q, merge_flushed_q;
  logic       framer_flushed_q;

  always_ff @(posedge core_clk) begin
    walker_idle_q      <= walker_idle;
    engine_idle_q      <= engine_idle;
    dispatch_idle_q    <= dispatch_idle;
    distributor_idle_q <= distributor_idle;
    cache_flushed_q    <= cache_flushed;
    merge_flushed_q    <= merge_flushed;
    framer_flushed_q   <= framer_flushed;
  end

  assign flushed_units = {dispatch_idle_q, &walker_idle_q && flush_req, distributor_idle_q && flush_req,
                          &engine_idle_q && flush_req, cache_flushed_q && flush_req, merge_flushed_q,
                          framer_flushed_q && flush_req};

  rip_stripe_ctrl #(.FLUSH_COPIES(FLUSH_COPIES)) stripe_ctrl (
    .clk(core_clk), .rst(core_rst_branch[RESET_CONTROL]),
    .stripe_start, .stripe_number, .stripe_begin, .stripe_end, .last_queued, .underrun,
    .stream_error, .stream_error_cause(4'(stream_error_cause)),
    .tx_reset(tx_reset_settled), .sdram_reset(sdram_rst_core), .clock_lost,
    .abort_hold, .flush_req, .flush_copy,
    .flushed(flushed_units),
    .resume, .restart_seen, .discard_until_restart, .wait_resume, .stripe_open,
    .last_stripe, .outcome(stripe_outcome), .abort_cause(stripe_cause),
    .abort_event(stripe_abort_event), .done_event(stripe_done_event), .done_number(stripe_done_number),
    .start_latency()
  );

  // stripe status as the register map codes it
  logic [3:0]  status_cause, status_error;

  always_comb begin
    status_error = '0;
    case (stripe_cause)
      5'd13:   status_cause = rip_regmap_pkg::ABORT_UNDERRUN;
      5'd14:   status_cause = rip_regmap_pkg::ABORT_TX_RESET;
      5'd15:   status_cause = rip_regmap_pkg::ABORT_SDRAM_RESET;
      5'd16:   status_cause = rip_regmap_pkg::ABORT_CLOCK_LOSS;
      5'd0:    status_cause = rip_regmap_pkg::ABORT_NONE;
      default: begin
        status_cause = rip_regmap_pkg::ABORT_STREAM;
        status_error = stripe_cause[3:0];
      end
    endcase
  end

  // registers, supervisor and event log
  // The synchronized alignment keeps its value from before a receive reset until the receive
  // clock runs in reset again, so it is masked while that domain is held.
  logic word_aligned;

  assign word_aligned = rx_aligned && !rx_rst_core;

  rip_regs #(.IMAGE_ID(IMAGE_ID)) regs (
    .clk(core_clk), .rst(core_rst_branch[RESET_REGS]),
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .host_irq,
    .rx_reset_request, .sdram_reset_request, .tx_reset_request, .rx_pll_reset,
    .resume, .counters_clear,
    .seq_write, .seq_write_value, .expected_seq, .seq_wait,
    .realign, .retrain, .pause_force,
    .pause(pause_req), .rx_aligned(word_aligned), .rx_train_fail, .rx_heartbeat, .rx_pll_lock(rx_pll_locked),
    .packet_ok, .crc_error, .framing_error, .overflow, .align_lost, .accepted, .gap,
    .duplicate, .packet_seq,
    .rx_in_reset(rx_rst_core), .sdram_in_reset(sdram_rst_core), .tx_in_reset(tx_rst_core),
    .sdram_ready(mem_ready), .library_valid, .discarding(discard_until_restart),
    .clock_lost, .clock_lost_source,
    .cache_reads, .cache_hits, .cache_bytes, .cache_hit_bytes, .lines_fetched,
    .sdram_refresh(refresh_count),
    .stripe_number(last_stripe), .stripe_outcome(stripe_outcome), .abort_cause(status_cause),
    .stream_error(status_error), .resume_wait(wait_resume),
    .stripe_tile(link_tile), .stripe_done(stripe_done_event), .stripe_done_number,
    .stripe_abort(stripe_abort_event),
    .output_delay,
    .diag_start, .diag_stop, .diag_mode, .diag_first, .diag_last, .diag_seed,
    .diag_running, .diag_state, .diag_run_mode, .diag_reason, .diag_library_cleared,
    .diag_errors, .diag_fail_address, .diag_fail_expected, .diag_fail_read, .diag_fail_bits,
    .diag_crc, .diag_event_valid, .diag_event_code, .diag_event_argument, .diag_done,
    .phase_write, .phase_offset_in, .phase_offset, .phase_applied, .phase_busy
  );

endmodule
