module rip_rx_phy (
  input  logic            rx_eclk,
  input  logic            rx_sclk,
  input  logic            rx_rst,

  input  logic [3:0]      rx_data,

  // training controls from the link unit, rx_sclk domain
  input  logic            rx_align,
  input  logic [3:0]      rx_delay_load_n,
  input  logic [3:0]      rx_delay_move,
  input  logic [3:0]      rx_delay_direction,
  output logic [3:0]      rx_delay_limit,

  output logic [3:0][6:0] rx_lane_bits
);

  // data lanes
  // The forwarded clock gets no gearbox of its own. Its pad also feeds the receive pll, and
  // nextpnr accepts no IDDR71B on a pad net with a second load.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic delayed;

    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (0)
    ) delay (
      .A         (rx_data[lane]),
      .LOADN     (rx_delay_load_n[lane]),
      .MOVE      (rx_delay_move[lane]),
      .DIRECTION (rx_delay_direction[lane]),
      .Z         (delayed),
      .CFLAG     (rx_delay_limit[lane])
    );

    IDDR71B gearbox (
      .D       (delayed),
      .ECLK    (rx_eclk),
      .SCLK    (rx_sclk),
      .RST     (rx_rst),
      .ALIGNWD (rx_align),
      .Q0      (rx_lane_bits[lane][0]),
      .Q1      (rx_lane_bits[lane][1]),
      .Q2      (rx_lane_bits[lane][2]),
      .Q3      (rx_lane_bits[lane][3]),
      .Q4      (rx_lane_bits[lane][4]),
      .Q5      (rx_lane_bits[lane][5]),
      .Q6      (rx_lane_bits[lane][6])
    );
  end

endmodule
