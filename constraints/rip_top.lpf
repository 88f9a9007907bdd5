SYSCONFIG CONFIG_IOVOLTAGE=3.3 COMPRESS_CONFIG=ON;

# board oscillator, lower-left pll input, bank 6
LOCATE COMP "clk100" SITE "W2";
IOBUF PORT "clk100" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk100" 100 MHZ;

# input link, bank 7 at 2.5 V
LOCATE COMP "rx_clk" SITE "C2";
IOBUF PORT "rx_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "rx_clk" 80 MHZ;

LOCATE COMP "rx_data[0]" SITE "D4";
LOCATE COMP "rx_data[1]" SITE "D2";
LOCATE COMP "rx_data[2]" SITE "F2";
LOCATE COMP "rx_data[3]" SITE "F5";
IOBUF PORT "rx_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;

LOCATE COMP "pause" SITE "J6";
IOBUF PORT "pause" IO_TYPE=LVDS;

# output link group 0, bank 2 and the first pair of bank 3
LOCATE COMP "tx_clk[0]" SITE "F22";
LOCATE COMP "tx_data[0]" SITE "C25";
LOCATE COMP "tx_data[1]" SITE "D23";
LOCATE COMP "tx_data[2]" SITE "D25";
LOCATE COMP "tx_data[3]" SITE "F25";
LOCATE COMP "tx_data[4]" SITE "J21";
LOCATE COMP "tx_data[5]" SITE "K22";
LOCATE COMP "tx_data[6]" SITE "K23";
LOCATE COMP "tx_data[7]" SITE "H24";
IOBUF PORT "tx_clk[0]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[0]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[1]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[2]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[3]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[4]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[5]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[6]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[7]" IO_TYPE=LVDS;

# output link group 1, bank 3
LOCATE COMP "tx_clk[1]" SITE "V23";
LOCATE COMP "tx_data[8]" SITE "L25";
LOCATE COMP "tx_data[9]" SITE "N26";
LOCATE COMP "tx_data[10]" SITE "P23";
LOCATE COMP "tx_data[11]" SITE "R23";
LOCATE COMP "tx_data[12]" SITE "W23";
LOCATE COMP "tx_data[13]" SITE "T24";
LOCATE COMP "tx_data[14]" SITE "P25";
LOCATE COMP "tx_data[15]" SITE "V26";
IOBUF PORT "tx_clk[1]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[8]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[9]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[10]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[11]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[12]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[13]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[14]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[15]" IO_TYPE=LVDS;

# blanker control, bank 3 at 2.5 V
LOCATE COMP "beam_blank" SITE "N24";
IOBUF PORT "beam_blank" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# sdram data and masks, bank 6 at 3.3 V, one byte lane and its mask per group of nine
LOCATE COMP "sdram_dq[0]" SITE "H3";
LOCATE COMP "sdram_dq[1]" SITE "J3";
LOCATE COMP "sdram_dq[2]" SITE "H2";
LOCATE COMP "sdram_dq[3]" SITE "H1";
LOCATE COMP "sdram_dq[4]" SITE "K2";
LOCATE COMP "sdram_dq[5]" SITE "J1";
LOCATE COMP "sdram_dq[6]" SITE "K3";
LOCATE COMP "sdram_dq[7]" SITE "L3";
LOCATE COMP "sdram_dqm[0]" SITE "L2";
LOCATE COMP "sdram_dq[8]" SITE "M1";
LOCATE COMP "sdram_dq[9]" SITE "K1";
LOCATE COMP "sdram_dq[10]" SITE "L1";
LOCATE COMP "sdram_dq[11]" SITE "N1";
LOCATE COMP "sdram_dq[12]" SITE "N2";
LOCATE COMP "sdram_dq[13]" SITE "N3";
LOCATE COMP "sdram_dq[14]" SITE "M3";
LOCATE COMP "sdram_dq[15]" SITE "P4";
LOCATE COMP "sdram_dqm[1]" SITE "P5";
LOCATE COMP "sdram_dq[16]" SITE "P6";
LOCATE COMP "sdram_dq[17]" SITE "N4";
LOCATE COMP "sdram_dq[18]" SITE "R4";
LOCATE COMP "sdram_dq[19]" SITE "T5";
LOCATE COMP "sdram_dq[20]" SITE "R6";
LOCATE COMP "sdram_dq[21]" SITE "T4";
LOCATE COMP "sdram_dq[22]" SITE "V4";
LOCATE COMP "sdram_dq[23]" SITE "U5";
LOCATE COMP "sdram_dqm[2]" SITE "U6";
LOCATE COMP "sdram_dq[24]" SITE "U4";
LOCATE COMP "sdram_dq[25]" SITE "W4";
LOCATE COMP "sdram_dq[26]" SITE "V6";
LOCATE COMP "sdram_dq[27]" SITE "W5";
LOCATE COMP "sdram_dq[28]" SITE "W6";
LOCATE COMP "sdram_dq[29]" SITE "T3";
LOCATE COMP "sdram_dq[30]" SITE "U3";
LOCATE COMP "sdram_dq[31]" SITE "R3";
LOCATE COMP "sdram_dqm[3]" SITE "P3";
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# sdram clock, command and bank address, bank 6
# W1 and W3 beside the oscillator input stay unused to keep that pin quiet.
LOCATE COMP "sdram_clk" SITE "P2";
LOCATE COMP "sdram_cke" SITE "P1";
LOCATE COMP "sdram_cs_n" SITE "T2";
LOCATE COMP "sdram_ras_n" SITE "R1";
LOCATE COMP "sdram_cas_n" SITE "V1";
LOCATE COMP "sdram_we_n" SITE "U2";
LOCATE COMP "sdram_ba[0]" SITE "U1";
LOCATE COMP "sdram_ba[1]" SITE "T1";
IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# sdram address, bank 4 at 3.3 V
LOCATE COMP "sdram_a[0]" SITE "AA22";
LOCATE COMP "sdram_a[1]" SITE "AA23";
LOCATE COMP "sdram_a[2]" SITE "AB24";
LOCATE COMP "sdram_a[3]" SITE "AA24";
LOCATE COMP "sdram_a[4]" SITE "AB25";
LOCATE COMP "sdram_a[5]" SITE "AA25";
LOCATE COMP "sdram_a[6]" SITE "AE25";
LOCATE COMP "sdram_a[7]" SITE "AD25";
LOCATE COMP "sdram_a[8]" SITE "AF25";
LOCATE COMP "sdram_a[9]" SITE "AE26";
LOCATE COMP "sdram_a[10]" SITE "AD26";
LOCATE COMP "sdram_a[11]" SITE "AC26";
IOBUF PORT "sdram_a[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# host port, bank 0 at 3.3 V, sampled in core_clk
LOCATE COMP "rst_n" SITE "B4";
LOCATE COMP "spi_sck" SITE "A4";
LOCATE COMP "spi_cs_n" SITE "D5";
LOCATE COMP "spi_mosi" SITE "C5";
LOCATE COMP "spi_miso" SITE "E6";
LOCATE COMP "host_irq" SITE "D6";
IOBUF PORT "rst_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "spi_sck" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
IOBUF PORT "spi_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "spi_mosi" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
IOBUF PORT "spi_miso" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "host_irq" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
