`timescale 1ns / 1ps

`ifndef TB_CORE_RST
`define TB_CORE_RST dut.core_rst
`endif

`ifndef TB_CORE_CLK
`define TB_CORE_CLK dut.core_clk
`endif
`ifndef TB_SYSTEM_PLL
`define TB_SYSTEM_PLL dut.clocks.sys_pll
`endif
`ifndef TB_TRANSMIT_PLL
`define TB_TRANSMIT_PLL dut.clocks.tx_pll
`endif

module tb_top (
  input  logic        rst_n,
  input  logic        rx_clk,
  input  logic [3:0]  rx_data,
  input  logic [63:0] lane_delay,
  input  logic [63:0] lane_jitter,
  input  logic [1:0]  pll_lock_dip,
  input  logic [1:0]  pll_reference_lost,
  input  logic [63:0] pll_lock_delay,
  output logic        pause,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        host_irq,
  output logic        beam_blank,
  output logic [15:0] tx_data,
  output logic [1:0]  tx_clk,
  output logic        tx_locked,
  output logic        core_rst,
  output logic        core_clock,
  output int          sdram_errors,
  output int          sdram_refreshes,
  output int          sdram_reads,
  output int          sdram_writes,
  output int          sdram_unwritten_reads,
  output int          sdram_max_refresh_gap,
  output int          sdram_refresh_collisions,
  output int          sdram_refresh_commands,
  output int          sdram_mode_commands,
  output int          sdram_refreshes_since_mode,
  output longint      sdram_last_refresh_ps,
  input  int          sdram_fault_kind,
  input  int          sdram_fault_first,
  input  int          sdram_fault_second,
  input  int          sdram_fault_word,
  input  int          sdram_fault_mask,
  input  logic        sdram_timing_faults_allowed,
  output int          sdram_timing_faults,
  output int          sdram_upset_violations,
  output int          sdram_launch_to_clock_ps,
  input  logic        sdram_corrupt,
  input  int          sdram_corrupt_word,
  input  int          sdram_corrupt_mask,
  input  logic        sdram_reset_hold,
  output int          diag_lines_issued,
  output int          diag_lines_returned,
  output int          diag_outstanding_at_cancel,
  output int          diag_cancel_line,
  output longint      core_cycles,
  output longint      diag_start_cycle,
  output longint      diag_done_cycle,
  output longint      sdram_reset_end_cycle,
  output int          check_failures
);

  import "DPI-C" function void tb_tx_slot(input int lanes, input int clocks);

  logic clk100;

  initial clk100 = 1'b0;
  always #5.0 clk100 = ~clk100;

  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [11:0] sdram_a;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  // board skew of the input lanes against the forwarded clock
  // lane_delay adds 16 bits of ps per lane, set before power-up, and lane_jitter a value the
  // harness draws for every bit. Together with the board skew they must stay below one bit
  // period (1,786 ps), because Verilator loses an edge that arrives while the delay of the one
  // before is pending. The harness adds whole bit periods.
  localparam real LANE_SKEW [4] = '{0.130, 0.270, 0.040, 0.190};

  logic [3:0] rx_data_board;

  initial rx_data_board = '0;

  for (genvar lane = 0; lane < 4; lane++) begin : g_skew
    always @(rx_data[lane])
      rx_data_board[lane] <= #(LANE_SKEW[lane] + real'(lane_delay[16*lane +: 16] + lane_jitter[16*lane +: 16]) / 1000.0)
                             rx_data[lane];
  end

  rip_top dut (
    .clk100, .rst_n, .rx_clk, .rx_data (rx_data_board), .pause, .tx_data, .tx_clk, .beam_blank,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .host_irq
  );

  sdram_model sdram (
    .clk   (sdram_clk),
    .cke   (sdram_cke),
    .cs_n  (sdram_cs_n),
    .ras_n (sdram_ras_n),
    .cas_n (sdram_cas_n),
    .we_n  (sdram_we_n),
    .ba    (sdram_ba),
    .a     (sdram_a),
    .dqm   (sdram_dqm),
    .dq    (sdram_dq),
    .errors             (sdram_errors),
    .refreshes          (sdram_refreshes),
    .reads              (sdram_reads),
    .writes             (sdram_writes),
    .unwritten_reads    (sdram_unwritten_reads),
    .max_refresh_gap_ns (sdram_max_refresh_gap),
    .refresh_collisions (sdram_refresh_collisions)
  );

  // REFRESH and LOAD MODE commands at the SDRAM pins, counted apart from the model
  initial begin
    sdram_refresh_commands = 0;
    sdram_mode_commands = 0;
    sdram_refreshes_since_mode = 0;
    sdram_last_refresh_ps = -1;
  end

  always @(posedge sdram_clk)
    if (sdram_cke === 1'b1 && sdram_cs_n === 1'b0)
      case ({sdram_ras_n, sdram_cas_n, sdram_we_n})
        3'b001: begin
          sdram_refresh_commands++;
          sdram_refreshes_since_mode++;
          sdram_last_refresh_ps = longint'($realtime * 1000.0);
        end
        3'b000: begin
          sdram_mode_commands++;
          sdram_refreshes_since_mode = 0;
        end
        default: ;
      endcase

  // board faults and timing of the SDRAM model
  always @(sdram_fault_kind or sdram_fault_first or sdram_fault_second or sdram_fault_word or sdram_fault_mask) begin
    sdram.fault_kind   = sdram_fault_kind;
    sdram.fault_first  = sdram_fault_first;
    sdram.fault_second = sdram_fault_second;
    sdram.fault_word   = sdram_fault_word;
    sdram.fault_mask   = sdram_fault_mask;
  end

  always @(sdram_timing_faults_allowed)
    sdram.timing_faults_allowed = sdram_timing_faults_allowed;

  assign sdram_timing_faults      = sdram.timing_faults;
  assign sdram_upset_violations   = sdram.upset_violations;
  assign sdram_launch_to_clock_ps = sdram.launch_to_clock_ps;

  always @(posedge sdram_corrupt) begin
    sdram.corrupt_word    = sdram_corrupt_word;
    sdram.corrupt_mask    = sdram_corrupt_mask;
    sdram.corrupt_request = 1'b1;
  end

  // diagnostics probes on the ports of rip_diag, and the SDRAM reset request held from the
  // harness; the netlist run has neither
`ifndef TB_NO_PLL_FAULTS
  always @(sdram_reset_hold)
    if (sdram_reset_hold)
      force dut.sdram_reset_request = 1'b1;
    else
      release dut.sdram_reset_request;

  longint cycle_count = 0;
  bit     cancel_seen = 1'b0;
  bit     reset_seen = 1'b0;

  initial begin
    diag_lines_issued = 0;
    diag_lines_returned = 0;
    diag_outstanding_at_cancel = -1;
    diag_cancel_line = -1;
    diag_start_cycle = -1;
    diag_done_cycle = -1;
    sdram_reset_end_cycle = -1;
  end

  always @(posedge dut.core_clk) begin
    cycle_count++;
    if (dut.diag.running && dut.diag.ctrl_req_valid && dut.diag.ctrl_req_ready) begin
      diag_lines_issued++;
      diag_cancel_line = cancel_seen ? diag_cancel_line : int'(dut.diag.ctrl_req_line);
    end
    if (dut.diag.running && dut.diag.ctrl_rsp_valid && dut.diag.ctrl_rsp_ready && dut.diag.ctrl_rsp_index == 3'd7)
      diag_lines_returned++;
    if (!dut.diag.running)
      cancel_seen = 1'b0;
    else if (!cancel_seen && (dut.diag.stop || dut.diag.clock_lost)) begin
      cancel_seen = 1'b1;
      diag_outstanding_at_cancel = diag_lines_issued - diag_lines_returned;
    end
    if (dut.diag.start)
      diag_start_cycle = cycle_count;
    if (dut.diag.done)
      diag_done_cycle = cycle_count;
    if (dut.diag.sdram_in_reset)
      reset_seen = 1'b1;
    else if (reset_seen) begin
      reset_seen = 1'b0;
      sdram_reset_end_cycle = cycle_count;
    end
  end

  assign core_cycles = cycle_count;
`else
  assign diag_lines_issued = 0;
  assign diag_lines_returned = 0;
  assign diag_outstanding_at_cancel = -1;
  assign diag_cancel_line = -1;
  assign core_cycles = 0;
  assign diag_start_cycle = -1;
  assign diag_done_cycle = -1;
  assign sdram_reset_end_cycle = -1;
`endif

  // pll faults, bit 0 (or the low word, in ps) the system pll, bit 1 the transmit pll
  // The netlist run defines TB_NO_PLL_FAULTS, because its flattened instance names differ.
`ifndef TB_NO_PLL_FAULTS
  always @(pll_lock_dip) begin
    `TB_SYSTEM_PLL.lock_dip = pll_lock_dip[0];
    `TB_TRANSMIT_PLL.lock_dip = pll_lock_dip[1];
  end

  always @(pll_lock_delay) begin
    `TB_SYSTEM_PLL.lock_delay = real'(pll_lock_delay[31:0]) / 1000.0;
    `TB_TRANSMIT_PLL.lock_delay = real'(pll_lock_delay[63:32]) / 1000.0;
  end

  always @(pll_reference_lost) begin
    `TB_SYSTEM_PLL.reference_lost = pll_reference_lost[0];
    `TB_TRANSMIT_PLL.reference_lost = pll_reference_lost[1];
  end
`endif

  assign core_rst       = `TB_CORE_RST;
  assign core_clock     = `TB_CORE_CLK;
  assign check_failures = tb_pkg::check_failures;

  // blanker side receiver
  // A PLL on forwarded clock 0 runs at the bit rate with its sampling clock a quarter
  // of a cycle late, so both edges fall in the middle of the bits.
  logic sample_clock, receive_lock;

  /* verilator lint_off PINCONNECTEMPTY */
  EHXPLLL #(
    .CLKI_DIV     (2),
    .CLKFB_DIV    (7),
    .CLKOP_DIV    (2),
    .CLKOS_DIV    (2),
    .CLKOS_ENABLE ("ENABLED"),
    .CLKOS_FPHASE (4),
    .LOCK_EDGES   (16)
  ) receive_pll (
    .CLKI (tx_clk[0]), .CLKFB (1'b0), .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0),
    .PHASESTEP (1'b0), .PHASELOADREG (1'b0), .STDBY (1'b0), .PLLWAKESYNC (1'b0), .RST (1'b0),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (), .CLKOS (sample_clock), .CLKOS2 (), .CLKOS3 (), .LOCK (receive_lock),
    .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign tx_locked = receive_lock;

  always @(posedge sample_clock or negedge sample_clock)
    if (receive_lock)
      tb_tx_slot(int'(tx_data), int'(tx_clk));

endmodule
