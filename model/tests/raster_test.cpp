#include <string>

#include "harness.h"
#include "support.h"

using namespace rip;

namespace {

struct Placement {
  unsigned orient;
  unsigned cell;
  int64_t dx, dy;
};

// one stripe, one placement list per tile
RasterResult render(const std::vector<HandCell> &cells, unsigned stripe,
                    const std::vector<std::vector<Placement>> &tiles) {
  Rasterizer raster;
  load_library(raster, cells);
  raster.record(rec_stripe_start(stripe, unsigned(tiles.size())));
  for (size_t t = 0; t < tiles.size(); ++t) {
    for (const Placement &p : tiles[t]) raster.record(rec_leaf(p.orient, p.cell, p.dx, p.dy));
    raster.record(rec_tile_end(stripe, unsigned(t)));
  }
  raster.finish();
  return raster.take();
}

const HandCell *find_cell(const std::vector<HandCell> &cells, unsigned number) {
  for (const HandCell &cell : cells)
    if (cell.number == number) return &cell;
  return nullptr;
}

bool one_stripe(const RasterResult &result, size_t tiles) {
  return CHECK(result.errors.empty()) && CHECK_EQ(result.stripes.size(), size_t(1)) &&
         CHECK(!result.stripes[0].aborted()) && CHECK_EQ(result.stripes[0].tiles.size(), tiles) &&
         CHECK_EQ(result.stripes[0].stats.size(), tiles);
}

void compare_with_reference(const StripeResult &stripe, const std::vector<HandCell> &cells,
                            const std::vector<std::vector<Placement>> &tiles, const std::string &what) {
  for (size_t t = 0; t < tiles.size() && t < stripe.tiles.size(); ++t) {
    std::vector<uint8_t> expected(TILE_PIXELS, 0);
    for (const Placement &p : tiles[t]) reference_stamp(expected, *find_cell(cells, p.cell), p.orient, p.dx, p.dy);
    same_tile(stripe.tiles[t], expected, what + " tile " + std::to_string(t));
  }
}

}  // namespace

TEST(clipping_at_every_tile_edge) {
  // 5 x 4 cell, pixel (u, v) = 1 + (u + 5v) mod 15
  std::vector<HandCell> cells = {counting_cell(3, 5, 4, 100), counting_cell(9, 300, 300, 1000)};

  // placement          kept columns      kept rows     pixels
  // left   (-2, 10)    u 2..4            v 0..3        12
  // right  (253, 40)   u 0..2            v 0..3        12
  // top    (100, -2)   u 0..4            v 2..3        10
  // bottom (60, 254)   u 0..4            v 0..1        10
  // TL     (-3, -2)    u 3..4            v 2..3         4
  // TR     (254, -1)   u 0..1            v 1..3         6
  // BL     (-4, 253)   u 4               v 0..2         3
  // BR     (252, 253)  u 0..3            v 0..2        12
  std::vector<std::vector<Placement>> tiles = {
      {{OR_R0, 3, -2, 10}},  {{OR_R0, 3, 253, 40}},  {{OR_R0, 3, 100, -2}}, {{OR_R0, 3, 60, 254}},
      {{OR_R0, 3, -3, -2}},  {{OR_R0, 3, 254, -1}},  {{OR_R0, 3, -4, 253}}, {{OR_R0, 3, 252, 253}},
  };
  const unsigned counts[] = {12, 12, 10, 10, 4, 6, 3, 12};

  RasterResult result = render(cells, 0, tiles);
  if (!one_stripe(result, tiles.size())) return;
  const StripeResult &stripe = result.stripes[0];
  for (size_t t = 0; t < tiles.size(); ++t) {
    CHECK_EQ(nonzero_pixels(stripe.tiles[t]), counts[t]);
    CHECK_EQ(stripe.stats[t].leaves, uint64_t(1));
    CHECK_EQ(stripe.stats[t].dropped, uint64_t(0));
  }
  compare_with_reference(stripe, cells, tiles, "R0 edge");

  // spot values: left (0, 10) = cell (2, 0) = 3, (2, 13) = cell (4, 3) = 5, nothing wraps to X = 255;
  // TR (254, 0) = cell (0, 1) = 6, (255, 2) = cell (1, 3) = 2; BR (255, 255) = cell (3, 2) = 14
  CHECK_EQ(stripe.tiles[0].at(0, 10), 3u);
  CHECK_EQ(stripe.tiles[0].at(2, 13), 5u);
  CHECK_EQ(stripe.tiles[0].at(255, 10), 0u);
  CHECK_EQ(stripe.tiles[5].at(254, 0), 6u);
  CHECK_EQ(stripe.tiles[5].at(255, 2), 2u);
  CHECK_EQ(stripe.tiles[7].at(255, 255), 14u);
  CHECK_EQ(stripe.tiles[7].at(252, 253), 1u);

  // oriented overhangs                      survivors                pixels
  // R90   (1, 254)   (1 - v, 254 + u)       v 0..1, u 0..1            4
  // TR180 (255, 2)   (255 - v, 2 - u)       u 0..2                   12
  // MY    (3, 100)   (3 - u, 100 + v)       u 0..3                   16
  // R270  (253, 2)   (253 + v, 2 - u)       v 0..2, u 0..2            9
  // T     (-1, 253)  (-1 + v, 253 + u)      v 1..3, u 0..2            9
  // MX    (128, 1)   (128 + u, 1 - v)       v 0..1                   10
  // R180  (2, 255)   (2 - u, 255 - v)       u 0..2                   12
  // R0 300 x 300 at (-20, -30) covers the whole tile                 65536
  std::vector<std::vector<Placement>> rotated = {
      {{OR_R90, 3, 1, 254}}, {{OR_TR180, 3, 255, 2}}, {{OR_MY, 3, 3, 100}},  {{OR_R270, 3, 253, 2}},
      {{OR_T, 3, -1, 253}},  {{OR_MX, 3, 128, 1}},    {{OR_R180, 3, 2, 255}}, {{OR_R0, 9, -20, -30}},
  };
  const unsigned rotated_counts[] = {4, 12, 16, 9, 9, 10, 12, 65536};

  result = render(cells, 1, rotated);
  if (!one_stripe(result, rotated.size())) return;
  for (size_t t = 0; t < rotated.size(); ++t) CHECK_EQ(nonzero_pixels(result.stripes[0].tiles[t]), rotated_counts[t]);
  compare_with_reference(result.stripes[0], cells, rotated, "oriented edge");

  // R90 (0, 255) = cell (1, 1) = 7
  CHECK_EQ(result.stripes[0].tiles[0].at(1, 254), 1u);
  CHECK_EQ(result.stripes[0].tiles[0].at(0, 255), 7u);
}

TEST(leaf_outside_tile_is_dropped) {
  std::vector<HandCell> cells = {counting_cell(3, 5, 4, 100)};

  // dropped boxes: X 256..260, X -5..-1, Y 256..259, Y -4..-1, MY X -5..-1, R90 X 256..259,
  // T Y -5..-1, TR180 X -4..-1
  // kept by one line: R0 X -4..0 (4 pixels), MX Y -3..0 (5), R90 X 255..258 (5)
  std::vector<std::vector<Placement>> tiles = {{
      {OR_R0, 3, 256, 0},
      {OR_R0, 3, -5, 0},
      {OR_R0, 3, 0, 256},
      {OR_R0, 3, 0, -4},
      {OR_MY, 3, -1, 10},
      {OR_R90, 3, 259, 0},
      {OR_T, 3, 0, -5},
      {OR_TR180, 3, -1, 300},
      {OR_R0, 3, -4, 20},
      {OR_MX, 3, 50, 0},
      {OR_R90, 3, 258, 100},
  }};

  RasterResult result = render(cells, 0, tiles);
  if (!one_stripe(result, 1)) return;
  const StripeResult &stripe = result.stripes[0];
  CHECK_EQ(stripe.stats[0].dropped, uint64_t(8));
  CHECK_EQ(stripe.stats[0].leaves, uint64_t(3));
  CHECK_EQ(nonzero_pixels(stripe.tiles[0]), 14u);
  compare_with_reference(stripe, cells, tiles, "outside");

  // R0 (-4, 20): X = 0 holds u = 4, so (0, 20) = 5; MX (50, 0): (54, 0) = cell (4, 0) = 5;
  // R90 (258, 100): X = 258 - v = 255 at v = 3, (255, 104) = cell (4, 3) = 5
  CHECK_EQ(stripe.tiles[0].at(0, 20), 5u);
  CHECK_EQ(stripe.tiles[0].at(54, 0), 5u);
  CHECK_EQ(stripe.tiles[0].at(255, 104), 5u);
}

TEST(cells_cross_tile_and_stripe_edges) {
  // 40 x 36 cell, four blocks; A R0 at (230, 240), B R90 at (270, 500) with box X 235..270, Y 500..539,
  // both in stripe coordinates where stripe s starts at X = 256 s and tile t at Y = 256 t
  HandCell cell = counting_cell(4, 40, 36, 200);
  const Placement global[] = {{OR_R0, 4, 230, 240}, {OR_R90, 4, 270, 500}};

  Rasterizer raster;
  load_library(raster, {cell});
  for (unsigned s = 0; s < 2; ++s) {
    raster.record(rec_stripe_start(s, 3));
    for (unsigned t = 0; t < 3; ++t) {
      for (const Placement &p : global) raster.record(rec_leaf(p.orient, p.cell, p.dx - 256 * s, p.dy - 256 * t));
      raster.record(rec_tile_end(s, t));
    }
  }
  raster.finish();
  RasterResult result = raster.take();
  CHECK(result.errors.empty());
  if (!CHECK_EQ(result.stripes.size(), size_t(2))) return;

  std::vector<uint8_t> image(512 * 768, 0);
  for (const Placement &p : global) {
    for (unsigned v = 0; v < cell.h; ++v) {
      for (unsigned u = 0; u < cell.w; ++u) {
        int64_t x, y;
        land(p.orient, p.dx, p.dy, u, v, x, y);
        uint8_t &pixel = image[size_t(y) * 512 + size_t(x)];
        if (cell.at(u, v) > pixel) pixel = uint8_t(cell.at(u, v));
      }
    }
  }

  for (unsigned s = 0; s < 2; ++s) {
    const StripeResult &stripe = result.stripes[s];
    CHECK_EQ(stripe.stripe, s);
    if (!CHECK_EQ(stripe.tiles.size(), size_t(3))) continue;
    for (unsigned t = 0; t < 3; ++t) {
      std::vector<uint8_t> expected(TILE_PIXELS, 0);
      for (int y = 0; y < 256; ++y)
        for (int x = 0; x < 256; ++x) expected[size_t(y) * 256 + x] = image[size_t(256 * t + y) * 512 + 256 * s + x];
      same_tile(stripe.tiles[t], expected, "stripe " + std::to_string(s) + " tile " + std::to_string(t));
    }
  }

  // A in stripe 0 tile 0 keeps X 230..255 and Y 240..255, 26 x 16 = 416 pixels, and its corner
  // (255, 255) = cell (25, 15) = 1 + 625 mod 15 = 11; stripe 1 tile 1 (0, 0) = cell (26, 16) = 7
  CHECK_EQ(nonzero_pixels(result.stripes[0].tiles[0]), 416u);
  CHECK_EQ(result.stripes[0].tiles[0].at(255, 255), 11u);
  CHECK_EQ(result.stripes[1].tiles[1].at(0, 0), 7u);

  // updates, one per clipped row here:
  //   tile 0  A rows 240..255                   16
  //   tile 1  A rows 256..275, B rows 500..511  20 + 12
  //   tile 2  B rows 512..539                   28
  // in both stripes (A X 230..255 s = 6 w = 26, B X 235..255 s = 11 w = 21, then X 0..13 and 0..14)
  const uint64_t updates[3] = {16, 32, 28}, leaves[3] = {1, 2, 1}, dropped[3] = {1, 0, 1};
  for (unsigned s = 0; s < 2; ++s) {
    for (unsigned t = 0; t < 3 && t < result.stripes[s].stats.size(); ++t) {
      const TileStats &stats = result.stripes[s].stats[t];
      CHECK_MSG(stats.updates == updates[t] && stats.leaves == leaves[t] && stats.dropped == dropped[t],
                "stripe " + std::to_string(s) + " tile " + std::to_string(t) + " counts " +
                    std::to_string(stats.updates) + " " + std::to_string(stats.leaves) + " " +
                    std::to_string(stats.dropped));
    }
  }
}

TEST(max_merge_of_overlapping_cells) {
  // A 2 x 2 of 5 at (10, 10), B = [3 9; 7 1] at (11, 11), Z 3 x 3 of 0 at (10, 10):
  //        X=10 11 12
  // Y=10     5  5  .
  // Y=11     5  5  9
  // Y=12     .  7  1
  HandCell a = flat_cell(1, 2, 2, 10, 5);
  HandCell b = flat_cell(2, 2, 2, 11, 0);
  b.pixels = {3, 9, 7, 1};
  HandCell z = flat_cell(3, 3, 3, 12, 0);

  std::vector<std::vector<Placement>> tiles = {
      {{OR_R0, 1, 10, 10}, {OR_R0, 2, 11, 11}, {OR_R0, 3, 10, 10}},
      {{OR_R0, 3, 10, 10}, {OR_R0, 2, 11, 11}, {OR_R0, 1, 10, 10}, {OR_R0, 2, 11, 11}},
  };
  RasterResult result = render({a, b, z}, 0, tiles);
  if (!one_stripe(result, 2)) return;

  std::vector<uint8_t> expected(TILE_PIXELS, 0);
  const int cells[][3] = {{10, 10, 5}, {11, 10, 5}, {10, 11, 5}, {11, 11, 5}, {12, 11, 9}, {11, 12, 7}, {12, 12, 1}};
  for (const auto &c : cells) expected[size_t(c[1]) * 256 + c[0]] = uint8_t(c[2]);
  same_tile(result.stripes[0].tiles[0], expected, "A B Z");
  same_tile(result.stripes[0].tiles[1], expected, "Z B A B");
}

TEST(dense_overlap_against_reference) {
  std::vector<HandCell> cells = {counting_cell(1, 7, 5, 0), counting_cell(2, 33, 9, 1), counting_cell(3, 20, 40, 3),
                                 flat_cell(4, 12, 12, 5, 8), counting_cell(5, 70, 3, 6)};

  // deterministic spread of 200 leaves over a 100 x 100 patch and across the edges
  uint32_t state = 12345;
  auto next = [&](uint32_t range) {
    state = state * 1103515245u + 12345u;
    return (state >> 8) % range;
  };
  std::vector<std::vector<Placement>> tiles(3);
  for (int n = 0; n < 200; ++n) {
    Placement p{next(8), 1 + next(5), int64_t(next(100)) + 60, int64_t(next(100)) + 60};
    if (n % 5 == 0) {
      p.dx = int64_t(next(340)) - 40;
      p.dy = int64_t(next(340)) - 40;
    }
    tiles[n % 3].push_back(p);
  }
  tiles[2].insert(tiles[2].end(), tiles[0].begin(), tiles[0].end());

  RasterResult result = render(cells, 5, tiles);
  if (!one_stripe(result, 3)) return;
  compare_with_reference(result.stripes[0], cells, tiles, "dense");
}

TEST(zero_outside_cells_and_padding_ignored) {
  HandCell cell = flat_cell(7, 3, 2, 50, 0);
  cell.pixels = {0xA, 0xB, 0xC, 0xD, 0xE, 0xF};
  std::map<uint32_t, uint32_t> words = hand_image(cell);

  // fill the rest of block 50 with 0xF: pixels 3..31 of rows 0 and 1 (u >= w) and rows 2..31 (v >= h)
  const uint32_t block = 50 * 128;
  words[block + 0] |= 0xFFFFF000u;
  words[block + 4] |= 0xFFFFF000u;
  for (uint32_t offset = 0; offset < 128; ++offset) {
    if (offset == 0 || offset == 4) continue;
    words[block + offset] = 0xFFFFFFFFu;
  }

  Rasterizer raster;
  raster.record(rec_lib_begin());
  raster.record(rec_desc(7, 3, 2, 50));
  for (const auto &[address, data] : words) raster.lib_data(address, data);
  raster.record(rec_lib_end());
  feed(raster, {rec_stripe_start(0, 1), rec_leaf(OR_R0, 7, 10, 10), rec_leaf(OR_R90, 7, 100, 100),
                rec_tile_end(0, 0)});
  raster.finish();
  RasterResult result = raster.take();
  if (!one_stripe(result, 1)) return;

  std::vector<uint8_t> expected(TILE_PIXELS, 0);
  reference_stamp(expected, cell, OR_R0, 10, 10);
  reference_stamp(expected, cell, OR_R90, 100, 100);
  CHECK_EQ(nonzero_pixels(result.stripes[0].tiles[0]), 12u);
  same_tile(result.stripes[0].tiles[0], expected, "padding");
}

TEST(word_updates_per_tile) {
  // a clipped row starting at X0 with width w takes ceil((X0 mod 32 + w) / 32) updates
  //
  //  tile  cell      orient  offset       clipped X    s  w   per row  rows  updates
  //   0    32 x 4    R0      (5, 0)       5..36        5  32  2        4     8
  //   1    27 x 4    R0      (5, 0)       5..31        5  27  1        4     4
  //   2    28 x 4    R0      (5, 0)       5..32        5  28  2        4     8
  //   3    64 x 2    R0      (0, 0)       0..63        0  64  2        2     4
  //   4    64 x 2    R0      (1, 0)       1..64        1  64  3        2     6
  //   5    100 x 3   R0      (200, 0)     200..255     8  56  2        3     6
  //   6    10 x 3    R0      (-3, 0)      0..6         0  7   1        3     3
  //   7    40 x 3    T       (30, 0)      30..32       30 3   2        40    80
  //   8    40 x 3    MY      (40, 0)      1..40        1  40  2        3     6
  //   9    1 x 1     R0      (255, 255)   255          31 1   1        1     1
  //  10    5 x 4     R0      (100, 254)   100..104     4  5   1        2     2
  //  11    5 x 4     R0      (300, 0)     dropped                            0
  //  12    tiles 0, 1 and 4 together                                         18
  std::vector<HandCell> cells = {flat_cell(1, 32, 4, 0, 1),   flat_cell(2, 27, 4, 1, 2),  flat_cell(3, 28, 4, 2, 3),
                                 flat_cell(4, 64, 2, 3, 4),   flat_cell(5, 100, 3, 5, 5), flat_cell(6, 10, 3, 9, 6),
                                 flat_cell(7, 40, 3, 10, 7),  flat_cell(8, 1, 1, 12, 8),  flat_cell(9, 5, 4, 13, 9)};
  std::vector<std::vector<Placement>> tiles = {
      {{OR_R0, 1, 5, 0}},    {{OR_R0, 2, 5, 0}},  {{OR_R0, 3, 5, 0}},     {{OR_R0, 4, 0, 0}},
      {{OR_R0, 4, 1, 0}},    {{OR_R0, 5, 200, 0}}, {{OR_R0, 6, -3, 0}},   {{OR_T, 7, 30, 0}},
      {{OR_MY, 7, 40, 0}},   {{OR_R0, 8, 255, 255}}, {{OR_R0, 9, 100, 254}}, {{OR_R0, 9, 300, 0}},
      {{OR_R0, 1, 5, 0}, {OR_R0, 2, 5, 0}, {OR_R0, 4, 1, 0}},
  };
  const uint64_t updates[] = {8, 4, 8, 4, 6, 6, 3, 80, 6, 1, 2, 0, 18};

  RasterResult result = render(cells, 0, tiles);
  if (!one_stripe(result, tiles.size())) return;
  for (size_t t = 0; t < tiles.size(); ++t)
    CHECK_MSG(result.stripes[0].stats[t].updates == updates[t],
              "tile " + std::to_string(t) + " updates " + std::to_string(result.stripes[0].stats[t].updates) +
                  ", expected " + std::to_string(updates[t]));
  compare_with_reference(result.stripes[0], cells, tiles, "updates");
}

TEST(largest_cell_clipped) {
  // 1024 x 1 cell, R90 at (100, -500): (u, 0) lands on (100, u - 500), so u = 500..755 fill column 100;
  // each row is one update (s = 4, w = 1)
  std::vector<HandCell> cells = {counting_cell(1023, 1024, 1, 500)};
  std::vector<std::vector<Placement>> tiles = {{{OR_R90, 1023, 100, -500}}};
  RasterResult result = render(cells, 0, tiles);
  if (!one_stripe(result, 1)) return;
  CHECK_EQ(nonzero_pixels(result.stripes[0].tiles[0]), 256u);
  CHECK_EQ(result.stripes[0].stats[0].updates, uint64_t(256));

  // (100, 0) = cell (500, 0) = 1 + 500 mod 15 = 6, (100, 255) = cell (755, 0) = 1 + 755 mod 15 = 6
  CHECK_EQ(result.stripes[0].tiles[0].at(100, 0), 6u);
  CHECK_EQ(result.stripes[0].tiles[0].at(100, 255), 6u);
  compare_with_reference(result.stripes[0], cells, tiles, "1024 x 1");
}

TEST(block_index_wraps_and_later_writes_win) {
  // 64 x 2 at base 0xFFFF: block (1, 0) is block 0, at word addresses 0 to 127
  HandCell wrapped = counting_cell(1, 64, 2, 0xFFFF);
  std::map<uint32_t, uint32_t> words = hand_image(wrapped);
  CHECK(words.count(0) && words.count(0xFFFFu * 128));

  // a second write of word 0 replaces the first: pixels u = 32..39 of row 0 become 0xF
  // the descriptor may follow the data inside the load
  Rasterizer raster;
  raster.record(rec_lib_begin());
  for (const auto &[address, data] : words) raster.lib_data(address, data);
  raster.lib_data(0, 0xFFFFFFFFu);
  raster.record(rec_desc(1, 64, 2, 0xFFFF));
  raster.record(rec_lib_end());
  feed(raster, {rec_stripe_start(0, 1), rec_leaf(OR_R0, 1, 0, 0), rec_tile_end(0, 0)});
  raster.finish();
  RasterResult result = raster.take();
  if (!one_stripe(result, 1)) return;

  for (unsigned u = 32; u < 40; ++u) wrapped.pixels[u] = 0xF;
  std::vector<uint8_t> expected(TILE_PIXELS, 0);
  reference_stamp(expected, wrapped, OR_R0, 0, 0);
  same_tile(result.stripes[0].tiles[0], expected, "wrapped block");
}

TEST(library_reload_reuses_cells_and_blocks) {
  // library A, stripe 0, library B with the same cell number and blocks, stripe 1
  HandCell a = flat_cell(3, 5, 4, 100, 2);
  HandCell b = counting_cell(3, 4, 6, 100);
  Rasterizer raster;
  load_library(raster, {a});
  feed(raster, {rec_stripe_start(0, 1), rec_leaf(OR_R0, 3, 10, 10), rec_tile_end(0, 0)});
  load_library(raster, {b});
  feed(raster, {rec_stripe_start(1, 1), rec_leaf(OR_R0, 3, 10, 10), rec_tile_end(1, 0)});
  raster.finish();
  RasterResult result = raster.take();
  CHECK(result.errors.empty());
  if (!CHECK_EQ(result.stripes.size(), size_t(2))) return;

  std::vector<uint8_t> expected(TILE_PIXELS, 0);
  reference_stamp(expected, a, OR_R0, 10, 10);
  same_tile(result.stripes[0].tiles.at(0), expected, "library A");
  expected.assign(TILE_PIXELS, 0);
  reference_stamp(expected, b, OR_R0, 10, 10);
  same_tile(result.stripes[1].tiles.at(0), expected, "library B");
}

TEST(nop_and_reserved_bits_ignored) {
  std::vector<HandCell> cells = {counting_cell(3, 5, 4, 100)};
  Rasterizer raster;
  raster.record(rec_nop());
  load_library(raster, cells);
  raster.record(rec_nop());

  // reserved bits: STRIPE_START [59:48] and [31:16], PUSH [56:44], POP [59:0], LEAF [56:54],
  // TILE_END [59:48] and [31:16], NOP [59:0]
  feed(raster, {rec_stripe_start(2, 1) | Record(0xABC) << 48 | Record(0xFFFF) << 16,
                rec_push(OR_MY, 40, 50) | Record(0x1FFF) << 44, rec_nop() | 0x0FFFFFFFFFFFFFFFull,
                rec_leaf(OR_R0, 3, 1, 2) | Record(7) << 54, rec_pop() | 0x0123456789ABCDEFull,
                rec_tile_end(2, 0) | Record(0xFFF) << 48 | Record(0x8000) << 16});
  raster.record(rec_nop());
  raster.finish();
  RasterResult result = raster.take();
  if (!one_stripe(result, 1)) return;
  CHECK_EQ(result.stripes[0].stripe, 2u);

  // MY frame at (40, 50): the leaf goes to (39, 52) as MY
  std::vector<uint8_t> expected(TILE_PIXELS, 0);
  reference_stamp(expected, cells[0], OR_MY, 39, 52);
  same_tile(result.stripes[0].tiles[0], expected, "reserved bits");
}
