module rip_sdram_ctrl #(
  parameter int TAG_BITS         = 4,
  parameter int INIT_WAIT        = 25000,
  parameter int REFRESH_REQUEST  = 780,
  parameter int REFRESH_DEADLINE = 860,
  parameter int READ_LATENCY     = 6
) (
  input  logic                core_clk,
  input  logic                core_rst,

  input  logic                line_req_valid,
  output logic                line_req_ready,
  input  logic [18:0]         line_req_line,
  input  logic [TAG_BITS-1:0] line_req_tag,

  output logic                line_rsp_valid,
  input  logic                line_rsp_ready,
  output logic [63:0]         line_rsp_data,
  output logic [TAG_BITS-1:0] line_rsp_tag,
  output logic [2:0]          line_rsp_index,

  input  logic                lib_wr_valid,
  output logic                lib_wr_ready,
  input  logic [22:0]         lib_wr_addr,
  input  logic [31:0]         lib_wr_data,
  output logic                lib_wr_empty,

  output logic                mem_ready,
  output logic [31:0]         refresh_count,
  output logic [31:0]         refresh_forced_count,

  input  logic                sdram_clk,
  input  logic                sdram_clk_shift,
  input  logic                sdram_rst,

  output logic                sdram_clk_pin,
  output logic                sdram_cke,
  output logic                sdram_cs_n,
  output logic                sdram_ras_n,
  output logic                sdram_cas_n,
  output logic                sdram_we_n,
  output logic [1:0]          sdram_ba,
  output logic [11:0]         sdram_a,
  output logic [3:0]          sdram_dqm,
  inout  wire  [31:0]         sdram_dq
);

  // assumed data sheet figures in 8 ns cycles (tRCD, tRP 15 ns, tRAS 42 ns,
  // tRC 60 ns, tRFC 66 ns, tRRD 15 ns, tWR and tMRD 2 clk)
  localparam int T_RCD = 2;
  localparam int T_RP  = 2;
  localparam int T_RAS = 6;
  localparam int T_RC  = 8;
  localparam int T_RFC = 9;
  localparam int T_RRD = 2;
  localparam int T_WR  = 2;
  localparam int T_MRD = 2;
  localparam int CAS   = 3;
  localparam int BURST = 8;
  localparam int INIT_REFRESHES = 8;

  // burst of 8, sequential, CAS latency 3, single-location writes
  localparam logic [11:0] MODE_WORD = 12'h233;

  localparam logic [3:0] CMD_INHIBIT   = 4'b1111;
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  localparam int COMMAND_BITS = 1 + 23 + 32;
  localparam int RESPONSE_BITS = TAG_BITS + 3 + 64;
  localparam int WRITE_COUNT_BITS = 6;

  function automatic logic [WRITE_COUNT_BITS-1:0] to_gray(input logic [WRITE_COUNT_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // core side command port
  logic                     command_valid_core, command_ready_core, command_busy_core;
  logic [COMMAND_BITS-1:0]  command_data_core;
  logic                     response_busy_core, response_valid_core;
  logic [RESPONSE_BITS-1:0] response_data_core;
  logic                     init_done_meta, init_done_core;
  logic                     take_line, take_write;

  assign mem_ready = init_done_core && !command_busy_core && !response_busy_core;

  assign take_line  = line_req_valid && mem_ready && command_ready_core;
  assign take_write = lib_wr_valid && !line_req_valid && mem_ready && command_ready_core;

  assign line_req_ready = mem_ready && command_ready_core;
  assign lib_wr_ready   = mem_ready && command_ready_core && !line_req_valid;

  assign command_valid_core = take_line || take_write;
  assign command_data_core  = take_line
      ? {1'b0, line_req_line, 4'b0000, (32-TAG_BITS)'(0), line_req_tag}
      : {1'b1, lib_wr_addr, lib_wr_data};

  // Gate responses with mem_ready because init_done falls a cycle before the
  // reset handshake reaches the read side, and nothing may arrive after it.
  assign line_rsp_valid = response_valid_core && mem_ready;
  assign {line_rsp_tag, line_rsp_index, line_rsp_data} = response_data_core;

  // sdram side command port
  logic                     command_valid, command_ready, command_busy;
  logic [COMMAND_BITS-1:0]  command_data;
  logic                     response_valid, response_busy;
  logic [RESPONSE_BITS-1:0] response_data;
  logic [9:0]               response_used;

  // verilator lint_off PINCONNECTEMPTY
  rip_async_fifo #(.WIDTH(COMMAND_BITS), .DEPTH_LOG2(4)) command_fifo (
    .wr_clk(core_clk), .wr_rst(core_rst),
    .wr_valid(command_valid_core), .wr_ready(command_ready_core), .wr_data(command_data_core),
    .wr_level(), .wr_busy(command_busy_core),
    .rd_clk(sdram_clk), .rd_rst(sdram_rst),
    .rd_valid(command_valid), .rd_ready(command_ready), .rd_data(command_data),
    .rd_busy(command_busy)
  );
  // verilator lint_on PINCONNECTEMPTY

  // Space for a whole line is reserved before its first read, so the
  // response FIFO can never refuse a word.
  // verilator lint_off UNUSEDSIGNAL
  logic response_ready;
  // verilator lint_on UNUSEDSIGNAL

  rip_async_fifo #(.WIDTH(RESPONSE_BITS), .DEPTH_LOG2(9)) response_fifo (
    .wr_clk(sdram_clk), .wr_rst(sdram_rst),
    .wr_valid(response_valid), .wr_ready(response_ready), .wr_data(response_data),
    .wr_level(response_used), .wr_busy(response_busy),
    .rd_clk(core_clk), .rd_rst(core_rst),
    .rd_valid(response_valid_core), .rd_ready(line_rsp_ready && mem_ready), .rd_data(response_data_core),
    .rd_busy(response_busy_core)
  );

  // state
  typedef enum logic [2:0] {
    INIT_WAIT_POWER,
    INIT_PRECHARGE,
    INIT_REFRESH,
    INIT_MODE,
    INIT_SETTLE
  } init_state_t;

  init_state_t         init_state;
  logic [14:0]         init_count;
  logic [3:0]          init_refreshes;
  logic                init_done;

  // Cleared by configuration alone and kept through domain resets, because
  // only the first initialization needs the power-up wait.
  // verilator lint_off PROCASSINIT
  logic                initialized = 1'b0;
  // verilator lint_on PROCASSINIT

  logic [3:0]          row_open;
  logic [11:0]         open_row [4];
  logic [3:0]          activate_wait [4];
  logic [3:0]          access_wait [4];
  logic [3:0]          precharge_wait [4];
  logic [3:0]          rrd_wait, read_wait, write_wait;
  logic [3:0]          activate_ok, bank_ready, precharge_ok;
  logic                rrd_ok, read_ok, write_ok;

  logic                head_valid, head_write, head_open;
  logic [1:0]          head_bank;
  logic [11:0]         head_row;
  logic [8:0]          head_column;
  logic [31:0]         head_data;

  logic                access_valid, access_write, access_second, access_discard;
  logic [1:0]          access_bank;
  logic [11:0]         access_row;
  logic [8:0]          access_column;
  logic [31:0]         access_data;

  logic [9:0]          refresh_timer;
  logic                refresh_active, refresh_forced, refresh_done;
  logic                response_room;
  logic [9:0]          response_reserved;

  logic                out_cke, out_write_enable;
  logic [3:0]          out_command, out_mask;
  logic [1:0]          out_bank;
  logic [11:0]         out_address;
  logic [31:0]         out_data;

  // decisions for this cycle
  logic                flush_reads, issued, issue_any;
  logic                head_blocked, access_ready, access_last;
  logic                issue_access, take_head, load_head;
  logic                activate_head, activate_access, precharge_head, precharge_all, refresh_now;
  logic                all_precharged, any_open, all_activate_ok;
  logic [3:0]          next_command;
  logic [1:0]          next_bank;
  logic [11:0]         next_address;

  assign all_precharged  = &precharge_ok;
  assign all_activate_ok = &activate_ok;
  assign any_open    = |row_open;
  assign flush_reads = command_busy || response_busy;

  always_comb begin
    if (!access_valid || !bank_ready[access_bank])
      access_ready = 1'b0;
    else if (access_write)
      access_ready = write_ok && !refresh_active;
    else if (access_second)
      access_ready = read_ok;
    else
      access_ready = read_ok && response_room && !refresh_active;
  end

  assign access_last  = access_write || access_second;
  assign issue_access = init_done && !issued && access_ready;
  assign head_blocked = access_valid && access_bank == head_bank && !head_open;
  // The head moves on only into an empty access stage. This costs nothing,
  // since no command can follow in the cycle after an access anyway.
  assign take_head    = init_done && !refresh_active && head_valid && head_open && !access_valid;

  // Only one of these can be granted in a cycle. A refresh step or a reopen
  // excludes an access by its own conditions, and the head waits for both.
  assign precharge_all   = init_done && !issued && refresh_active && any_open && all_precharged
                        && !(access_valid && access_second);
  assign refresh_now     = init_done && !issued && refresh_active && !any_open && all_activate_ok;
  assign activate_access = init_done && !issued && !refresh_active && access_valid
                        && !row_open[access_bank] && activate_ok[access_bank] && rrd_ok;
  assign activate_head   = init_done && !issued && !issue_access && !refresh_active
                        && !(access_valid && !row_open[access_bank])
                        && head_valid && !head_open && !head_blocked && !row_open[head_bank]
                        && activate_ok[head_bank] && rrd_ok;
  assign precharge_head  = init_done && !issued && !issue_access && !refresh_active
                        && !(access_valid && !row_open[access_bank])
                        && head_valid && !head_open && !head_blocked && row_open[head_bank]
                        && precharge_ok[head_bank];

  // command select
  // The grants are exclusive, so the select is a flat AND-OR rather than a
  // priority chain.
  logic [11:0] access_address, init_address;
  logic [3:0]  init_command;

  assign access_address = {3'b000, access_column | (access_second ? 9'd8 : 9'd0)};

  always_comb begin
    init_command = CMD_INHIBIT;
    init_address = 12'd0;
    if (init_count == 0)
      case (init_state)
        INIT_PRECHARGE: begin
          init_command = CMD_PRECHARGE;
          init_address[10] = 1'b1;
        end
        INIT_REFRESH: init_command = CMD_REFRESH;
        INIT_MODE: begin
          init_command = CMD_MODE;
          init_address = MODE_WORD;
        end
        default: ;
      endcase
  end

  always_comb begin
    if (!init_done) begin
      next_command = init_command;
      next_bank    = 2'd0;
      next_address = init_address;
    end else begin
      next_command = ({4{issue_access && access_write}}  & CMD_WRITE)
                   | ({4{issue_access && !access_write}} & CMD_READ)
                   | ({4{precharge_all || precharge_head}} & CMD_PRECHARGE)
                   | ({4{refresh_now}} & CMD_REFRESH)
                   | ({4{activate_access || activate_head}} & CMD_ACTIVE)
                   | ({4{!issue_any}} & CMD_NOP);
      next_bank    = ({2{issue_access || activate_access}} & access_bank)
                   | ({2{activate_head || precharge_head}} & head_bank);
      next_address = ({12{issue_access}} & access_address)
                   | ({12{activate_access}} & access_row)
                   | ({12{activate_head}} & head_row)
                   | {1'b0, precharge_all, 10'd0};
    end
  end

  // initialization
  // After a domain reset the part is still powered, with banks possibly open
  // and refresh stopped. The wait is then only tRFC, which covers tRAS and tWR
  // of any command cut off by the reset, and the precharge and refreshes of
  // the sequence follow at once to stay within tRAS max and the refresh
  // interval.
  always_ff @(posedge sdram_clk)
    if (init_done)
      initialized <= 1'b1;

  always_ff @(posedge sdram_clk) begin
    if (sdram_rst) begin
      init_state     <= INIT_WAIT_POWER;
      init_count     <= initialized ? 15'(T_RFC - 1) : 15'(INIT_WAIT - 1);
      init_refreshes <= '0;
      init_done      <= 1'b0;
    end else if (!init_done) begin
      if (init_count != 0)
        init_count <= init_count - 1'b1;
      else case (init_state)
        INIT_WAIT_POWER: init_state <= INIT_PRECHARGE;
        INIT_PRECHARGE: begin
          init_state <= INIT_REFRESH;
          init_count <= 15'(T_RP - 1);
        end
        INIT_REFRESH: begin
          init_count     <= 15'(T_RFC - 1);
          init_refreshes <= init_refreshes + 1'b1;
          if (init_refreshes == 4'(INIT_REFRESHES - 1))
            init_state <= INIT_MODE;
        end
        INIT_MODE: begin
          init_state <= INIT_SETTLE;
          init_count <= 15'(T_MRD - 1);
        end
        default: init_done <= 1'b1;
      endcase
    end
  end

  // bank state and timers
  // The command select runs at most every other cycle and the bank state is
  // updated from the registered command, one cycle late, which keeps the
  // select and the bank update in separate cycles. A timer loaded with
  // N - 2 therefore allows the next command exactly N cycles after the one
  // that loaded it. Plain loads are enough for every timer but one, because
  // tRC equals tRAS plus tRP and a burst outlasts tRAS less tRCD. A write soon
  // after an activate is the exception, where tRAS can outlast tWR.
  function automatic logic [3:0] count_down(input logic [3:0] current);
    return current == 0 ? 4'd0 : current - 1'b1;
  endfunction

  function automatic logic [3:0] after(input int cycles);
    return cycles > 2 ? 4'(cycles - 2) : 4'd0;
  endfunction

  assign issue_any = issue_access || precharge_all || refresh_now || activate_access
                  || activate_head || precharge_head;

  logic [3:0] activate_next [4], access_next [4], precharge_next [4];
  logic [3:0] rrd_next, read_next, write_next, open_next;

  always_comb begin
    open_next  = row_open;
    rrd_next   = count_down(rrd_wait);
    read_next  = count_down(read_wait);
    write_next = count_down(write_wait);
    for (int b = 0; b < 4; b++) begin
      activate_next[b]  = count_down(activate_wait[b]);
      access_next[b]    = count_down(access_wait[b]);
      precharge_next[b] = count_down(precharge_wait[b]);
    end

    case (out_command)
      CMD_ACTIVE: begin
        open_next[out_bank]      = 1'b1;
        access_next[out_bank]    = after(T_RCD);
        precharge_next[out_bank] = after(T_RAS);
        activate_next[out_bank]  = after(T_RC);
        rrd_next                 = after(T_RRD);
      end
      CMD_READ: begin
        read_next  = after(BURST);
        write_next = after(CAS + BURST + 1);
        precharge_next[out_bank] = after(BURST);
      end
      CMD_WRITE:
        if (precharge_next[out_bank] < after(T_WR))
          precharge_next[out_bank] = after(T_WR);
      CMD_PRECHARGE:
        for (int b = 0; b < 4; b++)
          if (row_open[b] && (out_address[10] || out_bank == 2'(b))) begin
            open_next[b]     = 1'b0;
            activate_next[b] = after(T_RP);
          end
      CMD_REFRESH:
        for (int b = 0; b < 4; b++)
          activate_next[b] = after(T_RFC);
      default: ;
    endcase
  end

  always_ff @(posedge sdram_clk) begin
    if (sdram_rst) begin
      issued     <= 1'b0;
      row_open   <= '0;
      rrd_wait   <= '0;
      read_wait  <= '0;
      write_wait <= '0;
      rrd_ok     <= 1'b1;
      read_ok    <= 1'b1;
      write_ok   <= 1'b1;
      for (int b = 0; b < 4; b++) begin
        activate_wait[b]  <= '0;
        access_wait[b]    <= '0;
        precharge_wait[b] <= '0;
        open_row[b]       <= '0;
      end
      activate_ok  <= '1;
      bank_ready   <= '0;
      precharge_ok <= '1;
    end else begin
      issued     <= issue_any;
      rrd_wait   <= rrd_next;
      read_wait  <= read_next;
      write_wait <= write_next;
      rrd_ok     <= rrd_next == 0;
      read_ok    <= read_next == 0;
      write_ok   <= write_next == 0;
      for (int b = 0; b < 4; b++) begin
        activate_wait[b]  <= activate_next[b];
        access_wait[b]    <= access_next[b];
        precharge_wait[b] <= precharge_next[b];
        activate_ok[b]    <= activate_next[b] == 0;
        precharge_ok[b]   <= precharge_next[b] == 0;
        bank_ready[b]     <= open_next[b] && access_next[b] == 0;
      end
      row_open <= open_next;
      if (out_command == CMD_ACTIVE)
        open_row[out_bank] <= out_address;
    end
  end

  // head of the command queue
  // head_open tracks whether the head's row is the open row of its bank, so
  // that no row compare sits in the command select. The head is not loaded
  // right after a command, whose bank update is still on its way.
  logic [1:0]  queue_bank;
  logic [11:0] queue_row;

  assign queue_bank    = command_data[37:36];
  assign queue_row     = command_data[54:43];
  assign load_head     = command_valid && !head_valid && !flush_reads && !issued;
  assign command_ready = load_head;

  always_ff @(posedge sdram_clk) begin
    if (sdram_rst) begin
      head_valid <= 1'b0;
      head_open  <= 1'b0;
    end else if (load_head) begin
      head_valid  <= 1'b1;
      head_write  <= command_data[55];
      head_bank   <= queue_bank;
      head_row    <= queue_row;
      head_column <= {command_data[42:38], command_data[35:32]};
      head_data   <= command_data[31:0];
      if (activate_access && access_bank == queue_bank)
        head_open <= access_row == queue_row;
      else if (precharge_all)
        head_open <= 1'b0;
      else
        head_open <= row_open[queue_bank] && open_row[queue_bank] == queue_row;
    end else begin
      if (take_head || flush_reads)
        head_valid <= 1'b0;
      if (activate_head)
        head_open <= 1'b1;
      else if (activate_access && access_bank == head_bank)
        head_open <= access_row == head_row;
      else if (precharge_all || precharge_head)
        head_open <= 1'b0;
    end
  end

  // access stage
  // A command caught here while either crossing FIFO is held in reset still
  // completes on the SDRAM, so no burst or write recovery is cut short, but
  // its data and its write count are dropped. The head is simply dropped.

  always_ff @(posedge sdram_clk) begin
    if (sdram_rst) begin
      access_valid   <= 1'b0;
      access_write   <= 1'b0;
      access_second  <= 1'b0;
      access_discard <= 1'b0;
      access_bank    <= '0;
      access_row     <= '0;
      access_column  <= '0;
      access_data    <= '0;
    end else begin
      if (issue_access) begin
        if (access_last)
          access_valid <= 1'b0;
        else
          access_second <= 1'b1;
      end
      if (flush_reads)
        access_discard <= 1'b1;

      if (take_head) begin
        access_valid   <= 1'b1;
        access_write   <= head_write;
        access_second  <= 1'b0;
        access_discard <= flush_reads;
        access_bank    <= head_bank;
        access_row     <= head_row;
        access_column  <= head_column;
        access_data    <= head_data;
      end
    end
  end

  // refresh
  always_ff @(posedge sdram_clk) begin
    if (sdram_rst) begin
      refresh_timer  <= '0;
      refresh_active <= 1'b0;
      refresh_forced <= 1'b0;
      refresh_done   <= 1'b0;
    end else if (!init_done) begin
      refresh_timer <= '0;
    end else begin
      refresh_done <= refresh_now;
      if (refresh_done) begin
        refresh_timer  <= '0;
        refresh_active <= 1'b0;
        refresh_forced <= 1'b0;
      end else begin
        refresh_timer <= refresh_timer + 1'b1;
        if (!refresh_active) begin
          if (refresh_timer >= 10'(REFRESH_DEADLINE)) begin
            refresh_active <= 1'b1;
            refresh_forced <= 1'b1;
          end else if (refresh_timer >= 10'(REFRESH_REQUEST) && !command_valid && !head_valid && !access_valid)
            refresh_active <= 1'b1;
        end
      end
    end
  end

  // response space, reserved per line at its first read
  // The check asks for two lines of room, because the FIFO level lags its
  // pointers by a cycle and this flag lags by one more.
  always_ff @(posedge sdram_clk) begin
    if (sdram_rst) begin
      response_room <= 1'b0;
    end else begin
      response_room <= !response_busy && 11'(response_used) + 11'(response_reserved) <= 11'd496;
    end
  end

  // read launch to capture
  typedef struct packed {
    logic                valid;
    logic                second;
    logic                discard;
    logic [TAG_BITS-1:0] tag;
  } launch_t;

  // word 0 of a burst reaches captured_word READ_LATENCY cycles after its
  // read is issued: two output registers, the CAS latency, and the
  // falling-edge sample, which the I/O cell hands over at the next rising edge
  localparam int LAUNCH_STAGES = READ_LATENCY - 1;

  launch_t        launch [LAUNCH_STAGES];
  logic                burst_second, burst_discard;
  logic [TAG_BITS-1:0] burst_tag;
  logic [2:0]     burst_word;
  logic           burst_active;
  logic [31:0]    captured_word, low_word;

  always_ff @(posedge sdram_clk) begin
    if (sdram_rst) begin
      for (int i = 0; i < LAUNCH_STAGES; i++)
        launch[i] <= '0;
    end else begin
      launch[0] <= '0;
      if (issue_access && !access_write)
        launch[0] <= '{valid: 1'b1, second: access_second,
                       discard: access_discard || flush_reads,
                       tag: access_data[TAG_BITS-1:0]};
      for (int i = 1; i < LAUNCH_STAGES; i++)
        launch[i] <= launch[i-1];
      if (flush_reads)
        for (int i = 1; i < LAUNCH_STAGES; i++)
          launch[i].discard <= 1'b1;
    end
  end

  always_ff @(posedge sdram_clk) begin
    if (sdram_rst) begin
      burst_active   <= 1'b0;
      burst_word     <= '0;
      burst_second   <= 1'b0;
      burst_discard  <= 1'b0;
      burst_tag      <= '0;
      response_valid <= 1'b0;
      response_data  <= '0;
      low_word       <= '0;
      response_reserved <= '0;
    end else begin
      response_valid <= 1'b0;

      if (launch[LAUNCH_STAGES-1].valid) begin
        burst_second  <= launch[LAUNCH_STAGES-1].second;
        burst_discard <= launch[LAUNCH_STAGES-1].discard;
        burst_tag     <= launch[LAUNCH_STAGES-1].tag;
        burst_active <= 1'b1;
        burst_word   <= 3'd0;
      end else if (burst_active) begin
        burst_word <= burst_word + 1'b1;
        if (burst_word == 3'd7)
          burst_active <= 1'b0;
      end
      if (flush_reads)
        burst_discard <= 1'b1;

      if (burst_active) begin
        if (!burst_word[0])
          low_word <= captured_word;
        else begin
          response_valid <= !burst_discard && !flush_reads;
          response_data  <= {burst_tag, burst_second, burst_word[2:1], captured_word, low_word};
        end
      end

      case ({launch[0].valid && !launch[0].second, burst_active && burst_word[0]})
        2'b10:   response_reserved <= response_reserved + 10'd8;
        2'b11:   response_reserved <= response_reserved + 10'd7;
        2'b01:   response_reserved <= response_reserved - 10'd1;
        default: ;
      endcase
    end
  end

  // write completions back to the core side
  logic [WRITE_COUNT_BITS-1:0] writes_done, writes_done_gray;
  logic [WRITE_COUNT_BITS-1:0] writes_sent, writes_done_meta, writes_done_core;
  logic                        write_issued;

  always_ff @(posedge sdram_clk) begin
    write_issued <= issue_access && access_write && !access_discard && !flush_reads;
    if (sdram_rst || command_busy) begin
      writes_done      <= '0;
      writes_done_gray <= '0;
    end else if (write_issued) begin
      writes_done      <= writes_done + 1'b1;
      writes_done_gray <= to_gray(writes_done + 1'b1);
    end
  end

  always_ff @(posedge core_clk) begin
    writes_done_meta <= writes_done_gray;
    writes_done_core <= writes_done_meta;
    if (core_rst || command_busy_core)
      writes_sent <= '0;
    else if (take_write)
      writes_sent <= writes_sent + 1'b1;
  end

  assign lib_wr_empty = !command_busy_core && to_gray(writes_sent) == writes_done_core;

  // status to the core side
  logic refresh_toggle, forced_toggle;
  logic       refresh_meta, forced_meta;
  logic [1:0] refresh_seen, forced_seen;

  always_ff @(posedge sdram_clk) begin
    if (sdram_rst) begin
      refresh_toggle <= 1'b0;
      forced_toggle  <= 1'b0;
    end else if (refresh_now) begin
      refresh_toggle <= !refresh_toggle;
      if (refresh_forced)
        forced_toggle <= !forced_toggle;
    end
  end

  always_ff @(posedge core_clk) begin
    init_done_meta <= init_done;
    init_done_core <= init_done_meta;
    refresh_meta   <= refresh_toggle;
    forced_meta    <= forced_toggle;
    refresh_seen   <= {refresh_seen[0], refresh_meta};
    forced_seen    <= {forced_seen[0], forced_meta};
    if (core_rst) begin
      init_done_core       <= 1'b0;
      refresh_count        <= '0;
      refresh_forced_count <= '0;
    end else begin
      if (refresh_seen[1] != refresh_seen[0])
        refresh_count <= refresh_count + 1'b1;
      if (forced_seen[1] != forced_seen[0])
        refresh_forced_count <= refresh_forced_count + 1'b1;
    end
  end

  // output registers ahead of the pads
  always_ff @(posedge sdram_clk) begin
    if (sdram_rst) begin
      out_cke          <= 1'b0;
      out_command      <= CMD_INHIBIT;
      out_mask         <= 4'hf;
      out_write_enable <= 1'b0;
    end else begin
      out_cke          <= 1'b1;
      out_command      <= next_command;
      out_mask         <= {4{!init_done}};
      out_write_enable <= issue_access && access_write;
    end
    out_bank    <= next_bank;
    out_address <= next_address;
    out_data    <= access_data;
  end

  rip_sdram_phy phy (
    .clk(sdram_clk), .clk_shift(sdram_clk_shift),
    .cke(out_cke), .command(out_command), .bank(out_bank), .address(out_address),
    .mask(out_mask), .write_data(out_data), .write_enable(out_write_enable),
    .read_data(captured_word),
    .sdram_clk(sdram_clk_pin), .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n,
    .sdram_we_n, .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

endmodule
