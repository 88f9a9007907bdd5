module rip_sdram_ctrl #(
  parameter int TAG_BITS         = 4,
  parameter int INIT_WAIT        = 25000,
  parameter int REFRESH_REQUEST  = 780,
  parameter int REFRESH_DEADLINE = 860,
  parameter int READ_LATENCY     = 7
) (
  input  logic                core_clk,
  input  logic                core_rst,
  input  logic                command_rst,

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
  input  logic                counters_clear,
  output logic [31:0]         refresh_count,
  output logic [31:0]         refresh_forced_count,

  input  logic                sdram_clk,
  input  logic                sdram_clk_shift,
  input  logic [3:0]          sdram_rst,
  input  logic                sdram_fifo_rst,
  input  logic                sdram_in_reset,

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

  // assumed -6 figures in 8 ns cycles (tRCD, tRP 18 ns, tRAS 42 ns, tRC and
  // tRFC 60 ns, tRRD 12 ns, tWR 1 clk + 6 ns, tMRD 2 clk), tRFC with a cycle
  // to spare
  localparam int T_RCD = 3;
  localparam int T_RP  = 3;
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

  logic                     ports_ready;

  // mem_ready is registered, so the FIFO reset handshake never reaches the
  // command port in the cycle it changes. A request taken in the cycle after
  // the FIFOs start their reset is lost with them, like one taken just
  // before: the cache issues the line again once mem_ready returns, and a
  // library is loaded again after any SDRAM reset.
  assign ports_ready = init_done_core && !command_busy_core && !response_busy_core;

  always_ff @(posedge core_clk)
    mem_ready <= !core_rst && ports_ready;

  // no transfer while the acknowledge of the SDRAM domain reset is high
  assign take_line  = line_req_valid && mem_ready && !sdram_in_reset && command_ready_core;
  assign take_write = lib_wr_valid && !line_req_valid && mem_ready && !sdram_in_reset && command_ready_core;

  assign line_req_ready = mem_ready && !sdram_in_reset && command_ready_core;
  assign lib_wr_ready   = mem_ready && !sdram_in_reset && command_ready_core && !line_req_valid;

  assign command_valid_core = take_line || take_write;
  assign command_data_core  = line_req_valid
      ? {1'b0, line_req_line, 4'b0000, (32-TAG_BITS)'(0), line_req_tag}
      : {1'b1, lib_wr_addr, lib_wr_data};

  // Responses are gated by both copies of the ready state, because init_done
  // falls a cycle before the reset handshake reaches the read side and
  // nothing may arrive after it.
  assign line_rsp_valid = response_valid_core && ports_ready && mem_ready;
  assign {line_rsp_tag, line_rsp_index, line_rsp_data} = response_data_core;

  // sdram side command port
  logic                     command_valid, command_ready, command_busy;
  logic [COMMAND_BITS-1:0]  command_data;
  logic                     response_valid, response_busy;
  logic [RESPONSE_BITS-1:0] response_data;
  logic [9:0]               response_used;

  // verilator lint_off PINCONNECTEMPTY
  // the write side takes a reset copy of its own, placed beside it
  rip_async_fifo #(.WIDTH(COMMAND_BITS), .DEPTH_LOG2(4)) command_fifo (
    .wr_clk(core_clk), .wr_rst(command_rst),
    .wr_valid(command_valid_core), .wr_ready(command_ready_core), .wr_data(command_data_core),
    .wr_level(), .wr_busy(command_busy_core),
    .rd_clk(sdram_clk), .rd_rst(sdram_fifo_rst),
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
    .wr_clk(sdram_clk), .wr_rst(sdram_fifo_rst),
    .wr_valid(response_valid), .wr_ready(response_ready), .wr_data(response_data),
    .wr_level(response_used), .wr_busy(response_busy),
    .rd_clk(core_clk), .rd_rst(core_rst),
    .rd_valid(response_valid_core), .rd_ready(line_rsp_ready && ports_ready && mem_ready), .rd_data(response_data_core),
    .rd_busy(response_busy_core)
  );

  // Every command is chosen in two cycles. The first registers one candidate
  // flag per command from the bank state and timers, and the second issues
  // the granted candidate, so no row compare or timer sits in the issue path.
  // A grant updates the bank state in its own cycle and blocks the next
  // cycle, whose candidates were formed before the grant. Commands therefore
  // go out at most every other cycle, which covers tRRD and tWR. tRCD, tRP,
  // tRAS, tRC and tRFC have bank timers.
  if (T_RRD > 2 || T_WR > 2) begin : g_spacing
    $error("a timing figure is not covered by the command spacing");
  end

  // A precharge restarts its bank's activate timer with tRP, which is safe
  // only while that outlasts what is left of tRC after tRAS.
  if (T_RC > T_RAS + T_RP) begin : g_precharge_load
    $error("tRC is not covered by tRAS and tRP");
  end

  // initialization state
  typedef enum logic [2:0] {
    INIT_WAIT_POWER,
    INIT_PRECHARGE,
    INIT_REFRESH,
    INIT_MODE,
    INIT_SETTLE
  } init_state_t;

  init_state_t init_state;
  logic [15:0] init_count;
  logic [3:0]  init_refreshes;
  logic        init_done, init_step;

  // Cleared by configuration alone and kept through domain resets, because
  // only the first initialization needs the power-up wait.
  // verilator lint_off PROCASSINIT
  logic        initialized = 1'b0;
  // verilator lint_on PROCASSINIT

  // bank state and timers
  logic [3:0]  row_open;
  logic [11:0] open_row [4];
  logic [3:0]  activate_wait [4];
  logic [3:0]  precharge_wait [4];
  logic [3:0]  column_wait [4];
  logic [3:0]  read_wait, write_wait;
  logic [3:0]  activate_soon, precharge_soon, column_soon;
  logic        read_soon, write_soon;

  // queue output, head and access stage
  logic [1:0]  queue_bank;
  logic [11:0] queue_row;
  logic [3:0]  queue_equal;
  logic        queue_ready, load_head;

  logic        head_valid, head_write, head_open;
  logic [1:0]  head_bank;
  logic [11:0] head_row;
  logic [8:0]  head_column;
  logic [31:0] head_data;
  logic        take_head;

  logic        access_valid, access_write, access_second, access_discard, access_open;
  logic [1:0]  access_bank;
  logic [11:0] access_row;
  logic [8:0]  access_column;
  logic [31:0] access_data;

  logic [9:0]  refresh_timer;
  logic        refresh_active, refresh_forced, refresh_done;
  logic        response_room;
  logic [9:0]  response_reserved;
  logic        flush_reads;

  logic        out_cke, out_write_enable;
  logic [3:0]  out_command, out_mask;
  logic [1:0]  out_bank;
  logic [11:0] out_address;
  logic [31:0] out_data;

  assign flush_reads = command_busy || response_busy;

  // candidates
  // Each flag says that its command may go out in the next cycle. The bank
  // vectors repeat the activate and head precharge flags one-hot by bank.
  logic       cand_read, cand_write, cand_access, cand_last, cand_activate_access, cand_activate_head;
  logic       cand_precharge_head, cand_precharge_all, cand_refresh;
  logic [3:0] cand_activate_to, cand_precharge_to;
  logic [3:0] head_select, access_select, head_activate_ok, head_precharge_ok;
  logic       head_free, column_ok, read_ok, write_ok, activate_access_ok;

  assign head_select       = 4'b0001 << head_bank;
  assign access_select     = 4'b0001 << access_bank;
  assign head_activate_ok  = activate_soon & ~row_open & head_select;
  assign head_precharge_ok = precharge_soon & row_open & head_select;
  assign head_free = init_done && !refresh_active && !flush_reads && head_valid && !head_open
                  && (!access_valid || (access_open && access_bank != head_bank));

  assign column_ok = |(column_soon & access_select);
  assign read_ok  = init_done && access_valid && !access_write && access_open && read_soon && column_ok
                 && (access_second || (response_room && !refresh_active));
  assign write_ok = init_done && access_valid && access_write && access_open && write_soon && column_ok
                 && !refresh_active;
  assign activate_access_ok = init_done && access_valid && !access_open && !refresh_active
                           && |(activate_soon & access_select);

  always_ff @(posedge sdram_clk) begin
    if (sdram_rst[0]) begin
      cand_read            <= 1'b0;
      cand_write           <= 1'b0;
      cand_access          <= 1'b0;
      cand_last            <= 1'b0;
      cand_activate_access <= 1'b0;
      cand_activate_head   <= 1'b0;
      cand_precharge_head  <= 1'b0;
      cand_precharge_all   <= 1'b0;
      cand_refresh         <= 1'b0;
      cand_activate_to     <= '0;
      cand_precharge_to    <= '0;
    end else begin
      cand_read            <= read_ok;
      cand_write           <= write_ok;
      cand_access          <= read_ok || write_ok;
      cand_last            <= write_ok || (read_ok && access_second);
      cand_activate_access <= activate_access_ok;
      cand_activate_head   <= head_free && |head_activate_ok;
      cand_precharge_head  <= head_free && |head_precharge_ok;
      cand_precharge_all   <= init_done && refresh_active && |row_open && &precharge_soon
                           && !(access_valid && access_second);
      cand_refresh         <= init_done && refresh_active && !(|row_open) && &activate_soon;
      cand_activate_to     <= ({4{activate_access_ok}} & access_select) | ({4{head_free}} & head_activate_ok);
      cand_precharge_to    <= {4{head_free}} & head_precharge_ok;
    end
  end

  // grants
  // An access waiting on its own timer leaves the slot to the head, which
  // is how the next line's bank is opened during the current burst.
  logic       issued;
  logic       grant_read, grant_write, grant_activate_access, grant_activate_head, grant_precharge_head, grant_precharge_all;
  logic       grant_refresh, grant_activate, grant_access_last, grant_any;
  logic [3:0] activate_to, precharge_to, read_to;

  assign grant_read           = cand_read && !issued;
  assign grant_write          = cand_write && !issued;
  assign grant_activate_access = cand_activate_access && !issued;
  assign grant_activate_head  = cand_activate_head && !issued && !cand_access;
  assign grant_precharge_head = cand_precharge_head && !issued && !cand_access;
  assign grant_precharge_all  = cand_precharge_all && !issued;
  assign grant_refresh        = cand_refresh && !issued;
  assign grant_activate       = !issued && (cand_activate_access || (cand_activate_head && !cand_access));
  assign grant_access_last    = cand_last && !issued;
  assign grant_any            = !issued && (cand_access || cand_activate_access || cand_activate_head
                                         || cand_precharge_head || cand_precharge_all || cand_refresh);

  assign activate_to  = cand_activate_to & {4{!issued && !cand_access}};
  assign precharge_to = ({4{cand_precharge_all}} | (cand_precharge_to & {4{!cand_access}})) & {4{!issued}};
  assign read_to      = access_select & {4{grant_read}};

  always_ff @(posedge sdram_clk) begin
    if (sdram_rst[0]) begin
      issued <= 1'b0;
    end else begin
      issued <= grant_any;
    end
  end

  // command select
  logic [3:0]  init_command, next_command;
  logic [11:0] init_address, next_address;
  logic [1:0]  next_bank;

  always_comb begin
    init_command = CMD_INHIBIT;
    init_address = 12'd0;
    if (init_step)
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
      // chip select, RAS, CAS and WE of the granted command (read 0101,
      // write 0100, activate 0011, precharge 0010, refresh 0001, NOP 0111)
      next_command = {1'b0,
                      issued || cand_access || !(cand_activate_access || cand_activate_head
                          || cand_precharge_head || cand_precharge_all || cand_refresh),
                      issued || !(cand_access || cand_refresh),
                      issued || !(cand_write || cand_precharge_all || (cand_precharge_head && !cand_access))};
      // bank and address only matter when a command goes out
      next_bank = (cand_access || cand_activate_access) ? access_bank : head_bank;
      if (cand_access)
        next_address = {3'b000, access_column | (access_second ? 9'd8 : 9'd0)};
      else if (cand_activate_access)
        next_address = access_row;
      else if (cand_activate_head)
        next_address = head_row;
      else
        next_address = {1'b0, cand_precharge_all, 10'd0};
    end
  end

  // initialization
  // After a domain reset the part is still powered, with banks possibly open
  // and refresh stopped. The wait is then only tRFC, which covers tRAS and tWR
  // of any command cut off by the reset, and the precharge and refreshes of
  // the sequence follow at once to stay within tRAS max and the refresh
  // interval. The count is loaded with the wait less two and the step is
  // taken when it goes negative, so the step decodes from its sign bit.
  assign init_step = init_count[15];

  // init_done has no configuration value, so it is ignored during reset
  always_ff @(posedge sdram_clk)
    if (init_done && !sdram_rst[0])
      initialized <= 1'b1;

  always_ff @(posedge sdram_clk) begin
    if (sdram_rst[0]) begin
      init_state     <= INIT_WAIT_POWER;
      init_count     <= initialized ? 16'(T_RFC - 2) : 16'(INIT_WAIT - 2);
      init_refreshes <= '0;
      init_done      <= 1'b0;
    end else if (!init_done) begin
      if (!init_step)
        init_count <= init_count - 1'b1;
      else case (init_state)
        INIT_WAIT_POWER: init_state <= INIT_PRECHARGE;
        INIT_PRECHARGE: begin
          init_state <= INIT_REFRESH;
          init_count <= 16'(T_RP - 2);
        end
        INIT_REFRESH: begin
          init_count     <= 16'(T_RFC - 2);
          init_refreshes <= init_refreshes + 1'b1;
          if (init_refreshes == 4'(INIT_REFRESHES - 1))
            init_state <= INIT_MODE;
        end
        INIT_MODE: begin
          init_state <= INIT_SETTLE;
          init_count <= 16'(T_MRD - 2);
        end
        default: init_done <= 1'b1;
      endcase
    end
  end

  // bank state and timers
  // A timer loaded with N - 1 in the cycle of its command reaches 0 in the
  // cycle the next command may go out. Its soon flag is registered one cycle
  // earlier, when the timer is at 1, because the candidate built from it is
  // used a cycle later.
  function automatic logic [3:0] count_down(input logic [3:0] current);
    return current == 0 ? 4'd0 : current - 1'b1;
  endfunction

  localparam logic [3:0] LOAD_RC    = 4'(T_RC - 1);
  localparam logic [3:0] LOAD_RP    = 4'(T_RP - 1);
  localparam logic [3:0] LOAD_RCD   = 4'(T_RCD - 1);
  localparam logic [3:0] LOAD_RFC   = 4'(T_RFC - 1);
  localparam logic [3:0] LOAD_RAS   = 4'(T_RAS - 1);
  localparam logic [3:0] LOAD_BURST = 4'(BURST - 1);
  // A write waits two cycles more than the read burst lasts. The DQ
  // drivers turn on a cycle before the write command, and the SDRAM may
  // drive the last read word until tHZ after the edge that follows the one
  // that samples it.
  localparam logic [3:0] LOAD_TURN  = 4'(CAS + BURST + 2);

  always_ff @(posedge sdram_clk) begin
    if (sdram_rst[1]) begin
      row_open       <= '0;
      read_wait      <= '0;
      write_wait     <= '0;
      read_soon      <= 1'b1;
      write_soon     <= 1'b1;
      activate_soon  <= '1;
      precharge_soon <= '1;
      column_soon    <= '1;
      for (int b = 0; b < 4; b++) begin
        activate_wait[b]  <= '0;
        precharge_wait[b] <= '0;
        column_wait[b]    <= '0;
        open_row[b]       <= '0;
      end
    end else begin
      if (grant_read) begin
        read_wait  <= LOAD_BURST;
        write_wait <= LOAD_TURN;
        read_soon  <= LOAD_BURST <= 1;
        write_soon <= LOAD_TURN <= 1;
      end else begin
        read_wait  <= count_down(read_wait);
        write_wait <= count_down(write_wait);
        read_soon  <= read_wait <= 2;
        write_soon <= write_wait <= 2;
      end

      for (int b = 0; b < 4; b++) begin
        if (grant_refresh) begin
          activate_wait[b] <= LOAD_RFC;
          activate_soon[b] <= LOAD_RFC <= 1;
        end else if (activate_to[b]) begin
          activate_wait[b] <= LOAD_RC;
          activate_soon[b] <= LOAD_RC <= 1;
        end else if (precharge_to[b]) begin
          activate_wait[b] <= LOAD_RP;
          activate_soon[b] <= LOAD_RP <= 1;
        end else begin
          activate_wait[b] <= count_down(activate_wait[b]);
          activate_soon[b] <= activate_wait[b] <= 2;
        end

        if (activate_to[b]) begin
          column_wait[b] <= LOAD_RCD;
          column_soon[b] <= LOAD_RCD <= 1;
        end else begin
          column_wait[b] <= count_down(column_wait[b]);
          column_soon[b] <= column_wait[b] <= 2;
        end

        if (activate_to[b]) begin
          precharge_wait[b] <= LOAD_RAS;
          precharge_soon[b] <= LOAD_RAS <= 1;
        end else if (read_to[b]) begin
          precharge_wait[b] <= LOAD_BURST;
          precharge_soon[b] <= LOAD_BURST <= 1;
        end else begin
          precharge_wait[b] <= count_down(precharge_wait[b]);
          precharge_soon[b] <= precharge_wait[b] <= 2;
        end

        if (activate_to[b]) begin
          row_open[b] <= 1'b1;
          open_row[b] <= next_address;
        end else if (precharge_to[b]) begin
          row_open[b] <= 1'b0;
        end
      end
    end
  end

  // head of the command queue
  // The row compare against every bank is registered from the queue output,
  // and the head is loaded only when that compare is a cycle old and no
  // activate went out since, so head_open needs no compare of its own.
  // An activate for the access stage never opens the head's row, because
  // that bank is closed by then, so it leaves head_open alone.
  assign queue_bank    = command_data[37:36];
  assign queue_row     = command_data[54:43];
  assign load_head     = queue_ready && !head_valid && !flush_reads;
  assign command_ready = load_head;

  always_ff @(posedge sdram_clk) begin
    queue_ready <= command_valid && !command_ready && !grant_activate;
    for (int b = 0; b < 4; b++)
      queue_equal[b] <= open_row[b] == queue_row;
  end

  always_ff @(posedge sdram_clk) begin
    if (sdram_rst[2]) begin
      head_valid <= 1'b0;
      head_open  <= 1'b0;
    end else if (load_head) begin
      head_valid  <= 1'b1;
      head_write  <= command_data[55];
      head_bank   <= queue_bank;
      head_row    <= queue_row;
      head_column <= {command_data[42:38], command_data[35:32]};
      head_data   <= command_data[31:0];
      head_open   <= |(row_open & queue_equal & (4'b0001 << queue_bank)) && !grant_precharge_all;
    end else begin
      if (take_head || flush_reads)
        head_valid <= 1'b0;
      if (grant_activate_head)
        head_open <= 1'b1;
      else if (grant_precharge_all || grant_precharge_head)
        head_open <= 1'b0;
    end
  end

  // access stage
  // The head moves on in the cycle the last command of the access goes out,
  // so accesses to an open row can follow every other cycle.
  // A command caught here while either crossing FIFO is held in reset still
  // completes on the SDRAM, so no burst or write recovery is cut short, but
  // its data and its write count are dropped. The head is simply dropped.
  assign take_head = init_done && !refresh_active && head_valid && head_open
                  && (!access_valid || grant_access_last);

  always_ff @(posedge sdram_clk) begin
    if (sdram_rst[2]) begin
      access_valid   <= 1'b0;
      access_write   <= 1'b0;
      access_second  <= 1'b0;
      access_discard <= 1'b0;
      access_open    <= 1'b0;
      access_bank    <= '0;
      access_row     <= '0;
      access_column  <= '0;
      access_data    <= '0;
    end else begin
      if (grant_access_last)
        access_valid <= 1'b0;
      else if (grant_read)
        access_second <= 1'b1;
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

      if (grant_precharge_all)
        access_open <= 1'b0;
      else if (take_head || grant_activate_access)
        access_open <= 1'b1;
    end
  end

  // refresh
  always_ff @(posedge sdram_clk) begin
    if (sdram_rst[2]) begin
      refresh_timer  <= '0;
      refresh_active <= 1'b0;
      refresh_forced <= 1'b0;
      refresh_done   <= 1'b0;
    end else if (!init_done) begin
      refresh_timer <= '0;
    end else begin
      refresh_done <= grant_refresh;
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
    if (sdram_rst[2]) begin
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
  // read is issued: two output registers, the CAS latency, the rising edge
  // after the word arrives, and the I/O cell hand-over at the next edge
  localparam int LAUNCH_STAGES = READ_LATENCY - 1;

  launch_t        launch [LAUNCH_STAGES];
  logic                burst_second, burst_discard;
  logic [TAG_BITS-1:0] burst_tag;
  logic [2:0]     burst_word;
  logic           burst_active;
  logic [31:0]    captured_word, low_word;

  always_ff @(posedge sdram_clk) begin
    if (sdram_rst[3]) begin
      for (int i = 0; i < LAUNCH_STAGES; i++)
        launch[i] <= '0;
    end else begin
      launch[0] <= '0;
      if (grant_read)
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
    if (sdram_rst[3]) begin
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
    write_issued <= grant_write && !access_discard && !flush_reads;
    if (sdram_rst[3] || command_busy) begin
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
  // The refresh toggles start from configuration and keep their level
  // through a domain reset, because the core side counts every change as a
  // refresh.
  // verilator lint_off PROCASSINIT
  logic       refresh_toggle = 1'b0;
  logic       forced_toggle  = 1'b0;
  // verilator lint_on PROCASSINIT
  logic       refresh_meta, forced_meta;
  logic [1:0] refresh_seen, forced_seen;
  logic       clear_counts;

  always_ff @(posedge sdram_clk)
    if (grant_refresh && !sdram_rst[3]) begin
      refresh_toggle <= !refresh_toggle;
      if (refresh_forced)
        forced_toggle <= !forced_toggle;
    end

  always_ff @(posedge core_clk) begin
    init_done_meta <= init_done;
    init_done_core <= init_done_meta;
    refresh_meta   <= refresh_toggle;
    forced_meta    <= forced_toggle;
    refresh_seen   <= {refresh_seen[0], refresh_meta};
    forced_seen    <= {forced_seen[0], forced_meta};
    clear_counts   <= counters_clear;
    if (core_rst)
      init_done_core <= 1'b0;
    if (core_rst || clear_counts) begin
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
  // CKE and the command start at their reset values because the pads load
  // them on the first SDRAM clock edge, which can come before the reset.
  initial begin
    out_cke     = 1'b0;
    out_command = CMD_INHIBIT;
  end

  always_ff @(posedge sdram_clk) begin
    if (sdram_rst[3]) begin
      out_cke          <= 1'b0;
      out_command      <= CMD_INHIBIT;
      out_mask         <= 4'hf;
      out_write_enable <= 1'b0;
    end else begin
      out_cke          <= 1'b1;
      out_command      <= next_command;
      out_mask         <= {4{!init_done}};
      out_write_enable <= grant_write;
    end
    out_bank    <= next_bank;
    out_address <= next_address;
    out_data    <= access_data;
  end

  // the DQ drivers are enabled from the grant, a cycle ahead of the write
  rip_sdram_phy phy (
    .clk(sdram_clk), .clk_shift(sdram_clk_shift),
    .cke(out_cke), .command(out_command), .bank(out_bank), .address(out_address),
    .mask(out_mask), .write_data(out_data), .write_enable(grant_write || out_write_enable),
    .read_data(captured_word),
    .sdram_clk(sdram_clk_pin), .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n,
    .sdram_we_n, .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

endmodule
