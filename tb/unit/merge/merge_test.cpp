#include <algorithm>
#include <deque>
#include <functional>
#include <memory>
#include <string>
#include <vector>

#include "Vrip_merge.h"
#include "verilated.h"

#include "unit.h"

using namespace unit;

namespace {

struct Item {
  bool mark = false;
  unsigned row = 0, col = 0;
  rip::Word128 data;
  unsigned stripe = 0, tile = 0;
  bool last = false;
  unsigned delay = 0;  // idle cycles before the item is offered
};

struct TileImage {
  unsigned stripe = 0, tile = 0;
  bool last = false;
  std::vector<rip::Word128> words = std::vector<rip::Word128>(rip::TILE_WORDS);
};

rip::Word128 random_word(Random &random, double zero) {
  rip::Word128 w;
  for (int i = 0; i < 32; ++i)
    w.set_pixel(i, random.chance(zero) ? 0 : random.below(16));
  return w;
}

void merge_into(rip::Word128 &into, const rip::Word128 &word) {
  for (int i = 0; i < 32; ++i)
    into.set_pixel(i, std::max(into.pixel(i), word.pixel(i)));
}

struct Traffic {
  std::deque<Item> engine[4];
  std::vector<TileImage> tiles;

  void begin(unsigned stripe, unsigned tile, bool last) {
    TileImage image;
    image.stripe = stripe;
    image.tile = tile;
    image.last = last;
    tiles.push_back(image);
  }
  void update(int e, unsigned row, unsigned col, const rip::Word128 &data, unsigned delay = 0) {
    Item item;
    item.row = row;
    item.col = col;
    item.data = data;
    item.delay = delay;
    engine[e].push_back(item);
    merge_into(tiles.back().words[row * 8 + col], data);
  }
  void mark(int e, unsigned delay = 0) {
    Item item;
    item.mark = true;
    item.stripe = tiles.back().stripe;
    item.tile = tiles.back().tile;
    item.last = tiles.back().last;
    item.delay = delay;
    engine[e].push_back(item);
  }
};

struct Options {
  double offer = 1.0;        // chance that an idle engine offers its next item
  double drain_ready = 1.0;  // chance that the framer takes a word
  bool measure = false;      // bank use while every engine has traffic left
};

// The measurement window opens in the first cycle in which all four engines offer and closes
// when the first engine has nothing left, so every engine offers in every cycle of it. Marks
// stay in the window and count as cycles without an update.
struct Outcome {
  uint64_t cycles = 0;
  uint64_t window_cycles = 0;
  uint64_t window_updates = 0;
  uint64_t window_marks = 0;
  uint64_t longest_mark_wait = 0;  // from a mark to the engine's next update
  size_t drained = 0;
};

class Bench {
 public:
  explicit Bench(Report &report) : report_(report), top_(new Vrip_merge) {}
  ~Bench() { top_->final(); }

  void reset() {
    top_->rst = 1;
    top_->upd_valid = 0;
    top_->drain_ready = 0;
    top_->flush_req = 0;
    for (int i = 0; i < 4; ++i)
      tick();
    top_->rst = 0;
    checked_ = 0;
  }

  // plays the traffic and checks every drained tile; stop() ends the run early
  Outcome play(const std::string &name, Traffic &traffic, const Options &options, uint64_t seed,
               std::function<bool()> stop = nullptr);
  bool flush(uint64_t &cycles);
  uint64_t cycle() const { return cycle_; }

 private:
  void tick() {
    top_->clk = 1;
    top_->eval();
    top_->clk = 0;
    top_->eval();
    ++cycle_;
  }
  Report &report_;
  std::unique_ptr<Vrip_merge> top_;
  uint64_t cycle_ = 0;
  size_t checked_ = 0;
};

Outcome Bench::play(const std::string &name, Traffic &traffic, const Options &options, uint64_t seed,
                    std::function<bool()> stop) {
  Random random(seed);
  Outcome outcome;
  Evidence pixels, framing, ready_rule, ready_count, handshake, progress;
  std::vector<std::vector<uint64_t>> mark_cycles(traffic.tiles.size());
  bool offering[4] = {};
  unsigned waited[4] = {};
  std::vector<rip::Word128> words;
  TileImage current;
  bool last_valid = false, last_ready = false;
  rip::Word128 last_word;
  uint64_t start = cycle_, quiet = 0;
  size_t tile_index = 0;
  bool measuring = false, measured = false;
  uint64_t mark_at[4] = {};
  bool after_mark[4] = {};

  for (uint64_t limit = cycle_ + 400000; cycle_ < limit;) {
    unsigned valid = 0;
    for (int e = 0; e < 4; ++e) {
      if (!offering[e] && !traffic.engine[e].empty()) {
        Item &next = traffic.engine[e].front();
        if (waited[e] < next.delay)
          ++waited[e];
        else if (random.chance(options.offer))
          offering[e] = true;
      }
      if (!offering[e])
        continue;
      const Item &item = traffic.engine[e].front();
      valid |= 1u << e;
      set_bits(&top_->upd_row, e * 8, 8, item.row);
      uint32_t col = top_->upd_col;
      set_bits(&col, e * 3, 3, item.col);
      top_->upd_col = uint16_t(col);
      for (int k = 0; k < 4; ++k)
        top_->upd_data[e * 4 + k] = item.data.w[k];
      uint64_t stripe = top_->upd_stripe, tile = top_->upd_tile;
      stripe = (stripe & ~(uint64_t(0xFFFF) << (16 * e))) | (uint64_t(item.stripe) << (16 * e));
      tile = (tile & ~(uint64_t(0xFFFF) << (16 * e))) | (uint64_t(item.tile) << (16 * e));
      top_->upd_stripe = stripe;
      top_->upd_tile = tile;
      top_->upd_mark = uint8_t((top_->upd_mark & ~(1u << e)) | (item.mark ? 1u << e : 0));
      top_->upd_last = uint8_t((top_->upd_last & ~(1u << e)) | (item.last ? 1u << e : 0));
    }
    top_->upd_valid = uint8_t(valid);
    if (options.measure && !measured && valid == 15u)
      measuring = true;
    if (measuring)
      ++outcome.window_cycles;
    top_->drain_ready = random.chance(options.drain_ready);
    top_->eval();

    // ready_frames while a tile is part way out: the draining frame, then the READY frames
    // that follow it without a gap. A READY frame must have all four marks. The frame behind
    // the draining one is expected READY 64 cycles after its last mark. The frame after that may
    // stay in RENDER until a frame is freed, so only its marks are checked.
    if (!words.empty()) {
      unsigned complete = 1, marked = 1;
      bool settled = true;
      for (size_t t = tile_index + 1; t < traffic.tiles.size() && mark_cycles[t].size() == 4; ++t) {
        ++marked;
        settled = settled && *std::max_element(mark_cycles[t].begin(), mark_cycles[t].end()) + 64 < cycle_;
        if (settled)
          ++complete;
      }
      complete = std::min(complete, 2u);
      unsigned count = top_->ready_frames;
      if (count < complete || count > marked)
        ready_count.add(format("cycle %llu: ready_frames %u while tile %zu drains (word %zu), expected %u to %u",
                               (unsigned long long)cycle_, count, tile_index, words.size(), complete,
                               std::min(marked, 3u)));
    }

    // drain side
    rip::Word128 word = word_from(top_->drain_data.data());
    if (last_valid && !last_ready && (!top_->drain_valid || word != last_word))
      handshake.add(format("cycle %llu: drain word withdrawn or changed", (unsigned long long)cycle_));
    last_valid = top_->drain_valid;
    last_ready = top_->drain_ready;
    last_word = word;
    if (top_->drain_valid && top_->drain_ready) {
      size_t i = words.size();
      if (i == 0) {
        current.stripe = top_->drain_stripe;
        current.tile = top_->drain_tile;
        current.last = top_->drain_last;
        if (!top_->drain_sot)
          framing.add(format("cycle %llu: first word of a tile without drain_sot", (unsigned long long)cycle_));
        if (tile_index < traffic.tiles.size()) {
          const TileImage &want = traffic.tiles[tile_index];
          if (want.stripe != current.stripe || want.tile != current.tile || want.last != current.last)
            framing.add(format("cycle %llu: tile s%u t%u%s drained, expected s%u t%u%s", (unsigned long long)cycle_,
                               current.stripe, current.tile, current.last ? " last" : "", want.stripe, want.tile,
                               want.last ? " last" : ""));
          // READY rule
          auto &marks = mark_cycles[tile_index];
          if (marks.size() < 4)
            ready_rule.add(format("cycle %llu: tile s%u t%u drained after %zu of 4 engine marks",
                                  (unsigned long long)cycle_, want.stripe, want.tile, marks.size()));
        }
      } else if (top_->drain_sot) {
        framing.add(format("cycle %llu: drain_sot on word %zu", (unsigned long long)cycle_, i));
      }
      if ((i == rip::TILE_WORDS - 1) != bool(top_->drain_eot))
        framing.add(format("cycle %llu: drain_eot %u on word %zu", (unsigned long long)cycle_,
                           unsigned(top_->drain_eot), i));
      words.push_back(word);
      if (words.size() == rip::TILE_WORDS) {
        if (tile_index < traffic.tiles.size()) {
          const TileImage &want = traffic.tiles[tile_index];
          for (int w = 0; w < rip::TILE_WORDS; ++w)
            if (words[w] != want.words[w])
              pixels.add(format("tile s%u t%u row %d col %d (bank %d): expected %s, got %s", want.stripe, want.tile,
                                w / 8, w % 8, (w / 8 + w % 8) % 4, want.words[w].hex().c_str(),
                                words[w].hex().c_str()),
                         3);
        } else {
          framing.add(format("cycle %llu: tile drained beyond the %zu sent", (unsigned long long)cycle_,
                             traffic.tiles.size()));
        }
        words.clear();
        ++tile_index;
      }
    }

    // engine side
    for (int e = 0; e < 4; ++e) {
      if (!offering[e] || !((top_->upd_ready >> e) & 1u))
        continue;
      Item item = traffic.engine[e].front();
      traffic.engine[e].pop_front();
      offering[e] = false;
      waited[e] = 0;
      if (measuring && item.mark) {
        ++outcome.window_marks;
        mark_at[e] = cycle_;
        after_mark[e] = true;
      } else if (measuring) {
        ++outcome.window_updates;
        if (after_mark[e])
          outcome.longest_mark_wait = std::max(outcome.longest_mark_wait, cycle_ - mark_at[e]);
        after_mark[e] = false;
      }
      if (item.mark) {
        for (size_t t = 0; t < traffic.tiles.size(); ++t)
          if (traffic.tiles[t].stripe == item.stripe && traffic.tiles[t].tile == item.tile)
            mark_cycles[t].push_back(cycle_);
      }
    }
    for (int e = 0; e < 4; ++e)
      if (measuring && traffic.engine[e].empty() && !offering[e]) {
        measuring = false;
        measured = true;
      }

    tick();
    if (stop && stop())
      break;
    bool sent = true;
    for (int e = 0; e < 4; ++e)
      sent = sent && traffic.engine[e].empty() && !offering[e];
    if (sent && tile_index >= traffic.tiles.size()) {
      if (++quiet > 50)
        break;
    }
  }
  outcome.cycles = cycle_ - start;
  outcome.drained = tile_index;
  if (!stop && tile_index < traffic.tiles.size())
    progress.add(format("time-out at cycle %llu: %zu of %zu tiles drained", (unsigned long long)cycle_, tile_index,
                        traffic.tiles.size()));

  if (stop) {
    report_.check(handshake.empty(), name + " handshake", handshake.summary());
    return outcome;
  }
  report_.check(progress.empty(), name + " completes", progress.summary());
  report_.check(pixels.empty(), name + " drained tiles equal the software max", pixels.summary());
  report_.check(framing.empty(), name + " tile order and framing", framing.summary());
  report_.check(ready_rule.empty(), name + " no drain before all four marks", ready_rule.summary());
  report_.check(ready_count.empty(), name + " ready_frames counts the DRAIN and READY frames from the oldest",
                ready_count.summary());
  report_.check(handshake.empty(), name + " handshake", handshake.summary());
  return outcome;
}

bool Bench::flush(uint64_t &cycles) {
  top_->upd_valid = 0;
  top_->drain_ready = 0;
  top_->flush_req = 1;
  uint64_t start = cycle_;
  while (cycle_ < start + 5000) {
    tick();
    if (top_->flushed)
      break;
  }
  cycles = cycle_ - start;
  bool ok = top_->flushed;
  top_->flush_req = 0;
  tick();
  return ok;
}

void random_tiles(Traffic &traffic, Random &random, unsigned stripe, unsigned tiles, unsigned per_engine,
                  double zero) {
  for (unsigned t = 0; t < tiles; ++t) {
    traffic.begin(stripe, t, t + 1 == tiles);
    for (int e = 0; e < 4; ++e) {
      unsigned n = per_engine / 2 + random.below(per_engine);
      for (unsigned i = 0; i < n; ++i)
        traffic.update(e, random.below(256), random.below(8), random_word(random, zero));
      traffic.mark(e);
    }
  }
}

}  // namespace

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  Report report;
  Bench bench(report);
  Random random(5);

  // random traffic with stalls on both sides
  {
    bench.reset();
    Traffic traffic;
    random_tiles(traffic, random, 1, 6, 400, 0.5);
    Options options;
    options.offer = 0.6;
    options.drain_ready = 0.7;
    bench.play("random", traffic, options, 1);
  }

  // one word from all four engines in consecutive cycles, one bank hammered, marks far apart
  {
    bench.reset();
    Traffic traffic;
    for (unsigned t = 0; t < 5; ++t) {
      traffic.begin(2, t, t == 4);
      for (unsigned i = 0; i < 300; ++i) {
        unsigned row = random.below(256), col = random.below(8);
        for (int e = 0; e < 4; ++e)
          traffic.update(e, row, col, random_word(random, 0.3));
      }
      for (unsigned i = 0; i < 400; ++i) {
        unsigned row = random.below(256);
        unsigned col = (8 - row % 4) % 4 + 4 * random.below(2);
        traffic.update(int(i % 4), row, col, random_word(random, 0.3));
      }
      for (int e = 0; e < 4; ++e) {
        for (unsigned i = 0; i < 100u * unsigned(e * e); ++i)
          traffic.update(e, random.below(256), random.below(8), random_word(random, 0.6));
        traffic.mark(e, e == 2 && t == 1 ? 3000 : 0);
      }
    }
    bench.play("adversarial", traffic, Options(), 2);
  }

  // frames filled and left undrained, then a flush; the next stripe must start from zero
  {
    bench.reset();
    Traffic stale;
    random_tiles(stale, random, 4, 6, 600, 0.0);
    Options stuck;
    stuck.drain_ready = 0.0;
    uint64_t stop_at = bench.cycle() + 6000;
    bench.play("before flush", stale, stuck, 3, [&]() { return bench.cycle() >= stop_at; });
    uint64_t cycles = 0;
    bool flushed = bench.flush(cycles);
    report.measure(flushed, "flush completes",
                   format("flushed %s after %llu cycles", flushed ? "1" : "still 0", (unsigned long long)cycles));
    Traffic fresh;
    random_tiles(fresh, random, 5, 4, 60, 0.8);
    bench.play("after flush", fresh, Options(), 4);
  }

  // Bank use with four saturated engines on uniformly random words. Each engine has 3,072
  // updates a tile, so a tile renders in more cycles than its 2,048-cycle drain even at full
  // bank use, and the drain never holds an engine back at a mark.
  {
    bench.reset();
    Traffic traffic;
    for (unsigned t = 0; t < 10; ++t) {
      traffic.begin(6, t, t == 9);
      for (int e = 0; e < 4; ++e) {
        for (unsigned i = 0; i < 3072; ++i)
          traffic.update(e, random.below(256), random.below(8), random_word(random, 0.5));
        traffic.mark(e);
      }
    }
    Options options;
    options.measure = true;
    Outcome outcome = bench.play("rate", traffic, options, 6);
    double cycles = 4.0 * double(outcome.window_cycles);
    double granted = cycles > 0 ? double(outcome.window_updates) / cycles : 0;
    report.measure(outcome.window_cycles > 30000 && granted >= 0.85,
                   "at least 85% of bank cycles granted to four saturated random requesters",
                   format("%.1f%%, %llu updates in %llu cycles of 4 banks, %llu marks, longest wait after a mark "
                          "%llu cycles",
                          100.0 * granted, (unsigned long long)outcome.window_updates,
                          (unsigned long long)outcome.window_cycles, (unsigned long long)outcome.window_marks,
                          (unsigned long long)outcome.longest_mark_wait));
  }
  return report.finish();
}
