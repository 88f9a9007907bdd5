module rip_tx_phy (
  input  logic             tx_eclk,
  input  logic             tx_sclk,
  input  logic             tx_serial_rst,

  input  logic [15:0][6:0] tx_lane_bits,
  input  logic [1:0][6:0]  tx_clk_bits,

  output logic [15:0]      tx_data,
  output logic [1:0]       tx_clk,

  // pause back to the server, core domain
  input  logic             core_clk,
  input  logic             core_rst,
  input  logic             rx_rst,
  input  logic             pause_req,
  output logic             pause,

  // output delay per pin in taps, lanes 0 to 15 then clocks 0 and 1, core domain
  input  logic [17:0][6:0] output_delay
);

  logic [17:0] serial, delayed;
  logic [17:0] delay_move, delay_direction;
  logic        delay_load_n;

  // data lanes, bit 0 of each word first on the wire
  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    ODDR71B gearbox (
      .D0   (tx_lane_bits[lane][0]),
      .D1   (tx_lane_bits[lane][1]),
      .D2   (tx_lane_bits[lane][2]),
      .D3   (tx_lane_bits[lane][3]),
      .D4   (tx_lane_bits[lane][4]),
      .D5   (tx_lane_bits[lane][5]),
      .D6   (tx_lane_bits[lane][6]),
      .ECLK (tx_eclk),
      .SCLK (tx_sclk),
      .RST  (tx_serial_rst),
      .Q    (serial[lane])
    );
  end

  // forwarded clocks, same gearbox as the data
  for (genvar group = 0; group < 2; group++) begin : g_clock
    ODDR71B gearbox (
      .D0   (tx_clk_bits[group][0]),
      .D1   (tx_clk_bits[group][1]),
      .D2   (tx_clk_bits[group][2]),
      .D3   (tx_clk_bits[group][3]),
      .D4   (tx_clk_bits[group][4]),
      .D5   (tx_clk_bits[group][5]),
      .D6   (tx_clk_bits[group][6]),
      .ECLK (tx_eclk),
      .SCLK (tx_sclk),
      .RST  (tx_serial_rst),
      .Q    (serial[16 + group])
    );
  end

  // output delay lines, between the gearbox and the buffer of every pin
  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar index = 0; index < 18; index++) begin : g_delay
    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (0)
    ) delay (
      .A         (serial[index]),
      .LOADN     (delay_load_n),
      .MOVE      (delay_move[index]),
      .DIRECTION (delay_direction[index]),
      .Z         (delayed[index]),
      .CFLAG     ()
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

  assign tx_data = delayed[15:0];
  assign tx_clk  = delayed[17:16];

  // output delay stepping
  // A DELAYF has no parallel load, so every line is moved one tap at a time toward its
  // register value. The goal and the direction are taken in the same cycle, one cycle
  // before MOVE rises, so the tap count kept here always matches the line.
  logic [17:0][6:0] delay_taps, delay_goal;
  logic [1:0]       step_phase;

  initial begin
    delay_load_n = 1'b0;
    delay_move   = '0;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      delay_load_n    <= 1'b0;
      delay_move      <= '0;
      delay_direction <= '0;
      delay_taps      <= '0;
      delay_goal      <= '0;
      step_phase      <= '0;
    end else begin
      delay_load_n <= 1'b1;
      step_phase   <= step_phase + 1'b1;

      for (int index = 0; index < 18; index++) begin
        case (step_phase)
          2'd0: begin
            delay_goal[index]      <= output_delay[index];
            delay_direction[index] <= output_delay[index] < delay_taps[index];
          end
          2'd1: delay_move[index] <= delay_goal[index] != delay_taps[index];
          2'd2: ;
          2'd3: begin
            delay_move[index] <= 1'b0;
            if (delay_move[index])
              delay_taps[index] <= delay_direction[index] ? delay_taps[index] - 1'b1
                                                          : delay_taps[index] + 1'b1;
          end
        endcase
      end
    end
  end

  // pause level
  // A receive reset sets the synchronizer at once and is released two core cycles after it
  // ends, so pause never drops before the core sees the receive domain running.
  logic rx_rst_meta, rx_rst_seen;
  logic pause_level;

  initial pause_level = 1'b1;

  always_ff @(posedge core_clk or posedge rx_rst) begin
    if (rx_rst) begin
      rx_rst_meta <= 1'b1;
      rx_rst_seen <= 1'b1;
    end else begin
      rx_rst_meta <= 1'b0;
      rx_rst_seen <= rx_rst_meta;
    end
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) pause_level <= 1'b1;
    else          pause_level <= pause_req || rx_rst_seen;
  end

  assign pause = pause_level;

endmodule
