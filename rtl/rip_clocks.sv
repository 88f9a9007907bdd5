// unused primitive outputs are left open by name
/* verilator lint_off PINCONNECTEMPTY */
module rip_clocks #(
  parameter int CORE_RESET_COPIES = 1
) (
  input  logic clk100,
  input  logic rst_n,
  input  logic rx_clk,

  // core domain requests from the register unit and supervisor
  input  logic rx_reset_req,
  input  logic sdram_reset_req,
  input  logic tx_reset_req,
  input  logic rx_pll_reset,
  input  logic resume,

  // sdram clock phase, core domain, kept through every reset but configuration
  input  logic       phase_write,
  input  logic [7:0] phase_offset_in,
  output logic [7:0] phase_offset,
  output logic [7:0] phase_applied,
  output logic       phase_busy,

  output logic core_clk,
  output logic core_rst,
  output logic [CORE_RESET_COPIES-1:0] core_rst_copy,

  output logic sdram_clk,
  output logic sdram_clk_shift,
  output logic [3:0] sdram_rst,
  output logic sdram_fifo_rst,

  output logic rx_eclk,
  output logic rx_sclk,
  output logic rx_rst,

  output logic tx_eclk,
  output logic tx_sclk,
  output logic tx_rst,
  output logic tx_serial_rst,

  // core domain status
  output logic rx_rst_core,
  output logic sdram_rst_core,
  output logic tx_rst_core,
  output logic rx_pll_locked,

  // clock loss: the flag itself is set without a clock, the rest are core copies
  output logic clock_fault,
  output logic clock_lost,
  output logic [2:0] clock_lost_source
);

  localparam logic [7:0] RELEASE_DIVIDER = 8'd64;
  localparam logic [7:0] START_ECLK      = 8'd68;
  localparam logic [7:0] SIDE_READY      = 8'd72;

  logic sys_lock, rx_lock, tx_lock;
  logic sys_feedback;
  logic phase_pulse, phase_advance;
  logic rx_pll_out, tx_pll_out, tx_bridge_out;
  logic rx_stop, rx_div_rst, rx_ready;
  logic tx_stop, tx_div_rst, tx_ready;

  // system pll: 100 MHz in, vco 750 MHz
  // CLKOP runs at 375 MHz only to close the internal feedback loop, because 750 MHz is the
  // one vco that divides to both 75 and 125 MHz. Each pll is fixed to its corner because the
  // packer otherwise hands the lower-left one, which owns the oscillator pin, to any user.
  (* BEL = "X2/Y94/EHXPLL_LL" *)
  (* FREQUENCY_PIN_CLKI = "100" *)
  (* FREQUENCY_PIN_CLKOP = "375" *)
  (* FREQUENCY_PIN_CLKOS = "75" *)
  (* FREQUENCY_PIN_CLKOS2 = "125" *)
  (* FREQUENCY_PIN_CLKOS3 = "125" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("ENABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (4),
    .CLKFB_DIV       (15),
    .FEEDBK_PATH     ("INT_OP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (2),
    .CLKOP_CPHASE    (0),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (10),
    .CLKOS_CPHASE    (0),
    .CLKOS_FPHASE    (0),
    .CLKOS2_ENABLE   ("ENABLED"),
    .CLKOS2_DIV      (6),
    .CLKOS2_CPHASE   (0),
    .CLKOS2_FPHASE   (0),
    .CLKOS3_ENABLE   ("ENABLED"),
    .CLKOS3_DIV      (6),
    .CLKOS3_CPHASE   (2),
    .CLKOS3_FPHASE   (5)
  ) sys_pll (
    .CLKI         (clk100),
    .CLKFB        (sys_feedback),
    .CLKINTFB     (sys_feedback),
    .RST          (1'b0),
    .STDBY        (1'b0),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b1),
    .PHASEDIR     (phase_advance),
    .PHASESTEP    (phase_pulse),
    .PHASELOADREG (1'b0),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (),
    .CLKOS        (core_clk),
    .CLKOS2       (sdram_clk),
    .CLKOS3       (sdram_clk_shift),
    .LOCK         (sys_lock),
    .INTLOCK      (),
    .REFCLK       ()
  );

  // receive pll: 80 MHz forwarded clock in, vco 560 MHz
  (* BEL = "X1/Y4/EHXPLL_UL" *)
  (* FREQUENCY_PIN_CLKI = "80" *)
  (* FREQUENCY_PIN_CLKOP = "280" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("ENABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (2),
    .CLKFB_DIV       (7),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (2),
    .CLKOP_CPHASE    (0),
    .CLKOP_FPHASE    (0)
  ) rx_pll (
    .CLKI         (rx_clk),
    .CLKFB        (rx_pll_out),
    .RST          (rx_pll_reset),
    .STDBY        (1'b0),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (rx_pll_out),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .CLKINTFB     (),
    .LOCK         (rx_lock),
    .INTLOCK      (),
    .REFCLK       ()
  );

  // transmit pll: 100 MHz in, vco 560 MHz, next to bank 3
  (* BEL = "X124/Y94/EHXPLL_LR" *)
  (* FREQUENCY_PIN_CLKI = "100" *)
  (* FREQUENCY_PIN_CLKOP = "280" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (5),
    .CLKFB_DIV       (14),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (2),
    .CLKOP_CPHASE    (0),
    .CLKOP_FPHASE    (0)
  ) tx_pll (
    .CLKI         (clk100),
    .CLKFB        (tx_pll_out),
    .RST          (1'b0),
    .STDBY        (1'b0),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (tx_pll_out),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .CLKINTFB     (),
    .LOCK         (tx_lock),
    .INTLOCK      (),
    .REFCLK       ()
  );

  // receive edge clock, bank 7
  ECLKSYNCB rx_eclk_sync (
    .ECLKI (rx_pll_out),
    .STOP  (rx_stop),
    .ECLKO (rx_eclk)
  );

  CLKDIVF #(.DIV("3.5")) rx_divider (
    .CLKI    (rx_eclk),
    .RST     (rx_div_rst),
    .ALIGNWD (1'b0),
    .CDIVX   (rx_sclk)
  );

  // transmit edge clock, bridged across banks 2 and 3
  ECLKBRIDGECS tx_bridge (
    .CLK0   (tx_pll_out),
    .CLK1   (),
    .SEL    (1'b0),
    .ECSOUT (tx_bridge_out)
  );

  ECLKSYNCB tx_eclk_sync (
    .ECLKI (tx_bridge_out),
    .STOP  (tx_stop),
    .ECLKO (tx_eclk)
  );

  CLKDIVF #(.DIV("3.5")) tx_divider (
    .CLKI    (tx_eclk),
    .RST     (tx_div_rst),
    .ALIGNWD (1'b0),
    .CDIVX   (tx_sclk)
  );

  // core reset
  logic core_hold_n;
  logic [2:0] core_sync;

  assign core_hold_n = rst_n && sys_lock;

  initial core_sync = '1;

  always_ff @(posedge core_clk or negedge core_hold_n) begin
    if (!core_hold_n) core_sync <= '1;
    else              core_sync <= {core_sync[1:0], 1'b0};
  end

  assign core_rst = core_sync[2];

  // Each unit takes its own copy of the last stage, so the copies can be placed beside
  // their units and release in the same cycle as core_rst. The keep attribute stops
  // synthesis from merging them back into one flip-flop whose net spans the die.
  initial core_rst_copy = '1;

  for (genvar copy = 0; copy < CORE_RESET_COPIES; copy++) begin : core_reset_copies
    (* keep *) always_ff @(posedge core_clk or negedge core_hold_n) begin
      if (!core_hold_n) core_rst_copy[copy] <= 1'b1;
      else              core_rst_copy[copy] <= core_sync[1];
    end
  end

  // pll lock into core
  logic rx_lock_meta, rx_lock_core;
  logic tx_lock_meta, tx_lock_core;

  always_ff @(posedge core_clk) begin
    rx_lock_meta <= rx_lock;
    rx_lock_core <= rx_lock_meta;
    tx_lock_meta <= tx_lock;
    tx_lock_core <= tx_lock_meta;
  end

  assign rx_pll_locked = rx_lock_core;

  // transmit clock watch
  logic tx_stopped;

  rip_tx_watch tx_watch (
    .tx_sclk,
    .sample_clk (sdram_clk),
    .enable     (tx_ready),
    .stopped    (tx_stopped)
  );

  // clock loss flag
  // A loss of lock of the system or transmit pll presets the flag, its source bits and the
  // hold pair without a clock edge, so a dip shorter than a core period is still caught.
  // The hold pair releases two core edges after both plls lock again, and a clear is taken
  // only after that, so no preset ever ends on an edge that would change its flip-flop.
  // The flops start set because the plls are unlocked at wake-up. The first lock clears
  // them once, and from then on only a resume write does.
  logic       lock_lost;
  logic [1:0] lost_sync;
  logic       armed;
  logic       fault_flag;
  logic       fault_clear;
  logic       sys_seen, tx_seen, stopped_seen;

  // The watch's detector presets a hold pair of its own, because a second preset source on
  // the flag would need a gate between an sdram_clk flip-flop and a core_clk preset. The
  // pair sets the flag on the next core edge and meanwhile drives the beam_blank preset
  // beside it.
  logic [1:0] watch_sync;

  assign lock_lost   = !(sys_lock && tx_lock);
  assign fault_clear = (resume || !armed) && !lost_sync[1] && !watch_sync[1];
  assign clock_fault = fault_flag || watch_sync[1];

  initial begin
    lost_sync    = '1;
    watch_sync   = '1;
    armed        = 1'b0;
    fault_flag   = 1'b1;
    sys_seen     = 1'b1;
    tx_seen      = 1'b1;
    stopped_seen = 1'b1;
  end

  always_ff @(posedge core_clk or posedge lock_lost) begin
    if (lock_lost) lost_sync <= '1;
    else           lost_sync <= {lost_sync[0], 1'b0};
  end

  always_ff @(posedge core_clk or posedge tx_stopped) begin
    if (tx_stopped) watch_sync <= '1;
    else            watch_sync <= {watch_sync[0], 1'b0};
  end

  always_ff @(posedge core_clk)
    if (!lost_sync[1])
      armed <= 1'b1;

  always_ff @(posedge core_clk or posedge lock_lost) begin
    if (lock_lost)
      fault_flag <= 1'b1;
    else if (lost_sync[1] || watch_sync[1])
      fault_flag <= 1'b1;
    else if (fault_clear)
      fault_flag <= 1'b0;
  end

  always_ff @(posedge core_clk or negedge sys_lock) begin
    if (!sys_lock)        sys_seen <= 1'b1;
    else if (fault_clear) sys_seen <= 1'b0;
  end

  always_ff @(posedge core_clk or negedge tx_lock) begin
    if (!tx_lock)         tx_seen <= 1'b1;
    else if (fault_clear) tx_seen <= 1'b0;
  end

  always_ff @(posedge core_clk) begin
    if (watch_sync[1])    stopped_seen <= 1'b1;
    else if (fault_clear) stopped_seen <= 1'b0;
  end

  // flag into core, kept through the core reset
  logic [3:0] fault_meta, fault_core;

  initial begin
    fault_meta = '0;
    fault_core = '0;
  end

  always_ff @(posedge core_clk) begin
    fault_meta <= {stopped_seen, tx_seen, sys_seen, fault_flag} & {4{armed}};
    fault_core <= fault_meta;
  end

  assign clock_lost        = fault_core[0];
  assign clock_lost_source = fault_core[3:1];

  // edge clock start sequence
  // The divider is released while its edge clock is stopped and the edge clock is started
  // afterwards, so every gearbox on a side sees the same first sclk edge.
  logic [7:0] rx_count, tx_count;

  // The edge clocks start stopped, as these preset flip-flops do on the device. core_rst is
  // high from configuration without an edge, so until the first core clock edge an unknown
  // STOP would pass the receive pll's first edges into the receive domain.
  initial begin
    rx_stop    = 1'b1;
    rx_div_rst = 1'b1;
    tx_stop    = 1'b1;
    tx_div_rst = 1'b1;
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      rx_count   <= '0;
      rx_stop    <= 1'b1;
      rx_div_rst <= 1'b1;
      rx_ready   <= 1'b0;
    end else if (!rx_lock_core) begin
      rx_count   <= '0;
      rx_stop    <= 1'b1;
      rx_div_rst <= 1'b1;
      rx_ready   <= 1'b0;
    end else if (!rx_ready) begin
      rx_count <= rx_count + 1'b1;
      if (rx_count == RELEASE_DIVIDER) rx_div_rst <= 1'b0;
      if (rx_count == START_ECLK)      rx_stop    <= 1'b0;
      if (rx_count == SIDE_READY)      rx_ready   <= 1'b1;
    end
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      tx_count   <= '0;
      tx_stop    <= 1'b1;
      tx_div_rst <= 1'b1;
      tx_ready   <= 1'b0;
    end else if (!tx_lock_core) begin
      tx_count   <= '0;
      tx_stop    <= 1'b1;
      tx_div_rst <= 1'b1;
      tx_ready   <= 1'b0;
    end else if (!tx_ready) begin
      tx_count <= tx_count + 1'b1;
      if (tx_count == RELEASE_DIVIDER) tx_div_rst <= 1'b0;
      if (tx_count == START_ECLK)      tx_stop    <= 1'b0;
      if (tx_count == SIDE_READY)      tx_ready   <= 1'b1;
    end
  end

  // domain resets, asserted at once and released on the domain's own clock
  // The transmit domain is also held while the clock loss flag is set, so a tx_sclk that
  // comes back does not go on sending the aborted stripe from the output fifo.
  logic rx_hold, sdram_hold, tx_hold, tx_request;
  logic [2:0] rx_sync, tx_sync, tx_request_sync;
  logic [1:0] sdram_sync;

  // The SDRAM reset starts asserted, as a preset register does on the device,
  // because the first SDRAM clock edge can come before the first core clock edge.
  initial begin
    sdram_hold     = 1'b1;
    sdram_sync     = '1;
    sdram_fifo_rst = 1'b1;
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      rx_hold    <= 1'b1;
      sdram_hold <= 1'b1;
      tx_hold    <= 1'b1;
      tx_request <= 1'b0;
    end else begin
      rx_hold    <= rx_reset_req || !rx_ready;
      sdram_hold <= sdram_reset_req;
      tx_hold    <= !tx_ready || clock_lost;
      tx_request <= tx_reset_req;
    end
  end

  always_ff @(posedge rx_sclk or posedge rx_hold) begin
    if (rx_hold) rx_sync <= '1;
    else         rx_sync <= {rx_sync[1:0], 1'b0};
  end

  always_ff @(posedge sdram_clk or posedge sdram_hold) begin
    if (sdram_hold) sdram_sync <= '1;
    else            sdram_sync <= {sdram_sync[0], 1'b0};
  end

  always_ff @(posedge tx_sclk or posedge tx_hold) begin
    if (tx_hold) tx_sync <= '1;
    else         tx_sync <= {tx_sync[1:0], 1'b0};
  end

  // A transmit reset request enters the domain on a tx_sclk edge, so the gearbox knows
  // which of its words left the serializers before the stop. The serializers are reset
  // only by the held path (core reset, bring-up and clock loss).
  always_ff @(posedge tx_sclk or posedge tx_hold) begin
    if (tx_hold) tx_request_sync <= '1;
    else         tx_request_sync <= {tx_request_sync[1:0], tx_request};
  end

  assign rx_rst    = rx_sync[2];

  // The SDRAM controller takes four copies of the last stage, one for each group of its
  // registers, while sdram_status feeds the status synchronizer near the core. With one
  // copy the placer could leave it beside this unit, since its input and its output cost
  // the same wire at either end; several copies on one input net are each drawn to their
  // own loads. The copies are equal registers and change on the same edges.
  for (genvar copy = 0; copy < 4; copy++) begin : sdram_rst_copies
    logic rst_copy;

    initial rst_copy = 1'b1;

    (* keep *) always_ff @(posedge sdram_clk or posedge sdram_hold) begin
      if (sdram_hold) rst_copy <= 1'b1;
      else            rst_copy <= sdram_sync[1];
    end

    assign sdram_rst[copy] = rst_copy;
  end

  // a second copy for the SDRAM sides of the two dual-clock FIFOs
  (* keep *) always_ff @(posedge sdram_clk or posedge sdram_hold) begin
    if (sdram_hold) sdram_fifo_rst <= 1'b1;
    else            sdram_fifo_rst <= sdram_sync[1];
  end

  // The status synchronizer samples a kept copy of its own. A plain third stage was
  // merged into the FIFO copy by synthesis, and the placer then put that register beside
  // the core, a long route from the FIFO busy flags.
  logic sdram_status;

  (* keep *) always_ff @(posedge sdram_clk or posedge sdram_hold) begin
    if (sdram_hold) sdram_status <= 1'b1;
    else            sdram_status <= sdram_sync[1];
  end
  assign tx_rst        = tx_request_sync[2];
  assign tx_serial_rst = tx_sync[2];

  // domain resets back into core, for the request handshakes
  logic [2:0] status_meta, status_core;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      status_meta <= '1;
      status_core <= '1;
    end else begin
      status_meta <= {tx_rst, sdram_status, rx_rst};
      status_core <= status_meta;
    end
  end

  assign rx_rst_core    = status_core[0];
  assign sdram_rst_core = status_core[1];
  assign tx_rst_core    = status_core[2];

  // sdram clock phase stepper
  // PHASESEL is tied to CLKOS3 so that no step can ever reach CLKOP, the feedback output.
  // Each falling edge of PHASESTEP moves CLKOS3 by an eighth of a vco period. A step starts
  // only while the register unit holds the SDRAM domain in reset outside a core reset, and
  // its pulse falls on the first core edge at which sdram_hold can fall, so the step lands
  // at least two sdram_clk edges before the domain leaves reset.
  // Nothing here is reset, because the pll keeps its phase through every reset but
  // configuration. One step takes 16 core cycles.
  localparam logic [3:0] PHASE_GAP = 4'd14;

  logic       phase_hold, phase_later, phase_earlier;
  logic [3:0] phase_wait;

  initial begin
    phase_offset  = '0;
    phase_applied = '0;
    phase_pulse   = 1'b0;
    phase_advance = 1'b0;
    phase_wait    = '0;
  end

  assign phase_hold    = sdram_reset_req && sdram_hold && !core_rst;
  assign phase_later   = $signed(phase_offset) > $signed(phase_applied);
  assign phase_earlier = $signed(phase_offset) < $signed(phase_applied);

  always_ff @(posedge core_clk)
    if (phase_write)
      phase_offset <= phase_offset_in;

  // PHASEDIR changes only between pulses and a cycle before the next one rises
  always_ff @(posedge core_clk) begin
    if (phase_pulse) begin
      phase_pulse   <= 1'b0;
      phase_applied <= phase_advance ? phase_applied - 1'b1 : phase_applied + 1'b1;
      phase_wait    <= PHASE_GAP;
    end else if (phase_wait != '0) begin
      phase_wait <= phase_wait - 1'b1;
    end else if (phase_advance != phase_earlier && (phase_later || phase_earlier)) begin
      phase_advance <= phase_earlier;
    end else if (phase_hold && (phase_later || phase_earlier)) begin
      phase_pulse <= 1'b1;
    end
  end

  assign phase_busy = phase_pulse || phase_wait != '0 || phase_offset != phase_applied;

endmodule
