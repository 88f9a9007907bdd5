#include <algorithm>
#include <memory>
#include <set>
#include <string>
#include <vector>

#include "Vrip_engine.h"
#include "verilated.h"

#include "engine_bench.h"
#include "rip/raster.h"
#include "unit.h"

using namespace unit;

namespace {

class Bench {
 public:
  explicit Bench(Report &report) : report_(report), top_(new Vrip_engine) {}
  ~Bench() { top_->final(); }

  // renders the tiles and compares them; returns update rate of each stamp when asked
  void run(const std::string &name, const Library &library, const std::vector<std::vector<Stamp>> &tiles,
           const CacheMode &mode, uint64_t seed, std::vector<double> *stamp_rates = nullptr);

 private:
  void tick() {
    top_->clk = 1;
    top_->eval();
    top_->clk = 0;
    top_->eval();
    ++cycle_;
  }
  Report &report_;
  std::unique_ptr<Vrip_engine> top_;
  uint64_t cycle_ = 0;
};

void Bench::run(const std::string &name, const Library &library, const std::vector<std::vector<Stamp>> &tiles,
                const CacheMode &mode, uint64_t seed, std::vector<double> *stamp_rates) {
  Random random(seed);
  const unsigned stripe = 3;

  // reference tiles from the model
  rip::Rasterizer model;
  rip::Section section;
  section.kind = rip::Section::LIBRARY;
  section.cells = library.cells;
  model.section(section);
  model.record(rip::rec_stripe_start(stripe, unsigned(tiles.size())));
  std::vector<Command> commands;
  std::vector<size_t> stamp_of_command;
  for (size_t t = 0; t < tiles.size(); ++t) {
    for (const Stamp &s : tiles[t]) {
      const auto &entry = library.cells[s.cell];
      model.record(rip::rec_leaf(s.orient, entry.first, s.dx, s.dy));
      rip::Box box = rip::oriented_box(s.orient, s.dx, s.dy, entry.second.w, entry.second.h);
      if (off_tile(box))
        continue;
      Command c;
      c.cell = entry.first;
      c.orient = s.orient;
      c.dx = s.dx;
      c.dy = s.dy;
      c.w_m1 = entry.second.w - 1;
      c.h_m1 = entry.second.h - 1;
      c.base = entry.second.base;
      commands.push_back(c);
    }
    model.record(rip::rec_tile_end(stripe, unsigned(t)));
    commands.push_back(mark_command(stripe, unsigned(t), t + 1 == tiles.size()));
  }
  // bytes the stamps use, 16 for every block row that holds a pixel on the tile
  uint64_t expected_bytes = 0;
  for (const auto &tile_stamps : tiles)
    for (const Stamp &s : tile_stamps) {
      const rip::Cell &cell = library.cell(s.cell);
      std::set<std::pair<unsigned, unsigned>> rows;
      for (unsigned v = 0; v < cell.h; ++v)
        for (unsigned u = 0; u < cell.w; ++u) {
          int64_t x, y;
          rip::orient_apply(s.orient, u, v, x, y);
          if (s.dx + x >= 0 && s.dx + x <= 255 && s.dy + y >= 0 && s.dy + y <= 255)
            rows.insert({u / 32, v});
        }
      expected_bytes += 16 * rows.size();
    }

  rip::RasterResult result = model.take();
  if (result.stripes.size() != 1 || result.stripes[0].tiles.size() != tiles.size()) {
    report_.fail(name + " reference", "model did not render the tiles");
    return;
  }
  const rip::StripeResult &expected = result.stripes[0];
  const rip::Sdram &sdram = model.sdram();

  top_->rst = 1;
  top_->cmd_valid = 0;
  top_->lreq_ready = 0;
  top_->lrsp_valid = 0;
  top_->upd_ready = 0;
  top_->flush_req = 0;
  top_->table_write = 0;
  for (int i = 0; i < 4; ++i)
    tick();
  top_->rst = 0;

  // identity tables for the library's cells, as its descriptors would write them
  for (const auto &entry : library.cells) {
    top_->table_write = 1;
    top_->table_cell = entry.first;
    top_->table_identity = 1;
    top_->table_half = 0;
    top_->table_data = 0;
    tick();
  }
  top_->table_write = 0;

  LineReads reads;
  std::vector<rip::Word128> frame(rip::TILE_WORDS);
  size_t next_command = 0, tile = 0;
  uint64_t tile_updates = 0;
  Evidence pixels, marks, lines, outstanding, handshake, progress;
  std::string update_counts;

  uint64_t request_bytes = 0;
  bool last_upd_valid = false, last_upd_ready = false, last_req_valid = false, last_req_ready = false;
  uint32_t last_line = 0;
  rip::Word128 last_data;
  unsigned last_row = 0, last_col = 0, last_mark = 0;

  // per-stamp rate: first and last update after each command was taken
  uint64_t stamp_first = 0, stamp_last = 0, stamp_updates = 0;
  bool stamp_open = false;
  bool command_waits = false;
  uint64_t limit = cycle_ + 600000;

  while (cycle_ < limit && tile < tiles.size()) {
    // command source
    bool offer = next_command < commands.size();
    if (offer && !top_->cmd_valid)
      command_waits = random.chance(mode.command_gap);
    top_->cmd_valid = offer && !command_waits;
    if (offer)
      encode_command(top_->cmd.data(), commands[next_command]);

    // cache: responses in request order, four beats each
    top_->lreq_ready = random.chance(mode.request_ready);
    top_->lrsp_valid = reads.beat(cycle_, random, mode, sdram, top_->lrsp_data.data());
    bool completes = top_->lrsp_valid && reads.last_beat();
    top_->upd_ready = random.chance(mode.merge_ready);
    top_->eval();

    // stable handshakes
    rip::Word128 data = word_from(top_->upd_data.data());
    if (last_upd_valid && !last_upd_ready &&
        (!top_->upd_valid || data != last_data || top_->upd_row != last_row || top_->upd_col != last_col ||
         top_->upd_mark != last_mark))
      handshake.add(format("cycle %llu: word update withdrawn or changed before its transfer",
                           (unsigned long long)cycle_));
    if (last_req_valid && !last_req_ready && (!top_->lreq_valid || top_->lreq_line != last_line))
      handshake.add(format("cycle %llu: line request %u withdrawn or changed", (unsigned long long)cycle_,
                           last_line));
    last_upd_valid = top_->upd_valid;
    last_upd_ready = top_->upd_ready;
    last_data = data;
    last_row = top_->upd_row;
    last_col = top_->upd_col;
    last_mark = top_->upd_mark;
    last_req_valid = top_->lreq_valid;
    last_req_ready = top_->lreq_ready;
    last_line = top_->lreq_line;

    // line requests
    if (top_->lreq_valid && top_->lreq_ready) {
      uint32_t line = top_->lreq_line;
      if (!library.blocks.count(line >> 3))
        lines.add(format("cycle %llu: line %u (block %u) is in no cell of the library", (unsigned long long)cycle_,
                         line, line >> 3));
      size_t after = reads.open() + 1 - (completes ? 1 : 0);
      if (after > 4)
        outstanding.add(format("cycle %llu: request for line %u makes %zu outstanding", (unsigned long long)cycle_,
                               line, after));
      reads.request(line, cycle_, random, mode);
      request_bytes += 16 * __builtin_popcount(top_->lreq_rows);
    }
    if (top_->lrsp_valid)
      reads.beat_taken();

    // word updates
    if (top_->upd_valid && top_->upd_ready) {
      if (top_->upd_mark) {
        Command got = mark_command(top_->upd_stripe, top_->upd_tile, top_->upd_last);
        Command want = mark_command(stripe, unsigned(tile), tile + 1 == tiles.size());
        if (!got.same(want))
          marks.add(format("cycle %llu: %s, expected %s", (unsigned long long)cycle_, got.text().c_str(),
                           want.text().c_str()));
        const rip::Tile &reference = expected.tiles[tile];
        for (int word = 0; word < rip::TILE_WORDS; ++word) {
          rip::Word128 want_word = reference.word(word / 8, word % 8);
          if (frame[word] != want_word)
            pixels.add(format("tile %zu row %d col %d: expected %s, got %s", tile, word / 8, word % 8,
                              want_word.hex().c_str(), frame[word].hex().c_str()),
                       3);
        }
        update_counts += format(" %llu/%llu", (unsigned long long)tile_updates,
                                (unsigned long long)expected.stats[tile].updates);
        std::fill(frame.begin(), frame.end(), rip::Word128());
        tile_updates = 0;
        ++tile;
      } else {
        int word = top_->upd_row * 8 + top_->upd_col;
        for (int i = 0; i < 32; ++i)
          frame[word].set_pixel(i, std::max(frame[word].pixel(i), data.pixel(i)));
        ++tile_updates;
        if (!stamp_open)
          stamp_first = cycle_;
        stamp_open = true;
        stamp_last = cycle_;
        ++stamp_updates;
      }
    }

    if (top_->cmd_valid && top_->cmd_ready) {
      if (stamp_rates && stamp_open && commands[next_command].mark)
        stamp_rates->push_back(double(stamp_updates) / double(stamp_last - stamp_first + 1));
      if (commands[next_command].mark) {
        stamp_open = false;
        stamp_updates = 0;
      }
      ++next_command;
    }
    tick();
  }
  if (tile < tiles.size())
    progress.add(format("time-out at cycle %llu in tile %zu with %zu of %zu commands taken, %zu line requests open",
                        (unsigned long long)cycle_, tile, next_command, commands.size(), reads.open()));

  std::string counts = "word updates per tile (engine/model row formula)" + update_counts;
  report_.measure(progress.empty(), name + " completes", progress.empty() ? counts : progress.summary() + "; " + counts);
  report_.check(pixels.empty(), name + " tiles match the model pixel by pixel", pixels.summary());
  report_.check(marks.empty(), name + " tile marks", marks.summary());
  report_.check(lines.empty() && outstanding.empty(), name + " line requests (addresses, at most four open)",
                lines.summary() + " " + outstanding.summary());
  report_.check(handshake.empty(), name + " handshake", handshake.summary());
  report_.check(request_bytes == expected_bytes, name + " rows used by the line requests, 16 bytes each",
                format("%llu bytes, %llu expected", (unsigned long long)request_bytes,
                       (unsigned long long)expected_bytes));
}

Library make_library(Random &random) {
  Library library;
  const unsigned sizes[][2] = {{1, 1},   {3, 2},    {17, 5},   {32, 32},  {33, 31}, {40, 70},  {100, 45},
                               {64, 64}, {300, 24}, {1024, 24}, {24, 300}, {5, 300}, {31, 33}, {96, 7}};
  unsigned number = 5;
  for (const auto &size : sizes)
    library.add(number += 37, size[0], size[1], random);
  library.add(1023, 256, 256, random);
  return library;
}

// placements around the tile so that most cross an edge; every shift and orientation is used
std::vector<std::vector<Stamp>> make_tiles(const Library &library, Random &random, unsigned count,
                                           unsigned per_tile) {
  std::vector<std::vector<Stamp>> tiles(count);
  unsigned shift = 0;
  for (auto &tile : tiles)
    while (tile.size() < per_tile) {
      Stamp s;
      s.cell = random.below(unsigned(library.cells.size() - 1));
      s.orient = random.below(8);
      const rip::Cell &cell = library.cell(s.cell);
      int span = int(std::max(cell.w, cell.h));
      s.dx = 32 * random.range(-span / 32 - 1, 8) + int(shift++ % 32);
      s.dy = random.range(-span, 255 + span);
      rip::Box box = rip::oriented_box(s.orient, s.dx, s.dy, cell.w, cell.h);
      if (off_tile(box))
        continue;
      tile.push_back(s);
    }
  return tiles;
}

}  // namespace

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  Report report;
  Bench bench(report);
  Random random(7);
  Library library = make_library(random);

  CacheMode hit{"cache hits", 3, 3, 1.0, 0.0, 1.0, 0.0};
  CacheMode stall{"cache stalls", 3, 40, 0.7, 0.0, 0.6, 0.2};
  CacheMode gaps{"beat gaps", 2, 30, 0.8, 0.4, 0.8, 0.1};

  auto tiles = make_tiles(library, random, 4, 40);
  bench.run("mixed, " + hit.name, library, tiles, hit, 1);
  bench.run("mixed, " + stall.name, library, tiles, stall, 2);
  bench.run("mixed, " + gaps.name, library, tiles, gaps, 3);

  // full-tile stamps at shifts 0 and 5, one orientation per tile
  size_t big = library.cells.size() - 1;
  for (int shift : {0, 5}) {
    std::vector<std::vector<Stamp>> full;
    for (unsigned o = 0; o < 8; ++o) {
      rip::Box box = rip::oriented_box(o, 0, 0, 256, 256);
      Stamp s{big, o, shift - int(box.x0), -int(box.y0)};
      full.push_back({s});
    }
    std::vector<double> rates;
    bench.run(format("full tiles shift %d, %s", shift, hit.name.c_str()), library, full, hit, 10 + shift, &rates);
    std::string text;
    bool plain_ok = rates.size() == 8, swap_ok = rates.size() == 8;
    for (size_t o = 0; o < rates.size(); ++o) {
      text += format(" %s %.3f", rip::orient_name(unsigned(o)), rates[o]);
      if (rates[o] < 0.95)
        (o < 4 ? plain_ok : swap_ok) = false;
    }
    report.measure(plain_ok, format("one word update per cycle without transpose, shift %d", shift),
                   "rates" + text);
    report.measure(swap_ok, format("one word update per cycle through the transpose buffer, shift %d", shift),
                   "rates" + text);
    bench.run(format("full tiles shift %d, %s", shift, stall.name.c_str()), library, full, stall, 20 + shift);
  }
  return report.finish();
}
