#pragma once

#include <cstdint>
#include <map>
#include <string>
#include <vector>

#include "rip/rip.h"

struct HandCell {
  unsigned number = 0;
  unsigned w = 0;
  unsigned h = 0;
  unsigned base = 0;
  std::vector<uint8_t> pixels;  // row-major, v * w + u

  unsigned at(unsigned u, unsigned v) const { return pixels[size_t(v) * w + u]; }
};

// every pixel set to value
HandCell flat_cell(unsigned number, unsigned w, unsigned h, unsigned base, unsigned value);

// pixel (u, v) = 1 + (u + w * v) mod 15, so neighbours differ and no pixel is 0
HandCell counting_cell(unsigned number, unsigned w, unsigned h, unsigned base);

// SDRAM words of a bitmap, laid out from the block rules alone
std::map<uint32_t, uint32_t> hand_image(const HandCell &cell);

// LIB_BEGIN, DESC per cell, bitmap words, LIB_END
void load_library(rip::Rasterizer &raster, const std::vector<HandCell> &cells);

void feed(rip::Rasterizer &raster, const std::vector<rip::Record> &records);

// tile-local landing point of cell pixel (u, v): mirror first, then swap
void land(unsigned orient, int64_t dx, int64_t dy, int64_t u, int64_t v, int64_t &x, int64_t &y);

// naive per-pixel max stamp into a 256 x 256 tile
void reference_stamp(std::vector<uint8_t> &tile, const HandCell &cell, unsigned orient, int64_t dx, int64_t dy);

// compares a model tile with an expected one, reporting the first few differences
bool same_tile(const rip::Tile &actual, const std::vector<uint8_t> &expected, const std::string &what);

unsigned nonzero_pixels(const rip::Tile &tile);

// bitwise reflected CRC-32 written from the polynomial, independent of the model
uint32_t reference_crc(const std::vector<uint8_t> &bytes);
void append_le(std::vector<uint8_t> &bytes, uint32_t word);

// 128-bit word from four 32-bit words, w0 = bits 31:0
rip::Word128 word128(uint32_t w0, uint32_t w1, uint32_t w2, uint32_t w3);
