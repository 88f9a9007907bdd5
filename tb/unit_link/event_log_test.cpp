#include <array>
#include <memory>

#include "Vevent_log.h"
#include "unit_test.h"
#include "verilated.h"

using unit::Checker;
using unit::format;

namespace {

struct Entry {
  uint64_t time;
  unsigned code, argument;
};

Entry decode(const VlWide<3> &head) {
  uint64_t low = head[0], mid = head[1], high = head[2] & 0xFF;
  uint64_t bits = low | (mid << 32);
  Entry entry;
  entry.argument = unsigned(bits & 0xFFFF);
  entry.code = unsigned((bits >> 16) & 0xFF);
  entry.time = (bits >> 24) | (high << 40);
  return entry;
}

class Bench {
 public:
  Bench() {
    context_ = std::make_unique<VerilatedContext>();
    top_ = std::make_unique<Vevent_log>(context_.get());
    top_->clk = 0;
    top_->rst = 1;
    top_->event_valid = 0;
    top_->pop = 0;
    top_->lost_clear = 0;
    top_->eval();
  }
  ~Bench() { top_->final(); }

  Vevent_log &dut() { return *top_; }
  uint64_t cycle = 0;
  unsigned written = 0, dropped = 0;

  // raises the given events (source, code, argument) for one cycle and returns the timestamp seen
  uint64_t raise(const std::vector<std::array<unsigned, 3>> &events) {
    uint32_t valid = 0;
    uint32_t codes = 0;
    uint64_t arguments = 0;
    for (const auto &e : events) {
      valid |= 1u << e[0];
      codes |= (e[1] & 0xFF) << (8 * e[0]);
      arguments |= uint64_t(e[2] & 0xFFFF) << (16 * e[0]);
    }
    top_->event_valid = valid;
    top_->event_code = codes;
    top_->event_argument = arguments;
    top_->eval();
    uint64_t now = top_->now;
    step();
    top_->event_valid = 0;
    top_->eval();
    return now;
  }

  void step() {
    written += top_->written;
    dropped += top_->dropped;
    top_->clk = 1;
    top_->eval();
    ++cycle;
    top_->clk = 0;
    top_->eval();
  }

  void run(unsigned cycles) {
    for (unsigned i = 0; i < cycles; ++i)
      step();
  }

  Entry pop() {
    Entry entry = decode(top_->head);
    top_->pop = 1;
    step();
    top_->pop = 0;
    top_->eval();
    return entry;
  }

  // reset, then the first cycle after it ends
  void start() {
    run(4);
    top_->rst = 0;
    top_->eval();
  }

 private:
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vevent_log> top_;
};

void simultaneous_order(Checker &check) {
  Bench bench;
  bench.start();

  // an event in the first cycle after reset, stamped 0
  uint64_t first_time = bench.raise({{2, 0x40, 0x1234}});
  check.expect(first_time == 0, format("now = %llu in the first cycle after reset", (unsigned long long)first_time));

  // Events of one cycle leave in source order (0 and 1 supervisor, 2 stripe control, 3 host
  // writes). The codes run against that order, so a log that sorts by code is caught.
  bench.run(5);
  uint64_t time = bench.raise({{0, 0x31, 7}, {1, 0x03, 0xBEEF}, {2, 0x10, 0x55}, {3, 0x01, 0x99}});
  bench.run(3);
  uint64_t later = bench.raise({{3, 0x05, 0}, {0, 0x26, 0}});
  bench.run(10);

  check.expect(bench.dut().entries == 7, format("%u entries held, 7 raised", bench.dut().entries));
  struct Want {
    unsigned code, argument;
    uint64_t time;
  } want[] = {{0x40, 0x1234, first_time}, {0x31, 7, time}, {0x03, 0xBEEF, time}, {0x10, 0x55, time},
              {0x01, 0x99, time}, {0x26, 0, later}, {0x05, 0, later}};
  for (const Want &w : want) {
    check.expect(bench.dut().head_valid, "head_valid low with entries held");
    Entry e = bench.pop();
    check.expect(e.code == w.code && e.argument == w.argument && e.time == w.time,
                 format("entry code %02x argument %04x time %llu, expected %02x %04x %llu", e.code, e.argument,
                        (unsigned long long)e.time, w.code, w.argument, (unsigned long long)w.time));
  }
  bench.run(2);
  check.expect(bench.dut().entries == 0 && !bench.dut().head_valid, "log not empty after popping every entry");
  check.expect(bench.dropped == 0 && bench.dut().lost_events == 0, "events lost with room in the log");
}

void full_and_overflow(Checker &check) {
  Bench bench;
  bench.start();
  for (unsigned i = 0; i < 512; ++i)
    bench.raise({{unsigned(i % 4), 0x20 + (i % 5), i}});
  bench.run(4);
  check.expect(bench.dut().entries == 512, format("%u entries after 512 events", bench.dut().entries));

  // a full log stops and counts
  for (unsigned i = 0; i < 10; ++i)
    bench.raise({{0, 0x01, i}, {1, 0x03, i}});
  bench.run(4);
  check.expect(bench.dut().entries == 512, format("%u entries after events on a full log", bench.dut().entries));
  check.expect(bench.dut().lost_events == 20, format("lost_events %u, 20 lost", bench.dut().lost_events));

  // a pop and an event in one cycle: the overflow entry takes the slot, the event is lost
  Entry oldest = decode(bench.dut().head);
  check.expect(oldest.code == 0x20 && oldest.argument == 0, "oldest entry is not the first one written");
  bench.dut().pop = 1;
  bench.raise({{2, 0x12, 0x77}});
  bench.dut().pop = 0;
  bench.run(4);
  check.expect(bench.dut().lost_events == 21, format("lost_events %u after the event beside the pop (21)",
                                                     bench.dut().lost_events));
  check.expect(bench.dut().entries == 512, format("%u entries after the pop and the overflow entry", bench.dut().entries));

  // The event beside the pop was lost while the log was full again, so the next free slot takes a
  // second overflow entry for it, and the slot after that takes the next event.
  bench.pop();
  bench.pop();
  bench.run(2);
  bench.raise({{3, 0x31, 0x4242}});
  bench.run(4);
  std::vector<Entry> overflow_entries;
  Entry last{};
  for (unsigned i = 0; i < 512 && bench.dut().head_valid; ++i) {
    Entry e = bench.pop();
    if (e.code == 0xFF)
      overflow_entries.push_back(e);
    last = e;
  }
  check.expect(overflow_entries.size() == 2, format("%zu overflow entries, 2 expected", overflow_entries.size()));
  if (overflow_entries.size() >= 1)
    check.expect(overflow_entries[0].argument == 20,
                 format("first overflow entry argument %u, 20 events lost before it", overflow_entries[0].argument));
  if (overflow_entries.size() >= 2)
    check.expect(overflow_entries[1].argument == 1,
                 format("second overflow entry argument %u, 1 event lost beside the pop", overflow_entries[1].argument));
  check.expect(last.code == 0x31 && last.argument == 0x4242,
               format("newest entry %02x %04x, expected the event after the overflow entries", last.code, last.argument));
  check.expect(bench.dut().lost_events == 21, "lost_events changed without a clear");
  bench.dut().lost_clear = 1;
  bench.run(1);
  bench.dut().lost_clear = 0;
  bench.run(2);
  check.expect(bench.dut().lost_events == 0, "lost_events not cleared");
}

void saturation(Checker &check) {
  Bench bench;
  bench.start();
  for (unsigned i = 0; i < 512; ++i)
    bench.raise({{0, 0x20, i}});
  for (unsigned i = 0; i < 66000; ++i)
    bench.raise({{unsigned(i % 4), 1 + (i % 4), 0}});
  bench.raise({{0, 1, 0}, {1, 2, 0}, {2, 3, 0}, {3, 4, 0}});
  bench.run(4);
  unsigned lost = bench.dut().lost_events;
  check.expect(lost == 66004, format("lost_events %u, 66004 lost", lost));
  bench.pop();
  bench.run(4);
  for (unsigned i = 0; i < 511; ++i)
    bench.pop();
  Entry e = decode(bench.dut().head);
  check.expect(bench.dut().head_valid && e.code == 0xFF && e.argument == 0xFFFF,
               format("overflow entry %02x %04x, expected ff ffff", e.code, e.argument));
  check.expect(bench.dut().now == bench.cycle - 4,
               format("now %llu after %llu cycles since reset", (unsigned long long)bench.dut().now,
                      (unsigned long long)(bench.cycle - 4)));
}

void busy_source(Checker &check) {
  Bench bench;
  bench.start();
  bench.run(3);

  // The log takes one event a cycle, so sources 2 and 3 still hold theirs a cycle later and
  // source 3 two cycles later. The second event of a busy source is lost and counted.
  uint64_t time = bench.raise({{0, 0x20, 1}, {1, 0x21, 2}, {2, 0x30, 3}, {3, 0x40, 4}});
  bench.raise({{2, 0x31, 0xAAAA}, {3, 0x41, 0xBBBB}});
  bench.raise({{3, 0x42, 0xCCCC}});
  bench.run(10);
  check.expect(bench.dut().lost_events == 3, format("lost_events %u, 3 events raised on busy sources",
                                                    bench.dut().lost_events));

  // an overflow entry may follow, but no lost event may appear
  std::vector<Entry> entries;
  for (unsigned i = 0; i < 16 && bench.dut().head_valid; ++i) {
    Entry e = bench.pop();
    if (e.code != 0xFF)
      entries.push_back(e);
  }
  const unsigned codes[] = {0x20, 0x21, 0x30, 0x40};
  check.expect(entries.size() == 4, format("%zu entries besides overflow entries, 4 held events", entries.size()));
  for (size_t i = 0; i < std::min<size_t>(4, entries.size()); ++i)
    check.expect(entries[i].code == codes[i] && entries[i].argument == i + 1 && entries[i].time == time,
                 format("entry %zu code %02x argument %04x time %llu, expected %02x %04zx %llu", i, entries[i].code,
                        entries[i].argument, (unsigned long long)entries[i].time, codes[i], i + 1,
                        (unsigned long long)time));
}

void saturation_in_steps(Checker &check) {
  Bench bench;
  bench.start();
  for (unsigned i = 0; i < 512; ++i)
    bench.raise({{0, 0x20, i}});

  // two losses a cycle, so the count steps from 0xfffe past 0xffff
  for (unsigned i = 0; i < 33000; ++i)
    bench.raise({{1, 0x01, 0}, {2, 0x30, 0}});
  bench.run(4);
  check.expect(bench.dut().lost_events == 66000, format("lost_events %u, 66000 lost", bench.dut().lost_events));
  bench.pop();
  bench.run(4);
  for (unsigned i = 0; i < 511; ++i)
    bench.pop();
  Entry e = decode(bench.dut().head);
  check.expect(bench.dut().head_valid && e.code == 0xFF && e.argument == 0xFFFF,
               format("overflow entry %02x %04x, expected ff ffff", e.code, e.argument));
}

}  // namespace

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  std::vector<unit::Test> tests = {
      {"simultaneous_order", simultaneous_order},
      {"full_and_overflow", full_and_overflow},
      {"busy_source", busy_source},
      {"saturation", saturation},
      {"saturation_in_steps", saturation_in_steps},
  };
  return unit::run("event_log", tests, argc, argv, 60);
}
