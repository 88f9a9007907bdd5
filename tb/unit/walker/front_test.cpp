#include <algorithm>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "Vfront.h"
#include "verilated.h"

#include "rip/generate.h"
#include "soft_walker.h"
#include "unit.h"

using namespace unit;

namespace {

std::string key(const Command &c) { return c.text(); }

class Bench {
 public:
  explicit Bench(Report &report) : report_(report), top_(new Vfront) {}
  ~Bench() { top_->final(); }
  void run(const std::string &name, const rip::Layout &layout, double hold, uint64_t seed);

 private:
  void tick() {
    top_->clk = 1;
    top_->eval();
    top_->clk = 0;
    top_->eval();
    ++cycle_;
  }
  Command engine_cmd(int e) const { return decode_command(top_->engine_cmd.data(), e * CMD_BITS); }
  Command walker_cmd(int w) const { return decode_command(top_->walker_cmd.data(), w * CMD_BITS); }
  unsigned free_space(int w) const { return unsigned((top_->rec_free >> (6 * w)) & 63u); }

  Report &report_;
  std::unique_ptr<Vfront> top_;
  uint64_t cycle_ = 0;
};

void Bench::run(const std::string &name, const rip::Layout &layout, double hold, uint64_t seed) {
  Random random(seed);
  SoftWalker soft;
  std::vector<FeedItem> items = feed_items(layout);

  top_->rst = 1;
  top_->rec_valid = 0;
  top_->desc_valid = 0;
  top_->engine_ready = 0;
  top_->flush_req = 0;
  for (int i = 0; i < 4; ++i)
    tick();
  top_->rst = 0;

  // expected stamps of each tile, in tile order
  std::vector<Command> marks;
  std::vector<std::vector<std::string>> tiles(1);
  Evidence order, content, timing, handshake, errors;

  // per engine: stamps since the last mark, marks seen
  std::vector<std::string> pending[4];
  size_t engine_marks[4] = {0, 0, 0, 0};
  std::vector<std::vector<std::string>> delivered;  // per tile, union of the engines
  std::vector<uint64_t> walker_mark_cycle;          // last walker handshake of each mark
  std::vector<int> walker_marks_seen;
  size_t walker_marks[4] = {0, 0, 0, 0};
  uint64_t stamps_per_engine[4] = {0, 0, 0, 0};

  bool last_valid[4] = {}, last_ready[4] = {};
  Command last_cmd[4];

  size_t index = 0;
  int depth = 0, walker = -1;
  unsigned broadcast_done = 0;
  uint64_t quiet = 0;
  uint64_t limit = cycle_ + 100000 + items.size() * 40;
  uint64_t records = 0;

  while (cycle_ < limit) {
    // software dispatcher
    top_->rec_valid = 0;
    top_->desc_valid = 0;
    bool present = index < items.size();
    bool broadcast = false;
    if (present) {
      const FeedItem &item = items[index];
      if (item.descriptor) {
        top_->desc_valid = 1;
        top_->desc_cell = item.cell;
        top_->desc_w_m1 = item.w_m1;
        top_->desc_h_m1 = item.h_m1;
        top_->desc_base = item.base;
      } else {
        unsigned type = rip::rec_type(item.record);
        broadcast = type == rip::REC_STRIPE_START || type == rip::REC_TILE_END || type == rip::REC_LIB_BEGIN ||
                    type == rip::REC_LIB_END;
        if (broadcast) {
          top_->rec_valid = ~broadcast_done & 15u;
        } else {
          if (depth == 0 && walker < 0) {
            walker = 0;
            for (int w = 1; w < 4; ++w)
              if (free_space(w) > free_space(walker))
                walker = w;
          }
          top_->rec_valid = 1u << walker;
        }
        top_->rec_data = item.record;
      }
    }
    unsigned ready_mask = 0;
    for (int e = 0; e < 4; ++e)
      if (hold == 0 || !random.chance(hold))
        ready_mask |= 1u << e;
    top_->engine_ready = ready_mask;
    top_->eval();

    // engine side
    for (int e = 0; e < 4; ++e) {
      bool valid = (top_->engine_valid >> e) & 1u;
      bool ready = (top_->engine_ready >> e) & 1u;
      Command c = engine_cmd(e);
      if (last_valid[e] && !last_ready[e] && (!valid || !c.same(last_cmd[e])))
        handshake.add(format("engine %d cycle %llu: %s withdrawn or changed", e, (unsigned long long)cycle_,
                             last_cmd[e].text().c_str()));
      last_valid[e] = valid;
      last_ready[e] = ready;
      last_cmd[e] = c;
      if (!(valid && ready))
        continue;
      if (!c.mark) {
        pending[e].push_back(key(c));
        ++stamps_per_engine[e];
        continue;
      }
      size_t k = engine_marks[e]++;
      if (k >= marks.size() || !c.same(marks[k])) {
        order.add(format("engine %d cycle %llu: mark %zu is %s, expected %s", e, (unsigned long long)cycle_, k,
                         c.text().c_str(), k < marks.size() ? marks[k].text().c_str() : "none"));
        continue;
      }
      if (k >= walker_mark_cycle.size() || walker_marks_seen[k] < 4)
        timing.add(format("engine %d cycle %llu: %s forwarded before all four walkers delivered it", e,
                          (unsigned long long)cycle_, c.text().c_str()));
      if (delivered.size() <= k)
        delivered.resize(k + 1);
      delivered[k].insert(delivered[k].end(), pending[e].begin(), pending[e].end());
      pending[e].clear();
    }

    // walker to distributor marks
    for (int w = 0; w < 4; ++w)
      if (((top_->walker_valid & top_->walker_ready) >> w) & 1u) {
        Command c = walker_cmd(w);
        if (!c.mark)
          continue;
        size_t k = walker_marks[w]++;
        if (walker_mark_cycle.size() <= k) {
          walker_mark_cycle.resize(k + 1, 0);
          walker_marks_seen.resize(k + 1, 0);
        }
        walker_mark_cycle[k] = cycle_;
        ++walker_marks_seen[k];
      }

    if (top_->err_valid)
      errors.add(format("cycle %llu: walker error mask %x", (unsigned long long)cycle_, unsigned(top_->err_valid)));

    // dispatcher handshakes
    if (present) {
      const FeedItem &item = items[index];
      bool done = false;
      if (item.descriptor) {
        done = top_->desc_ready == 15u;
        if (done)
          soft.descriptor(item.cell, item.w_m1, item.h_m1, item.base);
      } else {
        unsigned taken = top_->rec_valid & top_->rec_ready;
        if (broadcast) {
          broadcast_done |= taken;
          done = broadcast_done == 15u;
        } else {
          done = taken != 0;
        }
        if (done) {
          ++records;
          std::vector<Command> out;
          unsigned cause = soft.record(item.record, out);
          if (cause)
            errors.add(format("reference walker reports cause %u on a good layout", cause));
          for (const Command &c : out) {
            if (c.mark) {
              marks.push_back(c);
              tiles.emplace_back();
            } else {
              tiles.back().push_back(key(c));
            }
          }
          unsigned type = rip::rec_type(item.record);
          if (!broadcast) {
            if (type == rip::REC_PUSH)
              ++depth;
            else if (type == rip::REC_POP)
              --depth;
            if (depth == 0)
              walker = -1;
          }
          broadcast_done = 0;
        }
      }
      if (done)
        ++index;
    }

    tick();
    if (index == items.size()) {
      quiet = top_->engine_valid ? 0 : quiet + 1;
      if (quiet > 100)
        break;
    }
  }

  if (index < items.size())
    errors.add(format("time-out at cycle %llu, %zu of %zu items fed", (unsigned long long)cycle_, index,
                      items.size()));
  for (int e = 0; e < 4; ++e) {
    if (engine_marks[e] != marks.size())
      order.add(format("engine %d got %zu of %zu marks", e, engine_marks[e], marks.size()));
    if (!pending[e].empty())
      order.add(format("engine %d got %zu stamps after its last mark", e, pending[e].size()));
  }
  delivered.resize(marks.size());
  for (size_t k = 0; k < marks.size(); ++k) {
    std::vector<std::string> want = tiles[k], got = delivered[k];
    std::sort(want.begin(), want.end());
    std::sort(got.begin(), got.end());
    if (want == got)
      continue;
    std::vector<std::string> missing, extra;
    std::set_difference(want.begin(), want.end(), got.begin(), got.end(), std::back_inserter(missing));
    std::set_difference(got.begin(), got.end(), want.begin(), want.end(), std::back_inserter(extra));
    content.add(format("%s: %zu stamps missing (first %s), %zu extra (first %s)", marks[k].text().c_str(),
                       missing.size(), missing.empty() ? "-" : missing[0].c_str(), extra.size(),
                       extra.empty() ? "-" : extra[0].c_str()));
  }

  std::string mode = hold > 0 ? "engines stalling" : "engines ready";
  std::string spread = format("%zu tiles, %llu records, stamps per engine %llu %llu %llu %llu", marks.size(),
                              (unsigned long long)records, (unsigned long long)stamps_per_engine[0],
                              (unsigned long long)stamps_per_engine[1], (unsigned long long)stamps_per_engine[2],
                              (unsigned long long)stamps_per_engine[3]);
  report_.measure(content.empty(), name + " stamps of each tile (" + mode + ")",
                  content.empty() ? spread : content.summary() + "; " + spread);
  report_.check(order.empty(), name + " marks in order on every engine (" + mode + ")", order.summary());
  report_.check(timing.empty(), name + " mark after all four walkers (" + mode + ")", timing.summary());
  report_.check(handshake.empty(), name + " handshake (" + mode + ")", handshake.summary());
  report_.check(errors.empty(), name + " no stream error (" + mode + ")", errors.summary());
}

rip::Layout make(const std::string &kind, unsigned tiles, uint64_t seed,
                 std::map<std::string, std::string> params = {}) {
  rip::GenOptions options;
  options.kind = kind;
  options.tiles = tiles;
  options.seed = seed;
  options.params = params;
  rip::Layout layout;
  std::string error;
  if (!rip::generate(options, layout, error)) {
    std::printf("FAIL generator %s: %s\n", kind.c_str(), error.c_str());
    std::exit(1);
  }
  return layout;
}

}  // namespace

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  Report report;
  Bench bench(report);
  rip::Layout dense = make("dense", 4, 31);
  rip::Layout array = make("array", 3, 32, {{"shift", "5"}});
  rip::Layout edges = make("edges", 3, 33);
  bench.run("dense", dense, 0.0, 1);
  bench.run("dense", dense, 0.5, 2);
  bench.run("array", array, 0.0, 3);
  bench.run("array", array, 0.7, 4);
  bench.run("edges", edges, 0.3, 5);
  return report.finish();
}
