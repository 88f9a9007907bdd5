#include <algorithm>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "Voutput_path.h"
#include "verilated.h"

#include "rip/check.h"
#include "unit.h"

using namespace unit;

namespace {

constexpr uint64_t CORE_PERIOD = 13333;  // ps, 75 MHz
constexpr uint64_t TX_PERIOD = 12500;    // ps, 80 MHz
constexpr uint64_t WORD_TIME = TX_PERIOD * 8 / 7;
constexpr uint64_t NEVER = ~uint64_t(0);

struct Plan {
  std::string name;
  unsigned stripe;
  std::vector<uint64_t> delay;  // core cycles from the stripe's queueing to each tile's earliest READY
  long abort_packet;            // packet slot expected to carry the ABORT, -1 for none
};

struct Wire {
  uint64_t start = 0, end = 0;  // ps, first and last bit slot of the word
  rip::Word128 word;
};

class Bench {
 public:
  explicit Bench(Report &report) : report_(report), top_(new Voutput_path) {}
  ~Bench() { top_->final(); }
  void run(const std::vector<Plan> &plans);

 private:
  void core_edge();
  void tx_edge();
  void word(const Wire &wire);
  void queue(size_t plan);

  void check(bool ok, const std::string &name, const std::string &detail) { report_.check(ok, name, detail); }

  Report &report_;
  std::unique_ptr<Voutput_path> top_;
  Random random_{3};
  uint64_t trace_ = getenv("FRAMER_TRACE") ? strtoull(getenv("FRAMER_TRACE"), nullptr, 10) : 0;
  uint64_t now_ = 0, core_cycle_ = 0, tx_cycle_ = 0;
  bool tx_rst_last_ = true;

  // merge model of the current stripe
  std::vector<Plan> plans_;
  size_t plan_ = 0;
  bool active_ = false;
  std::vector<rip::Tile> tiles_;
  std::vector<uint64_t> ready_at_, ready_since_;
  size_t next_ready_ = 0, head_ = 0, word_ = 0;
  uint64_t queued_at_ = 0, next_queue_ = 200;
  bool flushing_ = false;
  uint64_t flush_started_ = 0;
  std::map<unsigned, std::vector<rip::Tile>> sent_;
  bool started_ = false;

  // start rule
  bool last_toggle_ = false, last_full_ = false, last_second_ready_ = false;
  uint64_t conditions_since_ = NEVER;
  Evidence start_rule_;

  // beam_blank edges (ps)
  bool blank_ = true;
  std::vector<std::pair<uint64_t, bool>> blank_edges_;
  Evidence blank_early_, blank_initial_;

  // lanes
  uint64_t slots_ = 0;
  uint16_t history_[8] = {};
  uint64_t slot_time_[8] = {};
  int phase_ = -1;
  int idle_run_ = 0;
  Evidence clocks_;

  // parser
  std::vector<Wire> packet_;
  int trailer_ = 0;
  uint64_t words_ = 0, last_header_ = 0;
  bool stripe_on_wire_ = false;
  uint32_t seq_ = 0;
  long packet_index_ = 0;
  uint64_t idles_before_first_ = 0;
  bool any_packet_ = false;
  struct Span {
    unsigned stripe;
    uint64_t first_start, last_end;
    bool aborted;
    uint64_t abort_header_start;
  };
  std::vector<Span> spans_;
  Evidence framing_, headers_, payload_, crc_, cadence_;
  rip::OutputChecker checker_;
  bool underrun_seen_ = false;
  bool wire_done_ = false;
  struct {
    bool abort = false, last = false;
    unsigned tile = 0, row = 0;
  } expect_;
};

void Bench::queue(size_t plan) {
  const Plan &p = plans_[plan];
  bool resend = sent_.count(p.stripe) != 0;
  if (resend) {
    tiles_ = sent_[p.stripe];
  } else {
    tiles_.assign(p.delay.size(), rip::Tile());
    for (auto &tile : tiles_)
      for (auto &pixel : tile.pixels)
        pixel = random_.chance(0.7) ? 0 : uint8_t(random_.below(16));
    sent_[p.stripe] = tiles_;
  }
  ready_at_.clear();
  for (uint64_t d : p.delay)
    ready_at_.push_back(d == NEVER ? NEVER : core_cycle_ + d);
  ready_since_.assign(p.delay.size(), NEVER);
  next_ready_ = head_ = word_ = 0;
  queued_at_ = core_cycle_;
  active_ = true;
  started_ = false;
  if (resend)
    return;

  rip::StripeResult result;
  result.stripe = p.stripe;
  result.tile_count = unsigned(p.delay.size());
  result.tiles = tiles_;
  result.stats.resize(tiles_.size());
  checker_.expect(result);
}

void Bench::core_edge() {
  // stripe control: next stripe once the previous one is off the wire
  if (!active_ && !flushing_ && plan_ < plans_.size() && core_cycle_ >= next_queue_)
    queue(plan_);

  // merge model
  if (active_) {
    while (next_ready_ < tiles_.size() && ready_at_[next_ready_] <= core_cycle_ && next_ready_ - head_ < 3) {
      ready_since_[next_ready_] = core_cycle_;
      ++next_ready_;
    }
  }
  bool valid = active_ && !flushing_ && head_ < next_ready_;
  top_->drain_valid = valid;
  if (valid) {
    word_to(top_->drain_data.data(), tiles_[head_].word(int(word_ / 8), int(word_ % 8)));
    top_->drain_sot = word_ == 0;
    top_->drain_eot = word_ == rip::TILE_WORDS - 1;
    top_->drain_stripe = plans_[plan_].stripe;
    top_->drain_tile = unsigned(head_);
    top_->drain_last = head_ + 1 == tiles_.size();
  }
  // frames in READY or DRAIN from the oldest; the head frame stays in DRAIN until its last word is taken
  size_t ready = active_ ? next_ready_ - head_ : 0;
  top_->ready_frames = uint8_t(std::min<size_t>(ready, 3));
  top_->flush_req = flushing_;
  top_->eval();
  if (trace_ && core_cycle_ % trace_ == 0)
    std::printf("trace core %llu: plan %zu active %d head %zu word %zu ready %zu drain %d/%d fifo %u full %d "
                "start %d blank %d underrun %d flushed %d begin %d end %d tx %x\n",
                (unsigned long long)core_cycle_, plan_, active_, head_, word_, next_ready_, valid,
                int(top_->drain_ready), unsigned(top_->fifo_count), int(top_->fifo_full), int(top_->start_toggle),
                int(top_->beam_blank), int(top_->underrun), int(top_->flushed), int(top_->stripe_begin),
                int(top_->stripe_end), unsigned(top_->tx_status));

  if (valid && top_->drain_ready) {
    if (++word_ == rip::TILE_WORDS) {
      word_ = 0;
      ++head_;
    }
  }

  // start rule: FIFO full, and the second tile READY or the first tile the last
  bool second_ready = active_ && (tiles_.size() == 1 || (tiles_.size() > 1 && ready_since_[1] != NEVER));
  bool conditions = active_ && !started_ && !flushing_ && last_full_ && last_second_ready_;
  if (conditions && conditions_since_ == NEVER)
    conditions_since_ = core_cycle_;
  if (bool(top_->start_toggle) != last_toggle_) {
    if (!conditions)
      start_rule_.add(format("%s: stripe started at core cycle %llu with FIFO full %d, second tile READY %d",
                             active_ ? plans_[plan_].name.c_str() : "no stripe", (unsigned long long)core_cycle_,
                             last_full_, last_second_ready_));
    started_ = true;
    conditions_since_ = NEVER;
  } else if (conditions_since_ != NEVER && core_cycle_ == conditions_since_ + 200) {
    start_rule_.add(format("%s: FIFO full (%u words) and second tile READY (ready_frames %u) since core cycle "
                           "%llu, no start after 200 cycles",
                           plans_[plan_].name.c_str(), unsigned(top_->fifo_count), unsigned(top_->ready_frames),
                           (unsigned long long)conditions_since_));
  }
  if (!conditions)
    conditions_since_ = NEVER;
  last_toggle_ = top_->start_toggle;
  last_full_ = top_->fifo_full;
  last_second_ready_ = second_ready;

  // beam_blank
  if (core_cycle_ == 0 && !top_->beam_blank)
    blank_initial_.add("beam_blank is 0 before the first clock edge");
  if (core_cycle_ > 0 && bool(top_->beam_blank) != blank_) {
    blank_ = top_->beam_blank;
    blank_edges_.push_back({now_, blank_});
    if (!blank_ && !stripe_on_wire_ && !any_packet_)
      blank_early_.add(format("beam_blank fell at %llu ps before any packet", (unsigned long long)now_));
  }

  // stripe control
  if (active_ && !flushing_ && wire_done_ && !spans_.back().aborted) {
    wire_done_ = false;
    active_ = false;
    next_queue_ = core_cycle_ + 300;
    ++plan_;
  }
  if (top_->underrun)
    underrun_seen_ = true;
  bool aborted_on_wire = wire_done_ && !spans_.empty() && spans_.back().aborted;
  if ((top_->underrun || aborted_on_wire) && !flushing_ && active_) {
    wire_done_ = false;
    flushing_ = true;
    flush_started_ = core_cycle_;
  }
  if (flushing_ && top_->flushed && core_cycle_ > flush_started_ + 2) {
    flushing_ = false;
    active_ = false;
    next_queue_ = core_cycle_ + 300;
    ++plan_;
  }
  if (flushing_ && core_cycle_ > flush_started_ + 20000) {
    framing_.add(format("flush not done 20000 cycles after core cycle %llu", (unsigned long long)flush_started_));
    flushing_ = false;
    active_ = false;
    ++plan_;
  }

  top_->core_clk = 1;
  top_->eval();
  top_->core_clk = 0;
  top_->eval();
  ++core_cycle_;
}

void Bench::tx_edge() {
  // the outputs seen here were registered at the previous edge, under its reset level
  bool held = tx_rst_last_;
  tx_rst_last_ = top_->tx_rst;
  for (int g = 0; g < 2; ++g) {
    unsigned bits = unsigned(get_bits(reinterpret_cast<const uint32_t *>(&top_->tx_clk_bits), g * 7, 7));
    if (bits != (held ? 0u : unsigned(rip::FORWARDED_CLOCK)))
      clocks_.add(format("tx cycle %llu: forwarded clock %d slots %02x%s", (unsigned long long)tx_cycle_, g, bits,
                         held ? " in reset" : ""));
  }
  if (!top_->tx_rst) {
    for (int s = 0; s < 7; ++s) {
      uint16_t lanes = 0;
      for (int l = 0; l < 16; ++l)
        lanes |= uint16_t(get_bits(top_->tx_lane_bits.data(), l * 7 + s, 1) << l);
      uint64_t slot_time = now_ + uint64_t(s) * TX_PERIOD / 7;
      history_[slots_ % 8] = lanes;
      slot_time_[slots_ % 8] = slot_time;
      ++slots_;
      if (slots_ < 8)
        continue;
      auto assemble = [&](Wire &wire) {
        for (int j = 0; j < 8; ++j) {
          uint16_t v = history_[(slots_ + j) % 8];
          wire.word.w[j / 2] |= uint32_t(v) << (16 * (j % 2));
        }
        wire.start = slot_time_[slots_ % 8];
        wire.end = slot_time;
      };
      if (phase_ < 0) {
        Wire wire;
        assemble(wire);
        if (wire.word == rip::tx_idle_word()) {
          phase_ = int(slots_ % 8);
          idle_run_ = 1;
        }
        continue;
      }
      if (int(slots_ % 8) == phase_) {
        Wire wire;
        assemble(wire);
        word(wire);
      }
    }
  }
  top_->tx_clk = 1;
  top_->eval();
  top_->tx_clk = 0;
  top_->eval();
  ++tx_cycle_;
}

void Bench::word(const Wire &wire) {
  ++words_;
  checker_.push(wire.word);
  bool idle = wire.word == rip::tx_idle_word();

  if (!packet_.empty()) {
    packet_.push_back(wire);
    if (packet_.size() < 130)
      return;
    // header, 128 payload words, CRC
    rip::OutputHeader h = rip::parse_header(packet_[0].word);
    std::vector<rip::Word128> payload;
    for (int i = 1; i <= 128; ++i)
      payload.push_back(packet_[i].word);
    rip::Word128 crc;
    crc.w[0] = rip::output_crc(packet_[0].word, payload.data());
    if (packet_[129].word != crc)
      crc_.add(format("packet seq %u: CRC word %s, expected %s", h.seq, packet_[129].word.hex().c_str(),
                      crc.hex().c_str()));
    for (int i = 0; i < 128; ++i) {
      rip::Word128 want;
      if (!expect_.abort && expect_.tile < tiles_.size())
        want = tiles_[expect_.tile].word(int(expect_.row) + i / 8, i % 8);
      if (payload[i] != want)
        payload_.add(format("packet seq %u word %d (tile %u row %u col %d): expected %s, got %s", h.seq, i,
                            expect_.tile, expect_.row + i / 8, i % 8, want.hex().c_str(), payload[i].hex().c_str()),
                     3);
    }
    packet_.clear();
    trailer_ = 2;
    return;
  }
  if (trailer_ > 0) {
    if (!idle)
      framing_.add(format("word %llu: %s where an IDLE word follows the CRC", (unsigned long long)words_,
                          wire.word.hex().c_str()));
    if (--trailer_ == 0 && stripe_on_wire_ && (expect_.abort || expect_.last)) {
      spans_.back().last_end = wire.end;
      stripe_on_wire_ = false;
      wire_done_ = true;
    }
    return;
  }
  if (idle) {
    if (!any_packet_)
      ++idles_before_first_;
    if (stripe_on_wire_ && words_ - last_header_ == 132)
      cadence_.add(format("word %llu: IDLE in the packet slot after seq %u", (unsigned long long)words_, seq_ - 1));
    return;
  }
  if (!rip::is_header(wire.word)) {
    framing_.add(format("word %llu: %s is neither IDLE nor a HEADER", (unsigned long long)words_,
                        wire.word.hex().c_str()));
    return;
  }

  // a new packet
  rip::OutputHeader h = rip::parse_header(wire.word);
  if (stripe_on_wire_ && words_ - last_header_ != 132)
    cadence_.add(format("seq %u: header %llu words after the previous one", h.seq,
                        (unsigned long long)(words_ - last_header_)));
  last_header_ = words_;
  packet_.push_back(wire);
  if (plan_ >= plans_.size()) {
    headers_.add(format("seq %u: packet after the last stripe", h.seq));
    return;
  }
  const Plan &plan = plans_[plan_];
  if (!stripe_on_wire_) {
    stripe_on_wire_ = true;
    packet_index_ = 0;
    spans_.push_back({plan.stripe, wire.start, 0, false, 0});
  }
  any_packet_ = true;
  long p = packet_index_++;
  long count = long(16 * plan.delay.size());
  bool abort = p == plan.abort_packet;
  rip::OutputHeader want;
  want.type = abort ? rip::OUT_ABORT : rip::OUT_DATA;
  want.first = !abort && p == 0;
  want.last = abort || p == count - 1;
  want.stripe = plan.stripe;
  want.tile = unsigned(p / 16);
  want.row = unsigned(16 * (p % 16));
  want.seq = seq_++;
  if (h.type != want.type || h.first != want.first || h.last != want.last || h.stripe != want.stripe ||
      h.tile != want.tile || h.row != want.row || h.seq != want.seq)
    headers_.add(format("packet %ld of %s: type %u first %d last %d stripe %u tile %u row %u seq %u, expected "
                        "type %u first %d last %d stripe %u tile %u row %u seq %u",
                        p, plan.name.c_str(), h.type, h.first, h.last, h.stripe, h.tile, h.row, h.seq, want.type,
                        want.first, want.last, want.stripe, want.tile, want.row, want.seq));
  if (h.type == rip::OUT_ABORT) {
    spans_.back().aborted = true;
    spans_.back().abort_header_start = wire.start;
  }
  expect_.abort = h.type == rip::OUT_ABORT;
  expect_.last = want.last;
  expect_.tile = want.tile;
  expect_.row = want.row;
}

void Bench::run(const std::vector<Plan> &plans) {
  plans_ = plans;
  top_->core_rst = 1;
  top_->tx_rst = 1;
  top_->tx_in_reset = 1;
  top_->drain_valid = 0;
  top_->flush_req = 0;
  uint64_t core_next = 0, tx_next = 5000;
  uint64_t limit = 0;
  for (const Plan &p : plans)
    limit += (p.delay.size() + 4) * 2400 * CORE_PERIOD;
  limit += 20 * 2400 * CORE_PERIOD;
  while (now_ < limit) {
    if (core_cycle_ == 8)
      top_->core_rst = 0;
    if (tx_cycle_ == 12) {
      top_->tx_rst = 0;
      top_->tx_in_reset = 0;
    }
    if (core_next <= tx_next) {
      now_ = core_next;
      core_edge();
      core_next += CORE_PERIOD;
    } else {
      now_ = tx_next;
      tx_edge();
      tx_next += TX_PERIOD;
    }
    if (plan_ >= plans_.size() && !stripe_on_wire_ && packet_.empty() && trailer_ == 0)
      break;
  }
  checker_.finish();

  Evidence progress, blank;
  if (plan_ < plans_.size())
    progress.add(format("time-out at %llu ps in %s: %zu of %zu tiles drained, %ld packets on the wire",
                        (unsigned long long)now_, plans_[plan_].name.c_str(), head_, tiles_.size(), packet_index_));
  if (phase_ < 0)
    progress.add("no IDLE word found on the lanes");

  // beam_blank edges against packet boundaries
  std::vector<std::pair<uint64_t, bool>> edges = blank_edges_;
  const uint64_t slack = 4 * WORD_TIME;
  size_t e = 0;
  for (const Span &span : spans_) {
    if (e >= edges.size() || edges[e].second || edges[e].first + slack < span.first_start ||
        edges[e].first > span.first_start + slack) {
      blank.add(format("stripe %u: first packet at %llu ps, beam_blank fall %s", span.stripe,
                       (unsigned long long)span.first_start,
                       e < edges.size() ? format("%s at %llu ps", edges[e].second ? "(rise)" : "",
                                                 (unsigned long long)edges[e].first).c_str()
                                        : "missing"));
      break;
    }
    ++e;
    uint64_t boundary = span.aborted ? span.abort_header_start : span.last_end;
    bool ok = e < edges.size() && edges[e].second && edges[e].first + slack >= boundary &&
              edges[e].first <= boundary + slack;
    if (!ok) {
      blank.add(format("stripe %u: %s at %llu ps, beam_blank rise %s", span.stripe,
                       span.aborted ? "ABORT header" : "end of last packet",
                       (unsigned long long)boundary,
                       e < edges.size() ? format("at %llu ps", (unsigned long long)edges[e].first).c_str()
                                        : "missing"));
      break;
    }
    ++e;
  }
  if (blank.empty() && e < edges.size())
    blank.add(format("beam_blank %s at %llu ps outside any stripe", edges[e].second ? "rose" : "fell",
                     (unsigned long long)edges[e].first));

  bool abort_planned = false;
  for (const Plan &p : plans)
    abort_planned = abort_planned || p.abort_packet >= 0;

  check(progress.empty(), "all stripes sent", progress.summary());
  check(clocks_.empty(), "forwarded clocks carry 1100011, 0 in reset", clocks_.summary());
  check(idles_before_first_ >= 64, "at least 64 IDLE words before the first packet",
                format("%llu", (unsigned long long)idles_before_first_));
  check(framing_.empty(), "packets are HEADER, 128 words, CRC, two IDLE", framing_.summary());
  check(cadence_.empty(), "one packet every 132 words inside a stripe", cadence_.summary());
  check(headers_.empty(), "header fields and sequence numbers", headers_.summary());
  check(payload_.empty(), "payload equals the drained tiles", payload_.summary());
  check(crc_.empty(), "CRC words", crc_.summary());
  check(start_rule_.empty(), "stripe start rule", start_rule_.summary());
  check(blank_initial_.empty(), "beam_blank asserted from configuration", blank_initial_.summary());
  if (!blank_early_.empty())
    blank.add(blank_early_.text);
  check(blank.empty(), "beam_blank follows the stripes", blank.summary());
  bool abort_reached = false;
  for (size_t i = 0; i < plan_ && i < plans.size(); ++i)
    abort_reached = abort_reached || plans[i].abort_packet >= 0;
  if (abort_planned)
    check(underrun_seen_, "underrun reported to the stripe control",
          abort_reached ? "underrun never asserted" : "the underrun stripe was never reached");
  std::string verdicts;
  for (const auto &v : checker_.verdicts())
    verdicts += format("%sstripe %u %s%s%s", verdicts.empty() ? "" : "; ", v.stripe, rip::verdict_name(v.verdict),
                       v.reason.empty() ? "" : " ", v.reason.c_str());
  report_.measure(checker_.failed() == 0, "output checker verdicts", checker_.summary() + "; " + verdicts);
}

}  // namespace

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  Report report;
  std::vector<Plan> plans = {
      {"one-tile stripe", 20, {0}, -1},
      {"second tile late", 21, {0, 5000}, -1},
      {"five tiles", 22, {0, 0, 0, 0, 0}, -1},
      {"underrun in tile 3", 23, {0, 0, 0, NEVER, 0}, 48},
      {"resent stripe", 23, {0, 100, 200, 300, 400}, -1},
  };
  Bench(report).run(plans);
  return report.finish();
}
