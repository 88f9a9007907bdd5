#include <cstring>
#include <string>

#include "harness.h"
#include "support.h"

using namespace rip;

namespace {

const char *const names[8] = {"R0", "MY", "MX", "R180", "T", "R270", "R90", "TR180"};

unsigned code_of(const char *name) {
  for (unsigned o = 0; o < 8; ++o)
    if (std::strcmp(names[o], name) == 0) return o;
  return 99;
}

// columns of M_o: images of (1, 0) and (0, 1)
struct Matrix {
  int m[2][2];
};

Matrix matrix_of(unsigned o) {
  int64_t x0, y0, x1, y1;
  land(o, 0, 0, 1, 0, x0, y0);
  land(o, 0, 0, 0, 1, x1, y1);
  return {{{int(x0), int(x1)}, {int(y0), int(y1)}}};
}

Matrix product(const Matrix &a, const Matrix &b) {
  Matrix c{};
  for (int i = 0; i < 2; ++i)
    for (int j = 0; j < 2; ++j) c.m[i][j] = a.m[i][0] * b.m[0][j] + a.m[i][1] * b.m[1][j];
  return c;
}

unsigned code_of(const Matrix &target) {
  for (unsigned o = 0; o < 8; ++o) {
    Matrix m = matrix_of(o);
    if (std::memcmp(&m, &target, sizeof m) == 0) return o;
  }
  return 99;
}

// 3 x 2 cell of the worked example, letters as hex pixel values
HandCell example_cell(unsigned number, unsigned base) {
  HandCell cell = flat_cell(number, 3, 2, base, 0);
  cell.pixels = {0xA, 0xB, 0xC, 0xD, 0xE, 0xF};
  return cell;
}

// figures of the worked example, X = 0..4 across, Y = 0..4 down, placed at (2, 2)
const char *const figures[8][5] = {
    {".....", ".....", "..abc", "..def", "....."},  // R0
    {".....", ".....", "cba..", "fed..", "....."},  // MY
    {".....", "..def", "..abc", ".....", "....."},  // MX
    {".....", "fed..", "cba..", ".....", "....."},  // R180
    {".....", ".....", "..ad.", "..be.", "..cf."},  // T
    {"..cf.", "..be.", "..ad.", ".....", "....."},  // R270
    {".....", ".....", ".da..", ".eb..", ".fc.."},  // R90
    {".fc..", ".eb..", ".da..", ".....", "....."},  // TR180
};

void paint_figure(std::vector<uint8_t> &tile, unsigned o, int shift_x, int shift_y) {
  for (int y = 0; y < 5; ++y) {
    for (int x = 0; x < 5; ++x) {
      char letter = figures[o][y][x];
      if (letter != '.') tile[size_t(y + shift_y) * 256 + size_t(x + shift_x)] = uint8_t(letter - 'a' + 10);
    }
  }
}

}  // namespace

TEST(orient_apply_follows_mirror_then_swap) {
  const int64_t points[][2] = {{0, 0}, {1, 0}, {0, 1}, {3, 7}, {-5, 2}, {1023, 1}};
  for (unsigned o = 0; o < 8; ++o) {
    for (const auto &p : points) {
      int64_t x, y, want_x, want_y;
      orient_apply(o, p[0], p[1], x, y);
      land(o, 0, 0, p[0], p[1], want_x, want_y);
      CHECK_EQ(x, want_x);
      CHECK_EQ(y, want_y);
    }
  }

  // the mapping column of the orientation table, (u, v) = (1, 2)
  const int64_t table[8][2] = {{1, 2}, {-1, 2}, {1, -2}, {-1, -2}, {2, 1}, {2, -1}, {-2, 1}, {-2, -1}};
  for (unsigned o = 0; o < 8; ++o) {
    int64_t x, y;
    orient_apply(o, 1, 2, x, y);
    CHECK_EQ(x, table[o][0]);
    CHECK_EQ(y, table[o][1]);
  }
}

TEST(composition_table_matches_matrix_products) {
  // specification table, row = parent, column = child
  const char *const spec[8][8] = {
      {"R0", "MY", "MX", "R180", "T", "R270", "R90", "TR180"},
      {"MY", "R0", "R180", "MX", "R90", "TR180", "T", "R270"},
      {"MX", "R180", "R0", "MY", "R270", "T", "TR180", "R90"},
      {"R180", "MX", "MY", "R0", "TR180", "R90", "R270", "T"},
      {"T", "R270", "R90", "TR180", "R0", "MY", "MX", "R180"},
      {"R270", "T", "TR180", "R90", "MX", "R180", "R0", "MY"},
      {"R90", "TR180", "T", "R270", "MY", "R0", "R180", "MX"},
      {"TR180", "R90", "R270", "T", "R180", "MX", "MY", "R0"},
  };

  for (unsigned parent = 0; parent < 8; ++parent) {
    for (unsigned child = 0; child < 8; ++child) {
      unsigned want = code_of(product(matrix_of(parent), matrix_of(child)));
      std::string where = std::string(names[parent]) + " * " + names[child];
      CHECK_MSG(code_of(spec[parent][child]) == want, "specification table entry " + where + " is " +
                                                          spec[parent][child] + ", product is " + names[want]);
      CHECK_MSG(orient_compose(parent, child) == want, "orient_compose(" + where + ") is " +
                                                           names[orient_compose(parent, child) & 7] +
                                                           ", product is " + names[want]);
    }
  }
}

TEST(oriented_box_of_worked_example) {
  // X and Y ranges of the bounding box table, 3 x 2 cell at (2, 2)
  const int64_t boxes[8][4] = {{2, 4, 2, 3}, {0, 2, 2, 3}, {2, 4, 1, 2}, {0, 2, 1, 2},
                               {2, 3, 2, 4}, {2, 3, 0, 2}, {1, 2, 2, 4}, {1, 2, 0, 2}};
  for (unsigned o = 0; o < 8; ++o) {
    Box box = oriented_box(o, 2, 2, 3, 2);
    CHECK_MSG(box.x0 == boxes[o][0] && box.x1 == boxes[o][1] && box.y0 == boxes[o][2] && box.y1 == boxes[o][3],
              std::string("box of ") + names[o] + " is X " + std::to_string(box.x0) + ".." +
                  std::to_string(box.x1) + " Y " + std::to_string(box.y0) + ".." + std::to_string(box.y1));
  }
}

TEST(eight_orientations_pixel_by_pixel) {
  Rasterizer raster;
  load_library(raster, {example_cell(7, 40)});

  // tile o holds the example twice: at (2, 2) and at (30, 75) across word columns 0 and 1
  std::vector<Record> records = {rec_stripe_start(0, 8)};
  for (unsigned o = 0; o < 8; ++o) {
    records.push_back(rec_leaf(o, 7, 2, 2));
    records.push_back(rec_leaf(o, 7, 30, 75));
    records.push_back(rec_tile_end(0, o));
  }
  feed(raster, records);
  raster.finish();
  RasterResult result = raster.take();

  CHECK(result.errors.empty());
  if (!CHECK_EQ(result.stripes.size(), size_t(1))) return;
  const StripeResult &stripe = result.stripes[0];
  CHECK(!stripe.aborted());
  if (!CHECK_EQ(stripe.tiles.size(), size_t(8))) return;

  for (unsigned o = 0; o < 8; ++o) {
    std::vector<uint8_t> expected(TILE_PIXELS, 0);
    paint_figure(expected, o, 0, 0);
    paint_figure(expected, o, 28, 73);
    same_tile(stripe.tiles[o], expected, names[o]);
    CHECK_EQ(stripe.stats[o].leaves, uint64_t(2));
  }
}

TEST(composition_through_push) {
  Rasterizer raster;
  load_library(raster, {example_cell(7, 40)});

  // PUSH R90 (100, 40), LEAF MY (5, 3):
  // offset (100, 40) + R90 (5, 3) = (100, 40) + (-3, 5) = (97, 45), orientation R90 * MY = TR180,
  // so (u, v) lands on (97 - v, 45 - u)
  //
  // PUSH T (10, 20), PUSH R180 (3, 1), LEAF R0 (2, 5):
  // depth 1 (10, 20) T, depth 2 (10, 20) + T (3, 1) = (11, 23) with T * R180 = TR180,
  // leaf (11, 23) + TR180 (2, 5) = (6, 21) TR180, so (u, v) lands on (6 - v, 21 - u)
  feed(raster, {rec_stripe_start(1, 1), rec_push(OR_R90, 100, 40), rec_leaf(OR_MY, 7, 5, 3), rec_pop(),
                rec_push(OR_T, 10, 20), rec_push(OR_R180, 3, 1), rec_leaf(OR_R0, 7, 2, 5), rec_pop(), rec_pop(),
                rec_tile_end(1, 0)});
  raster.finish();
  RasterResult result = raster.take();
  if (!CHECK_EQ(result.stripes.size(), size_t(1)) || !CHECK_EQ(result.stripes[0].tiles.size(), size_t(1))) return;

  std::vector<uint8_t> expected(TILE_PIXELS, 0);
  auto put = [&](int x, int y, unsigned value) { expected[size_t(y) * 256 + x] = uint8_t(value); };
  put(97, 45, 0xA);
  put(97, 44, 0xB);
  put(97, 43, 0xC);
  put(96, 45, 0xD);
  put(96, 44, 0xE);
  put(96, 43, 0xF);
  put(6, 21, 0xA);
  put(6, 20, 0xB);
  put(6, 19, 0xC);
  put(5, 21, 0xD);
  put(5, 20, 0xE);
  put(5, 19, 0xF);
  same_tile(result.stripes[0].tiles[0], expected, "composed leaves");
}

TEST(composition_at_stack_limit) {
  Rasterizer raster;
  load_library(raster, {example_cell(7, 40)});

  // fifteen PUSH R0 (1, 2) then PUSH R90 (0, 0): depth 16 at (15, 30) R90;
  // LEAF R0 (3, 0) adds R90 (3, 0) = (0, 3), so (u, v) lands on (15 - v, 33 + u)
  std::vector<Record> records = {rec_stripe_start(2, 1)};
  for (int level = 0; level < 15; ++level) records.push_back(rec_push(OR_R0, 1, 2));
  records.push_back(rec_push(OR_R90, 0, 0));
  records.push_back(rec_leaf(OR_R0, 7, 3, 0));
  for (int level = 0; level < 16; ++level) records.push_back(rec_pop());
  records.push_back(rec_tile_end(2, 0));
  feed(raster, records);
  raster.finish();
  RasterResult result = raster.take();

  CHECK(result.errors.empty());
  if (!CHECK_EQ(result.stripes.size(), size_t(1)) || !CHECK_EQ(result.stripes[0].tiles.size(), size_t(1))) return;
  CHECK(!result.stripes[0].aborted());

  std::vector<uint8_t> expected(TILE_PIXELS, 0);
  const unsigned values[2][3] = {{0xA, 0xB, 0xC}, {0xD, 0xE, 0xF}};
  for (int v = 0; v < 2; ++v)
    for (int u = 0; u < 3; ++u) expected[size_t(33 + u) * 256 + size_t(15 - v)] = uint8_t(values[v][u]);
  same_tile(result.stripes[0].tiles[0], expected, "leaf at depth 16");
}
