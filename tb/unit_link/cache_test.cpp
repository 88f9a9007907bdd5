#include <array>
#include <deque>
#include <map>
#include <memory>

#include "Vcache.h"
#include "unit_test.h"
#include "verilated.h"

using unit::Checker;
using unit::format;

namespace {

uint32_t image_word(uint32_t line, unsigned word, unsigned library) {
  uint32_t x = line * 0x9E3779B1u ^ (word + 1) * 0x85EBCA6Bu ^ library * 0xC2B2AE35u;
  x ^= x >> 15;
  return x * 0x2C1B3C6Du;
}

template <typename Wide>
void set_bits(Wide &wide, unsigned low, unsigned width, uint32_t value) {
  for (unsigned i = 0; i < width; ++i) {
    unsigned bit = low + i;
    uint32_t mask = 1u << (bit % 32);
    if ((value >> i) & 1u)
      wide[bit / 32] |= mask;
    else
      wide[bit / 32] &= ~mask;
  }
}

struct Request {
  uint32_t line;
  unsigned rows;
};

struct Fill {
  uint32_t line;
  unsigned tag;
  uint64_t due;
};

class Bench {
 public:
  explicit Bench(uint64_t seed) : random_(seed) {
    context_ = std::make_unique<VerilatedContext>();
    top_ = std::make_unique<Vcache>(context_.get());
    Vcache &d = *top_;
    d.clk = 0;
    d.rst = 1;
    d.lreq_valid = 0;
    d.flush_req = 0;
    d.invalidate = 0;
    d.mem_ready = 1;
    d.line_req_ready = 0;
    d.line_rsp_valid = 0;
    d.eval();
  }
  ~Bench() { top_->final(); }

  Vcache &dut() { return *top_; }
  uint64_t cycle = 0;

  // memory side
  unsigned library = 0;             // image version the memory returns
  unsigned latency = 20, latency_spread = 20, memory_ready_percent = 80;
  bool hold_fills = false;          // keep fills back until released
  bool mem_ready = true;
  std::vector<uint32_t> fetched;    // line requests seen by the memory
  std::deque<Fill> fills;

  // engine side
  std::array<std::deque<Request>, 4> to_issue;
  std::array<std::deque<Request>, 4> outstanding;
  std::array<unsigned, 4> beats{};
  std::array<uint64_t, 4> served{};
  std::array<unsigned, 4> engine_library{};  // image version each engine expects
  std::vector<std::string> problems;
  bool accept_any_library = false;

  void note(const std::string &text) {
    if (problems.size() < 12)
      problems.push_back(text);
  }

  void start() {
    run(6);
    top_->rst = 0;
    top_->eval();
  }

  void run(uint64_t cycles) {
    for (uint64_t i = 0; i < cycles; ++i)
      step();
  }

  bool idle() const {
    for (int e = 0; e < 4; ++e)
      if (!to_issue[e].empty() || !outstanding[e].empty())
        return false;
    return true;
  }

  void run_until_idle(uint64_t limit) {
    uint64_t end = cycle + limit;
    while (!idle()) {
      if (cycle >= end) {
        std::string text;
        for (int e = 0; e < 4; ++e)
          text += format(" engine %d: %zu waiting, %zu outstanding;", e, to_issue[e].size(), outstanding[e].size());
        throw unit::Failure(format("requests not served within %llu cycles:%s lreq_ready %x miss_empty %d, "
                                   "%zu line requests reached the memory", (unsigned long long)limit, text.c_str(),
                                   top_->lreq_ready, top_->miss_empty, fetched.size()));
      }
      step();
    }
    run(20);
  }

  void step() {
    observe();
    top_->clk = 1;
    top_->eval();
    ++cycle;
    drive();
    top_->eval();
    top_->clk = 0;
    top_->eval();
  }

 private:
  void observe() {
    Vcache &d = *top_;
    if (d.rst)
      return;

    // responses, four beats per request in request order
    for (int e = 0; e < 4; ++e) {
      if (!((d.lrsp_valid >> e) & 1u))
        continue;
      if (outstanding[e].empty()) {
        note(format("engine %d: response beat at cycle %llu with no request outstanding", e,
                    (unsigned long long)cycle));
        continue;
      }
      const Request &r = outstanding[e].front();
      unsigned row = beats[e];
      bool match = true;
      bool match_other = true;
      for (int k = 0; k < 4; ++k) {
        uint32_t got = d.lrsp_data[4 * e + k];
        match &= got == image_word(r.line, 4 * row + k, engine_library[e]);
        match_other &= got == image_word(r.line, 4 * row + k, engine_library[e] ^ 1);
      }
      if (!match && !(accept_any_library && match_other))
        note(format("engine %d: line %u row %u wrong at cycle %llu (word 0 %08x, expected %08x)", e, r.line, row,
                    (unsigned long long)cycle, uint32_t(d.lrsp_data[4 * e]),
                    image_word(r.line, 4 * row, engine_library[e])));
      if (++beats[e] == 4) {
        beats[e] = 0;
        outstanding[e].pop_front();
        ++served[e];
      }
    }

    // requests
    for (int e = 0; e < 4; ++e)
      if (((d.lreq_valid & d.lreq_ready) >> e) & 1u) {
        outstanding[e].push_back(to_issue[e].front());
        to_issue[e].pop_front();
      }

    // memory: requests in, beats out
    if (d.line_req_valid && d.line_req_ready) {
      if (!mem_ready)
        note(format("line request accepted at cycle %llu with mem_ready 0", (unsigned long long)cycle));
      fetched.push_back(d.line_req_line);
      fills.push_back({d.line_req_line, d.line_req_tag, cycle + latency + random_.below(latency_spread + 1)});
    }
    if (d.line_rsp_valid && d.line_rsp_ready) {
      if (++fill_beat_ == 8) {
        fill_beat_ = 0;
        fills.pop_front();
      }
    }
  }

  void drive() {
    Vcache &d = *top_;

    // engines: at most four requests outstanding each
    uint32_t valid = 0;
    for (int e = 0; e < 4; ++e) {
      bool holding = (d.lreq_valid >> e) & 1u;
      if (!to_issue[e].empty() && outstanding[e].size() < 4 && (holding || random_.chance(70))) {
        valid |= 1u << e;
        set_bits(d.lreq_line, 19 * e, 19, to_issue[e].front().line);
      }
    }
    d.lreq_valid = valid;
    uint32_t rows = 0;
    for (int e = 0; e < 4; ++e)
      rows |= (to_issue[e].empty() ? 0xFu : to_issue[e].front().rows) << (4 * e);
    d.lreq_rows = rows;

    d.mem_ready = mem_ready;
    d.line_req_ready = mem_ready && random_.chance(memory_ready_percent);
    bool beat = !fills.empty() && !hold_fills && cycle >= fills.front().due;
    if (d.line_rsp_valid && !d.line_rsp_ready)
      beat = true;
    d.line_rsp_valid = beat;
    if (beat) {
      const Fill &f = fills.front();
      d.line_rsp_tag = f.tag;
      d.line_rsp_index = fill_beat_;
      d.line_rsp_data = uint64_t(image_word(f.line, 2 * fill_beat_, library)) |
                        (uint64_t(image_word(f.line, 2 * fill_beat_ + 1, library)) << 32);
    }
  }

  unit::Random random_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vcache> top_;
  unsigned fill_beat_ = 0;
};

void report(Checker &check, const Bench &bench) {
  for (const std::string &text : bench.problems)
    check.fail(text);
}

void hit_and_miss(Checker &check) {
  Bench bench(51);
  unit::Random random(61);
  bench.start();
  std::vector<uint32_t> lines;
  for (unsigned i = 0; i < 96; ++i)
    lines.push_back(random.below(1u << 19));
  unsigned total = 0;
  for (int e = 0; e < 4; ++e)
    for (unsigned i = 0; i < 600; ++i, ++total)
      bench.to_issue[e].push_back({lines[random.below(lines.size())], 0xF});
  bench.run_until_idle(200000);
  report(check, bench);
  uint64_t reads = bench.dut().count_reads, hits = bench.dut().count_hits;
  std::printf("  %llu reads, %llu hits, %zu lines fetched\n", (unsigned long long)reads, (unsigned long long)hits,
              bench.fetched.size());
  check.expect(reads == total, format("count_reads %llu, %u requests", (unsigned long long)reads, total));
  check.expect(bench.dut().count_lines_fetched == bench.fetched.size(),
               format("count_lines_fetched %llu, memory saw %zu", (unsigned long long)bench.dut().count_lines_fetched,
                      bench.fetched.size()));
  check.expect(bench.fetched.size() <= 96 + 8, format("%zu lines fetched for a 96-line working set",
                                                      bench.fetched.size()));
  check.expect(hits + bench.fetched.size() <= reads && hits >= reads - 2 * bench.fetched.size(),
               format("count_hits %llu inconsistent with %llu reads and %zu fills", (unsigned long long)hits,
                      (unsigned long long)reads, bench.fetched.size()));
}

void shared_miss(Checker &check) {
  Bench bench(52);
  bench.start();
  bench.latency = 60;
  bench.latency_spread = 0;

  // two engines miss on one line in one cycle; engine 0 then asks for a line it already holds
  bench.to_issue[3].push_back({7000, 0xF});
  bench.run_until_idle(5000);
  size_t before = bench.fetched.size();
  bench.to_issue[0].push_back({1234, 0xF});
  bench.to_issue[0].push_back({7000, 0xF});
  bench.to_issue[1].push_back({1234, 0xF});
  bench.run_until_idle(5000);
  size_t count = 0;
  for (size_t i = before; i < bench.fetched.size(); ++i)
    count += bench.fetched[i] == 1234;
  check.expect(count == 1, format("line 1234 fetched %zu times for two engines", count));
  check.expect(bench.fetched.size() - before == 1, format("%zu fetches, 1 expected", bench.fetched.size() - before));
  check.expect(bench.served[0] == 2 && bench.served[1] == 1, "an engine missed a response");
  report(check, bench);
}

void set_conflicts(Checker &check) {
  Bench bench(53);
  unit::Random random(63);
  bench.start();
  bench.latency = 5;
  bench.latency_spread = 120;

  // lines that share their low eight bits compete for three ways while fills are slow
  std::vector<uint32_t> lines;
  for (unsigned k = 0; k < 7; ++k)
    lines.push_back(0x2A + 256 * (k * 37 + 1));
  for (int e = 0; e < 4; ++e)
    for (unsigned i = 0; i < 400; ++i)
      bench.to_issue[e].push_back({lines[random.below(lines.size())], 0xF});
  bench.run_until_idle(400000);
  report(check, bench);
}

void invalidation(Checker &check) {
  Bench bench(54);
  bench.start();
  bench.latency = 10;
  bench.latency_spread = 0;
  bench.to_issue[0].push_back({500, 0xF});
  bench.to_issue[1].push_back({501, 0xF});
  bench.run_until_idle(5000);

  // a miss whose fill is held back, then a flush and the invalidation of a library load
  bench.hold_fills = true;
  bench.to_issue[2].push_back({777, 0xF});
  bench.run(40);
  check.expect(!bench.fills.empty(), "the miss on line 777 reached no memory request");
  bench.dut().flush_req = 1;
  uint64_t guard = 0;
  while (!bench.dut().flushed && guard++ < 2000)
    bench.run(1);
  check.expect(bench.dut().flushed, "flushed never rose");
  bench.outstanding[2].clear();
  bench.beats[2] = 0;
  bench.dut().flush_req = 0;
  bench.run(2);
  bench.dut().invalidate = 1;
  bench.run(1);
  bench.dut().invalidate = 0;
  guard = 0;
  while (bench.dut().invalidating && guard++ < 5000)
    bench.run(1);

  // the new library changes every line; the old fill lands late
  bench.library = 1;
  for (int e = 0; e < 4; ++e)
    bench.engine_library[e] = 1;
  bench.hold_fills = false;
  bench.run(200);
  size_t before = bench.fetched.size();
  bench.to_issue[0].push_back({777, 0xF});
  bench.to_issue[1].push_back({500, 0xF});
  bench.to_issue[2].push_back({501, 0xF});
  bench.run_until_idle(5000);
  check.expect(bench.fetched.size() - before == 3,
               format("%zu fetches after the invalidation, 3 expected (777, 500, 501)", bench.fetched.size() - before));
  report(check, bench);
}

void counters(Checker &check) {
  Bench bench(55);
  bench.start();
  static const unsigned rows[] = {0xF, 0x1, 0x3, 0x8, 0x6, 0xF, 0x7, 0xC};
  uint64_t bytes = 0, hit_bytes = 0;
  for (unsigned pass = 0; pass < 3; ++pass)
    for (unsigned i = 0; i < 32; ++i) {
      unsigned mask = rows[(i + pass) % 8];
      bench.to_issue[0].push_back({9000 + 3 * i, mask});
      bench.run_until_idle(5000);
      unsigned used = 16 * __builtin_popcount(mask);
      bytes += used;
      if (pass > 0)
        hit_bytes += used;
    }
  Vcache &d = bench.dut();
  check.expect(d.count_reads == 96, format("count_reads %llu, 96", (unsigned long long)d.count_reads));
  check.expect(d.count_hits == 64, format("count_hits %llu, 64", (unsigned long long)d.count_hits));
  check.expect(d.count_lines_fetched == 32, format("count_lines_fetched %llu, 32",
                                                   (unsigned long long)d.count_lines_fetched));
  check.expect(d.count_bytes == bytes, format("count_bytes %llu, %llu (16 per row used)",
                                              (unsigned long long)d.count_bytes, (unsigned long long)bytes));
  check.expect(d.count_hit_bytes == hit_bytes, format("count_hit_bytes %llu, %llu",
                                                      (unsigned long long)d.count_hit_bytes,
                                                      (unsigned long long)hit_bytes));
  report(check, bench);
}

void thrash_and_stalls(Checker &check) {
  Bench bench(56);
  unit::Random random(66);
  bench.start();
  bench.latency = 40;
  bench.latency_spread = 200;
  bench.memory_ready_percent = 30;

  // a working set of 2,048 lines, far beyond the 768 the cache holds, with the memory
  // briefly not ready
  unsigned total = 0;
  for (int e = 0; e < 4; ++e)
    for (unsigned i = 0; i < 500; ++i, ++total)
      bench.to_issue[e].push_back({50000 + random.below(2048), 0xF});
  bench.run(300);
  bench.mem_ready = false;
  bench.run(500);
  bench.mem_ready = true;
  bench.run_until_idle(2000000);
  Vcache &d = bench.dut();
  double by_reads = d.count_reads ? double(d.count_hits) / double(d.count_reads) : 0.0;
  double by_bytes = d.count_bytes ? double(d.count_hit_bytes) / double(d.count_bytes) : 0.0;
  std::printf("  thrashing: %llu reads, hit rate %.1f%% by reads, %.1f%% by bytes, %llu lines fetched\n",
              (unsigned long long)d.count_reads, 100.0 * by_reads, 100.0 * by_bytes,
              (unsigned long long)d.count_lines_fetched);
  check.expect(d.count_reads == total, format("count_reads %llu, %u requests", (unsigned long long)d.count_reads, total));
  check.expect(d.count_lines_fetched == bench.fetched.size(), "count_lines_fetched differs from the memory's count");
  check.expect(by_reads < 0.6, format("hit rate %.2f on a working set 2.7 times the cache", by_reads));
  check.expect(d.miss_empty, "miss_empty low with nothing outstanding");
  report(check, bench);
}

}  // namespace

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  std::vector<unit::Test> tests = {
      {"hit_and_miss", hit_and_miss},     {"shared_miss", shared_miss}, {"set_conflicts", set_conflicts},
      {"invalidation", invalidation},     {"counters", counters},       {"thrash_and_stalls", thrash_and_stalls},
  };
  return unit::run("cache", tests, argc, argv, 90);
}
