module rip_tx_phy (
  input  logic             tx_eclk,
  input  logic             tx_sclk,
  input  logic             tx_rst,

  input  logic [15:0][6:0] tx_lane_bits,
  input  logic [1:0][6:0]  tx_clk_bits,

  output logic [15:0]      tx_data,
  output logic [1:0]       tx_clk,

  // pause back to the server, core domain
  input  logic             core_clk,
  input  logic             core_rst,
  input  logic             rx_rst,
  input  logic             pause_req,
  output logic             pause
);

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
      .RST  (tx_rst),
      .Q    (tx_data[lane])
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
      .RST  (tx_rst),
      .Q    (tx_clk[group])
    );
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
