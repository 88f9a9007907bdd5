#include "support.h"

#include <cstdio>

#include "harness.h"

using namespace rip;

HandCell flat_cell(unsigned number, unsigned w, unsigned h, unsigned base, unsigned value) {
  HandCell cell;
  cell.number = number;
  cell.w = w;
  cell.h = h;
  cell.base = base;
  cell.pixels.assign(size_t(w) * h, uint8_t(value));
  return cell;
}

HandCell counting_cell(unsigned number, unsigned w, unsigned h, unsigned base) {
  HandCell cell = flat_cell(number, w, h, base, 0);
  for (unsigned v = 0; v < h; ++v)
    for (unsigned u = 0; u < w; ++u) cell.pixels[size_t(v) * w + u] = uint8_t(1 + (u + w * v) % 15);
  return cell;
}

std::map<uint32_t, uint32_t> hand_image(const HandCell &cell) {
  std::map<uint32_t, uint32_t> words;
  unsigned columns = (cell.w + 31) / 32;

  for (unsigned v = 0; v < cell.h; ++v) {
    for (unsigned u = 0; u < cell.w; ++u) {
      uint32_t block = (cell.base + (v / 32) * columns + u / 32) & 0xFFFFu;
      unsigned i = u % 32;
      uint32_t byte_address = block * 512 + (v % 32) * 16 + (i / 8) * 4;
      uint32_t &word = words[byte_address >> 2];
      word |= uint32_t(cell.at(u, v)) << (4 * (i % 8));
    }
  }
  return words;
}

void load_library(Rasterizer &raster, const std::vector<HandCell> &cells) {
  raster.record(rec_lib_begin());
  for (const HandCell &cell : cells) raster.record(rec_desc(cell.number, cell.w, cell.h, cell.base));
  for (const HandCell &cell : cells)
    for (const auto &[address, data] : hand_image(cell)) raster.lib_data(address, data);
  raster.record(rec_lib_end());
}

void feed(Rasterizer &raster, const std::vector<Record> &records) {
  for (Record r : records) raster.record(r);
}

void land(unsigned orient, int64_t dx, int64_t dy, int64_t u, int64_t v, int64_t &x, int64_t &y) {
  int64_t a = (orient & 1) ? -u : u;
  int64_t b = (orient & 2) ? -v : v;
  if (orient & 4) {
    x = dx + b;
    y = dy + a;
  } else {
    x = dx + a;
    y = dy + b;
  }
}

void reference_stamp(std::vector<uint8_t> &tile, const HandCell &cell, unsigned orient, int64_t dx, int64_t dy) {
  for (unsigned v = 0; v < cell.h; ++v) {
    for (unsigned u = 0; u < cell.w; ++u) {
      int64_t x, y;
      land(orient, dx, dy, u, v, x, y);
      if (x < 0 || x > 255 || y < 0 || y > 255) continue;
      uint8_t &pixel = tile[size_t(y) * 256 + size_t(x)];
      if (cell.at(u, v) > pixel) pixel = uint8_t(cell.at(u, v));
    }
  }
}

bool same_tile(const Tile &actual, const std::vector<uint8_t> &expected, const std::string &what) {
  unsigned differences = 0;
  for (int y = 0; y < 256; ++y) {
    for (int x = 0; x < 256; ++x) {
      unsigned want = expected[size_t(y) * 256 + x];
      if (actual.at(x, y) == want) continue;
      if (++differences <= 4) {
        char text[160];
        std::snprintf(text, sizeof text, "%s: pixel (%d, %d) is %u, expected %u", what.c_str(), x, y,
                      actual.at(x, y), want);
        harness::fail(__FILE__, __LINE__, text);
      }
    }
  }
  if (differences > 4)
    harness::fail(__FILE__, __LINE__, what + ": " + std::to_string(differences) + " pixels differ in all");
  return differences == 0;
}

unsigned nonzero_pixels(const Tile &tile) {
  unsigned count = 0;
  for (uint8_t pixel : tile.pixels) count += pixel != 0;
  return count;
}

uint32_t reference_crc(const std::vector<uint8_t> &bytes) {
  uint32_t crc = 0xFFFFFFFFu;
  for (uint8_t byte : bytes) {
    crc ^= byte;
    for (int bit = 0; bit < 8; ++bit) crc = (crc & 1) ? (crc >> 1) ^ 0xEDB88320u : crc >> 1;
  }
  return ~crc;
}

void append_le(std::vector<uint8_t> &bytes, uint32_t word) {
  for (int k = 0; k < 4; ++k) bytes.push_back(uint8_t(word >> (8 * k)));
}

Word128 word128(uint32_t w0, uint32_t w1, uint32_t w2, uint32_t w3) {
  Word128 word;
  word.w[0] = w0;
  word.w[1] = w1;
  word.w[2] = w2;
  word.w[3] = w3;
  return word;
}
