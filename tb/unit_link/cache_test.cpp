#include <array>
#include <deque>
#include <map>
#include <memory>
#include <optional>
#include <set>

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
  uint64_t not_before = 0;  // first cycle the engine may offer it
  uint64_t granted = 0;
};

struct Fill {
  uint32_t line;
  unsigned tag;
  uint64_t due;
  unsigned library;  // memory contents when the read was taken
};

struct Word {
  unsigned tag;
  unsigned index;
  uint64_t data;
};

struct Grant {
  int engine;
  uint32_t line;
  uint64_t cycle;
};

struct Answer {
  int engine;
  uint32_t line;
  uint64_t granted, first_beat, last_beat;
};

struct LineRequest {
  uint32_t line;
  unsigned tag;
  uint64_t cycle;
};

struct Landing {
  uint32_t line;
  unsigned tag;
  uint64_t cycle;  // cycle of the last word
};

// words of reads cancelled by a loss carry this library, so a stale word that reaches
// a line shows in every read of it
constexpr unsigned STALE_LIBRARY = 0x5A;

// the tag is the miss register number with the issue epoch above it
constexpr unsigned MISS_MASK = 0x7;
unsigned epoch_of(unsigned tag) { return tag >> 3; }

uint32_t line_of(unsigned set, unsigned tag) { return tag << 8 | set; }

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
    d.counters_clear = 0;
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
  unsigned words_after_loss = 0;    // cycles of a loss in which words still arrive
  std::set<uint32_t> held_lines;    // fills of these lines wait
  std::vector<uint32_t> fetched;    // line requests seen by the memory
  std::vector<LineRequest> line_requests;
  std::vector<Landing> landings;
  std::deque<Fill> fills;
  std::vector<Word> stale;          // words of the reads a loss cancelled
  std::deque<Word> injected;        // driven ahead of the next line

  // engine side
  unsigned offer_percent = 70;
  std::array<std::deque<Request>, 4> to_issue;
  std::array<std::deque<Request>, 4> outstanding;
  std::array<unsigned, 4> beats{};
  std::array<uint64_t, 4> served{};
  std::array<unsigned, 4> engine_library{};  // image version each engine expects
  std::vector<Grant> grants;
  std::vector<Answer> answers;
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

  void run_until(const std::function<bool()> &done, uint64_t limit, const char *what) {
    uint64_t end = cycle + limit;
    while (!done()) {
      if (cycle >= end)
        throw unit::Failure(format("%s not seen within %llu cycles (cycle %llu)", what, (unsigned long long)limit,
                                   (unsigned long long)cycle));
      step();
    }
  }

  void request(int engine, uint32_t line, uint64_t not_before = 0) {
    to_issue[engine].push_back({line, 0xF, not_before});
  }

  // the fills of a held line start no earlier than due
  void release(uint32_t line, uint64_t due = 0) {
    held_lines.erase(line);
    for (Fill &fill : fills)
      if (fill.line == line)
        fill.due = due;
  }

  size_t fetches(uint32_t line, uint64_t from = 0) const {
    size_t count = 0;
    for (const LineRequest &request : line_requests)
      count += request.line == line && request.cycle >= from;
    return count;
  }

  const Grant *grant_of(int engine, uint32_t line, uint64_t from = 0) const {
    for (const Grant &grant : grants)
      if (grant.engine == engine && grant.line == line && grant.cycle >= from)
        return &grant;
    return nullptr;
  }

  const Answer *answer_of(int engine, uint32_t line, uint64_t from = 0) const {
    for (const Answer &answer : answers)
      if (answer.engine == engine && answer.line == line && answer.granted >= from)
        return &answer;
    return nullptr;
  }

  unsigned words_sent() const { return sending_ ? fill_beat_ : 0; }

  const Landing *landing_of(uint32_t line, uint64_t from = 0) const {
    for (const Landing &landing : landings)
      if (landing.line == line && landing.cycle >= from)
        return &landing;
    return nullptr;
  }

  // a flush, as the stripe control gives it, and the engines forget what they asked for
  void flush() {
    top_->flush_req = 1;
    run_until([this] { return top_->flushed != 0; }, 2000, "flushed");
    for (int e = 0; e < 4; ++e) {
      outstanding[e].clear();
      beats[e] = 0;
    }
    top_->flush_req = 0;
    run(2);
  }

  void invalidate() {
    top_->invalidate = 1;
    run(1);
    top_->invalidate = 0;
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
      if (row == 0)
        first_beat_[e] = cycle;
      if (++beats[e] == 4) {
        beats[e] = 0;
        answers.push_back({e, r.line, r.granted, first_beat_[e], cycle});
        outstanding[e].pop_front();
        ++served[e];
      }
    }

    // requests
    for (int e = 0; e < 4; ++e)
      if (((d.lreq_valid & d.lreq_ready) >> e) & 1u) {
        Request r = to_issue[e].front();
        r.granted = cycle;
        grants.push_back({e, r.line, cycle});
        outstanding[e].push_back(r);
        to_issue[e].pop_front();
      }

    // memory: requests in
    if (d.line_req_valid && d.line_req_ready) {
      if (!mem_ready)
        note(format("line request accepted at cycle %llu with mem_ready 0", (unsigned long long)cycle));
      fetched.push_back(d.line_req_line);
      line_requests.push_back({d.line_req_line, d.line_req_tag, cycle});
      fills.push_back({d.line_req_line, d.line_req_tag, cycle + latency + random_.below(latency_spread + 1), library});
    }
    if (d.line_rsp_valid && !d.line_rsp_ready)
      note(format("line_rsp_ready low at cycle %llu", (unsigned long long)cycle));
  }

  void drive() {
    Vcache &d = *top_;

    // engines: at most four requests outstanding each
    uint32_t valid = 0;
    for (int e = 0; e < 4; ++e) {
      bool holding = (d.lreq_valid >> e) & 1u;
      if (!to_issue[e].empty() && outstanding[e].size() < 4 && cycle >= to_issue[e].front().not_before &&
          (holding || random_.chance(offer_percent))) {
        valid |= 1u << e;
        set_bits(d.lreq_line, 19 * e, 19, to_issue[e].front().line);
      }
    }
    d.lreq_valid = valid;
    uint32_t rows = 0;
    for (int e = 0; e < 4; ++e)
      rows |= (to_issue[e].empty() ? 0xFu : to_issue[e].front().rows) << (4 * e);
    d.lreq_rows = rows;

    // A loss cancels every read taken, like the SDRAM controller's reset. Their
    // remaining words are kept as stale words that a test may still deliver.
    lost_cycles_ = mem_ready ? 0 : lost_cycles_ + 1;
    bool answering = mem_ready || lost_cycles_ <= words_after_loss;
    if (lost_cycles_ == words_after_loss + 1) {
      if (sending_) {
        for (unsigned index = fill_beat_; index < 8; ++index)
          stale.push_back(stale_word(*sending_, index));
        sending_.reset();
      }
      for (const Fill &fill : fills)
        for (unsigned index = 0; index < 8; ++index)
          stale.push_back(stale_word(fill, index));
      fills.clear();
    }

    // memory: words out only while ready, whole lines in request order
    d.mem_ready = mem_ready;
    d.line_req_ready = mem_ready && random_.chance(memory_ready_percent);
    d.line_rsp_valid = 0;
    if (!answering)
      return;
    if (!sending_ && !injected.empty()) {
      const Word &word = injected.front();
      d.line_rsp_valid = 1;
      d.line_rsp_tag = word.tag;
      d.line_rsp_index = word.index;
      d.line_rsp_data = word.data;
      injected.pop_front();
      return;
    }
    if (!sending_ && !hold_fills) {
      auto next = fills.begin();
      while (next != fills.end() && held_lines.count(next->line))
        ++next;
      if (next != fills.end() && cycle >= next->due) {
        sending_ = *next;
        fills.erase(next);
        fill_beat_ = 0;
      }
    }
    if (sending_) {
      const Fill &f = *sending_;
      d.line_rsp_valid = 1;
      d.line_rsp_tag = f.tag;
      d.line_rsp_index = fill_beat_;
      d.line_rsp_data = uint64_t(image_word(f.line, 2 * fill_beat_, f.library)) |
                        (uint64_t(image_word(f.line, 2 * fill_beat_ + 1, f.library)) << 32);
      if (++fill_beat_ == 8) {
        landings.push_back({f.line, f.tag, cycle});
        sending_.reset();
      }
    }
  }

  static Word stale_word(const Fill &fill, unsigned index) {
    return {fill.tag, index,
            uint64_t(image_word(fill.line, 2 * index, STALE_LIBRARY)) |
                (uint64_t(image_word(fill.line, 2 * index + 1, STALE_LIBRARY)) << 32)};
  }

  unit::Random random_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vcache> top_;
  std::optional<Fill> sending_;
  unsigned fill_beat_ = 0;
  unsigned lost_cycles_ = 0;
  std::array<uint64_t, 4> first_beat_{};
};

void report(Checker &check, const Bench &bench) {
  for (const std::string &text : bench.problems)
    check.fail(text);
}

// every offer made at once, fixed read latency
void steady(Bench &bench) {
  bench.offer_percent = 100;
  bench.latency = 10;
  bench.latency_spread = 0;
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

  // a clear pulse empties all five
  d.counters_clear = 1;
  bench.run(1);
  d.counters_clear = 0;
  bench.run(4);
  check.expect(d.count_reads == 0 && d.count_hits == 0 && d.count_bytes == 0 && d.count_hit_bytes == 0 &&
                   d.count_lines_fetched == 0,
               format("after counters_clear: %llu reads, %llu hits, %llu bytes, %llu hit bytes, %llu lines",
                      (unsigned long long)d.count_reads, (unsigned long long)d.count_hits,
                      (unsigned long long)d.count_bytes, (unsigned long long)d.count_hit_bytes,
                      (unsigned long long)d.count_lines_fetched));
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

void cache_old_fill(Checker &check) {
  Bench bench(57);
  bench.start();
  steady(bench);
  const uint32_t a = line_of(0x31, 5);
  bench.run_until([&] { return !bench.dut().invalidating; }, 1000, "end of the reset sweep");

  // A misses, then the abort and two loads while its read is out
  bench.held_lines.insert(a);
  bench.request(0, a);
  bench.run_until([&] { return bench.fetches(a) == 1; }, 200, "line request for A");
  bench.run(10);
  bench.flush();

  bench.invalidate();
  bench.run_until([&] { return !bench.dut().invalidating; }, 2000, "end of the first load");
  bench.library = 1;

  bench.invalidate();
  bench.run(400);
  check.expect(bench.dut().invalidating, "second load finished while A's fill of the first library was pending");
  bench.release(a);
  bench.run_until([&] { return bench.landing_of(a) != nullptr; }, 200, "A's old fill");
  uint64_t landed = bench.landing_of(a)->cycle;
  bench.run_until([&] { return !bench.dut().invalidating; }, 2000, "end of the second load");
  check.expect(bench.cycle > landed + 256,
               format("second load ended %llu cycles after A's old fill, too soon for a sweep that starts behind it",
                      (unsigned long long)(bench.cycle - landed)));
  check.expect(bench.dut().miss_empty, "miss_empty low after A's old fill was dropped");

  // the dropped fill left A invalid, so A is read again from the newest library
  bench.library = 2;
  for (int e = 0; e < 4; ++e)
    bench.engine_library[e] = 2;
  uint64_t from = bench.cycle;
  bench.request(0, a);
  bench.request(1, a);
  bench.run_until_idle(2000);
  check.expect(bench.fetches(a, from) == 1, format("A fetched %zu times after the loads, 1 expected",
                                                   bench.fetches(a, from)));
  check.expect(bench.served[0] == 1 && bench.served[1] == 1, "A not answered to both engines after the loads");
  report(check, bench);
}

void cache_stale_tag(Checker &check) {
  // the request for A follows B's by one cycle (s3 ahead), two (s4 tag write),
  // three (write in the cycle of A's tag read) and four cycles
  for (unsigned gap = 1; gap <= 4; ++gap) {
    Bench bench(58 + gap);
    bench.start();
    steady(bench);
    const unsigned set = 0x60 + gap;
    const uint32_t a = line_of(set, 1), b = line_of(set, 2), c = line_of(set, 3), d = line_of(set, 4);
    const uint32_t x = line_of(0x10, 7), y = line_of(0x11, 7);
    for (uint32_t line : {a, c, d})
      bench.request(0, line);
    bench.run_until_idle(2000);

    // C and D are pinned by engine 2's unread hits, so A is the only victim. Engine
    // 0's answer for A waits behind its miss on X until B's fill has landed.
    bench.held_lines = {x, y};
    bench.request(2, y);
    bench.request(2, c);
    bench.request(2, d);
    bench.request(0, x);
    bench.run_until([&] { return bench.fetches(x) == 1 && bench.fetches(y) == 1; }, 200, "misses on X and Y");
    bench.run(20);

    uint64_t start = bench.cycle + 2;
    bench.request(1, b, start);
    bench.request(0, a, start + gap);
    bench.run_until([&] { return bench.grant_of(0, a, start) != nullptr; }, 200, "grant of A");
    const Grant *grant_b = bench.grant_of(1, b, start);
    const Grant *grant_a = bench.grant_of(0, a, start);
    if (!check.expect(grant_b && grant_a->cycle == grant_b->cycle + gap,
                      format("gap %u: A granted %lld cycles after B", gap,
                             grant_b ? (long long)(grant_a->cycle - grant_b->cycle) : -1ll)))
      continue;

    bench.run_until([&] { return bench.landing_of(b) != nullptr; }, 200, "B's fill");
    bench.run(20);
    bench.release(y);
    bench.run(100);
    bench.release(x);
    bench.run_until_idle(3000);
    check.expect(bench.fetches(a, start) == 1, format("gap %u: A fetched %zu times after B evicted it, 1 expected",
                                                      gap, bench.fetches(a, start)));
    check.expect(bench.served[0] == 5 && bench.served[1] == 1 && bench.served[2] == 3,
                 format("gap %u: an engine missed a response", gap));
    for (const std::string &text : bench.problems)
      check.fail(format("gap %u: %s", gap, text.c_str()));
  }
}

void cache_old_merge(Checker &check) {
  Bench bench(63);
  bench.start();
  steady(bench);
  const uint32_t a = line_of(0x45, 9);
  bench.run_until([&] { return !bench.dut().invalidating; }, 1000, "end of the reset sweep");

  bench.held_lines.insert(a);
  bench.request(0, a);
  bench.run_until([&] { return bench.fetches(a) == 1; }, 200, "line request for A");
  bench.run(10);
  bench.flush();
  bench.invalidate();
  bench.run_until([&] { return !bench.dut().invalidating; }, 2000, "end of the load");
  bench.library = 1;
  bench.engine_library[0] = 1;

  // A again while its old read is out; the old fill lands first
  uint64_t from = bench.cycle;
  bench.request(0, a);
  bench.run(100);
  check.expect(bench.fetches(a, from) == 1,
               format("A fetched %zu times after the load, 1 expected (a new miss)", bench.fetches(a, from)));
  bench.release(a);
  bench.run_until_idle(2000);
  check.expect(bench.served[0] == 1, "engine 0 got no answer for A");
  report(check, bench);
}

void cache_fill_merge(Checker &check) {
  Bench bench(64);
  bench.start();
  steady(bench);

  // hit latency for reference
  const uint32_t h = line_of(0x12, 3);
  bench.request(2, h);
  bench.run_until_idle(2000);
  bench.request(2, h);
  bench.run_until_idle(2000);
  const Answer *hit = bench.answer_of(2, h, bench.answers.front().last_beat);
  if (!check.expect(hit != nullptr, "no answer for the reference hit"))
    return;
  uint64_t hit_latency = hit->first_beat - hit->granted;

  // The last word of A is driven at due + 7, written in the next cycle, and the fill
  // completes a cycle later. A request granted at due + 6 is then in s3.
  const uint32_t a = line_of(0x52, 3);
  bench.held_lines.insert(a);
  bench.request(0, a);
  bench.run_until([&] { return bench.fetches(a) == 1; }, 200, "line request for A");
  bench.run(20);
  uint64_t due = bench.cycle + 20;
  bench.release(a, due);
  bench.request(1, a, due + 6);
  bench.run_until_idle(500);

  const Landing *landing = bench.landing_of(a);
  const Answer *second = bench.answer_of(1, a);
  if (!check.expect(landing && second, "A's fill or the second answer missing"))
    return;
  check.expect(landing->cycle == due + 7 && second->granted == due + 6,
               format("sequence not forced: last word at due + %lld, second request granted at due + %lld",
                      (long long)(landing->cycle - due), (long long)(second->granted - due)));
  check.expect(second->first_beat - second->granted == hit_latency + 1,
               format("second request answered %llu cycles after its grant, a hit takes %llu",
                      (unsigned long long)(second->first_beat - second->granted), (unsigned long long)hit_latency));
  check.expect(bench.fetches(a) == 1, format("A fetched %zu times", bench.fetches(a)));

  // a grant at each offset around the fill, each on a line of its own
  for (unsigned offset = 0; offset <= 12; ++offset) {
    const uint32_t line = line_of(0x80 + offset, 3);
    bench.held_lines.insert(line);
    bench.request(0, line);
    bench.run_until([&] { return bench.fetches(line) == 1; }, 200, "line request");
    bench.run(20);
    due = bench.cycle + 20;
    bench.release(line, due);
    bench.request(1, line, due + offset);
    bench.run_until_idle(500);
  }
  report(check, bench);
}

void cache_pinned(Checker &check) {
  Bench bench(65);
  bench.start();
  steady(bench);
  const uint32_t a = line_of(0x23, 1), b = line_of(0x23, 2), c = line_of(0x23, 3), d = line_of(0x23, 4);
  const uint32_t x = line_of(0x24, 1);
  for (uint32_t line : {a, c, d})
    bench.request(0, line);
  bench.run_until_idle(2000);

  // engine 0: a miss on X, then granted hits on every way of the set behind it
  uint64_t round = bench.cycle;
  bench.held_lines.insert(x);
  for (uint32_t line : {x, a, c, d})
    bench.request(0, line);
  bench.run_until([&] { return bench.to_issue[0].empty(); }, 200, "engine 0's grants");
  bench.run(20);
  uint64_t from = bench.cycle;
  bench.request(1, b);
  bench.run(300);
  check.expect(bench.fetches(b) == 0, "B fetched while every way of its set was pinned");
  check.expect(bench.served[1] == 0, "engine 1 answered while every way of its set was pinned");
  check.expect(bench.grant_of(1, b, from) != nullptr, "B never granted");

  bench.release(x);
  bench.run_until_idle(2000);
  const Answer *answer_a = bench.answer_of(0, a, round);
  if (check.expect(answer_a && bench.fetches(b) == 1, "A not read or B not fetched once"))
    check.expect(bench.line_requests.back().line == b && bench.line_requests.back().cycle > answer_a->last_beat,
                 format("B requested at cycle %llu, engine 0 read the last row of A at %llu",
                        (unsigned long long)bench.line_requests.back().cycle,
                        (unsigned long long)answer_a->last_beat));
  check.expect(bench.served[0] == 7 && bench.served[1] == 1, "an engine missed a response");
  report(check, bench);
}

void cache_loss_resend(Checker &check) {
  Bench bench(66);
  bench.start();
  steady(bench);
  bench.memory_ready_percent = 100;
  std::vector<uint32_t> lines;
  for (unsigned k = 0; k < 6; ++k)
    lines.push_back(line_of(0x90 + 3 * k, 11 + k));
  const uint32_t late = line_of(0xB0, 2);

  // six misses, one of them shared, all read and none answered; then four words of
  // the first line arrive and the SDRAM is lost
  bench.held_lines.insert(lines.begin(), lines.end());
  bench.request(0, lines[0]);
  bench.request(0, lines[1]);
  bench.request(1, lines[2]);
  bench.request(1, lines[0]);
  bench.request(2, lines[3]);
  bench.request(2, lines[4]);
  bench.request(3, lines[5]);
  bench.run_until([&] { return bench.fetched.size() == 6; }, 300, "six line requests");
  std::map<uint32_t, unsigned> first_tag;
  for (const LineRequest &request : bench.line_requests)
    first_tag[request.line] = request.tag;
  bench.run(20);
  bench.release(lines[0]);
  bench.run_until([&] { return bench.fills.size() == 5; }, 200, "first words of line 0");
  bench.run(3);
  bench.mem_ready = false;
  uint64_t lost = bench.cycle + 1;
  bench.run(5);
  bench.request(3, late);
  bench.run(195);
  bench.mem_ready = true;
  uint64_t back = bench.cycle + 1;

  // mem_ready is registered in the cache, so it may grant in the first cycle of the loss
  for (const Grant &grant : bench.grants)
    check.expect(grant.cycle <= lost || grant.cycle > back,
                 format("engine %d granted at cycle %llu while the SDRAM was lost (cycles %llu to %llu)",
                        grant.engine, (unsigned long long)grant.cycle, (unsigned long long)lost,
                        (unsigned long long)back));
  check.expect(bench.stale.size() == 4 + 5 * 8, format("%zu words cancelled by the loss, 44 expected",
                                                      bench.stale.size()));

  // stale words first, while every register waits for its new read
  bench.hold_fills = true;
  bench.injected.assign(bench.stale.begin(), bench.stale.end());
  bench.run_until([&] { return bench.fetched.size() == 13 && bench.injected.empty(); }, 500,
                  "seven line requests after the loss");
  bench.run(50);
  for (uint32_t line : lines) {
    size_t count = 0;
    for (const LineRequest &request : bench.line_requests)
      if (request.line == line && request.cycle > back) {
        ++count;
        check.expect((request.tag & MISS_MASK) == (first_tag[line] & MISS_MASK) &&
                         epoch_of(request.tag) == epoch_of(first_tag[line]) + 1,
                     format("line %u issued again with tag %x, first read tag %x", line, request.tag,
                            first_tag[line]));
      }
    check.expect(count == 1, format("line %u issued %zu times after the loss, 1 expected", line, count));
  }
  check.expect(bench.served == std::array<uint64_t, 4>{}, "an engine was answered before any new read landed");
  bench.run_until([&] { return !bench.dut().invalidating; }, 1000, "end of the sweep after the loss");
  bench.held_lines.clear();
  bench.hold_fills = false;
  bench.run_until_idle(3000);

  // stale words again after every fill, then every line read back as a hit
  bench.injected.assign(bench.stale.begin(), bench.stale.end());
  bench.run(100);
  uint64_t hits = bench.dut().count_hits;
  size_t fetched = bench.fetched.size();
  for (int e = 0; e < 4; ++e)
    for (uint32_t line : lines)
      bench.request(e, line);
  bench.run_until_idle(3000);
  check.expect(bench.fetched.size() == fetched, "a line was fetched again after the fills");
  check.expect(bench.dut().count_hits == hits + 24,
               format("%llu of 24 reads back hit", (unsigned long long)(bench.dut().count_hits - hits)));
  report(check, bench);

  // one line lost after each of its words, then its last word taken in the first
  // cycle of a loss of one cycle and of 50 cycles
  struct Case {
    unsigned words, late, length;
  };
  std::vector<Case> cases;
  for (unsigned words = 0; words <= 8; ++words)
    cases.push_back({words, 0, 50});
  cases.push_back({7, 1, 1});
  cases.push_back({7, 1, 50});
  for (const Case &edge : cases) {
    Bench single(67 + edge.words);
    single.start();
    steady(single);
    single.memory_ready_percent = 100;
    single.run_until([&] { return !single.dut().invalidating; }, 1000, "end of the reset sweep");
    const uint32_t line = line_of(0xC0 + edge.words, 5);
    single.held_lines.insert(line);
    single.request(0, line);
    single.run_until([&] { return single.fetches(line) == 1; }, 200, "line request");
    single.run(5);
    if (edge.words > 0) {
      single.release(line);
      single.run_until([&] { return single.words_sent() == edge.words || single.landing_of(line); }, 200,
                       "words before the loss");
    }
    single.words_after_loss = edge.late;
    single.mem_ready = false;
    single.run(edge.length);
    single.mem_ready = true;
    uint64_t back = single.cycle + 1;
    single.held_lines.clear();
    single.run_until_idle(1000);
    size_t expected = edge.words + edge.late < 8 ? 1 : 0;
    check.expect(single.fetches(line, back) == expected,
                 format("%u words, %u in a %u-cycle loss: line issued %zu times after the loss, %zu expected",
                        edge.words, edge.late, edge.length, single.fetches(line, back), expected));
    check.expect(single.served[0] == 1, format("%u words, %u in the loss: no answer", edge.words, edge.late));
    for (const std::string &text : single.problems)
      check.fail(format("%u words, %u in the loss: %s", edge.words, edge.late, text.c_str()));
  }
}

// An engine request offered in the first cycle of an SDRAM loss, as a hit and as a miss,
// and in the first cycle the SDRAM is back, as a new miss and as a merge into a miss that
// the loss cancelled. mem_ready is registered in the cache, so the first is granted.
void cache_loss_first_cycle(Checker &check) {
  struct Case {
    bool at_return, hit, merge;
    unsigned set, length;
  };
  std::vector<Case> cases;
  for (unsigned length : {1u, 2u, 3u, 40u, 300u}) {
    for (unsigned set : {0x00u, 0x37u, 0xFFu}) {
      cases.push_back({false, true, false, set, length});
      cases.push_back({false, false, false, set, length});
    }
    cases.push_back({true, false, false, 0x37, length});
    cases.push_back({true, false, true, 0x37, length});
  }

  uint64_t seed = 80;
  unsigned hits = 0, misses = 0, reread = 0;
  for (const Case &edge : cases) {
    std::string name = format("%s %s in set %02x, loss of %u cycles", edge.hit ? "hit" : edge.merge ? "merge" : "miss",
                              edge.at_return ? "as the SDRAM returns" : "as the SDRAM is lost", edge.set,
                              edge.length);
    Bench bench(seed++);
    bench.start();
    steady(bench);
    bench.memory_ready_percent = 100;
    bench.run_until([&] { return !bench.dut().invalidating; }, 1000, "end of the reset sweep");
    const uint32_t line = line_of(edge.set, 9), other = line_of(edge.set ^ 0x40, 12);
    if (edge.hit) {
      bench.request(0, line);
      bench.run_until_idle(2000);
    }

    // engine 1 has a read in flight, and for a merge engine 2 has one on the line
    bench.held_lines = {other, line};
    bench.request(1, other);
    if (edge.merge)
      bench.request(2, line);
    bench.run_until([&] { return bench.fetches(other) == 1 && (!edge.merge || bench.fetches(line) == 1); }, 200,
                    "reads in flight");
    bench.run(5);
    uint64_t hits_before = bench.dut().count_hits;
    uint64_t served_before = bench.served[0];

    bench.mem_ready = false;
    uint64_t lost = bench.cycle + 1;
    if (!edge.at_return)
      bench.request(0, line, lost);
    bench.run(edge.length);
    bench.mem_ready = true;
    uint64_t back = bench.cycle + 1;
    if (edge.at_return)
      bench.request(0, line, back);
    bench.held_lines.clear();

    // the words the loss cancelled arrive first and must be ignored
    bench.injected.assign(bench.stale.begin(), bench.stale.end());
    bench.run_until_idle(3000);

    const Grant *grant = bench.grant_of(0, line, edge.at_return ? back : lost);
    if (!check.expect(grant != nullptr, name + ": request never granted"))
      continue;
    if (!edge.at_return)
      check.expect(grant->cycle == lost, format("%s: granted %lld cycles after the first cycle of the loss",
                                                name.c_str(), (long long)(grant->cycle - lost)));
    for (const Grant &other_grant : bench.grants)
      check.expect(other_grant.cycle <= lost || other_grant.cycle > back,
                   format("%s: engine %d granted at cycle %llu while mem_ready was 0 at the cache (cycles %llu to %llu)",
                          name.c_str(), other_grant.engine, (unsigned long long)other_grant.cycle,
                          (unsigned long long)lost + 1, (unsigned long long)back));
    check.expect(bench.served[0] == served_before + 1 && bench.served[1] == 1 && bench.served[2] == (edge.merge ? 1 : 0),
                 format("%s: served %llu, %llu and %llu requests on engines 0 to 2", name.c_str(),
                        (unsigned long long)(bench.served[0] - served_before), (unsigned long long)bench.served[1],
                        (unsigned long long)bench.served[2]));

    // A hit needs no read, anything else one read issued after the return. A merge that
    // comes after its register's fill is a second read when the fill landed during the
    // tag sweep, because the sweep takes the fill's tag write.
    bool hit = bench.dut().count_hits > hits_before;
    hits += hit;
    misses += !hit;
    const Landing *landing = bench.landing_of(line, back);
    bool late_merge = edge.merge && landing && landing->cycle < grant->cycle;
    reread += late_merge && bench.fetches(line, back + 1) == 2;
    size_t expected = hit ? 0 : 1;
    check.expect(!hit || edge.hit, name + ": answered as a hit although the line was never read");
    check.expect(bench.fetches(line, lost) == bench.fetches(line, back + 1) &&
                     (bench.fetches(line, lost) == expected || (late_merge && bench.fetches(line, lost) == 2)),
                 format("%s: line read %zu times from the loss on, %zu of them after the return, %zu expected",
                        name.c_str(), bench.fetches(line, lost), bench.fetches(line, back + 1), expected));
    for (const std::string &text : bench.problems)
      check.fail(name + ": " + text);
  }
  std::printf("  %zu cases: answered as a hit in %u, read after the return in %u, merge read twice in %u\n",
              cases.size(), hits, misses, reread);
}

// A miss is read and the SDRAM is lost two and three times, with the register issued
// again after every return. The words of the first read then arrive ahead of the last
// read's and must be ignored by the cache itself.
void cache_loss_old_epoch(Checker &check) {
  for (unsigned losses : {2u, 3u}) {
    Bench bench(90 + losses);
    bench.start();
    steady(bench);
    bench.memory_ready_percent = 100;
    bench.run_until([&] { return !bench.dut().invalidating; }, 1000, "end of the reset sweep");
    const uint32_t line = line_of(0xD1, 6);
    bench.held_lines.insert(line);
    bench.request(0, line);

    std::vector<unsigned> tags;
    std::vector<Word> first_read;
    for (unsigned loss = 0; loss <= losses; ++loss) {
      bench.run_until([&] { return bench.fetches(line) == loss + 1; }, 500, "line request");
      tags.push_back(bench.line_requests.back().tag);
      if (loss == losses)
        break;
      bench.run(5);
      bench.mem_ready = false;
      bench.run(50);
      bench.mem_ready = true;
      if (loss == 0)
        first_read = bench.stale;
    }
    std::string name = format("%u losses", losses);
    for (unsigned tag : tags)
      check.expect((tag & MISS_MASK) == (tags[0] & MISS_MASK),
                   format("%s: the line was issued again from another register (tags %x and %x)", name.c_str(),
                          tags[0], tag));
    check.expect(tags.back() != tags.front(),
                 format("%s: the last read carries tag %x, the same as the first", name.c_str(), tags.back()));

    // the first read's words, while the last read is held back
    bench.injected.assign(first_read.begin(), first_read.end());
    check.expect(first_read.size() == 8,
                 format("%s: %zu words of the first read, 8 expected", name.c_str(), first_read.size()));
    bench.run(60);
    check.expect(bench.served[0] == 0, format("%s: engine 0 answered by the words of the first read", name.c_str()));

    bench.release(line);
    bench.run_until_idle(2000);
    check.expect(bench.served[0] == 1, format("%s: engine 0 not answered once", name.c_str()));
    check.expect(bench.fetches(line) == losses + 1,
                 format("%s: line read %zu times, %u expected", name.c_str(), bench.fetches(line), losses + 1));
    for (const std::string &text : bench.problems)
      check.fail(name + ": " + text);
  }
}

// Engine 2 misses while every miss register is pending, so it waits in s3, and engine 3
// asks for a pending line in the next cycle, which waits in the skid entry. The pending
// line's fill completes at each offset around that, and its freed register goes to
// engine 2's miss. Engine 3 must still get its own line.
void cache_skid_merge(Checker &check) {
  for (int offset = -8; offset <= 4; ++offset) {
    Bench bench(100 + offset);
    bench.start();
    steady(bench);
    bench.memory_ready_percent = 100;
    bench.run_until([&] { return !bench.dut().invalidating; }, 1000, "end of the reset sweep");
    std::string name = format("fill at %+d", offset);

    // the pending line goes to way 1 of its set, engine 2's miss to way 0 of another
    const uint32_t resident = line_of(0x40, 1), target = line_of(0x40, 2), other = line_of(0x50, 3);
    bench.request(0, resident);
    bench.run_until_idle(2000);

    std::vector<uint32_t> pending = {target};
    for (unsigned k = 1; k < 8; ++k)
      pending.push_back(line_of(0x40 + k, 5));
    bench.held_lines.insert(pending.begin(), pending.end());
    bench.held_lines.insert(other);
    for (unsigned k = 0; k < 8; ++k)
      bench.request(k % 2, pending[k]);
    bench.run_until([&] { return bench.fetched.size() == 9; }, 300, "eight line requests");
    bench.run(20);

    uint64_t start = bench.cycle + 12;
    bench.request(2, other, start);
    bench.request(3, target, start + 1);
    bench.release(target, start + 1 + offset);
    bench.run_until([&] { return bench.grant_of(3, target, start) != nullptr; }, 100, "grant of the pending line");
    const Grant *first = bench.grant_of(2, other, start), *second = bench.grant_of(3, target, start);
    if (!check.expect(first && first->cycle == start && second->cycle == start + 1,
                      name + ": requests not granted in consecutive cycles"))
      continue;
    bench.run(100);
    check.expect(bench.served[3] == 1, name + ": engine 3 not answered while engine 2's fill is held");

    bench.held_lines.clear();
    for (uint32_t line : pending)
      bench.release(line);
    bench.release(other);
    bench.run_until_idle(3000);
    check.expect(bench.fetches(target) == 1, format("%s: pending line read %zu times", name.c_str(),
                                                    bench.fetches(target)));
    for (const std::string &text : bench.problems)
      check.fail(name + ": " + text);
  }
}

// Z takes the last free miss register and evicts P, so A behind it waits in s3 and B,
// a request for P in the next cycle, waits in the skid entry with Z's tag write of that
// cycle missing from its tag read. B is answered behind engine 3's held miss, after Z's
// fill has replaced P, so B must miss and read P again.
void cache_skid_tag_write(Checker &check) {
  Bench bench(120);
  bench.start();
  steady(bench);
  bench.memory_ready_percent = 100;
  bench.run_until([&] { return !bench.dut().invalidating; }, 1000, "end of the reset sweep");

  // P, Q and R fill ways 0 to 2 in turn, so way 0 is the victim
  const uint32_t p = line_of(0x70, 1), q = line_of(0x70, 2), r = line_of(0x70, 3);
  for (uint32_t line : {p, q, r}) {
    bench.request(0, line);
    bench.run_until_idle(2000);
  }

  const uint32_t y = line_of(0x30, 9), z = line_of(0x70, 4), a = line_of(0x31, 9);
  std::vector<uint32_t> held = {y, z, a};
  for (unsigned k = 0; k < 6; ++k)
    held.push_back(line_of(0x20 + k, 9));
  bench.held_lines.insert(held.begin(), held.end());
  bench.request(3, y);
  for (unsigned k = 0; k < 6; ++k)
    bench.request(k % 3, held[3 + k]);
  bench.run_until([&] { return bench.fetched.size() == 3 + 7; }, 300, "seven line requests");
  bench.run(20);

  uint64_t start = bench.cycle + 2;
  bench.request(0, z, start);
  bench.request(1, a, start + 1);
  bench.request(3, p, start + 2);
  bench.run_until([&] { return bench.grant_of(3, p, start) != nullptr; }, 100, "grant of P");
  const Grant *grant_z = bench.grant_of(0, z, start), *grant_a = bench.grant_of(1, a, start);
  const Grant *grant_p = bench.grant_of(3, p, start);
  if (!check.expect(grant_z && grant_a && grant_z->cycle == start && grant_a->cycle == start + 1 &&
                        grant_p->cycle == start + 2,
                    "Z, A and P not granted in consecutive cycles"))
    return;
  bench.run(30);

  // Z lands in P's way, then the held misses one by one, engine 3's miss last
  bench.release(z);
  bench.run_until([&] { return bench.landing_of(z) != nullptr; }, 200, "Z's fill");
  bench.run(30);
  for (size_t k = 2; k < held.size(); ++k) {
    bench.release(held[k]);
    bench.run(40);
  }
  bench.release(y);
  bench.run_until_idle(3000);
  check.expect(bench.fetches(p) == 2, format("P read %zu times, twice expected", bench.fetches(p)));
  check.expect(bench.served[3] == 2, "engine 3 not answered twice");
  report(check, bench);
}

}  // namespace

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  std::vector<unit::Test> tests = {
      {"hit_and_miss", hit_and_miss},     {"shared_miss", shared_miss}, {"set_conflicts", set_conflicts},
      {"invalidation", invalidation},     {"counters", counters},       {"thrash_and_stalls", thrash_and_stalls},
      {"cache_old_fill", cache_old_fill}, {"cache_stale_tag", cache_stale_tag}, {"cache_old_merge", cache_old_merge},
      {"cache_fill_merge", cache_fill_merge}, {"cache_pinned", cache_pinned},
      {"cache_loss_resend", cache_loss_resend}, {"cache_loss_first_cycle", cache_loss_first_cycle},
      {"cache_loss_old_epoch", cache_loss_old_epoch}, {"cache_skid_merge", cache_skid_merge},
      {"cache_skid_tag_write", cache_skid_tag_write},
  };
  return unit::run("cache", tests, argc, argv, 90);
}
