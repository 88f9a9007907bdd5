`timescale 1ns / 1ps

// Gate-level use only: the yosys cell library declares DP16KD without behaviour.
// The array is 1024 rows of 18 bits. Narrow ports address the data bits of one 9-bit
// half, as the INITVAL layout of the yosys block RAM mapping assumes.
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter WID = 0,
  parameter INITVAL_00 = 320'h0,
  parameter INITVAL_01 = 320'h0,
  parameter INITVAL_02 = 320'h0,
  parameter INITVAL_03 = 320'h0,
  parameter INITVAL_04 = 320'h0,
  parameter INITVAL_05 = 320'h0,
  parameter INITVAL_06 = 320'h0,
  parameter INITVAL_07 = 320'h0,
  parameter INITVAL_08 = 320'h0,
  parameter INITVAL_09 = 320'h0,
  parameter INITVAL_0A = 320'h0,
  parameter INITVAL_0B = 320'h0,
  parameter INITVAL_0C = 320'h0,
  parameter INITVAL_0D = 320'h0,
  parameter INITVAL_0E = 320'h0,
  parameter INITVAL_0F = 320'h0,
  parameter INITVAL_10 = 320'h0,
  parameter INITVAL_11 = 320'h0,
  parameter INITVAL_12 = 320'h0,
  parameter INITVAL_13 = 320'h0,
  parameter INITVAL_14 = 320'h0,
  parameter INITVAL_15 = 320'h0,
  parameter INITVAL_16 = 320'h0,
  parameter INITVAL_17 = 320'h0,
  parameter INITVAL_18 = 320'h0,
  parameter INITVAL_19 = 320'h0,
  parameter INITVAL_1A = 320'h0,
  parameter INITVAL_1B = 320'h0,
  parameter INITVAL_1C = 320'h0,
  parameter INITVAL_1D = 320'h0,
  parameter INITVAL_1E = 320'h0,
  parameter INITVAL_1F = 320'h0,
  parameter INITVAL_20 = 320'h0,
  parameter INITVAL_21 = 320'h0,
  parameter INITVAL_22 = 320'h0,
  parameter INITVAL_23 = 320'h0,
  parameter INITVAL_24 = 320'h0,
  parameter INITVAL_25 = 320'h0,
  parameter INITVAL_26 = 320'h0,
  parameter INITVAL_27 = 320'h0,
  parameter INITVAL_28 = 320'h0,
  parameter INITVAL_29 = 320'h0,
  parameter INITVAL_2A = 320'h0,
  parameter INITVAL_2B = 320'h0,
  parameter INITVAL_2C = 320'h0,
  parameter INITVAL_2D = 320'h0,
  parameter INITVAL_2E = 320'h0,
  parameter INITVAL_2F = 320'h0,
  parameter INITVAL_30 = 320'h0,
  parameter INITVAL_31 = 320'h0,
  parameter INITVAL_32 = 320'h0,
  parameter INITVAL_33 = 320'h0,
  parameter INITVAL_34 = 320'h0,
  parameter INITVAL_35 = 320'h0,
  parameter INITVAL_36 = 320'h0,
  parameter INITVAL_37 = 320'h0,
  parameter INITVAL_38 = 320'h0,
  parameter INITVAL_39 = 320'h0,
  parameter INITVAL_3A = 320'h0,
  parameter INITVAL_3B = 320'h0,
  parameter INITVAL_3C = 320'h0,
  parameter INITVAL_3D = 320'h0,
  parameter INITVAL_3E = 320'h0,
  parameter INITVAL_3F = 320'h0,
  parameter INIT_DATA = "STATIC"
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  logic [17:0] memory [1024];

  function automatic logic [319:0] initval(input int index);
    case (index)
      0: return INITVAL_00;
      1: return INITVAL_01;
      2: return INITVAL_02;
      3: return INITVAL_03;
      4: return INITVAL_04;
      5: return INITVAL_05;
      6: return INITVAL_06;
      7: return INITVAL_07;
      8: return INITVAL_08;
      9: return INITVAL_09;
      10: return INITVAL_0A;
      11: return INITVAL_0B;
      12: return INITVAL_0C;
      13: return INITVAL_0D;
      14: return INITVAL_0E;
      15: return INITVAL_0F;
      16: return INITVAL_10;
      17: return INITVAL_11;
      18: return INITVAL_12;
      19: return INITVAL_13;
      20: return INITVAL_14;
      21: return INITVAL_15;
      22: return INITVAL_16;
      23: return INITVAL_17;
      24: return INITVAL_18;
      25: return INITVAL_19;
      26: return INITVAL_1A;
      27: return INITVAL_1B;
      28: return INITVAL_1C;
      29: return INITVAL_1D;
      30: return INITVAL_1E;
      31: return INITVAL_1F;
      32: return INITVAL_20;
      33: return INITVAL_21;
      34: return INITVAL_22;
      35: return INITVAL_23;
      36: return INITVAL_24;
      37: return INITVAL_25;
      38: return INITVAL_26;
      39: return INITVAL_27;
      40: return INITVAL_28;
      41: return INITVAL_29;
      42: return INITVAL_2A;
      43: return INITVAL_2B;
      44: return INITVAL_2C;
      45: return INITVAL_2D;
      46: return INITVAL_2E;
      47: return INITVAL_2F;
      48: return INITVAL_30;
      49: return INITVAL_31;
      50: return INITVAL_32;
      51: return INITVAL_33;
      52: return INITVAL_34;
      53: return INITVAL_35;
      54: return INITVAL_36;
      55: return INITVAL_37;
      56: return INITVAL_38;
      57: return INITVAL_39;
      58: return INITVAL_3A;
      59: return INITVAL_3B;
      60: return INITVAL_3C;
      61: return INITVAL_3D;
      62: return INITVAL_3E;
      63: return INITVAL_3F;
      default: return '0;
    endcase
  endfunction

  initial
    for (int block = 0; block < 64; block++)
      for (int row = 0; row < 16; row++)
        memory[block * 16 + row] = initval(block)[row * 20 +: 18];

  function automatic logic [2:0] decode(input string text);
    return {text.getc(2) == "1", text.getc(3) == "1", text.getc(4) == "1"};
  endfunction

  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire clock_a = CLKAMUX == "INV" ? !CLKA : CLKA;
  wire clock_b = CLKBMUX == "INV" ? !CLKB : CLKB;
  wire select_a = {CSA2, CSA1, CSA0} == decode(CSDECODE_A);
  wire select_b = {CSB2, CSB1, CSB0} == decode(CSDECODE_B);

  logic [17:0] read_a, read_b, out_a, out_b;

  initial begin
    read_a = '0;
    read_b = '0;
    out_a  = '0;
    out_b  = '0;
  end

  // one port access; returns the read data the port presents after the edge
  function automatic logic [17:0] access(input int width, input string mode, input logic [13:0] address,
                                         input logic [17:0] data, input logic write, input logic [17:0] held);
    int row, half, base;
    logic [17:0] old, result;
    row  = address[13:4];
    half = address[3];
    old  = memory[row];
    if (width == 18) begin
      if (write && address[0]) memory[row][8:0]  = data[8:0];
      if (write && address[1]) memory[row][17:9] = data[17:9];
      result = old;
    end else if (width == 9) begin
      if (write) memory[row][9 * half +: 9] = data[8:0];
      result = 18'(old[9 * half +: 9]);
    end else begin
      base = 9 * half + (width == 4 ? 4 * address[2] : width == 2 ? 2 * address[2:1] : address[2:0]);
      for (int bit_index = 0; bit_index < width; bit_index++)
        if (write) memory[row][base + bit_index] = data[bit_index];
      result = '0;
      for (int bit_index = 0; bit_index < width; bit_index++)
        result[bit_index] = old[base + bit_index];
    end
    if (write && mode == "NORMAL")
      return held;
    if (write && mode == "WRITETHROUGH")
      return width == 18 ? memory[row] : width == 9 ? 18'(memory[row][9 * half +: 9]) : access_new(width, address);
    return result;
  endfunction

  function automatic logic [17:0] access_new(input int width, input logic [13:0] address);
    int base;
    logic [17:0] result;
    base = 9 * address[3] + (width == 4 ? 4 * address[2] : width == 2 ? 2 * address[2:1] : address[2:0]);
    result = '0;
    for (int bit_index = 0; bit_index < width; bit_index++)
      result[bit_index] = memory[address[13:4]][base + bit_index];
    return result;
  endfunction

  // 36-bit mode, as yosys maps a pseudo dual port: port A writes with byte
  // enables on ADA[3:0], port B reads, DOA carries bits 17:0 and DOB 35:18
  logic [35:0] read_wide;

  initial read_wide = '0;

  if (DATA_WIDTH_A == 36) begin : g_wide_write
    always @(posedge clock_a)
      if (CEA && select_a && WEA)
        for (int byte_index = 0; byte_index < 4; byte_index++)
          if (address_a[byte_index]) begin
            if (byte_index < 2)
              memory[{address_a[13:5], 1'b0}][9 * byte_index +: 9] <= data_a[9 * byte_index +: 9];
            else
              memory[{address_a[13:5], 1'b1}][9 * (byte_index - 2) +: 9] <= data_b[9 * (byte_index - 2) +: 9];
          end
  end

  if (DATA_WIDTH_B == 36) begin : g_wide_read
    always @(posedge clock_b or posedge RSTB)
      if (RSTB && (RESETMODE == "ASYNC" || clock_b))
        read_wide <= '0;
      else if (!RSTB && CEB && select_b)
        read_wide <= {memory[{address_b[13:5], 1'b1}], memory[{address_b[13:5], 1'b0}]};
  end

  // sync reset blocks a write in the same cycle
  always @(posedge clock_a or posedge RSTA)
    if (RSTA && (RESETMODE == "ASYNC" || clock_a)) begin
      read_a <= '0;
      if (REGMODE_A == "OUTREG") out_a <= '0;
    end else if (!RSTA && DATA_WIDTH_A != 36) begin
      if (CEA && select_a)
        read_a <= access(DATA_WIDTH_A, WRITEMODE_A, address_a, data_a, WEA, read_a);
      if (REGMODE_A == "OUTREG" && OCEA)
        out_a <= read_a;
    end

  always @(posedge clock_b or posedge RSTB)
    if (RSTB && (RESETMODE == "ASYNC" || clock_b)) begin
      read_b <= '0;
      if (REGMODE_B == "OUTREG") out_b <= '0;
    end else if (!RSTB && DATA_WIDTH_B != 36) begin
      if (CEB && select_b)
        read_b <= access(DATA_WIDTH_B, WRITEMODE_B, address_b, data_b, WEB, read_b);
      if (REGMODE_B == "OUTREG" && OCEB)
        out_b <= read_b;
    end

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = DATA_WIDTH_B == 36 ? read_wide[17:0] : REGMODE_A == "OUTREG" ? out_a : read_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = DATA_WIDTH_B == 36 ? read_wide[35:18] : REGMODE_B == "OUTREG" ? out_b : read_b;

endmodule
