`timescale 1ns / 1ps

// 8M x 32 SDR SDRAM, 4 banks of 4096 rows and 512 columns. The timing figures are assumed,
// typical of a 166 MHz (-6) part at CAS latency 3. tWR is the figure for a precharge command.
module sdram_model #(
  parameter real T_RCD        = 18.0,
  parameter real T_RP         = 18.0,
  parameter real T_RAS        = 42.0,
  parameter real T_RAS_MAX    = 100000.0,
  parameter real T_RC         = 60.0,
  parameter real T_RFC        = 60.0,
  parameter real T_RRD        = 12.0,
  parameter real T_WR         = 12.0,
  parameter int  T_MRD_CLOCKS = 2,
  // SDRAM interface budget of the clock and reset plan, in ns. The part figures (tAC, tOH,
  // tIS, tDS, tIH, tDH), the load, the traces and the clock uncertainty are assumed; the FPGA
  // figures are the speed grade 7 values of the Trellis timing database.
  parameter real T_AC              = 5.4,
  parameter real T_OH              = 2.5,
  parameter real T_IS              = 1.5,
  parameter real T_IH              = 0.8,
  parameter real ODDR_OUTPUT_MIN   = 0.861,
  parameter real ODDR_OUTPUT_MAX   = 0.865,
  parameter real OUTPUT_BUFFER_MIN = 1.903,
  parameter real OUTPUT_BUFFER_MAX = 2.433,
  parameter real LOAD_MAX          = 0.5,
  parameter real INPUT_BUFFER_MIN  = 0.956,
  parameter real INPUT_BUFFER_MAX  = 1.055,
  parameter real IDDR_SETUP        = 0.353,
  parameter real IDDR_HOLD         = 0.215,
  parameter real TRACE_MIN         = 0.2,
  parameter real TRACE_MAX         = 0.6,
  parameter real UNCERTAINTY       = 0.3,
  parameter real T_POWER_UP   = 100000.0,
  parameter int  INIT_REFRESHES = 2,
  parameter int  CAS_LATENCY  = 3,
  parameter int  BURST_LENGTH = 8,
  // 8,192 refreshes per 64 ms, with up to eight refreshes postponed
  parameter real T_REFI       = 7812.5,
  parameter int  POSTPONED_MAX = 8,
  // longest interval the interface manual allows between two refresh commands
  parameter real T_REFRESH_SPEC = 7200.0
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [11:0] a,
  input  logic [3:0]  dqm,
  inout  wire  [31:0] dq,

  output int          errors,
  output int          refreshes,
  output int          reads,
  output int          writes,
  output int          unwritten_reads,
  output int          max_refresh_gap_ns,
  output int          refresh_collisions
);

  typedef enum logic [3:0] {
    C_MODE      = 4'b0000,
    C_REFRESH   = 4'b0001,
    C_PRECHARGE = 4'b0010,
    C_ACTIVE    = 4'b0011,
    C_WRITE     = 4'b0100,
    C_READ      = 4'b0101,
    C_TERMINATE = 4'b0110,
    C_NOP       = 4'b0111
  } command_t;

  // Both ends of an output path leave through the same ODDRX1F, buffer type and kind of trace,
  // so only the spread of those delays, the part's setup or hold time and the clock
  // uncertainty remain between a pin change and the clock edge that samples it.
  localparam real OUT_DELAY_MIN = ODDR_OUTPUT_MIN + OUTPUT_BUFFER_MIN + TRACE_MIN;
  localparam real OUT_DELAY_MAX = ODDR_OUTPUT_MAX + OUTPUT_BUFFER_MAX + LOAD_MAX + TRACE_MAX;
  localparam real IN_DELAY_MIN  = TRACE_MIN + INPUT_BUFFER_MIN;
  localparam real IN_DELAY_MAX  = TRACE_MAX + INPUT_BUFFER_MAX;
  localparam real SETUP_WINDOW  = OUT_DELAY_MAX - OUT_DELAY_MIN + T_IS + UNCERTAINTY;
  localparam real HOLD_WINDOW   = OUT_DELAY_MAX - OUT_DELAY_MIN + T_IH + UNCERTAINTY;
  localparam real CAPTURE_SETUP = IDDR_SETUP + UNCERTAINTY;
  localparam real CAPTURE_HOLD  = IDDR_HOLD + UNCERTAINTY;

  // board faults, chosen by the testbench through the variables below
  localparam int FAULT_NONE          = 0;
  localparam int FAULT_DATA_STUCK_0  = 1;   // DQ[fault_first]
  localparam int FAULT_DATA_STUCK_1  = 2;
  localparam int FAULT_DATA_AND      = 3;   // DQ[fault_first] and DQ[fault_second] shorted
  localparam int FAULT_DATA_OR       = 4;
  localparam int FAULT_ROW_STUCK_0   = 5;   // row line fault_first
  localparam int FAULT_ROW_STUCK_1   = 6;
  localparam int FAULT_ROW_AND       = 7;
  localparam int FAULT_COLUMN_STUCK_0 = 8;  // column line fault_first
  localparam int FAULT_COLUMN_STUCK_1 = 9;
  localparam int FAULT_COLUMN_AND    = 10;
  localparam int FAULT_BANK_STUCK_0  = 11;  // bank line fault_first
  localparam int FAULT_BANK_STUCK_1  = 12;
  localparam int FAULT_BANK_AND      = 13;
  localparam int FAULT_BAD_WORD      = 14;  // word fault_word stores its data XOR fault_mask

  int          fault_kind   = FAULT_NONE;
  int          fault_first  = 0;
  int          fault_second = 0;
  int unsigned fault_word   = 0;
  logic [31:0] fault_mask   = '0;

  // A testbench that scans the clock phase sets timing_faults_allowed. A sample taken inside
  // its setup or hold window is then counted in timing_faults rather than as a violation,
  // and the violations it leads to are counted in upset_violations until an initialization
  // is sampled cleanly, because a garbled command can leave the part in any state.
  bit          timing_faults_allowed = 1'b0;
  int          timing_faults         = 0;
  int          upset_violations      = 0;
  bit          upset                 = 1'b0;
  bit          clean_precharge_all   = 1'b0;
  int          launch_to_clock_ps    = 0;

  // A testbench that provokes violations on purpose sets violations_expected, so they are
  // counted and logged without an $error.
  bit          violations_expected   = 1'b0;
  string       last_violation        = "";

  // storage, keyed by {bank, row, column}
`ifdef SDRAM_NO_ASSOCIATIVE
  // Icarus has no associative arrays; a direct-mapped store is enough for short runs
  logic [31:0] memory_data [1 << 16];
  int          memory_key  [1 << 16];
  bit          memory_stale [1 << 16];
`else
  logic [31:0] memory [int unsigned];
  bit          stale  [int unsigned];
`endif

  // bank state
  bit      row_open   [4];
  int      open_row   [4];
  realtime activated  [4];
  realtime precharged [4];
  realtime written    [4];

  // device state
  bit      powered;
  realtime first_edge;
  bit      precharged_all;
  int      init_refreshes;
  bit      mode_set;
  int      cas_latency;
  int      burst_length;
  bit      single_writes;
  longint  cycle;
  realtime last_refresh;
  realtime last_active_any;
  longint  last_mode;
  realtime refresh_origin;
  int      refreshes_since_origin;
  bit      contents_lost;
  bit      held_in_reset;
  realtime last_command;
  longint  last_read;
  bit      cke_known;

  // read data pipeline, slot (cycle mod 16) holds the word valid at that cycle's edge
  logic [31:0] read_word  [16];
  longint      read_cycle [16];
  int          read_bank  [16];
  longint      mask_cycle [16];

  logic [31:0] dq_out;
  logic        dq_drive;
  bit          word_drive [4];
  bit          word_held  [4];
  logic [31:0] word_value [4];

  assign dq = dq_drive ? dq_out : 'z;

  initial begin
    errors = 0;
    refreshes = 0;
    reads = 0;
    writes = 0;
    unwritten_reads = 0;
    max_refresh_gap_ns = 0;
    refresh_collisions = 0;
    last_read = -1000;
    cke_known = 1'b0;
    powered = 1'b0;
    first_edge = 0.0;
    precharged_all = 1'b0;
    init_refreshes = 0;
    mode_set = 1'b0;
    cas_latency = 0;
    burst_length = 0;
    single_writes = 1'b0;
    cycle = 0;
    last_refresh = -1.0;
    last_active_any = -1.0e9;
    last_mode = -1000;
    refresh_origin = -1.0;
    refreshes_since_origin = 0;
    contents_lost = 1'b0;
    held_in_reset = 1'b0;
    last_command = 0.0;
    for (int i = 0; i < 16; i++) begin
      read_cycle[i] = -1;
      mask_cycle[i] = -1;
    end
    for (int i = 0; i < 4; i++) begin
      word_drive[i] = 1'b0;
      word_held[i]  = 1'b0;
      word_value[i] = '0;
    end
`ifdef SDRAM_NO_ASSOCIATIVE
    for (int i = 0; i < (1 << 16); i++)
      memory_key[i] = -1;
`endif
    dq_out = '0;
    dq_drive = 1'b0;
    for (int b = 0; b < 4; b++) begin
      row_open[b] = 1'b0;
      open_row[b] = 0;
      activated[b] = -1.0e9;
      precharged[b] = -1.0e9;
      written[b] = -1.0e9;
    end
  end

  function automatic void violation(input string text);
    if (upset) begin
      upset_violations++;
      if (upset_violations <= 4)
        $display("sdram_model: %s at %0t, after a garbled sample", text, $realtime);
      return;
    end
    errors++;
    last_violation = text;
    if (violations_expected)
      $display("sdram_model: %s at %0t, as expected", text, $realtime);
    else
      $error("sdram_model: %s at %0t", text, $realtime);
  endfunction

  // the data bus as both ends see it
  function automatic logic [31:0] bus_fault(input logic [31:0] value);
    logic joined;
    case (fault_kind)
      FAULT_DATA_STUCK_0: value[fault_first] = 1'b0;
      FAULT_DATA_STUCK_1: value[fault_first] = 1'b1;
      FAULT_DATA_AND, FAULT_DATA_OR: begin
        joined = fault_kind == FAULT_DATA_AND ? value[fault_first] & value[fault_second]
                                              : value[fault_first] | value[fault_second];
        value[fault_first]  = joined;
        value[fault_second] = joined;
      end
      default: ;
    endcase
    return value;
  endfunction

  function automatic int line_fault(input int value, input int stuck_0, input int stuck_1, input int joined);
    if (fault_kind == stuck_0)
      value &= ~(1 << fault_first);
    else if (fault_kind == stuck_1)
      value |= 1 << fault_first;
    else if (fault_kind == joined) begin
      if (((value >> fault_first) & 1) == 0 || ((value >> fault_second) & 1) == 0)
        value &= ~((1 << fault_first) | (1 << fault_second));
    end
    return value;
  endfunction

  // Address faults move only the stored location. Bank state and command checks follow the
  // pins, so a board fault never shows up as a protocol violation of the controller.
  function automatic int unsigned faulty_location(input int bank, input int row, input int column);
    return location(line_fault(bank, FAULT_BANK_STUCK_0, FAULT_BANK_STUCK_1, FAULT_BANK_AND),
                    line_fault(row, FAULT_ROW_STUCK_0, FAULT_ROW_STUCK_1, FAULT_ROW_AND),
                    line_fault(column, FAULT_COLUMN_STUCK_0, FAULT_COLUMN_STUCK_1, FAULT_COLUMN_AND));
  endfunction

  // The part takes only the start column of a burst from the pins and counts the low three
  // column bits itself, wrapping inside the aligned group of eight. A fault on column lines
  // 0 to 2 therefore acts on the start alone, and the whole burst follows it.
  function automatic int unsigned burst_location(input int bank, input int row, input int column, input int k);
    int start;
    start = line_fault(column, FAULT_COLUMN_STUCK_0, FAULT_COLUMN_STUCK_1, FAULT_COLUMN_AND);
    return location(line_fault(bank, FAULT_BANK_STUCK_0, FAULT_BANK_STUCK_1, FAULT_BANK_AND),
                    line_fault(row, FAULT_ROW_STUCK_0, FAULT_ROW_STUCK_1, FAULT_ROW_AND),
                    (start & ~(burst_length - 1)) | ((start + k) & (burst_length - 1)));
  endfunction

  // word address to location, as the controller maps it: bank wa[5:4], column
  // {wa[10:6], wa[3:0]}, row wa[22:11]
  function automatic int unsigned word_location(input int unsigned word);
    return location(int'((word >> 4) & 3), int'((word >> 11) & 4095), int'((((word >> 6) & 31) << 4) | (word & 15)));
  endfunction

  // stored value after the bad word fault
  function automatic logic [31:0] stored_value(input int unsigned key, input logic [31:0] value);
    if (fault_kind == FAULT_BAD_WORD && key == word_location(fault_word))
      return value ^ fault_mask;
    return value;
  endfunction

  // one stored word flipped by the testbench, as a cell that loses its charge would
  bit          corrupt_request = 1'b0;
  int unsigned corrupt_word    = 0;
  logic [31:0] corrupt_mask    = '0;

  always @(posedge corrupt_request) begin
    int unsigned key;
    key = word_location(corrupt_word);
    if (stored(key)) begin
      store(key, fetch(key) ^ corrupt_mask);
      $display("sdram_model: word 0x%06h flipped by %08h at %0t", corrupt_word, corrupt_mask, $realtime);
    end else begin
      violation($sformatf("word 0x%06h to be flipped was never written", corrupt_word));
    end
    corrupt_request = 1'b0;
  end

  // garbage for a late sample
  logic [31:0] noise = 32'h2545_F491;

  function automatic logic [31:0] next_noise();
    noise ^= noise << 13;
    noise ^= noise >> 17;
    noise ^= noise << 5;
    return noise;
  endfunction

  function automatic int unsigned location(input int bank, input int row, input int column);
    return (bank << 21) | (row << 9) | column;
  endfunction

  // unwritten words read as a pattern that no bitmap is likely to hold
  function automatic logic [31:0] filler(input int unsigned key);
    return (key * 32'h9E3779B1) ^ 32'hA5C3_5A3C;
  endfunction

`ifdef SDRAM_NO_ASSOCIATIVE
  // Slots are the low 16 bits of the word address, bank bits included, so contiguous words
  // never share one.
  function automatic int unsigned slot(input int unsigned key);
    return {key[13:4], key[22:21], key[3:0]};
  endfunction
`endif

  function automatic bit stored(input int unsigned key);
`ifdef SDRAM_NO_ASSOCIATIVE
    return memory_key[slot(key)] == int'(key);
`else
    return memory.exists(key);
`endif
  endfunction

  function automatic logic [31:0] fetch(input int unsigned key);
`ifdef SDRAM_NO_ASSOCIATIVE
    return memory_data[slot(key)];
`else
    return memory[key];
`endif
  endfunction

  function automatic bit lost(input int unsigned key);
`ifdef SDRAM_NO_ASSOCIATIVE
    return memory_stale[slot(key)];
`else
    return stale.exists(key) && stale[key];
`endif
  endfunction

  function automatic void store(input int unsigned key, input logic [31:0] value);
`ifdef SDRAM_NO_ASSOCIATIVE
    if (memory_key[slot(key)] != -1 && memory_key[slot(key)] != int'(key))
      violation("direct-mapped store of the four-state run overwritten");
    memory_key[slot(key)]   = key;
    memory_data[slot(key)]  = value;
    memory_stale[slot(key)] = 1'b0;
`else
    memory[key] = value;
    stale[key]  = 1'b0;
`endif
  endfunction

  function automatic void forget_all();
`ifdef SDRAM_NO_ASSOCIATIVE
    for (int i = 0; i < (1 << 16); i++)
      memory_stale[i] = memory_key[i] != -1;
`else
    foreach (memory[key])
      stale[key] = 1'b1;
`endif
  endfunction

  function automatic bit all_idle();
    return !row_open[0] && !row_open[1] && !row_open[2] && !row_open[3];
  endfunction

  function automatic realtime last_precharge();
    realtime latest;
    latest = precharged[0];
    for (int b = 1; b < 4; b++)
      if (precharged[b] > latest)
        latest = precharged[b];
    return latest;
  endfunction

  function automatic void need_elapsed(input realtime since, input real limit, input string text);
    if ($realtime - since < limit - 0.001)
      violation($sformatf("%s (%0.1f ns < %0.1f ns)", text, $realtime - since, limit));
  endfunction

  function automatic void need_ready(input string what);
    if (!powered)
      violation({what, " before the power-up wait"});
    if (cycle - last_mode < T_MRD_CLOCKS)
      violation({what, " within tMRD of LOAD MODE"});
    if (last_refresh >= 0.0)
      need_elapsed(last_refresh, T_RFC, {what, " within tRFC of REFRESH"});
  endfunction

  // bank -1 stops every burst; a precharge of one bank ends only that bank's burst
  function automatic void stop_reads(input longint from, input int bank = -1);
    for (int i = 0; i < 16; i++)
      if (read_cycle[i] >= from && (bank < 0 || read_bank[i] == bank))
        read_cycle[i] = -1;
  endfunction

  function automatic bit read_due(input longint at);
    return read_cycle[at & 15] == at;
  endfunction

  function automatic bit masked(input longint at);
    return mask_cycle[at & 15] == at;
  endfunction

  // refresh bookkeeping
  function automatic void refresh_due_check();
    real owed;
    if (refresh_origin < 0.0 || contents_lost)
      return;
    owed = ($realtime - refresh_origin) / T_REFI - refreshes_since_origin;
    if (owed > POSTPONED_MAX + 1) begin
      // data is gone; reading it later is the violation
      contents_lost = 1'b1;
      forget_all();
      $display("sdram_model: refresh overdue at %0t, contents declared lost", $realtime);
    end
  endfunction

  // pin changes, for the setup and hold checks
  // DQ changes made by this model's own read drive are not inputs and are left out.
  localparam int PINS = 55;

  wire [PINS-1:0] pins = {cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm, dq};
  logic [PINS-1:0] pins_before;
  realtime         last_change [PINS];

  initial begin
    pins_before = 'x;
    for (int i = 0; i < PINS; i++)
      last_change[i] = -1.0e9;
  end

  always @(pins) begin
    for (int i = 0; i < PINS; i++)
      if (pins[i] !== pins_before[i] && (i >= 32 || !dq_drive))
        last_change[i] = $realtime;
    pins_before = pins;
  end

  // the pins as the part samples them
  logic        pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n;
  logic [1:0]  pin_ba;
  logic [11:0] pin_a;
  logic [3:0]  pin_dqm;
  logic [31:0] pin_dq;

  // A pin that changed within SETUP_WINDOW before the edge or HOLD_WINDOW after it is
  // sampled as garbage. The command is decoded once the hold window has passed, which is
  // before the read data blocks below look at the state it leaves.
  always @(posedge clk) begin
    command_t command;
    int bank, row, column;
    logic [PINS-1:0] sampled, late, used;
    realtime edge_time, newest;

    edge_time = $realtime;
    sampled = pins;
    late = '0;
    newest = -1.0e9;
    for (int i = 0; i < PINS; i++) begin
      if (edge_time - last_change[i] < SETUP_WINDOW)
        late[i] = 1'b1;
      if (i >= 32 && last_change[i] > newest)
        newest = last_change[i];
    end
    // A change on the edge itself may be seen here as the previous one, a period earlier,
    // so the figure is taken modulo the period.
    if (newest >= edge_time - 8.0)
      launch_to_clock_ps = int'((edge_time - newest) * 1000.0) % 8000;

    #(HOLD_WINDOW);
    for (int i = 0; i < PINS; i++)
      if (last_change[i] >= edge_time)
        late[i] = 1'b1;
    for (int i = 0; i < PINS; i += 32) begin
      logic [31:0] garbage;
      garbage = next_noise();
      for (int j = i; j < i + 32 && j < PINS; j++)
        if (late[j] && !$isunknown(sampled[j]))
          sampled[j] = garbage[j - i];
    end
    {pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n, pin_ba, pin_a, pin_dqm, pin_dq} = sampled;

    cycle++;
    if (first_edge == 0.0)
      first_edge = $realtime;
    if (!powered && $realtime - first_edge >= T_POWER_UP)
      powered = 1'b1;

    command = (pin_cs_n === 1'b0 && pin_cke === 1'b1) ? command_t'({1'b0, pin_ras_n, pin_cas_n, pin_we_n}) : C_NOP;

    // late pins that this edge uses: CKE and the command, the address of a command that
    // takes one, a mask that applies, and the data of a write
    used = '0;
    if (pin_cke === 1'b1 || late[54])
      used[54:50] = '1;
    if (command == C_MODE || command == C_ACTIVE || command == C_READ || command == C_WRITE ||
        command == C_PRECHARGE)
      used[49:36] = '1;
    if (command == C_WRITE || read_due(cycle + 2))
      used[35:32] = '1;
    if (command == C_WRITE)
      used[31:0] = '1;
    if ((late & used) != '0) begin
      timing_faults++;
      clean_precharge_all = 1'b0;
      if (!timing_faults_allowed) begin
        violation($sformatf("pins %014h sampled inside their setup or hold window", late & used));
      end else begin
        if (!upset)
          $display("sdram_model: pins %014h sampled inside their setup or hold window at %0t",
                   late & used, $realtime);
        upset = 1'b1;
      end
    end
    // unknown pins count once CKE has been seen defined; before that the part ignores them
    if (!$isunknown(pin_cke))
      cke_known = 1'b1;
    else if (cke_known)
      violation("unknown CKE");
    if (pin_cke === 1'b1 && ($isunknown(pin_cs_n) || (pin_cs_n === 1'b0 && $isunknown({pin_ras_n, pin_cas_n, pin_we_n}))))
      violation("unknown command pins");
    // The controller holds CKE low through its own domain reset, in which refresh stops as the
    // specification allows. The refresh interval across that reset is not checked, and the
    // postponed-refresh count still decides whether the contents are lost.
    if (pin_cke === 1'b0 && mode_set)
      held_in_reset = 1'b1;

    bank   = int'(pin_ba);
    row    = int'(pin_a);
    column = int'(pin_a[8:0]);

    refresh_due_check();

    for (int b = 0; b < 4; b++)
      if (row_open[b] && $realtime - activated[b] > T_RAS_MAX)
        violation($sformatf("bank %0d open longer than tRAS max", b));

    case (command)
      C_MODE: begin
        if (!powered) violation("LOAD MODE before the power-up wait");
        if (!all_idle()) violation("LOAD MODE with a bank open");
        if (cycle - last_mode < T_MRD_CLOCKS) violation("LOAD MODE within tMRD of LOAD MODE");
        need_elapsed(last_precharge(), T_RP, "LOAD MODE within tRP of PRECHARGE");
        if (last_refresh >= 0.0)
          need_elapsed(last_refresh, T_RFC, "LOAD MODE within tRFC of REFRESH");
        cas_latency   = int'(pin_a[6:4]);
        burst_length  = pin_a[2:0] == 3'b000 ? 1 : pin_a[2:0] == 3'b001 ? 2 : pin_a[2:0] == 3'b010 ? 4 :
                        pin_a[2:0] == 3'b011 ? 8 : pin_a[2:0] == 3'b111 ? 512 : 0;
        single_writes = pin_a[9];
        if (cas_latency != CAS_LATENCY)
          violation($sformatf("mode register CAS latency %0d, the specification states %0d",
                              cas_latency, CAS_LATENCY));
        if (burst_length != BURST_LENGTH)
          violation($sformatf("mode register burst length %0d, the specification states %0d",
                              burst_length, BURST_LENGTH));
        if (pin_a[3])
          violation("interleaved burst type");
        if (pin_a[8:7] != 2'b00 || pin_a[11:10] != 2'b00)
          violation("reserved mode register bits set");
        if (!mode_set && init_refreshes < INIT_REFRESHES)
          violation($sformatf("LOAD MODE after %0d initialization refreshes", init_refreshes));
        mode_set       = 1'b1;
        last_mode      = cycle;
        refresh_origin = -1.0;
        if (clean_precharge_all && (late & used) == '0)
          upset = 1'b0;
      end

      C_REFRESH: begin
        if (!powered) violation("REFRESH before the power-up wait");
        if (!precharged_all) violation("REFRESH before the first PRECHARGE ALL");
        if (!all_idle()) violation("REFRESH with a bank open");
        need_elapsed(last_precharge(), T_RP, "REFRESH within tRP of PRECHARGE");
        if (last_refresh >= 0.0) begin
          need_elapsed(last_refresh, T_RFC, "REFRESH within tRFC of REFRESH");
          if (mode_set && refresh_origin >= 0.0) begin
            if ($realtime - last_refresh > max_refresh_gap_ns)
              max_refresh_gap_ns = int'($realtime - last_refresh);
            if ($realtime - last_refresh > T_REFRESH_SPEC + 0.001 && !held_in_reset)
              violation($sformatf("refresh interval %0.1f ns above the specified %0.1f ns",
                                  $realtime - last_refresh, T_REFRESH_SPEC));
          end
        end
        if (cycle - last_mode < T_MRD_CLOCKS) violation("REFRESH within tMRD of LOAD MODE");
        if (!mode_set) init_refreshes++;
        if (mode_set && refresh_origin < 0.0) begin
          refresh_origin = $realtime;
          refreshes_since_origin = 0;
        end else begin
          refreshes_since_origin++;
        end
        last_refresh = $realtime;
        held_in_reset = 1'b0;
        refreshes++;
        if (cycle - last_read <= 16)
          refresh_collisions++;
      end

      C_PRECHARGE: begin
        if (!powered) violation("PRECHARGE before the power-up wait");
        if (cycle - last_mode < T_MRD_CLOCKS) violation("PRECHARGE within tMRD of LOAD MODE");
        if (last_refresh >= 0.0)
          need_elapsed(last_refresh, T_RFC, "PRECHARGE within tRFC of REFRESH");
        for (int b = 0; b < 4; b++)
          if (pin_a[10] || b == bank) begin
            if (row_open[b]) begin
              need_elapsed(activated[b], T_RAS, $sformatf("PRECHARGE within tRAS of ACTIVE, bank %0d", b));
              need_elapsed(written[b], T_WR, $sformatf("PRECHARGE within tWR of WRITE, bank %0d", b));
              precharged[b] = $realtime;
            end
            row_open[b] = 1'b0;
          end
        // A PRECHARGE ALL after a power-up length pause starts a new initialization, as the
        // controller does after its own reset. Refresh accounting restarts after LOAD MODE.
        if (pin_a[10] && (!precharged_all || $realtime - last_command >= T_POWER_UP)) begin
          init_refreshes = 0;
          mode_set       = 1'b0;
          refresh_origin = -1.0;
          last_refresh   = -1.0;
          contents_lost  = 1'b0;
        end
        if (pin_a[10])
          precharged_all = 1'b1;
        if (pin_a[10] && (late & used) == '0)
          clean_precharge_all = 1'b1;
        // a read burst of the precharged bank ends CL - 1 cycles after the precharge
        stop_reads(cycle + cas_latency, pin_a[10] ? -1 : int'(bank));
      end

      C_ACTIVE: begin
        need_ready("ACTIVE");
        if (!mode_set) violation("ACTIVE before LOAD MODE");
        if (row_open[bank]) violation($sformatf("ACTIVE to open bank %0d", bank));
        need_elapsed(precharged[bank], T_RP, "ACTIVE within tRP of PRECHARGE");
        need_elapsed(activated[bank], T_RC, "ACTIVE within tRC of ACTIVE to the same bank");
        need_elapsed(last_active_any, T_RRD, "ACTIVE within tRRD of ACTIVE");
        row_open[bank]  = 1'b1;
        open_row[bank]  = row;
        activated[bank] = $realtime;
        last_active_any = $realtime;
      end

      C_READ, C_WRITE: begin
        bit write;
        write = command == C_WRITE;
        need_ready(write ? "WRITE" : "READ");
        if (!row_open[bank]) begin
          violation($sformatf("%s to idle bank %0d", write ? "WRITE" : "READ", bank));
        end else begin
          need_elapsed(activated[bank], T_RCD, write ? "WRITE within tRCD of ACTIVE" : "READ within tRCD of ACTIVE");
          if (write) begin
            int unsigned key;
            logic [31:0] value, bus;
            if (read_due(cycle) && !masked(cycle))
              violation("WRITE while read data occupies the bus");
            stop_reads(cycle);
            key = faulty_location(bank, open_row[bank], column);
            value = stored(key) ? fetch(key) : filler(key);
            bus = bus_fault(pin_dq);
            for (int byte_lane = 0; byte_lane < 4; byte_lane++)
              if (!pin_dqm[byte_lane])
                value[8*byte_lane +: 8] = bus[8*byte_lane +: 8];
            store(key, stored_value(key, value));
            if ($isunknown(pin_dq) && pin_dqm != 4'hf)
              violation("WRITE with unknown data");
            if (!single_writes && burst_length > 1)
              violation("burst writes are not modelled");
            written[bank] = $realtime;
            writes++;
          end else begin
            stop_reads(cycle + cas_latency);
            for (int k = 0; k < burst_length; k++) begin
              int unsigned key;
              longint at;
              key = burst_location(bank, open_row[bank], column, k);
              at = cycle + cas_latency + k;
              if (!stored(key)) begin
                read_word[at & 15] = bus_fault(filler(key));
                unwritten_reads++;
              end else begin
                read_word[at & 15] = bus_fault(fetch(key));
                if (lost(key))
                  violation("READ of data lost to a refresh overrun");
              end
              read_cycle[at & 15] = at;
              read_bank[at & 15]  = bank;
            end
            reads++;
            last_read = cycle;
          end
          if (pin_a[10]) begin
            row_open[bank]   = 1'b0;
            precharged[bank] = $realtime + (write ? T_WR : burst_length * 8.0);
          end
        end
      end

      C_TERMINATE:
        stop_reads(cycle + cas_latency);

      default: ;
    endcase

    if (command != C_NOP)
      last_command = $realtime;

    // read masks take effect two cycles later
    if (pin_dqm != 4'h0)
      mask_cycle[(cycle + 2) & 15] = cycle + 2;

    // the word that is valid at the next edge
    begin
      longint next;
      next = cycle + 1;
      word_drive[cycle & 3] = read_due(next) && !masked(next);
      word_held[cycle & 3]  = read_due(cycle) && !masked(cycle);
      word_value[cycle & 3] = read_word[next & 15];
    end
  end

  // read data at the capture flip-flops
  // Between the earliest change and the latest arrival the pins carry the inverse of
  // the new word, so a sample taken there is wrong in every bit. The arrival comes
  // after the next edge, so it is timed from that edge with the word stored one back.
  // Delayed non-blocking assignments are avoided because Verilator evaluates their
  // right side when they take effect, not when they are made.
  localparam real CHANGE_AT  = OUT_DELAY_MIN + T_OH + IN_DELAY_MIN - CAPTURE_HOLD;
  localparam real ARRIVAL_AT = OUT_DELAY_MAX + T_AC + IN_DELAY_MAX + CAPTURE_SETUP - 8.0;

  if (CHANGE_AT <= 0.0 || CHANGE_AT >= 8.0 || ARRIVAL_AT <= 0.0 || ARRIVAL_AT >= 8.0) begin : g_window
    $error("read data delays outside the range this model handles");
  end

  if (HOLD_WINDOW >= ARRIVAL_AT || HOLD_WINDOW >= CHANGE_AT) begin : g_decode
    $error("the hold window ends after the read data blocks look at the decoded command");
  end

  always @(posedge clk) begin
    #(CHANGE_AT);
    dq_drive = word_held[cycle & 3] || word_drive[cycle & 3];
    dq_out   = ~word_value[cycle & 3];
  end

  always @(posedge clk) begin
    #(ARRIVAL_AT);
    dq_drive = word_drive[(cycle - 1) & 3];
    dq_out   = word_value[(cycle - 1) & 3];
  end

endmodule
