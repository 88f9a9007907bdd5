#include <cstdio>
#include <iostream>
#include <sstream>

#include "Vtb_top.h"
#include "harness.h"
#include "registers.h"
#include "scenario_common.h"


rip::Layout make_layout(const std::string &kind, unsigned tiles, std::map<std::string, std::string> params,
                        uint64_t seed, unsigned stripes) {
  rip::GenOptions options;
  options.kind = kind;
  options.tiles = tiles;
  options.stripes = stripes;
  options.seed = seed;
  options.params = params;
  rip::Layout layout;
  std::string error;
  if (!rip::generate(options, layout, error))
    throw Failure("layout generator: " + error);
  return layout;
}

size_t library_words(const rip::Layout &layout) {
  size_t words = 0;
  for (const rip::Section &section : layout.sections)
    for (const auto &cell : section.cells)
      words += cell.second.blocks() * rip::BLOCK_WORDS;
  return words;
}

void describe(Harness &h) {
  std::ostringstream text;
  text << "layout: " << h.expected().stripes.size() << " stripes, " << library_words(h.layout())
       << " library words";
  for (const rip::StripeResult &stripe : h.expected().stripes) {
    uint64_t updates = 0;
    for (const rip::TileStats &stats : stripe.stats)
      updates = std::max(updates, stats.updates);
    text << "; stripe " << stripe.stripe << " " << stripe.tile_count << " tiles"
         << (stripe.aborted() ? " (aborts)" : "") << ", at most " << updates << " updates per tile";
  }
  h.log(text.str());
}

// first packet of a layout section, counted from 0
size_t first_packet_of(Harness &h, size_t section) {
  std::vector<rip::LinkItem> items = rip::packetize(h.layout(), h.expected().restart_after());
  size_t packet = 0;
  for (const rip::LinkItem &item : items) {
    if (item.kind != rip::LinkItem::PACKET)
      continue;
    if (item.section == long(section))
      return packet;
    ++packet;
  }
  throw Failure("no packet carries layout section " + std::to_string(section));
}

// every stripe must end exact, or flagged where the model expects a stream error; extra
// flagged attempts are those the scenario causes on purpose
void judge(Harness &h, unsigned extra_flagged) {
  unsigned flagged = 0;
  for (const rip::StripeVerdict &verdict : h.checker().verdicts()) {
    if (verdict.verdict == rip::VERDICT_WRONG)
      throw Failure("stripe " + std::to_string(verdict.stripe) + " WRONG: " + verdict.reason);
    if (verdict.verdict == rip::VERDICT_FLAGGED)
      ++flagged;
  }
  unsigned planned = 0;
  for (const rip::StripeResult &stripe : h.expected().stripes) {
    if (stripe.aborted()) {
      ++planned;
      continue;
    }
    bool exact = false;
    for (const rip::StripeVerdict &verdict : h.checker().verdicts())
      exact = exact || (!verdict.link && verdict.stripe == stripe.stripe && verdict.verdict == rip::VERDICT_EXACT);
    if (!exact)
      throw Failure("stripe " + std::to_string(stripe.stripe) + " never came out exact");
  }
  // an abort may also take an older stripe that had not finished, which is resent
  if (flagged < planned + extra_flagged)
    throw Failure(std::to_string(flagged) + " flagged stripes, expected at least " +
                  std::to_string(planned + extra_flagged));
  for (const auto &entry : h.timing())
    if (entry.second.sent_ps && entry.second.first_header_ps > entry.second.sent_ps) {
      char text[160];
      std::snprintf(text, sizeof text, "stripe %u start latency %.1f us (STRIPE_START sent to first header)",
                    entry.first, double(entry.second.first_header_ps - entry.second.sent_ps) / PS_PER_US);
      h.log(text);
    }
}

void run_plain(Harness &h, const rip::Layout &layout, uint64_t timeout_us) {
  h.load(layout);
  describe(h);
  h.bring_up();
  h.finish_stripes(timeout_us * PS_PER_US);
  judge(h, 0);
}

// a library and stripes with no placements: tiles of zeros, a check of the start rule and framing
rip::Layout empty_layout(unsigned stripes, unsigned tiles) {
  rip::Layout layout;
  rip::Section library;
  library.kind = rip::Section::LIBRARY;
  rip::Cell cell;
  cell.w = 1;
  cell.h = 1;
  cell.pixels = {15};
  library.cells.push_back({0, cell});
  layout.sections.push_back(library);
  for (unsigned s = 0; s < stripes; ++s) {
    rip::Section records;
    records.records.push_back(rip::rec_stripe_start(s, tiles));
    for (unsigned t = 0; t < tiles; ++t)
      records.records.push_back(rip::rec_tile_end(s, t));
    layout.sections.push_back(records);
  }
  return layout;
}

namespace {

void scenario_empty_stripes(Harness &h) {
  rip::Layout layout = empty_layout(1, 1);
  rip::Layout two = empty_layout(2, 2);
  layout.sections.push_back(two.sections[2]);
  run_plain(h, layout);
}

void scenario_one_tile(Harness &h) { run_plain(h, make_layout("dense", 1, {{"cells", "16"}, {"maxsize", "96"}})); }

void scenario_two_tile(Harness &h) { run_plain(h, make_layout("orient", 2, {}, 2)); }

void scenario_three_tile(Harness &h) { run_plain(h, make_layout("edges", 3, {}, 3)); }

void scenario_stack_limit(Harness &h) { run_plain(h, make_layout("deep", 1, {{"depth", "16"}}, 4)); }

}  // namespace

void run_fault(Harness &h, rip::Fault kind, uint64_t seed) {
  rip::Layout layout = make_layout("dense", 2, {{"cells", "16"}, {"maxsize", "96"}, {"leaves", "40"}}, seed);
  h.load(layout);
  describe(h);
  rip::FaultSpec spec;
  spec.kind = kind;
  // a swap needs a following packet, so it takes the last library packet and the first placements
  spec.packet = first_packet_of(h, 1) - (kind == rip::FAULT_SWAP ? 1 : 0);
  spec.word = 5;
  spec.bit = 17;
  h.fault(spec);
  h.log("fault on packet " + std::to_string(spec.packet));

  // the dropped packet carries sequence number 0, so the gap and the replay cross the wrap
  if (kind == rip::FAULT_DROP)
    h.set_first_seq(uint32_t(0) - uint32_t(spec.packet));
  h.bring_up();
  h.finish_stripes(3000 * PS_PER_US);
  judge(h, 0);
  if (h.replays_done == 0)
    throw Failure("no replay was requested");
  uint32_t counter = h.spi_read(kind == rip::FAULT_CORRUPT ? reg::PKT_CRC : reg::PKT_GAP);
  h.log("fault counter " + std::to_string(counter) + ", replays " + std::to_string(h.replays_done));
  if (counter == 0)
    throw Failure("fault not counted");

  // the log must show the fault, the gap that starts the replay wait, and the replay done
  unsigned fault_code = kind == rip::FAULT_CORRUPT ? 0x01 : 0x03;
  bool fault = false, wait = false, done = false;
  for (const Harness::LogEntry &entry : h.drain_log(24)) {
    fault = fault || entry.code == fault_code;
    wait = wait || entry.code == 0x03;
    done = done || entry.code == 0x12;
  }
  if (!fault || !wait || !done)
    throw Failure("event log lacks the fault, replay wait or replay done entry");
}

namespace {

void scenario_corrupt_replay(Harness &h) { run_fault(h, rip::FAULT_CORRUPT, 5); }

void scenario_drop_replay(Harness &h) { run_fault(h, rip::FAULT_DROP, 6); }

void scenario_malformed_restart(Harness &h) {
  run_plain(h, make_layout("malformed", 1, {{"error", "missing_pop"}}, 7));
  if (h.aborts_seen != 1)
    throw Failure(std::to_string(h.aborts_seen) + " aborts reported, expected 1");
  if (reg::stripe_cause(h.abort_status[0]) != reg::CAUSE_STREAM ||
      reg::stripe_error(h.abort_status[0]) != rip::ERR_TILE_END_DEPTH)
    throw Failure("abort not reported as stream error 6");
}

void scenario_tx_reset(Harness &h) {
  rip::Layout layout = make_layout("dense", 3, {{"cells", "16"}, {"maxsize", "96"}, {"leaves", "30"}}, 8, 2);
  h.load(layout);
  describe(h);
  h.bring_up();
  unsigned first = h.expected().stripes.at(0).stripe;
  h.run_until([&] { return h.timing().count(first) && h.timing().at(first).packets >= 20; }, 2000 * PS_PER_US,
              "stripe " + std::to_string(first) + " to reach tile 1");
  h.log("transmit reset in mid-stripe");
  h.spi_write(reg::CONTROL, reg::TX_RESET);
  h.run_for(5 * PS_PER_US);
  h.spi_write(reg::CONTROL, 0);
  uint32_t status = h.spi_read(reg::STATUS);
  h.log("STATUS right after the transmit reset " + std::to_string(status));
  h.finish_stripes(4000 * PS_PER_US);
  judge(h, 1);
  if (h.aborts_seen != 1 || reg::stripe_cause(h.abort_status[0]) != reg::CAUSE_TX_RESET)
    throw Failure("transmit reset abort not reported");
}

void scenario_rx_reset_replay(Harness &h) {
  rip::Layout layout = make_layout("dense", 2, {{"cells", "16"}, {"maxsize", "96"}, {"leaves", "40"}}, 9);
  h.load(layout);
  describe(h);
  rip::FaultSpec spec;
  spec.kind = rip::FAULT_CORRUPT;
  spec.packet = first_packet_of(h, 1);
  spec.word = 3;
  spec.bit = 4;
  h.fault(spec);
  h.bring_up();

  h.service_enabled = false;
  h.run_until([&] { return h.top().host_irq; }, 2000 * PS_PER_US, "replay request");
  uint32_t pending = h.spi_read(reg::INT_STATUS);
  if (!(pending & reg::INT_REPLAY_REQ))
    throw Failure("interrupt without REPLAY_REQ");
  h.log("receive reset between the corrupt packet and its replay");
  h.spi_write(reg::CONTROL, reg::RX_RESET);
  h.run_for(3 * PS_PER_US);
  h.spi_write(reg::CONTROL, 0);
  uint32_t id = h.spi_read(reg::ID);
  if (id != reg::ID_VALUE)
    throw Failure("ID read after the receive reset failed");
  uint64_t deadline = h.now() + 1000 * PS_PER_US;
  while (!(h.spi_read(reg::STATUS) & reg::WORD_ALIGNED)) {
    if (h.now() > deadline)
      throw Failure("no word alignment after the receive reset");
    h.run_for(10 * PS_PER_US);
  }
  uint32_t last = h.spi_read(reg::LAST_GOOD_SEQ);
  h.server().replay_from(last + 1);
  h.log("replay from " + std::to_string(last + 1));
  h.spi_write(reg::INT_STATUS, reg::INT_REPLAY_REQ);
  h.service_enabled = true;
  h.finish_stripes(3000 * PS_PER_US);
  judge(h, 0);
}

void scenario_reset_first_access(Harness &h) {
  rip::Layout layout = make_layout("dense", 1, {{"cells", "12"}, {"maxsize", "64"}, {"leaves", "30"}}, 10);
  h.load(layout);
  describe(h);
  h.power_up();
  uint32_t id = h.spi_read(reg::ID);
  if (id != reg::ID_VALUE)
    throw Failure("ID read in the first cycle after power-up reset failed");

  // each domain alone, with a read issued right after the release
  const struct {
    const char *name;
    uint32_t bit;
    uint32_t ready;
  } domains[] = {{"receive", reg::RX_RESET, reg::WORD_ALIGNED},
                 {"SDRAM", reg::SDRAM_RESET, reg::SDRAM_READY},
                 {"transmit", reg::TX_RESET, 0}};
  for (const auto &domain : domains) {
    h.spi_write(reg::CONTROL, domain.bit);
    h.run_for(2 * PS_PER_US);
    h.spi_write(reg::CONTROL, 0);
    uint32_t status = h.spi_read(reg::STATUS);
    id = h.spi_read(reg::ID);
    if (id != reg::ID_VALUE)
      throw Failure(std::string("ID read after the ") + domain.name + " reset failed");
    uint64_t deadline = h.now() + 1000 * PS_PER_US;
    while ((status & 7u) || (domain.ready && !(status & domain.ready))) {
      if (h.now() > deadline)
        throw Failure(std::string(domain.name) + " domain did not come back, STATUS " + std::to_string(status));
      h.run_for(10 * PS_PER_US);
      status = h.spi_read(reg::STATUS);
    }
    h.log(std::string(domain.name) + " reset: register reads right after the release answered");
  }

  // core reset from the pin, read in its first cycle
  h.set_reset(true);
  h.run_for(1 * PS_PER_US);
  h.set_reset(false);
  h.wait_core_reset_end(300 * PS_PER_US);
  id = h.spi_read(reg::ID);
  if (id != reg::ID_VALUE)
    throw Failure("ID read in the first cycle after the core reset failed");

  h.bring_up_link();
  h.finish_stripes(3000 * PS_PER_US);
  judge(h, 0);
}

void scenario_refresh_collision(Harness &h) {
  rip::Layout layout = make_layout("thrash", 2, {{"cells", "48"}, {"size", "40"}, {"per_tile", "40"}}, 11);
  h.load(layout);
  describe(h);
  h.bring_up();
  h.finish_stripes(4000 * PS_PER_US);
  judge(h, 0);
  int collisions = h.top().sdram_refresh_collisions;
  h.log("refresh commands issued within 16 cycles of a read: " + std::to_string(collisions) + " of " +
        std::to_string(h.sdram_refreshes()));
  if (collisions == 0)
    throw Failure("no refresh met a line read");
}


}  // namespace

// long runs, outside CI

uint64_t read_counter(Harness &h, uint16_t low_address) {
  uint32_t high = 0;
  uint32_t low = h.spi_read64_low(low_address, high);
  return (uint64_t(high) << 32) | low;
}

void report_rates(Harness &h, bool require_rate) {
  for (const auto &entry : h.timing()) {
    const StripeTiming &timing = entry.second;
    if (timing.packets < 2)
      continue;
    double slots = double(timing.packets) * rip::TX_PACKET_WORDS - 3.0;
    double elapsed = double(timing.last_word_ps - timing.first_header_ps);
    double rate = double(timing.packets) * rip::TX_PAYLOAD_WORDS * rip::WORD_PIXELS /
                  (elapsed * (slots + 3.0) / slots) * 1e3;
    char text[200];
    std::snprintf(text, sizeof text, "stripe %u: %llu packets, output pixel rate %.4f Gpixel/s, start latency %.1f us",
                  entry.first, (unsigned long long)timing.packets, rate,
                  timing.sent_ps ? double(timing.first_header_ps - timing.sent_ps) / PS_PER_US : -1.0);
    h.log(text);
    if (require_rate && rate < 2.17)
      throw Failure("output pixel rate " + std::to_string(rate) + " Gpixel/s below 2.17");
  }
  uint64_t reads = read_counter(h, reg::CACHE_READS_LO);
  uint64_t hits = read_counter(h, reg::CACHE_HITS_LO);
  uint64_t bytes = read_counter(h, reg::CACHE_BYTES_LO);
  uint64_t hit_bytes = read_counter(h, reg::CACHE_HIT_BYTES_LO);
  uint64_t lines = read_counter(h, reg::LINES_FETCHED_LO);
  char text[240];
  std::snprintf(text, sizeof text,
                "cache: %llu line reads, hit rate %.2f%% by reads, %.2f%% by bytes (%llu of %llu bytes), %llu lines fetched",
                (unsigned long long)reads, reads ? 100.0 * hits / reads : 0.0,
                bytes ? 100.0 * hit_bytes / bytes : 0.0, (unsigned long long)hit_bytes, (unsigned long long)bytes,
                (unsigned long long)lines);
  h.log(text);
  if (reads == 0)
    throw Failure("cache counters read 0");
}

// every stripe exact, or flagged by the image itself; never wrong
void judge_flagged_allowed(Harness &h) {
  for (const rip::StripeVerdict &verdict : h.checker().verdicts())
    if (verdict.verdict == rip::VERDICT_WRONG)
      throw Failure("stripe " + std::to_string(verdict.stripe) + " WRONG: " + verdict.reason);
  for (const rip::StripeResult &stripe : h.expected().stripes) {
    bool judged = false;
    for (const rip::StripeVerdict &verdict : h.checker().verdicts())
      judged = judged || (!verdict.link && verdict.stripe == stripe.stripe);
    if (!judged)
      throw Failure("stripe " + std::to_string(stripe.stripe) + " never judged");
  }
}

namespace {

void scenario_rate_envelope(Harness &h) {
  // 7,400 updates leave about 4% of the envelope for engine stalls
  run_plain(h, make_layout("envelope", 64, {{"updates", "7400"}}, 21), 6000);
  report_rates(h, true);
}

void scenario_rate_array(Harness &h) {
  run_plain(h, make_layout("array", 64, {}, 22), 6000);
  report_rates(h, true);
}

void scenario_beyond_envelope(Harness &h) {
  // twice the update slots of four engines in a tile period, so tile 2 cannot be ready in time
  rip::Layout layout = make_layout("envelope", 8, {{"updates", "18000"}}, 23);
  h.load(layout);
  describe(h);
  h.resend_aborted = false;
  h.bring_up();
  h.finish_stripes(3000 * PS_PER_US);
  judge_flagged_allowed(h);
  if (h.aborts_seen == 0 || reg::stripe_cause(h.abort_status[0]) != reg::CAUSE_UNDERRUN)
    throw Failure("a stripe beyond the envelope did not abort with the underrun cause");
  report_rates(h, false);
}

void scenario_thrash_library(Harness &h) {
  rip::Layout layout = make_layout("thrash", 8, {}, 24);
  h.load(layout);
  describe(h);
  h.resend_aborted = false;
  h.bring_up();
  h.finish_stripes(5000 * PS_PER_US);
  judge_flagged_allowed(h);
  report_rates(h, false);
}

void scenario_reordered(Harness &h) { run_fault(h, rip::FAULT_SWAP, 25); }

void scenario_lost_clock(Harness &h) {
  rip::Layout layout = make_layout("dense", 2, {{"cells", "16"}, {"maxsize", "96"}, {"leaves", "40"}}, 26);
  h.load(layout);
  describe(h);
  rip::LinkItem lost;
  lost.kind = rip::LinkItem::LOST_CLOCK;
  lost.count = 1400;
  h.insert(first_packet_of(h, 1), lost);
  h.resend_aborted = false;
  h.bring_up();
  h.finish_stripes(6000 * PS_PER_US);
  judge_flagged_allowed(h);
}

void run_pause(Harness &h, bool ignore) {
  rip::Layout layout = make_layout("dense", 6, {{"cells", "16"}, {"maxsize", "48"}, {"leaves", "100"}}, 27);
  h.load(layout);
  describe(h);
  if (ignore) {
    rip::LinkItem item;
    item.kind = rip::LinkItem::PAUSE_IGNORE;
    h.insert(first_packet_of(h, 1), item);
    h.resend_aborted = false;
  }
  h.bring_up();
  h.finish_stripes(6000 * PS_PER_US);
  uint32_t overflow = h.spi_read(reg::PKT_OVERFLOW);
  h.log("pause changes " + std::to_string(h.pause_toggles()) + ", overflows " + std::to_string(overflow));
  if (ignore) {
    judge_flagged_allowed(h);
    if (overflow == 0 || h.replays_done == 0)
      throw Failure("a server ignoring pause caused no overflow and replay");
  } else {
    judge(h, 0);
    if (overflow != 0 || h.pause_toggles() < 3)
      throw Failure("pause did not hold the server off without loss");
  }
}

void scenario_pause_honored(Harness &h) { run_pause(h, false); }

void scenario_pause_ignored(Harness &h) { run_pause(h, true); }

}  // namespace

const std::vector<Scenario> &scenarios() {
  static std::vector<Scenario> list = {
      {"empty_stripes", true, "stripes with no placements, one of one tile", scenario_empty_stripes},
      {"one_tile", true, "one-tile stripe, dense overlaps", scenario_one_tile},
      {"two_tile", true, "two-tile stripe, all eight orientations", scenario_two_tile},
      {"three_tile", true, "three-tile stripe, cells across tile and stripe edges", scenario_three_tile},
      {"stack_limit", true, "hierarchy at the stack limit", scenario_stack_limit},
      {"corrupt_replay", true, "corrupt packet, replay, exact stripe", scenario_corrupt_replay},
      {"drop_replay", true, "dropped packet, replay, exact stripe", scenario_drop_replay},
      {"malformed_restart", true, "missing POP, flagged stripe, next stripe exact", scenario_malformed_restart},
      {"tx_reset", true, "transmit reset in mid-stripe", scenario_tx_reset},
      {"rx_reset_replay", true, "receive reset between a corrupt packet and its replay", scenario_rx_reset_replay},
      {"reset_first_access", true, "register access right after every reset", scenario_reset_first_access},
      {"refresh_collision", true, "line reads meeting SDRAM refresh", scenario_refresh_collision},
      {"rate_envelope", false, "64 tiles at the workload envelope edge", scenario_rate_envelope},
      {"rate_array", false, "64 tiles, each one arrayed subtree", scenario_rate_array},
      {"beyond_envelope", false, "beyond the envelope: clean underrun abort", scenario_beyond_envelope},
      {"thrash_library", false, "cache-thrashing library", scenario_thrash_library},
      {"reordered", false, "two packets swapped, replay, exact", scenario_reordered},
      {"pause_honored", false, "placements at line rate held off by pause, no loss", scenario_pause_honored},
      {"pause_ignored", false, "server ignoring pause: overflow, replay, never wrong", scenario_pause_ignored},
      {"lost_clock", false, "forwarded clock stopped for 20 us before the placements", scenario_lost_clock},
  };
  static bool extended = false;
  if (!extended) {
    for (const auto &more : {reset_scenarios(),
                             link_scenarios(),
                             memory_scenarios(),
                             checker_scenarios(),
                             txdelay_scenarios(),
                             training_scenarios(),
                             sdram_loss_scenarios(),
                             clockloss_scenarios(),
                             diag_scenarios(),
                             abort_scenarios(),
                             counters_scenarios(),
                             txreset_scenarios(),
                             txreset_tail_scenarios(),
                            })
      list.insert(list.end(), more.begin(), more.end());
    std::vector<Scenario> dose = dose_scenarios();
    list.insert(list.end(), dose.begin(), dose.end());
    extended = true;
  }
  return list;
}
