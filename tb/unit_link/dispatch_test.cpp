#include <array>
#include <deque>
#include <memory>

#include "Vdispatch.h"
#include "rip/rip.h"
#include "unit_test.h"
#include "verilated.h"

using unit::Checker;
using unit::format;

namespace {

constexpr unsigned WALKER_DEPTH = 40;

struct Packet {
  unsigned type = rip::PKT_RECORDS;
  std::vector<uint32_t> payload;
};

struct Transfer {
  uint64_t record;
  uint64_t cycle;
};

struct Write {
  uint32_t address, data;
};

class Bench {
 public:
  explicit Bench(uint64_t seed) : random_(seed) {
    context_ = std::make_unique<VerilatedContext>();
    top_ = std::make_unique<Vdispatch>(context_.get());
    Vdispatch &d = *top_;
    d.clk = 0;
    d.rst = 1;
    d.pkt_valid = 0;
    d.rec_ready = 0;
    d.desc_ready = 0;
    d.lib_wr_ready = 0;
    d.lib_wr_empty = 1;
    d.render_idle = 1;
    d.miss_empty = 1;
    d.stripe_in_progress = 0;
    d.cache_inval_ready = 1;
    d.lib_invalidate = 0;
    d.flush_req = 0;
    d.discard = 0;
    d.stream_error = 0;
    set_free();
    d.eval();
  }
  ~Bench() { top_->final(); }

  Vdispatch &dut() { return *top_; }
  uint64_t cycle() const { return cycle_; }

  // stimulus controls
  unsigned source_percent = 80, drain_percent = 30, desc_percent = 70, write_percent = 70;
  unsigned empty_delay = 200;  // cycles the write path takes to drain after its last write
  bool render_idle = true, miss_empty = true, walkers_stalled = false, stripe_in_progress = false;

  void send(const Packet &packet) { packets_.push_back(packet); }
  void send_records(const std::vector<rip::Record> &records, unit::Random &random) {
    size_t i = 0;
    while (i < records.size()) {
      Packet packet;
      size_t count = 1 + random.below(24);
      for (size_t k = 0; k < count && i < records.size(); ++k, ++i) {
        packet.payload.push_back(uint32_t(records[i]));
        packet.payload.push_back(uint32_t(records[i] >> 32));
      }
      send(packet);
    }
  }

  // observations
  std::array<std::vector<Transfer>, 4> walker;
  std::vector<std::array<unsigned, 4>> free_history;
  std::vector<std::array<unsigned, 5>> descriptors;  // cell, w_m1, h_m1, base, cycle
  std::vector<Write> writes;
  std::vector<uint64_t> write_cycles;
  std::vector<uint64_t> invalidations;
  std::vector<uint64_t> empty_rises;
  std::vector<std::string> problems;
  unsigned restarts = 0, errors = 0;
  uint64_t last_error_cause = 0;
  std::vector<unsigned> error_causes;
  std::function<void(Bench &)> on_cycle;

  void reset(unsigned cycles) {
    top_->rst = 1;
    run(cycles);
    top_->rst = 0;
  }

  void run(uint64_t cycles) {
    for (uint64_t i = 0; i < cycles; ++i)
      step();
  }

  void run_until(const std::function<bool()> &condition, uint64_t limit, const std::string &what) {
    uint64_t end = cycle_ + limit;
    while (!condition()) {
      if (cycle_ >= end)
        throw unit::Failure(format("%s not seen within %llu cycles (cycle %llu)", what.c_str(),
                                   (unsigned long long)limit, (unsigned long long)cycle_));
      step();
    }
  }

  bool drained() const {
    if (!packets_.empty() || beat_ < current_.size() || top_->rec_valid || top_->lib_wr_valid || top_->desc_valid)
      return false;
    for (const auto &queue : queues_)
      if (!queue.empty())
        return false;
    return true;
  }

  void step() {
    Vdispatch &d = *top_;
    observe();
    d.clk = 1;
    d.eval();
    ++cycle_;
    drive();
    if (on_cycle)
      on_cycle(*this);
    d.eval();
    d.clk = 0;
    d.eval();
  }

 private:
  void note(const std::string &text) {
    if (problems.size() < 20)
      problems.push_back(text);
  }

  void set_free() {
    uint32_t free = 0;
    for (int w = 0; w < 4; ++w)
      free |= uint32_t(WALKER_DEPTH - queues_[w].size()) << (6 * w);
    top_->rec_free = free;
  }

  void observe() {
    Vdispatch &d = *top_;
    bool in_reset = d.rst;

    // records to walkers
    std::array<unsigned, 4> free{};
    for (int w = 0; w < 4; ++w)
      free[w] = WALKER_DEPTH - unsigned(queues_[w].size());
    free_history.push_back(free);
    for (int w = 0; w < 4; ++w) {
      bool valid = (d.rec_valid >> w) & 1u, ready = (d.rec_ready >> w) & 1u;
      if (rec_held_[w] && !in_reset && !d.flush_req && (!valid || d.rec_data != rec_data_[w]))
        note(format("walker %d record changed or withdrawn before ready at cycle %llu", w, (unsigned long long)cycle_));
      rec_held_[w] = valid && !ready;
      rec_data_[w] = d.rec_data;
      if (valid && ready && !in_reset) {
        walker[w].push_back({d.rec_data, cycle_});
        queues_[w].push_back(d.rec_data);
      }
    }

    // descriptors need every walker ready
    bool all_ready = d.desc_ready == 0xF;
    if (desc_held_ && !in_reset && !d.flush_req && !d.desc_valid)
      note(format("desc_valid withdrawn before the transfer at cycle %llu", (unsigned long long)cycle_));
    desc_held_ = d.desc_valid && !all_ready;
    if (d.desc_valid && all_ready && !in_reset)
      descriptors.push_back({d.desc_cell, d.desc_w_m1, d.desc_h_m1, d.desc_base, unsigned(cycle_)});

    // library writes and the write path drain
    if (d.lib_wr_valid && d.lib_wr_ready && !in_reset) {
      writes.push_back({d.lib_wr_addr, d.lib_wr_data});
      write_cycles.push_back(cycle_);
      empty_at_ = cycle_ + empty_delay;
    }
    if (d.cache_inval_valid && d.cache_inval_ready && !in_reset)
      invalidations.push_back(cycle_);
    if (d.restart && !in_reset)
      ++restarts;
    if (d.err_valid && !in_reset) {
      ++errors;
      last_error_cause = d.err_cause;
      error_causes.push_back(d.err_cause);
    }
    if (d.flush_req && d.flushed && !in_reset && (d.rec_valid || d.desc_valid || d.lib_wr_valid))
      note(format("flushed with work still offered at cycle %llu", (unsigned long long)cycle_));

    // packet source
    if (d.pkt_valid && d.pkt_ready && !in_reset)
      ++beat_;
  }

  void drive() {
    Vdispatch &d = *top_;

    // walkers drain their FIFOs at random
    for (int w = 0; w < 4; ++w)
      if (!queues_[w].empty() && random_.chance(drain_percent))
        queues_[w].pop_front();
    uint32_t ready = 0;
    for (int w = 0; w < 4; ++w)
      if (queues_[w].size() < WALKER_DEPTH && !walkers_stalled)
        ready |= 1u << w;
    d.rec_ready = ready;
    set_free();
    uint32_t desc_ready = 0;
    for (int w = 0; w < 4; ++w)
      if (random_.chance(desc_percent))
        desc_ready |= 1u << w;
    d.desc_ready = desc_ready;
    d.lib_wr_ready = random_.chance(write_percent);
    bool empty = cycle_ >= empty_at_;
    if (empty && !d.lib_wr_empty)
      empty_rises.push_back(cycle_);
    d.lib_wr_empty = empty;
    d.render_idle = render_idle;
    d.miss_empty = miss_empty;
    d.stripe_in_progress = stripe_in_progress;
    d.cache_inval_ready = random_.chance(60);

    // packet source, one beat per payload word or one empty beat
    if (beat_ >= current_.size() && !d.pkt_valid) {
      if (!packets_.empty()) {
        current_type_ = packets_.front().type;
        current_ = packets_.front().payload;
        empty_packet_ = current_.empty();
        if (empty_packet_)
          current_.push_back(0);
        packets_.pop_front();
        beat_ = 0;
      }
    }
    if (beat_ < current_.size()) {
      if (d.pkt_valid || random_.chance(source_percent)) {
        d.pkt_valid = 1;
        d.pkt_data = current_[beat_];
        d.pkt_sop = beat_ == 0;
        d.pkt_eop = beat_ + 1 == current_.size();
        d.pkt_empty = empty_packet_;
        d.pkt_type = current_type_;
      }
    } else {
      d.pkt_valid = 0;
    }
  }

  unit::Random random_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vdispatch> top_;
  uint64_t cycle_ = 0;

  std::deque<Packet> packets_;
  std::vector<uint32_t> current_;
  unsigned current_type_ = 0;
  bool empty_packet_ = false;
  size_t beat_ = 0;

  std::array<std::deque<uint64_t>, 4> queues_;
  bool rec_held_[4] = {false, false, false, false};
  uint64_t rec_data_[4] = {0, 0, 0, 0};
  bool desc_held_ = false;
  uint64_t empty_at_ = 0;
};

// one stripe of random subtrees; NOPs sprinkled inside and between them
std::vector<rip::Record> stripe_records(unit::Random &random, unsigned stripe, unsigned tiles,
                                        std::vector<std::vector<rip::Record>> &subtrees) {
  std::vector<rip::Record> records;
  records.push_back(rip::rec_stripe_start(stripe, tiles));
  for (unsigned tile = 0; tile < tiles; ++tile) {
    unsigned count = 4 + random.below(10);
    for (unsigned s = 0; s < count; ++s) {
      std::vector<rip::Record> tree;
      if (random.chance(40)) {
        tree.push_back(rip::rec_leaf(random.below(8), random.below(16), random.below(300), random.below(300)));
      } else {
        unsigned depth = 0;
        tree.push_back(rip::rec_push(random.below(8), random.below(200), random.below(200)));
        ++depth;
        while (depth > 0) {
          unsigned pick = random.below(10);
          if (pick < 4) {
            tree.push_back(rip::rec_leaf(random.below(8), random.below(16), random.below(100), random.below(100)));
          } else if (pick < 6 && depth < 4) {
            tree.push_back(rip::rec_push(random.below(8), random.below(50), random.below(50)));
            ++depth;
          } else if (pick == 6) {
            tree.push_back(rip::rec_nop());
          } else {
            tree.push_back(rip::rec_pop());
            --depth;
          }
        }
      }
      if (random.chance(15))
        records.push_back(rip::rec_nop());
      records.insert(records.end(), tree.begin(), tree.end());
      std::vector<rip::Record> kept;
      for (rip::Record r : tree)
        if (rip::rec_type(r) != rip::REC_NOP)
          kept.push_back(r);
      subtrees.push_back(kept);
    }
    records.push_back(rip::rec_tile_end(stripe, tile));
    subtrees.push_back({});  // marks a broadcast
  }
  return records;
}

bool placement(rip::Record r) {
  unsigned type = rip::rec_type(r);
  return type >= rip::REC_STRIPE_START && type <= rip::REC_TILE_END;
}

// every record of the stream reached the right walkers, in order, and each subtree went whole to
// a walker that had the most free space at some cycle since the previous item was handed out
void check_routing(Checker &check, const Bench &bench, const std::vector<rip::Record> &stream) {
  std::array<std::vector<Transfer>, 4> seen;
  for (int w = 0; w < 4; ++w)
    for (const Transfer &t : bench.walker[w])
      if (placement(t.record))
        seen[w].push_back(t);

  std::array<size_t, 4> next{};
  uint64_t previous = 0;
  size_t i = 0;
  while (i < stream.size()) {
    rip::Record r = stream[i];
    unsigned type = rip::rec_type(r);
    if (!placement(r)) {
      ++i;
      continue;
    }
    if (type == rip::REC_STRIPE_START || type == rip::REC_TILE_END) {
      for (int w = 0; w < 4; ++w) {
        if (next[w] >= seen[w].size() || seen[w][next[w]].record != r) {
          check.fail(format("walker %d: record %zu (%s) missing or out of order; walker got %s", w, i,
                            rip::rec_text(r).c_str(),
                            next[w] < seen[w].size() ? rip::rec_text(seen[w][next[w]].record).c_str() : "nothing"));
          return;
        }
        previous = std::max(previous, seen[w][next[w]].cycle);
        ++next[w];
      }
      ++i;
      continue;
    }

    // top-level subtree
    size_t end = i;
    int depth = 0;
    do {
      unsigned t = rip::rec_type(stream[end]);
      if (t == rip::REC_PUSH) ++depth;
      if (t == rip::REC_POP) --depth;
      ++end;
    } while (depth > 0 && end < stream.size());
    int owner = -1;
    for (int w = 0; w < 4; ++w)
      if (next[w] < seen[w].size() && seen[w][next[w]].record == r)
        owner = w;
    if (owner < 0) {
      check.fail(format("subtree at record %zu (%s) reached no walker", i, rip::rec_text(r).c_str()));
      return;
    }
    uint64_t first = seen[owner][next[owner]].cycle;
    uint64_t window_start = previous;
    for (size_t k = i; k < end; ++k) {
      if (rip::rec_type(stream[k]) == rip::REC_NOP)
        continue;
      if (next[owner] >= seen[owner].size() || seen[owner][next[owner]].record != stream[k]) {
        check.fail(format("subtree at record %zu split: record %zu (%s) not next on walker %d", i, k,
                          rip::rec_text(stream[k]).c_str(), owner));
        return;
      }
      previous = std::max(previous, seen[owner][next[owner]].cycle);
      ++next[owner];
    }

    bool best = false;
    std::string history;
    uint64_t from = std::min<uint64_t>(first, bench.free_history.size() - 1);
    uint64_t earliest = std::max<uint64_t>(window_start, from > 64 ? from - 64 : 0);
    for (uint64_t c = from + 1; c-- > earliest;) {
      const auto &free = bench.free_history[c];
      int choice = 0;
      for (int w = 1; w < 4; ++w)
        if (free[w] > free[choice])
          choice = w;
      if (choice == owner)
        best = true;
      if (c + 4 > from)
        history += format(" [%u %u %u %u]", free[0], free[1], free[2], free[3]);
      if (best)
        break;
    }
    if (!best)
      check.fail(format("subtree at record %zu went to walker %d at cycle %llu, not the walker with the most "
                        "free space (free before it:%s)", i, owner, (unsigned long long)first, history.c_str()));
    i = end;
  }
  for (int w = 0; w < 4; ++w)
    check.expect(next[w] == seen[w].size(),
                 format("walker %d received %zu records beyond the stream", w, seen[w].size() - next[w]));
}

void check_library(Checker &check, const Bench &bench, const std::vector<rip::Record> &records,
                   const std::vector<Packet> &libdata) {
  std::vector<std::array<unsigned, 4>> expected;
  for (rip::Record r : records)
    if (rip::rec_type(r) == rip::REC_DESC)
      expected.push_back({rip::rec_desc_cell(r), rip::rec_desc_w(r) - 1, rip::rec_desc_h(r) - 1, rip::rec_desc_base(r)});
  check.expect(bench.descriptors.size() == expected.size(),
               format("%zu descriptors broadcast, %zu sent", bench.descriptors.size(), expected.size()));
  for (size_t i = 0; i < std::min(expected.size(), bench.descriptors.size()); ++i) {
    const auto &got = bench.descriptors[i];
    if (got[0] != expected[i][0] || got[1] != expected[i][1] || got[2] != expected[i][2] || got[3] != expected[i][3]) {
      check.fail(format("descriptor %zu: cell %u w_m1 %u h_m1 %u base %u, expected %u %u %u %u", i, got[0], got[1],
                        got[2], got[3], expected[i][0], expected[i][1], expected[i][2], expected[i][3]));
      break;
    }
  }

  std::vector<Write> writes;
  for (const Packet &p : libdata)
    for (size_t k = 1; k < p.payload.size(); ++k)
      writes.push_back({(p.payload[0] + uint32_t(k - 1)) & 0x7FFFFFu, p.payload[k]});
  check.expect(bench.writes.size() == writes.size(),
               format("%zu library writes, %zu expected", bench.writes.size(), writes.size()));
  for (size_t i = 0; i < std::min(writes.size(), bench.writes.size()); ++i)
    if (bench.writes[i].address != writes[i].address || bench.writes[i].data != writes[i].data) {
      check.fail(format("library write %zu: address %06x data %08x, expected %06x %08x", i, bench.writes[i].address,
                        bench.writes[i].data, writes[i].address, writes[i].data));
      break;
    }
}

Packet libdata_packet(unit::Random &random, uint32_t address, unsigned words) {
  Packet packet;
  packet.type = rip::PKT_LIBDATA;
  packet.payload.push_back(address | (random.below(512) << 23));  // bits above 22 are ignored
  for (unsigned k = 0; k < words; ++k)
    packet.payload.push_back(uint32_t(random.next()));
  return packet;
}

std::vector<rip::Record> library_records(unit::Random &random, unsigned cells) {
  std::vector<rip::Record> records;
  for (unsigned c = 0; c < cells; ++c)
    records.push_back(rip::rec_desc(random.below(1024), 1 + random.below(1024), 1 + random.below(1024),
                                    random.below(65536)));
  return records;
}

void no_errors(Checker &check, const Bench &bench) {
  for (const std::string &text : bench.problems)
    check.fail(text);
  check.expect(bench.errors == 0, format("err_valid raised %u times on a legal stream (cause %llu)", bench.errors,
                                         (unsigned long long)bench.last_error_cause));
}

void routing(Checker &check) {
  Bench bench(31);
  unit::Random random(41);

  // a beat is offered during reset and stays offered into the first cycle after it
  std::vector<rip::Record> stream = {rip::rec_lib_begin()};
  std::vector<rip::Record> descs = library_records(random, 12);
  stream.insert(stream.end(), descs.begin(), descs.end());
  stream.push_back(rip::rec_lib_end());
  std::vector<std::vector<rip::Record>> subtrees;
  for (unsigned s = 0; s < 3; ++s) {
    std::vector<rip::Record> stripe = stripe_records(random, 7 + s, 3, subtrees);
    stream.insert(stream.end(), stripe.begin(), stripe.end());
  }
  bench.send_records(stream, random);
  bench.dut().rst = 1;
  bench.run(2);
  bench.run(3);
  bench.dut().rst = 0;
  bench.run_until([&] { return bench.drained(); }, 200000, "end of the stream");
  bench.run(50);
  check_routing(check, bench, stream);
  check_library(check, bench, stream, {});
  no_errors(check, bench);
}

void library_load(Checker &check) {
  Bench bench(32);
  unit::Random random(42);
  std::vector<std::vector<rip::Record>> subtrees;
  std::vector<rip::Record> all;

  // first library, LIB_END sharing its packet with the stripe that follows
  std::vector<rip::Record> head = {rip::rec_lib_begin()};
  std::vector<rip::Record> descs = library_records(random, 6);
  head.insert(head.end(), descs.begin(), descs.end());
  bench.reset(4);
  bench.send_records(head, random);
  std::vector<Packet> libdata = {libdata_packet(random, 0x7FFFF0, 40), libdata_packet(random, 0x001230, 255)};
  for (const Packet &p : libdata)
    bench.send(p);
  std::vector<rip::Record> tail = {rip::rec_lib_end()};
  std::vector<rip::Record> stripe = stripe_records(random, 3, 2, subtrees);
  tail.insert(tail.end(), stripe.begin(), stripe.end());
  Packet shared;
  for (rip::Record r : tail) {
    shared.payload.push_back(uint32_t(r));
    shared.payload.push_back(uint32_t(r >> 32));
  }
  shared.payload.resize(std::min<size_t>(shared.payload.size(), 256));
  bench.send(shared);
  std::vector<rip::Record> rest(tail.begin() + shared.payload.size() / 2, tail.end());
  bench.send_records(rest, random);
  all = head;
  all.insert(all.end(), tail.begin(), tail.end());

  check.expect(!bench.dut().library_valid, "library_valid set before the first LIB_END");
  bench.run_until([&] { return bench.drained(); }, 100000, "end of the first library");
  bench.run(300);
  check.expect(bench.dut().library_valid, "library_valid low after LIB_END");

  // the first placement after LIB_END waits for the write path to drain
  uint64_t last_write = bench.write_cycles.empty() ? 0 : bench.write_cycles.back();
  uint64_t first_placement = ~0ull;
  for (int w = 0; w < 4; ++w)
    for (const Transfer &t : bench.walker[w])
      if (placement(t.record))
        first_placement = std::min(first_placement, t.cycle);
  uint64_t drained_at = ~0ull;
  for (uint64_t rise : bench.empty_rises)
    if (rise > last_write) {
      drained_at = rise;
      break;
    }
  check.expect(first_placement != ~0ull, "no placement record after the library");
  check.expect(first_placement >= drained_at,
               format("first placement after LIB_END at cycle %llu, last library write at %llu, write path empty "
                      "only from %llu", (unsigned long long)first_placement, (unsigned long long)last_write,
                      (unsigned long long)drained_at));
  check.expect(!bench.invalidations.empty(), "LIB_BEGIN gave no cache invalidation");
  if (!bench.invalidations.empty() && !bench.descriptors.empty())
    check.expect(bench.invalidations.front() < bench.descriptors.front()[4],
                 "a descriptor left before the cache invalidation");

  // second library: LIB_BEGIN waits for an idle render path and an empty miss path
  size_t descriptors_before = bench.descriptors.size();
  size_t writes_before = bench.writes.size();
  size_t invalidations_before = bench.invalidations.size();
  bench.render_idle = false;
  bench.miss_empty = false;
  std::vector<rip::Record> second = {rip::rec_lib_begin()};
  std::vector<rip::Record> descs2 = library_records(random, 4);
  second.insert(second.end(), descs2.begin(), descs2.end());
  bench.send_records(second, random);
  Packet more = libdata_packet(random, 0x400000, 16);
  bench.send(more);
  bench.run(600);
  auto quiet = [&](const char *when) {
    check.expect(bench.descriptors.size() == descriptors_before && bench.writes.size() == writes_before &&
                     bench.invalidations.size() == invalidations_before,
                 format("library load went ahead %s: %zu descriptors, %zu writes, %zu invalidations since LIB_BEGIN",
                        when, bench.descriptors.size() - descriptors_before, bench.writes.size() - writes_before,
                        bench.invalidations.size() - invalidations_before));
  };
  quiet("with render_idle and miss_empty low");
  bench.render_idle = true;
  bench.run(300);
  quiet("with miss_empty low");
  bench.miss_empty = true;
  bench.render_idle = false;
  bench.run(300);
  quiet("with render_idle low");
  bench.render_idle = true;
  bench.stripe_in_progress = true;
  bench.run(300);
  quiet("with a stripe in progress");
  check.expect(bench.dut().library_valid, "library_valid dropped while LIB_BEGIN waits");
  bench.stripe_in_progress = false;
  bench.run_until([&] { return bench.invalidations.size() > invalidations_before; }, 2000,
                  "cache invalidation for the second LIB_BEGIN");
  bench.run(5);
  check.expect(!bench.dut().library_valid, "library_valid still set after the second LIB_BEGIN");
  bench.send_records({rip::rec_lib_end()}, random);
  bench.run_until([&] { return bench.drained(); }, 100000, "end of the second library");
  bench.run(300);
  check.expect(bench.dut().library_valid, "library_valid low after the second LIB_END");
  check.expect(bench.invalidations.size() == invalidations_before + 1,
               format("%zu invalidations for the second LIB_BEGIN", bench.invalidations.size() - invalidations_before));
  all.insert(all.end(), second.begin(), second.end());
  all.push_back(rip::rec_lib_end());
  libdata.push_back(more);
  check_library(check, bench, all, libdata);
  check_routing(check, bench, all);
  no_errors(check, bench);
}

void abort_discard(Checker &check) {
  Bench bench(33);
  unit::Random random(43);
  std::vector<std::vector<rip::Record>> subtrees;
  bench.reset(4);
  std::vector<rip::Record> setup = {rip::rec_lib_begin()};
  std::vector<rip::Record> descs = library_records(random, 3);
  setup.insert(setup.end(), descs.begin(), descs.end());
  setup.push_back(rip::rec_lib_end());
  std::vector<rip::Record> first = stripe_records(random, 1, 4, subtrees);
  std::vector<rip::Record> head(first.begin(), first.begin() + first.size() / 2);
  setup.insert(setup.end(), head.begin(), head.end());
  bench.send_records(setup, random);
  auto placements = [&] {
    size_t count = 0;
    for (int w = 0; w < 4; ++w)
      for (const Transfer &t : bench.walker[w])
        count += placement(t.record);
    return count;
  };
  bench.run_until([&] { return placements() >= 24; }, 100000, "first records of the stripe");

  // abort in mid-stream, with a record held for a stalled walker: flush, then discard until RESTART
  bench.walkers_stalled = true;
  bench.run_until([&] { return bench.dut().rec_valid != 0; }, 2000, "a record held for a stalled walker");
  check.expect(!bench.drained(), "the first half of the stripe was delivered before the abort");
  bench.dut().flush_req = 1;
  bench.dut().discard = 1;
  bench.run(1);
  bench.run_until([&] { return bench.dut().flushed != 0; }, 2000, "flushed during the flush");
  bench.run(5);
  bench.dut().flush_req = 0;
  bench.walkers_stalled = false;
  bench.run(2);
  size_t before[4];
  for (int w = 0; w < 4; ++w)
    before[w] = bench.walker[w].size();
  size_t writes_before = bench.writes.size(), descs_before = bench.descriptors.size();

  std::vector<rip::Record> rest(first.begin() + first.size() / 2, first.end());
  bench.send_records(rest, random);
  bench.send(libdata_packet(random, 0x100, 8));
  bench.send_records({rip::rec_lib_begin(), rip::rec_desc(5, 8, 8, 9), rip::rec_lib_end()}, random);
  Packet keepalive;
  keepalive.type = rip::PKT_KEEPALIVE;
  bench.send(keepalive);
  bench.run_until([&] { return bench.drained(); }, 100000, "discarded packets");
  bench.run(100);
  for (int w = 0; w < 4; ++w)
    check.expect(bench.walker[w].size() == before[w],
                 format("walker %d got %zu records while discarding", w, bench.walker[w].size() - before[w]));
  check.expect(bench.writes.size() == writes_before, "library data written while discarding");
  check.expect(bench.descriptors.size() == descs_before, "descriptor broadcast while discarding");
  check.expect(bench.restarts == 0, "restart pulsed without a RESTART packet");

  // RESTART gives one pulse, then the stripe control drops discard and the stripe is resent
  Packet restart;
  restart.type = rip::PKT_RESTART;
  bench.send(restart);
  bench.run_until([&] { return bench.restarts > 0; }, 2000, "restart pulse");
  bench.run(5);
  check.expect(bench.restarts == 1, format("one RESTART packet gave %u restart pulses", bench.restarts));
  bench.dut().discard = 0;
  bench.run(1);
  unsigned errors_before = bench.errors;
  for (int w = 0; w < 4; ++w)
    before[w] = bench.walker[w].size();
  std::vector<std::vector<rip::Record>> again;
  std::vector<rip::Record> second = stripe_records(random, 1, 2, again);
  bench.send_records(second, random);
  bench.run_until([&] { return bench.drained(); }, 100000, "stripe after RESTART");
  bench.run(50);
  Bench *b = &bench;
  Bench copy_view(99);
  for (int w = 0; w < 4; ++w)
    copy_view.walker[w].assign(b->walker[w].begin() + before[w], b->walker[w].end());
  copy_view.free_history = bench.free_history;
  check_routing(check, copy_view, second);
  check.expect(bench.errors == errors_before,
               format("err_valid raised %u times on the resent stripe (cause %llu)", bench.errors - errors_before,
                      (unsigned long long)bench.last_error_cause));
  for (const std::string &text : bench.problems)
    check.fail(text);
}

// A LIB_BEGIN that waits for a stripe in progress came after the aborted stripe's STRIPE_START,
// so the flush drops it and the library stays valid.
void abort_drops_waiting_load(Checker &check) {
  Bench bench(35);
  unit::Random random(45);
  bench.reset(4);
  std::vector<rip::Record> load = {rip::rec_lib_begin()};
  std::vector<rip::Record> descs = library_records(random, 3);
  load.insert(load.end(), descs.begin(), descs.end());
  load.push_back(rip::rec_lib_end());
  bench.send_records(load, random);
  bench.run_until([&] { return bench.drained(); }, 100000, "the first library");
  bench.run(300);
  check.expect(bench.dut().library_valid, "library_valid low after the first LIB_END");

  size_t invalidations = bench.invalidations.size();
  bench.stripe_in_progress = true;
  bench.send_records({rip::rec_lib_begin()}, random);
  bench.run_until([&] { return bench.drained(); }, 20000, "the second LIB_BEGIN");
  bench.run(200);
  check.expect(bench.dut().library_busy, "no load shown as open while the second LIB_BEGIN waits");

  bench.dut().flush_req = 1;
  bench.dut().discard = 1;
  bench.stripe_in_progress = false;
  bench.run(1);
  bench.run_until([&] { return bench.dut().flushed != 0; }, 2000, "flushed during the flush");
  bench.run(5);
  bench.dut().flush_req = 0;
  bench.run(500);
  check.expect(bench.invalidations.size() == invalidations,
               format("the waiting LIB_BEGIN invalidated the cache %zu times after the flush",
                      bench.invalidations.size() - invalidations));
  check.expect(bench.dut().library_valid, "library_valid dropped by a LIB_BEGIN that waited through the flush");
  check.expect(!bench.dut().library_busy, "a load still shown as open after the flush");
  for (const std::string &text : bench.problems)
    check.fail(text);
}

// the stripe control's side of an abort: flush, then discard until the RESTART pulse
void abort_and_restart(Bench &bench) {
  bench.dut().flush_req = 1;
  bench.dut().discard = 1;
  bench.run(1);
  bench.run_until([&] { return bench.dut().flushed != 0; }, 2000, "flushed during the flush");
  bench.dut().flush_req = 0;
  bench.run(2);
  unsigned restarts = bench.restarts;
  Packet restart;
  restart.type = rip::PKT_RESTART;
  bench.send(restart);
  bench.run_until([&] { return bench.restarts > restarts; }, 2000, "restart pulse");
  bench.dut().discard = 0;
  bench.run(2);
}

void library_errors(Checker &check) {
  Bench bench(34);
  unit::Random random(44);
  bench.reset(4);
  std::vector<rip::Record> load = {rip::rec_lib_begin()};
  std::vector<rip::Record> descs = library_records(random, 4);
  load.insert(load.end(), descs.begin(), descs.end());
  bench.send_records(load, random);
  bench.send(libdata_packet(random, 0x2000, 32));
  bench.send_records({rip::rec_lib_end()}, random);
  bench.run_until([&] { return bench.drained(); }, 100000, "the library load");
  bench.run(300);
  check.expect(bench.errors == 0, format("err_valid raised %u times on a legal library load (cause %llu)", bench.errors,
                                              (unsigned long long)bench.last_error_cause));
  check.expect(bench.dut().library_valid, "library_valid low after LIB_END");

  // each case is sent alone, and every report it gives must carry cause 11
  auto expect_cause_11 = [&](const char *what, const std::function<void()> &send, bool open) {
    size_t reports = bench.error_causes.size();
    size_t descriptors = bench.descriptors.size(), writes = bench.writes.size();
    size_t invalidations = bench.invalidations.size();
    send();
    bench.run_until([&] { return bench.drained(); }, 20000, what);
    bench.run(50);
    std::string causes;
    bool all_11 = true;
    for (size_t i = reports; i < bench.error_causes.size(); ++i) {
      all_11 = all_11 && bench.error_causes[i] == 11;
      if (i < reports + 4)
        causes += format(" %u", bench.error_causes[i]);
    }
    check.expect(bench.error_causes.size() > reports, format("%s: no stream error reported", what));
    check.expect(all_11, format("%s: causes%s reported, 11 expected", what, causes.c_str()));
    check.expect(bench.descriptors.size() == descriptors && bench.writes.size() == writes &&
                     bench.invalidations.size() == invalidations,
                 format("%s: acted on (%zu descriptors, %zu writes, %zu invalidations)", what,
                        bench.descriptors.size() - descriptors, bench.writes.size() - writes,
                        bench.invalidations.size() - invalidations));
    check.expect(bench.dut().library_valid, format("%s: library_valid dropped", what));
    if (open)
      abort_and_restart(bench);
  };

  // outside a library load and outside a stripe: the record is dropped
  expect_cause_11("DESC outside a library load", [&] { bench.send_records({rip::rec_desc(9, 16, 16, 40)}, random); },
                  false);
  expect_cause_11("LIB_END outside a library load", [&] { bench.send_records({rip::rec_lib_end()}, random); }, false);
  expect_cause_11("LIBDATA outside a library load", [&] { bench.send(libdata_packet(random, 0x3000, 8)); }, false);

  // inside an open stripe, each case aborts it
  auto open_stripe = [&](unsigned stripe) {
    unsigned errors = bench.errors;
    bench.send_records({rip::rec_stripe_start(stripe, 2), rip::rec_leaf(0, rip::rec_desc_cell(descs[0]), 10, 10)},
                       random);
    bench.run_until([&] { return bench.drained(); }, 20000, "stripe start");
    bench.run(20);
    check.expect(bench.errors == errors, format("stripe %u opened after an abort: err_valid raised (cause %llu)",
                                                stripe, (unsigned long long)bench.last_error_cause));
  };
  open_stripe(20);
  expect_cause_11("LIB_BEGIN inside a stripe", [&] { bench.send_records({rip::rec_lib_begin()}, random); }, true);
  open_stripe(20);
  expect_cause_11("DESC inside a stripe", [&] { bench.send_records({rip::rec_desc(9, 16, 16, 40)}, random); }, true);
  open_stripe(20);
  expect_cause_11("LIB_END inside a stripe", [&] { bench.send_records({rip::rec_lib_end()}, random); }, true);
  open_stripe(20);
  expect_cause_11("LIBDATA inside a stripe", [&] { bench.send(libdata_packet(random, 0x3000, 8)); }, true);

  // an SDRAM reset cancels the load in progress, so its LIB_END finds no load
  bench.send_records({rip::rec_lib_begin(), rip::rec_desc(3, 8, 8, 7)}, random);
  bench.run_until([&] { return bench.drained(); }, 20000, "LIB_BEGIN of the cancelled load");
  bench.run(20);
  bench.dut().lib_invalidate = 1;
  bench.run(10);
  bench.dut().lib_invalidate = 0;
  bench.run(10);
  size_t reports = bench.error_causes.size();
  bench.send_records({rip::rec_lib_end()}, random);
  bench.run_until([&] { return bench.drained(); }, 20000, "LIB_END of the cancelled load");
  bench.run(50);
  bool all_11 = bench.error_causes.size() > reports;
  for (size_t i = reports; i < bench.error_causes.size(); ++i)
    all_11 = all_11 && bench.error_causes[i] == 11;
  check.expect(all_11, "LIB_END after an SDRAM reset cancelled the load: no cause 11 reported");
  check.expect(!bench.dut().library_valid, "library_valid set by the LIB_END of a cancelled load");
  for (const std::string &text : bench.problems)
    check.fail(text);
}

}  // namespace

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  std::vector<unit::Test> tests = {
      {"routing", routing},
      {"library_load", library_load},
      {"abort_discard", abort_discard},
      {"abort_drops_waiting_load", abort_drops_waiting_load},
      {"library_errors", library_errors},
  };
  return unit::run("dispatch", tests, argc, argv, 60);
}
