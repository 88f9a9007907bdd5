`timescale 1ns / 1ps

module phase_tb;

  localparam realtime SDRAM_PERIOD = 8.0;
  localparam realtime STEP_NS      = SDRAM_PERIOD / 48.0;
  localparam realtime START_PHASE  = 3.5;
  localparam realtime CORE_PERIOD  = 1000.0 / 75.0;

  logic clk100 = 1'b0, rx_clk = 1'b0, rst_n = 1'b0;
  logic sdram_reset_req = 1'b1;
  logic phase_write = 1'b0;
  logic [7:0] phase_offset_in = '0;

  always #5.0 clk100 = ~clk100;
  always #6.25 rx_clk = ~rx_clk;

  logic core_clk, core_rst, sdram_clk, sdram_clk_shift, sdram_fifo_rst;
  logic [3:0] sdram_rst;
  logic rx_eclk, rx_sclk, rx_rst, tx_eclk, tx_sclk, tx_rst;
  logic rx_rst_core, sdram_rst_core, tx_rst_core, rx_pll_locked;
  logic clock_fault, clock_lost;
  logic [2:0] clock_lost_source;
  logic [0:0] core_rst_copy;
  logic [7:0] phase_offset, phase_applied;
  logic       phase_busy;

  rip_clocks dut (
    .clk100, .rst_n, .rx_clk,
    .rx_reset_req(1'b0), .sdram_reset_req, .tx_reset_req(1'b0), .rx_pll_reset(1'b0),
    .resume(1'b0),
    .phase_write, .phase_offset_in, .phase_offset, .phase_applied, .phase_busy,
    .core_clk, .core_rst, .core_rst_copy,
    .sdram_clk, .sdram_clk_shift, .sdram_rst, .sdram_fifo_rst,
    .rx_eclk, .rx_sclk, .rx_rst,
    .tx_eclk, .tx_sclk, .tx_rst,
    .rx_rst_core, .sdram_rst_core, .tx_rst_core, .rx_pll_locked,
    .clock_fault, .clock_lost, .clock_lost_source
  );

  // CLKOS3 against CLKOS2, 0 to 8 ns
  realtime sdram_rise = -1.0, phase_now = -1.0;

  always @(posedge sdram_clk)
    sdram_rise = $realtime;

  always @(posedge sdram_clk_shift)
    if (sdram_rise >= 0.0)
      phase_now = $realtime - sdram_rise;

  // steps seen at the pll, and any that lands outside the SDRAM reset
  int      steps = 0, steps_outside = 0;
  realtime step_last = -1.0, step_gap_min = 1.0e9;

  always @(negedge dut.sys_pll.PHASESTEP)
    if ($realtime > 0.0) begin
      steps++;
      if (step_last >= 0.0 && $realtime - step_last < step_gap_min)
        step_gap_min = $realtime - step_last;
      step_last = $realtime;
      if (!(&sdram_rst && sdram_fifo_rst && dut.sdram_sync[2]))
        steps_outside++;
    end

  // reporting
  int passed = 0, failed = 0, problems = 0;
  string current;

  function automatic void fail(input string text);
    problems++;
    if (problems <= 8)
      $display("  %s (at %0t)", text, $time);
  endfunction

  task automatic begin_test(input string name);
    current  = name;
    problems = 0;
  endtask

  task automatic end_test();
    if (dut.sys_pll.phase_errors != 0)
      fail($sformatf("%0d port protocol errors at the pll", dut.sys_pll.phase_errors));
    if (steps_outside != 0)
      fail($sformatf("%0d steps landed outside the SDRAM reset", steps_outside));
    if (problems == 0) begin
      $display("PASS phase.%s", current);
      passed++;
    end else begin
      $display("FAIL phase.%s: %0d problems", current, problems);
      failed++;
    end
  endtask

  function automatic realtime wrapped(input realtime value);
    realtime result = value;
    while (result < 0.0)          result += SDRAM_PERIOD;
    while (result >= SDRAM_PERIOD) result -= SDRAM_PERIOD;
    return result;
  endfunction

  // the pll takes a step at its next reference edge, so the phase is read a few periods on
  task automatic check_phase(input int expected_steps);
    realtime expected, error;
    repeat (20) @(posedge sdram_clk);
    expected = wrapped(START_PHASE + expected_steps * STEP_NS);
    error    = phase_now - expected;
    if (error > SDRAM_PERIOD / 2.0) error -= SDRAM_PERIOD;
    if (error < -SDRAM_PERIOD / 2.0) error += SDRAM_PERIOD;
    $display("  CLKOS3 %0.3f ns after CLKOS2 at %0d steps, expected %0.3f ns",
             phase_now, expected_steps, expected);
    if (error > 0.002 || error < -0.002)
      fail($sformatf("CLKOS3 %0.3f ns after CLKOS2, expected %0.3f ns (%0d steps)",
                     phase_now, expected, expected_steps));
  endtask

  task automatic check_registers(input int offset, input int applied);
    if ($signed(phase_offset) != offset)
      fail($sformatf("offset reads %0d, expected %0d", $signed(phase_offset), offset));
    if ($signed(phase_applied) != applied)
      fail($sformatf("applied count reads %0d, expected %0d", $signed(phase_applied), applied));
  endtask

  task automatic write_offset(input int offset);
    @(posedge core_clk);
    #1.0;
    phase_write     = 1'b1;
    phase_offset_in = 8'(offset);
    @(posedge core_clk);
    #1.0;
    phase_write     = 1'b0;
  endtask

  task automatic wait_idle(input int limit_cycles);
    int cycles = 0;
    @(posedge core_clk);
    while (phase_busy && cycles < limit_cycles) begin
      @(posedge core_clk);
      cycles++;
    end
    if (phase_busy)
      fail($sformatf("still busy after %0d core cycles", limit_cycles));
  endtask

  task automatic hold_sdram(input logic hold);
    @(posedge core_clk);
    #1.0;
    sdram_reset_req = hold;
    repeat (8) @(posedge core_clk);
  endtask

  task automatic reset_core();
    @(posedge core_clk);
    #1.0;
    rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    #1.0;
    rst_n = 1'b1;
    wait (!core_rst);
    repeat (4) @(posedge core_clk);
  endtask

  int steps_before, busy_cycles;
  realtime started;

  initial begin
    #100.0;
    rst_n = 1'b1;
    wait (!core_rst);
    repeat (16) @(posedge core_clk);

    begin_test("configured_phase");
    check_phase(0);
    check_registers(0, 0);
    if (phase_busy) fail("busy with nothing to do");
    end_test();

    // offset +5 while the SDRAM is held
    begin_test("apply_offset");
    steps_before = steps;
    started      = $realtime;
    write_offset(5);
    wait_idle(200);
    if (steps - steps_before != 5)
      fail($sformatf("%0d steps for an offset of 5", steps - steps_before));
    check_phase(5);
    check_registers(5, 5);
    $display("  5 steps in %0.1f ns, steps at least %0.1f ns apart",
             step_last - started, step_gap_min);
    if (step_gap_min < 16 * CORE_PERIOD - 0.01)
      fail($sformatf("steps %0.1f ns apart", step_gap_min));
    end_test();

    // E2: the pll keeps its phase through a core reset, and so must the count
    begin_test("core_reset_keeps_phase");
    hold_sdram(1'b0);
    reset_core();
    check_phase(5);
    check_registers(5, 5);
    end_test();

    begin_test("same_offset_again");
    hold_sdram(1'b1);
    steps_before = steps;
    busy_cycles  = 0;
    write_offset(5);
    repeat (100) begin
      @(posedge core_clk);
      if (phase_busy) busy_cycles++;
    end
    if (steps != steps_before)
      fail($sformatf("%0d steps for the offset already applied", steps - steps_before));
    if (busy_cycles != 0)
      fail($sformatf("busy for %0d cycles", busy_cycles));
    check_phase(5);
    check_registers(5, 5);
    end_test();

    begin_test("new_offset_moves_by_difference");
    steps_before = steps;
    write_offset(2);
    wait_idle(200);
    if (steps - steps_before != 3)
      fail($sformatf("%0d steps from 5 to 2", steps - steps_before));
    check_phase(2);
    check_registers(2, 2);
    end_test();

    // an SDRAM reset keeps them as well
    begin_test("sdram_reset_keeps_phase");
    hold_sdram(1'b0);
    hold_sdram(1'b1);
    steps_before = steps;
    write_offset(2);
    repeat (50) @(posedge core_clk);
    if (steps != steps_before)
      fail($sformatf("%0d steps after an SDRAM reset", steps - steps_before));
    check_phase(2);
    check_registers(2, 2);
    end_test();

    // past a whole SDRAM clock period and back
    begin_test("wrap_and_return");
    write_offset(-30);
    wait_idle(1200);
    check_phase(-30);
    check_registers(-30, -30);
    write_offset(20);
    wait_idle(1200);
    check_phase(20);
    check_registers(20, 20);
    end_test();

    // a release in mid-run stops the steps, and the next hold finishes them
    begin_test("release_pauses_steps");
    steps_before = steps;
    write_offset(-4);
    repeat (40) @(posedge core_clk);
    #1.0;
    sdram_reset_req = 1'b0;
    repeat (400) @(posedge core_clk);
    if (steps - steps_before >= 24)
      fail("steps went on after the release");
    if (!phase_busy)
      fail("busy fell with steps outstanding");
    check_phase(20 - (steps - steps_before));
    check_registers(-4, 20 - (steps - steps_before));
    hold_sdram(1'b1);
    wait_idle(800);
    check_phase(-4);
    check_registers(-4, -4);
    end_test();

    begin_test("other_outputs_unmoved");
    if (dut.sys_pll.dynamic_steps[0] != 0 || dut.sys_pll.dynamic_steps[1] != 0 ||
        dut.sys_pll.dynamic_steps[2] != 0)
      fail("a step reached CLKOP, CLKOS or CLKOS2");
    if (dut.sys_pll.dynamic_steps[3] != -4)
      fail($sformatf("the pll holds CLKOS3 at %0d steps", dut.sys_pll.dynamic_steps[3]));
    end_test();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL phase.%s: simulation time-out", current);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
