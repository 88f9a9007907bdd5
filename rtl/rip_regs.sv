module rip_regs #(
  parameter logic [31:0] IMAGE_ID = 32'd0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        host_irq,

  output logic        rx_reset_request,
  output logic        sdram_reset_request,
  output logic        tx_reset_request,
  output logic        rx_pll_reset,
  output logic        resume,
  output logic        counters_clear,

  output logic        seq_write,
  output logic [31:0] seq_write_value,
  input  logic [31:0] expected_seq,
  input  logic        seq_wait,
  output logic        realign,
  output logic        retrain,
  output logic        pause_force,

  input  logic        pause,
  input  logic        rx_aligned,
  input  logic        rx_train_fail,
  input  logic        rx_heartbeat,
  input  logic        rx_pll_lock,
  input  logic        packet_ok,
  input  logic        crc_error,
  input  logic        framing_error,
  input  logic        overflow,
  input  logic        align_lost,
  input  logic        accepted,
  input  logic        gap,
  input  logic        duplicate,
  input  logic [15:0] packet_seq,

  input  logic        rx_in_reset,
  input  logic        sdram_in_reset,
  input  logic        tx_in_reset,
  input  logic        sdram_ready,
  input  logic        library_valid,
  input  logic        discarding,
  input  logic        clock_lost,
  input  logic [2:0]  clock_lost_source,

  input  logic [47:0] cache_reads,
  input  logic [47:0] cache_hits,
  input  logic [47:0] cache_bytes,
  input  logic [47:0] cache_hit_bytes,
  input  logic [47:0] lines_fetched,
  input  logic [31:0] sdram_refresh,

  input  logic [15:0] stripe_number,
  input  logic [1:0]  stripe_outcome,
  input  logic [3:0]  abort_cause,
  input  logic [3:0]  stream_error,
  input  logic        resume_wait,
  input  logic [15:0] stripe_tile,
  input  logic        stripe_done,
  input  logic [15:0] stripe_done_number,
  input  logic        stripe_abort,

  output logic [17:0][6:0] output_delay,

  // sdram diagnostics
  output logic        diag_start,
  output logic        diag_stop,
  output logic [1:0]  diag_mode,
  output logic [22:0] diag_first,
  output logic [22:0] diag_last,
  output logic [31:0] diag_seed,
  input  logic        diag_running,
  input  logic [2:0]  diag_state,
  input  logic [1:0]  diag_run_mode,
  input  logic [3:0]  diag_reason,
  input  logic        diag_library_cleared,
  input  logic [31:0] diag_errors,
  input  logic [22:0] diag_fail_address,
  input  logic [31:0] diag_fail_expected,
  input  logic [31:0] diag_fail_read,
  input  logic [31:0] diag_fail_bits,
  input  logic [31:0] diag_crc,
  input  logic        diag_event_valid,
  input  logic [7:0]  diag_event_code,
  input  logic [15:0] diag_event_argument,
  input  logic        diag_done,

  // sdram clock phase
  output logic        phase_write,
  output logic [7:0]  phase_offset_in,
  input  logic [7:0]  phase_offset,
  input  logic [7:0]  phase_applied,
  input  logic        phase_busy
);

  import rip_regmap_pkg::*;

  logic        reg_write, reg_read;
  logic [15:0] reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;

  rip_spi_slave spi (
    .clk            (clk),
    .rst            (rst),
    .spi_sck        (spi_sck),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .reg_write      (reg_write),
    .reg_read       (reg_read),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  logic [15:0] address;
  assign address = reg_address;

  function automatic logic written_at(input logic [15:0] target);
    return reg_write && address == target;
  endfunction

  // control and timers
  logic [4:0]  control;
  logic [31:0] int_status, int_enable;
  logic [23:0] t_good_wait, t_realign, t_retrain, t_rx_reset, t_pll_reset, t_replay, t_clock_lost;
  logic        link_retry, log_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      control      <= '0;
      int_enable   <= '0;
      t_good_wait  <= T_GOOD_WAIT_DEFAULT;
      t_realign    <= T_REALIGN_DEFAULT;
      t_retrain    <= T_RETRAIN_DEFAULT;
      t_rx_reset   <= T_RX_RESET_DEFAULT;
      t_pll_reset  <= T_PLL_RESET_DEFAULT;
      t_replay     <= T_REPLAY_DEFAULT;
      t_clock_lost <= T_CLOCK_LOST_DEFAULT;
    end else if (reg_write) begin
      case (address)
        REG_CONTROL:      control      <= reg_write_data[4:0];
        REG_INT_ENABLE:   int_enable   <= reg_write_data & ((32'd1 << INT_BITS) - 1);
        REG_T_GOOD_WAIT:  t_good_wait  <= reg_write_data[23:0];
        REG_T_REALIGN:    t_realign    <= reg_write_data[23:0];
        REG_T_RETRAIN:    t_retrain    <= reg_write_data[23:0];
        REG_T_RX_RESET:   t_rx_reset   <= reg_write_data[23:0];
        REG_T_PLL_RESET:  t_pll_reset  <= reg_write_data[23:0];
        REG_T_REPLAY:     t_replay     <= reg_write_data[23:0];
        REG_T_CLOCK_LOST: t_clock_lost <= reg_write_data[23:0];
        default: ;
      endcase
    end
  end

  // output delay taps, four pins per register
  always_ff @(posedge clk) begin
    if (rst) begin
      output_delay <= '0;
    end else begin
      for (int pin = 0; pin < TX_DELAY_PINS; pin++)
        if (written_at(REG_TX_DELAY0 + 16'(4 * (pin / 4))))
          output_delay[pin] <= reg_write_data[8 * (pin % 4) +: 7];
    end
  end

  function automatic logic [31:0] delay_word(input int first);
    logic [31:0] word;
    word = '0;
    for (int pin = first; pin < first + 4 && pin < TX_DELAY_PINS; pin++)
      word[8 * (pin - first) +: 7] = output_delay[pin];
    return word;
  endfunction

  always_ff @(posedge clk) begin
    resume          <= !rst && written_at(REG_CONTROL) && reg_write_data[CTRL_RESUME];
    link_retry      <= !rst && written_at(REG_CONTROL) && reg_write_data[CTRL_LINK_RETRY];
    counters_clear  <= !rst && written_at(REG_CONTROL) && reg_write_data[CTRL_COUNTER_CLEAR];
    log_pop         <= !rst && written_at(REG_LOG_POP) && reg_write_data[0];
    seq_write       <= !rst && written_at(REG_EXPECTED_SEQ);
    seq_write_value <= reg_write_data;
  end

  // diagnostics
  always_ff @(posedge clk) begin
    if (rst) begin
      diag_mode  <= '0;
      diag_first <= '0;
      diag_last  <= '0;
      diag_seed  <= '0;
    end else if (reg_write) begin
      case (address)
        REG_DIAG_CONTROL: diag_mode  <= reg_write_data[DIAG_MODE_LSB +: 2];
        REG_DIAG_FIRST:   diag_first <= reg_write_data[22:0];
        REG_DIAG_LAST:    diag_last  <= reg_write_data[22:0];
        REG_DIAG_SEED:    diag_seed  <= reg_write_data;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    diag_start <= !rst && written_at(REG_DIAG_CONTROL) && reg_write_data[DIAG_START]
                  && !reg_write_data[DIAG_STOP];
    diag_stop  <= !rst && written_at(REG_DIAG_CONTROL) && reg_write_data[DIAG_STOP];
  end

  // sdram clock phase
  // A write is passed on only while the SDRAM domain is held in reset. The ignored flag has
  // no reset, so it keeps describing the offset register, which a core reset keeps too.
  logic phase_held;

  // verilator lint_off PROCASSINIT
  logic phase_ignored = 1'b0;
  // verilator lint_on PROCASSINIT

  assign phase_held = control[CTRL_SDRAM_RESET] && sdram_in_reset;

  always_ff @(posedge clk) begin
    phase_write     <= !rst && written_at(REG_SDRAM_PHASE) && phase_held;
    phase_offset_in <= reg_write_data[7:0];
    if (!rst && written_at(REG_SDRAM_PHASE))
      phase_ignored <= !phase_held;
  end

  // supervisor
  logic                 sup_realign, sup_retrain, sup_rx_reset, sup_pll_reset;
  logic                 clock_alive, replay_wait, link_down;
  logic                 fault_raised, replay_request, down_raised, up_raised;
  sup_state_t           sup_state;
  logic [1:0]           sup_event_valid;
  logic [1:0][7:0]      sup_event_code;
  logic [1:0][15:0]     sup_event_argument;

  rip_supervisor supervisor (
    .clk            (clk),
    .rst            (rst),
    .packet_ok      (packet_ok),
    .crc_error      (crc_error),
    .framing_error  (framing_error),
    .overflow       (overflow),
    .align_lost     (align_lost),
    .accepted       (accepted),
    .gap            (gap),
    .packet_seq     (packet_seq),
    .expected_seq   (expected_seq[15:0]),
    .rx_aligned     (rx_aligned),
    .rx_heartbeat   (rx_heartbeat),
    .rx_pll_lock    (rx_pll_lock),
    .rx_in_reset    (rx_in_reset),
    .pause          (pause),
    .t_good_wait    (t_good_wait),
    .t_realign      (t_realign),
    .t_retrain      (t_retrain),
    .t_rx_reset     (t_rx_reset),
    .t_pll_reset    (t_pll_reset),
    .t_replay       (t_replay),
    .t_clock_lost   (t_clock_lost),
    .manual         (control[CTRL_SUP_MANUAL]),
    .retry          (link_retry),
    .realign        (sup_realign),
    .retrain        (sup_retrain),
    .rx_reset       (sup_rx_reset),
    .pll_reset      (sup_pll_reset),
    .clock_alive    (clock_alive),
    .state          (sup_state),
    .replay_wait    (replay_wait),
    .link_down      (link_down),
    .fault_raised   (fault_raised),
    .replay_request (replay_request),
    .down_raised    (down_raised),
    .up_raised      (up_raised),
    .event_valid    (sup_event_valid),
    .event_code     (sup_event_code),
    .event_argument (sup_event_argument)
  );

  assign realign     = sup_realign;
  assign retrain     = sup_retrain;
  assign pause_force = !clock_alive;

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_reset_request    <= 1'b1;
      sdram_reset_request <= 1'b1;
      tx_reset_request    <= 1'b1;
      rx_pll_reset        <= 1'b0;
    end else begin
      rx_reset_request    <= control[CTRL_RX_RESET] || sup_rx_reset;
      // a phase step in progress keeps the SDRAM in reset, so it starts at the final phase
      sdram_reset_request <= control[CTRL_SDRAM_RESET] || phase_busy;
      tx_reset_request    <= control[CTRL_TX_RESET];
      rx_pll_reset        <= control[CTRL_RX_PLL_RESET] || sup_pll_reset;
    end
  end

  // event log, sources in priority order
  // Events that one unit can raise in the same cycle have a source each, so none of them is lost.
  logic [7:0]       log_valid;
  logic [7:0][7:0]  log_code;
  logic [7:0][15:0] log_argument;
  logic [47:0]      now;
  logic             head_valid;
  logic [71:0]      head;
  logic [9:0]       log_entries;
  logic [31:0]      lost_events;
  logic             log_written, log_dropped;
  logic             clock_lost_last;

  // a flag still set after a core reset is logged again
  always_ff @(posedge clk) begin
    if (rst) clock_lost_last <= 1'b0;
    else     clock_lost_last <= clock_lost;
  end

  always_comb begin
    log_valid[1:0]    = sup_event_valid;
    log_code[1:0]     = sup_event_code;
    log_argument[1:0] = sup_event_argument;

    // a stripe done in the cycle of an abort is the older stripe, so it is logged first
    log_valid[2]    = stripe_done;
    log_code[2]     = EV_STRIPE_DONE;
    log_argument[2] = stripe_done_number;

    log_valid[3]    = stripe_abort;
    log_code[3]     = EV_STRIPE_ABORT;
    log_argument[3] = {abort_cause, stream_error, stripe_tile[7:0]};

    // EXPECTED_SEQ and CONTROL are separate writes, RESUME and LINK_RETRY can share one
    log_valid[4]    = seq_write || resume;
    log_code[4]     = seq_write ? EV_HOST_SEQ_WRITE : EV_HOST_RESUME;
    log_argument[4] = seq_write ? seq_write_value[15:0] : '0;

    log_valid[5]    = link_retry;
    log_code[5]     = EV_HOST_RETRY;
    log_argument[5] = {15'd0, !link_down};

    log_valid[6]    = clock_lost && !clock_lost_last;
    log_code[6]     = EV_CLOCK_LOSS;
    log_argument[6] = {13'd0, clock_lost_source};

    log_valid[7]    = diag_event_valid;
    log_code[7]     = diag_event_code;
    log_argument[7] = diag_event_argument;
  end

  rip_event_log #(.SOURCES(8)) event_log (
    .clk            (clk),
    .rst            (rst),
    .event_valid    (log_valid),
    .event_code     (log_code),
    .event_argument (log_argument),
    .now            (now),
    .head_valid     (head_valid),
    .head           (head),
    .pop            (log_pop),
    .entries        (log_entries),
    .lost_clear     (counters_clear),
    .lost_events    (lost_events),
    .written        (log_written),
    .dropped        (log_dropped)
  );

  // link counters
  logic [6:0][31:0] link_count;
  logic [6:0]       link_pulse;

  assign link_pulse = {align_lost, framing_error, overflow, duplicate, gap, crc_error, accepted};

  // The clear takes effect in the cycle of the write, so the host write wins
  // over a count in that same cycle.
  logic clear_now;

  assign clear_now = written_at(REG_CONTROL) && reg_write_data[CTRL_COUNTER_CLEAR];

  always_ff @(posedge clk)
    for (int i = 0; i < 7; i++)
      if (rst || clear_now)
        link_count[i] <= '0;
      else if (link_pulse[i])
        link_count[i] <= link_count[i] + 1'b1;

  // interrupts
  logic [INT_BITS-1:0] int_set;

  always_comb begin
    int_set                   = '0;
    int_set[INT_LINK_FAULT]   = fault_raised;
    int_set[INT_REPLAY_REQ]   = replay_request;
    int_set[INT_LINK_DOWN]    = down_raised;
    int_set[INT_LINK_UP]      = up_raised;
    int_set[INT_STRIPE_DONE]  = stripe_done;
    int_set[INT_STRIPE_ABORT] = stripe_abort;
    int_set[INT_LOG_EVENT]    = log_written;
    int_set[INT_LOG_OVERFLOW] = log_dropped;
    int_set[INT_DIAG_DONE]    = diag_done;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      int_status <= INT_STATUS_RESET;
    end else begin
      if (written_at(REG_INT_STATUS))
        int_status <= (int_status & ~reg_write_data) | 32'(int_set);
      else
        int_status <= int_status | 32'(int_set);
    end
    host_irq <= !rst && |(int_status & int_enable);
  end

  // wide counters, reading LO latches HI
  // The low word is captured in the same cycle, so a carry between the two
  // reads cannot tear the value.
  logic [31:0] low_snapshot;
  logic [15:0] reads_high, hits_high, bytes_high, hit_bytes_high, lines_high, time_high;

  always_ff @(posedge clk) begin
    if (reg_read) begin
      case (address)
        REG_CACHE_READS_LO:     {reads_high, low_snapshot}     <= cache_reads;
        REG_CACHE_HITS_LO:      {hits_high, low_snapshot}      <= cache_hits;
        REG_CACHE_BYTES_LO:     {bytes_high, low_snapshot}     <= cache_bytes;
        REG_CACHE_HIT_BYTES_LO: {hit_bytes_high, low_snapshot} <= cache_hit_bytes;
        REG_LINES_FETCHED_LO:   {lines_high, low_snapshot}     <= lines_fetched;
        REG_TIME_LO:            {time_high, low_snapshot}      <= now;
        default: ;
      endcase
    end
  end

  // the log memory output has no register of its own, so the head is copied
  // before it meets the read multiplexer
  logic [71:0] log_head;

  always_ff @(posedge clk)
    log_head <= head_valid ? head : '0;

  // read data
  logic [31:0] status;

  always_comb begin
    status = '0;
    status[STAT_RX_IN_RESET]    = rx_in_reset;
    status[STAT_SDRAM_IN_RESET] = sdram_in_reset;
    status[STAT_TX_IN_RESET]    = tx_in_reset;
    status[STAT_SEQ_WAIT]       = seq_wait;
    status[STAT_PAUSE]          = pause;
    status[STAT_WORD_ALIGNED]   = rx_aligned;
    status[STAT_RX_CLOCK_ALIVE] = clock_alive;
    status[STAT_RX_PLL_LOCK]    = rx_pll_lock;
    status[STAT_REPLAY_WAIT]    = replay_wait;
    status[STAT_LINK_DOWN]      = link_down;
    status[STAT_SDRAM_READY]    = sdram_ready;
    status[STAT_LIBRARY_VALID]  = library_valid;
    status[STAT_SUP_STEP_LSB +: 4] = sup_state;
    status[STAT_DISCARDING]     = discarding;
    status[STAT_TRAIN_FAIL]     = rx_train_fail;
    status[STAT_CLOCK_LOSS]     = clock_lost;
    status[STAT_LOSS_SOURCE_LSB +: 3] = clock_lost_source;
    status[STAT_DIAG_RUNNING]   = diag_running;
  end

  always_ff @(posedge clk) begin
    case (address)
      REG_ID:                 reg_read_data <= ID_VALUE;
      REG_CONTROL:            reg_read_data <= {27'd0, control};
      REG_STATUS:             reg_read_data <= status;
      REG_INT_STATUS:         reg_read_data <= int_status;
      REG_INT_ENABLE:         reg_read_data <= int_enable;
      REG_EXPECTED_SEQ:       reg_read_data <= expected_seq;
      REG_LAST_GOOD_SEQ:      reg_read_data <= expected_seq - 1'b1;
      REG_PKT_GOOD:           reg_read_data <= link_count[0];
      REG_PKT_CRC:            reg_read_data <= link_count[1];
      REG_PKT_GAP:            reg_read_data <= link_count[2];
      REG_PKT_DUPLICATE:      reg_read_data <= link_count[3];
      REG_PKT_OVERFLOW:       reg_read_data <= link_count[4];
      REG_PKT_FRAMING:        reg_read_data <= link_count[5];
      REG_ALIGN_LOSS:         reg_read_data <= link_count[6];
      REG_CACHE_READS_LO:     reg_read_data <= low_snapshot;
      REG_CACHE_READS_HI:     reg_read_data <= {16'd0, reads_high};
      REG_CACHE_HITS_LO:      reg_read_data <= low_snapshot;
      REG_CACHE_HITS_HI:      reg_read_data <= {16'd0, hits_high};
      REG_CACHE_BYTES_LO:     reg_read_data <= low_snapshot;
      REG_CACHE_BYTES_HI:     reg_read_data <= {16'd0, bytes_high};
      REG_CACHE_HIT_BYTES_LO: reg_read_data <= low_snapshot;
      REG_CACHE_HIT_BYTES_HI: reg_read_data <= {16'd0, hit_bytes_high};
      REG_LINES_FETCHED_LO:   reg_read_data <= low_snapshot;
      REG_LINES_FETCHED_HI:   reg_read_data <= {16'd0, lines_high};
      REG_SDRAM_REFRESH:      reg_read_data <= sdram_refresh;
      REG_STRIPE_STATUS:      reg_read_data <= {3'd0, resume_wait, stream_error, abort_cause,
                                                2'd0, stripe_outcome, stripe_number};
      REG_STRIPE_TILE:        reg_read_data <= {16'd0, stripe_tile};
      REG_T_GOOD_WAIT:        reg_read_data <= {8'd0, t_good_wait};
      REG_T_REALIGN:          reg_read_data <= {8'd0, t_realign};
      REG_T_RETRAIN:          reg_read_data <= {8'd0, t_retrain};
      REG_T_RX_RESET:         reg_read_data <= {8'd0, t_rx_reset};
      REG_T_PLL_RESET:        reg_read_data <= {8'd0, t_pll_reset};
      REG_T_REPLAY:           reg_read_data <= {8'd0, t_replay};
      REG_T_CLOCK_LOST:       reg_read_data <= {8'd0, t_clock_lost};
      REG_LOG_STATUS:         reg_read_data <= {14'd0, log_entries == 10'd512, !head_valid,
                                                6'd0, log_entries};
      REG_LOG_DATA0:          reg_read_data <= log_head[55:24];
      REG_LOG_DATA1:          reg_read_data <= {8'd0, log_head[23:16], log_head[71:56]};
      REG_LOG_DATA2:          reg_read_data <= {16'd0, log_head[15:0]};
      REG_LOST_EVENTS:        reg_read_data <= lost_events;
      REG_TIME_LO:            reg_read_data <= low_snapshot;
      REG_TIME_HI:            reg_read_data <= {16'd0, time_high};
      REG_TX_DELAY0:          reg_read_data <= delay_word(0);
      REG_TX_DELAY1:          reg_read_data <= delay_word(4);
      REG_TX_DELAY2:          reg_read_data <= delay_word(8);
      REG_TX_DELAY3:          reg_read_data <= delay_word(12);
      REG_TX_DELAY4:          reg_read_data <= delay_word(16);
      REG_DIAG_CONTROL:       reg_read_data <= {30'd0, diag_mode};
      REG_DIAG_FIRST:         reg_read_data <= {9'd0, diag_first};
      REG_DIAG_LAST:          reg_read_data <= {9'd0, diag_last};
      REG_DIAG_SEED:          reg_read_data <= diag_seed;
      REG_DIAG_STATUS:        reg_read_data <= {15'd0, diag_library_cleared, 4'd0, diag_reason,
                                                2'd0, diag_run_mode, 1'b0, diag_state};
      REG_DIAG_ERRORS:        reg_read_data <= diag_errors;
      REG_DIAG_FAIL_ADDR:     reg_read_data <= {9'd0, diag_fail_address};
      REG_DIAG_FAIL_EXPECTED: reg_read_data <= diag_fail_expected;
      REG_DIAG_FAIL_READ:     reg_read_data <= diag_fail_read;
      REG_DIAG_FAIL_BITS:     reg_read_data <= diag_fail_bits;
      REG_DIAG_CRC:           reg_read_data <= diag_crc;
      REG_SDRAM_PHASE:        reg_read_data <= {phase_busy, phase_ignored, 14'd0, phase_applied,
                                                phase_offset};
      REG_IMAGE_ID:           reg_read_data <= IMAGE_ID;
      default:                reg_read_data <= '0;
    endcase
  end

endmodule
