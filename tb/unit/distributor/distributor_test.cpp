#include <algorithm>
#include <array>
#include <deque>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "Vrip_distributor.h"
#include "verilated.h"

#include "unit.h"

using namespace unit;

namespace {

struct Accepted {
  uint64_t cycle = 0;
  int walker = 0;
  size_t order = 0;  // position among all accepted stamps
  unsigned tile = 0;
  int engine = -1;
  Command command;
};

struct Phase {
  std::string name;
  unsigned tiles;
  double offer[4];       // chance per cycle that an idle walker offers its next command
  double engine_ready;   // chance per cycle that an engine is ready
  int stopped_engines;   // engines held not ready for long stretches
  unsigned max_stamps;   // stamps per walker and tile, 0..max
};

class Bench {
 public:
  explicit Bench(Report &report) : report_(report), top_(new Vrip_distributor) {}
  ~Bench() { top_->final(); }
  void run(const Phase &phase, uint64_t seed);

 private:
  void tick() {
    top_->clk = 1;
    top_->eval();
    top_->clk = 0;
    top_->eval();
    ++cycle_;
  }
  Report &report_;
  std::unique_ptr<Vrip_distributor> top_;
  uint64_t cycle_ = 0;
};

void Bench::run(const Phase &phase, uint64_t seed) {
  Random random(seed);
  top_->rst = 1;
  top_->flush_req = 0;
  top_->walker_valid = 0;
  top_->engine_ready = 0;
  for (int i = 0; i < 4; ++i)
    tick();
  top_->rst = 0;

  // walker scripts: stamps with a unique base, then the mark of the tile
  std::deque<Command> script[4];
  std::map<unsigned, unsigned> stamp_tile;
  unsigned id = 0;
  for (unsigned t = 0; t < phase.tiles; ++t)
    for (int w = 0; w < 4; ++w) {
      unsigned n = random.below(phase.max_stamps + 1);
      if (random.chance(0.1))
        n = 0;
      for (unsigned i = 0; i < n; ++i) {
        Command c;
        c.orient = random.below(8);
        c.dx = random.range(-300, 300);
        c.dy = random.range(-300, 300);
        c.w_m1 = random.below(1024);
        c.h_m1 = random.below(1024);
        c.base = id;
        stamp_tile[id++] = t;
        script[w].push_back(c);
      }
      script[w].push_back(mark_command(7, t, t + 1 == phase.tiles));
    }

  std::vector<Accepted> accepted;
  std::map<unsigned, size_t> by_id;
  std::vector<std::array<uint64_t, 5>> walker_marks(phase.tiles, {0, 0, 0, 0, 0});  // cycles, count
  std::vector<uint64_t> outputs[4];  // cycle of every stamp an engine took
  std::vector<unsigned> engine_tile(4, 0);
  std::vector<uint64_t> mark_cycles[4];
  Evidence order, timing, fields, handshake, balance, idleness;
  size_t judged = 0, skipped = 0;

  bool offering[4] = {};
  bool last_valid[4] = {}, last_ready[4] = {};
  Command last_cmd[4];
  uint64_t stop_until[4] = {0, 0, 0, 0};
  uint64_t quiet = 0;
  size_t delivered_stamps = 0;

  for (uint64_t limit = cycle_ + 400000; cycle_ < limit;) {
    for (int w = 0; w < 4; ++w) {
      if (!offering[w] && !script[w].empty() && random.chance(phase.offer[w]))
        offering[w] = true;
      if (offering[w])
        encode_command(top_->walker_cmd.data(), script[w].front(), w * CMD_BITS);
    }
    top_->walker_valid = (offering[0] ? 1 : 0) | (offering[1] ? 2 : 0) | (offering[2] ? 4 : 0) |
                         (offering[3] ? 8 : 0);
    unsigned ready = 0;
    for (int e = 0; e < 4; ++e) {
      if (e < phase.stopped_engines && cycle_ >= stop_until[e] && random.chance(0.002))
        stop_until[e] = cycle_ + 200 + random.below(400);
      if (cycle_ >= stop_until[e] && random.chance(phase.engine_ready))
        ready |= 1u << e;
    }
    top_->engine_ready = ready;
    top_->eval();

    // a stamp taken from a walker and not yet given to an engine is still inside
    if (top_->idle && accepted.size() > delivered_stamps)
      idleness.add(format("cycle %llu: idle with %zu stamps inside", (unsigned long long)cycle_,
                          accepted.size() - delivered_stamps));

    // engine side
    for (int e = 0; e < 4; ++e) {
      bool valid = (top_->engine_valid >> e) & 1u;
      bool taken = valid && ((ready >> e) & 1u);
      Command c = decode_command(top_->engine_cmd.data(), e * CMD_BITS);
      if (last_valid[e] && !last_ready[e] && (!valid || !c.same(last_cmd[e])))
        handshake.add(format("engine %d cycle %llu: %s withdrawn or changed", e, (unsigned long long)cycle_,
                             last_cmd[e].text().c_str()));
      last_valid[e] = valid;
      last_ready[e] = (ready >> e) & 1u;
      last_cmd[e] = c;
      if (!taken)
        continue;
      if (c.mark) {
        mark_cycles[e].push_back(cycle_);
        unsigned t = engine_tile[e]++;
        if (t >= phase.tiles || !c.same(mark_command(7, t, t + 1 == phase.tiles))) {
          order.add(format("engine %d cycle %llu: %s where MARK of tile %u was due", e, (unsigned long long)cycle_,
                           c.text().c_str(), t));
          continue;
        }
        if (walker_marks[t][4] < 4)
          timing.add(format("engine %d cycle %llu: %s forwarded after only %llu walkers delivered it", e,
                            (unsigned long long)cycle_, c.text().c_str(), (unsigned long long)walker_marks[t][4]));
        continue;
      }
      outputs[e].push_back(cycle_);
      auto found = by_id.find(c.base);
      if (found == by_id.end() || accepted[found->second].engine >= 0) {
        fields.add(format("engine %d cycle %llu: %s not sent by a walker or delivered twice", e,
                          (unsigned long long)cycle_, c.text().c_str()));
        continue;
      }
      Accepted &a = accepted[found->second];
      a.engine = e;
      ++delivered_stamps;
      if (!c.same(a.command))
        fields.add(format("engine %d: %s delivered as %s", e, a.command.text().c_str(), c.text().c_str()));
      if (a.tile != engine_tile[e])
        order.add(format("engine %d cycle %llu: stamp of tile %u delivered while the engine is in tile %u", e,
                         (unsigned long long)cycle_, a.tile, engine_tile[e]));
    }

    // walker side
    for (int w = 0; w < 4; ++w) {
      if (!offering[w] || !((top_->walker_ready >> w) & 1u))
        continue;
      Command c = script[w].front();
      script[w].pop_front();
      offering[w] = false;
      if (c.mark) {
        walker_marks[c.tile][w] = cycle_;
        ++walker_marks[c.tile][4];
        continue;
      }
      Accepted a;
      a.cycle = cycle_;
      a.walker = w;
      a.order = accepted.size();
      a.tile = stamp_tile[c.base];
      a.command = c;
      by_id[c.base] = accepted.size();
      accepted.push_back(a);
    }

    tick();
    bool scripts_done = script[0].empty() && script[1].empty() && script[2].empty() && script[3].empty();
    if (scripts_done) {
      quiet = top_->engine_valid ? 0 : quiet + 1;
      if (quiet > 2000)
        break;
    }
  }

  // engine queue occupancy rebuilt from the handshakes at both ends
  auto delivered_before = [&](int e, uint64_t cycle) {
    return size_t(std::lower_bound(outputs[e].begin(), outputs[e].end(), cycle) - outputs[e].begin());
  };
  std::vector<size_t> assigned_prefix(4, 0);
  for (const Accepted &a : accepted) {
    if (a.engine < 0) {
      fields.add(format("stamp %s from walker %d never delivered", a.command.text().c_str(), a.walker));
      continue;
    }
    std::array<long, 4> held{};
    for (int e = 0; e < 4; ++e)
      held[e] = long(assigned_prefix[e]);
    ++assigned_prefix[a.engine];

    // a mark is an entry too, so a stamp decided while a mark may be queued is not judged
    bool marks_queued = false;
    for (unsigned t = 0; t < phase.tiles && !marks_queued; ++t) {
      if (walker_marks[t][4] < 4)
        continue;
      uint64_t joined = *std::max_element(walker_marks[t].begin(), walker_marks[t].begin() + 4);
      for (int e = 0; e < 4; ++e)
        if (joined <= a.cycle + 2 && (t >= mark_cycles[e].size() || mark_cycles[e][t] >= a.cycle))
          marks_queued = true;
    }
    if (marks_queued) {
      ++skipped;
      continue;
    }

    // the choice may be made in the handshake cycle or up to two cycles later
    bool ok = false;
    std::string counts;
    for (uint64_t at = a.cycle; at <= a.cycle + 2 && !ok; ++at) {
      std::array<long, 4> entries{};
      int best = 0;
      for (int e = 0; e < 4; ++e) {
        entries[e] = held[e] - long(delivered_before(e, at));
        if (entries[e] < entries[best])
          best = e;
      }
      ok = best == a.engine;
      counts += format(" [%ld %ld %ld %ld]", entries[0], entries[1], entries[2], entries[3]);
    }
    if (!ok)
      balance.add(format("stamp %zu from walker %d at cycle %llu went to engine %d, queue entries%s",
                         a.order, a.walker, (unsigned long long)a.cycle, a.engine, counts.c_str()));
    ++judged;
  }

  for (int e = 0; e < 4; ++e)
    if (engine_tile[e] != phase.tiles)
      order.add(format("engine %d got %u of %u marks", e, engine_tile[e], phase.tiles));
  std::string counts = format("%zu stamps, %zu delivered, %zu judged for the queue choice, %zu decided next to a "
                              "queued mark", accepted.size(), delivered_stamps, judged, skipped);
  report_.check(fields.empty(), phase.name + " every stamp delivered once, unchanged", fields.summary());
  report_.check(order.empty(), phase.name + " marks split the stamps by tile on every engine", order.summary());
  report_.check(timing.empty(), phase.name + " mark only after all four walkers", timing.summary());
  report_.measure(balance.empty(), phase.name + " stamp goes to the least-full queue",
                  balance.empty() ? counts : balance.summary() + "; " + counts);
  report_.check(handshake.empty(), phase.name + " handshake", handshake.summary());
  report_.check(idleness.empty(), phase.name + " idle only when no stamp is inside", idleness.summary());
}

}  // namespace

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  Report report;
  Bench bench(report);
  std::vector<Phase> phases = {
      {"steady", 12, {0.9, 0.9, 0.9, 0.9}, 0.9, 0, 30},
      {"slow engines", 12, {0.8, 0.5, 0.3, 0.9}, 0.3, 0, 40},
      {"stopped engines", 10, {0.9, 0.9, 0.9, 0.9}, 0.8, 3, 60},
      {"one walker late", 10, {1.0, 1.0, 1.0, 0.05}, 0.7, 1, 20},
  };
  uint64_t seed = 100;
  for (const Phase &phase : phases)
    bench.run(phase, seed++);
  return report.finish();
}
