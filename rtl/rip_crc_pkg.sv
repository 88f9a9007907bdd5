package rip_crc_pkg;

  // ethernet crc-32, reflected; the state starts at all ones and is inverted once at the end
  localparam logic [31:0] CRC_POLY_REFLECTED = 32'hEDB8_8320;
  localparam logic [31:0] CRC_INIT           = 32'hFFFF_FFFF;

  // bytes are taken least significant first, so the word is consumed from bit 0 upward
  function automatic logic [31:0] crc32_update32(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] state;
    state = crc;
    for (int i = 0; i < 32; i++)
      state = (state >> 1) ^ ((state[0] ^ data[i]) ? CRC_POLY_REFLECTED : 32'h0);
    return state;
  endfunction

  function automatic logic [31:0] crc32_update128(input logic [31:0] crc, input logic [127:0] data);
    logic [31:0] state;
    state = crc;
    for (int i = 0; i < 128; i++)
      state = (state >> 1) ^ ((state[0] ^ data[i]) ? CRC_POLY_REFLECTED : 32'h0);
    return state;
  endfunction

endpackage
