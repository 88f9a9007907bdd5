package rip_crc_pkg;

  // ethernet crc-32, reflected; the state starts at all ones and is inverted once at the end
  localparam logic [31:0] CRC_POLY_REFLECTED = 32'hEDB8_8320;
  localparam logic [31:0] CRC_INIT           = 32'hFFFF_FFFF;

  // bytes are taken least significant first, so the word is consumed from bit 0 upward
  function automatic logic [31:0] crc32_serial(input logic [31:0] crc, input logic [127:0] data,
                                               input int bits);
    logic [31:0] state;
    state = crc;
    for (int i = 0; i < bits; i++)
      state = (state >> 1) ^ ((state[0] ^ data[i]) ? CRC_POLY_REFLECTED : 32'h0);
    return state;
  endfunction

  // The update is linear over {data, crc}, so each state bit is the parity of a fixed mask of
  // the inputs. Masks are found once at elaboration, which gives balanced xor trees instead of
  // the bit-serial chain that synthesis otherwise keeps.
  function automatic logic [32*160-1:0] crc32_masks(input int bits);
    logic [32*160-1:0]  masks;
    logic [31:0]        column;
    masks = '0;
    for (int j = 0; j < 32 + bits; j++) begin
      if (j < 32)
        column = crc32_serial(32'h1 << j, 128'h0, bits);
      else
        column = crc32_serial(32'h0, 128'h1 << (j - 32), bits);
      for (int i = 0; i < 32; i++)
        masks[i*160 + j] = column[i];
    end
    return masks;
  endfunction

  localparam logic [32*160-1:0] CRC_MASKS_32  = crc32_masks(32);
  localparam logic [32*160-1:0] CRC_MASKS_128 = crc32_masks(128);

  function automatic logic [31:0] crc32_update32(input logic [31:0] crc, input logic [31:0] data);
    logic [159:0] inputs;
    logic [31:0]  state;
    inputs = {96'h0, data, crc};
    for (int i = 0; i < 32; i++)
      state[i] = ^(inputs & CRC_MASKS_32[i*160 +: 160]);
    return state;
  endfunction

  function automatic logic [31:0] crc32_update128(input logic [31:0] crc, input logic [127:0] data);
    logic [159:0] inputs;
    logic [31:0]  state;
    inputs = {data, crc};
    for (int i = 0; i < 32; i++)
      state[i] = ^(inputs & CRC_MASKS_128[i*160 +: 160]);
    return state;
  endfunction

endpackage
