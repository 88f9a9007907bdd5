#include <cstdio>
#include <set>

#include "Vtb_top.h"
#include "registers.h"
#include "scenario_common.h"

using namespace event_log;
using namespace stripe_checks;

namespace {

constexpr uint32_t LINK_RETRY = 1u << 9;
constexpr unsigned STRIPE_PACKETS_2 = 2 * rip::TX_PACKETS_PER_TILE;

void renumber(rip::Section &section, unsigned stripe) {
  for (rip::Record &record : section.records) {
    if (rip::rec_type(record) == rip::REC_STRIPE_START)
      record = rip::rec_stripe_start(stripe, rip::rec_tile_count(record));
    else if (rip::rec_type(record) == rip::REC_TILE_END)
      record = rip::rec_tile_end(stripe, rip::rec_tile(record));
  }
}

// a POP at depth 0 just ahead of the tile's TILE_END, stack underflow
void break_tile(rip::Section &section, unsigned tile) {
  for (size_t i = 0; i < section.records.size(); ++i)
    if (rip::rec_type(section.records[i]) == rip::REC_TILE_END && rip::rec_tile(section.records[i]) == tile) {
      section.records.insert(section.records.begin() + long(i), rip::rec_pop());
      return;
    }
  throw Failure("no TILE_END for tile " + std::to_string(tile));
}

size_t words_of(const rip::Section &section) {
  size_t words = 0;
  for (const auto &cell : section.cells)
    words += cell.second.blocks() * rip::BLOCK_WORDS;
  return words;
}

rip::LinkItem hold_item() {
  rip::LinkItem item;
  item.kind = rip::LinkItem::WAIT_RESUME;
  return item;
}

// Every section goes in packets of its own, so a hold or a timed release never carries a record
// of the section next to it.
std::vector<rip::LinkItem> script_of(const rip::Layout &layout, const std::vector<size_t> &restart_after,
                                     const std::set<size_t> &hold_before) {
  std::vector<rip::LinkItem> items;
  std::set<size_t> restarts(restart_after.begin(), restart_after.end());
  for (size_t i = 0; i < layout.sections.size(); ++i) {
    if (hold_before.count(i))
      items.push_back(hold_item());
    std::vector<rip::LinkItem> section = rip::packetize_section(layout, i);
    items.insert(items.end(), section.begin(), section.end());
    if (restarts.count(i)) {
      items.push_back(hold_item());
      items.push_back(rip::restart_item());
    }
  }
  return items;
}

// sequence number of the n-th packet sent so far that carries a record of this type, or -1
long long record_seq(Harness &h, unsigned type, unsigned nth) {
  for (const auto &entry : h.server().history()) {
    if (entry.second.type != rip::PKT_RECORDS)
      continue;
    const std::vector<uint32_t> &payload = entry.second.payload;
    for (size_t i = 0; i + 1 < payload.size(); i += 2) {
      rip::Record record = (rip::Record(payload[i + 1]) << 32) | payload[i];
      if (rip::rec_type(record) == type && nth-- == 0)
        return entry.first;
    }
  }
  return -1;
}

bool accepted(uint32_t last_good, long long seq) { return seq >= 0 && int32_t(last_good - uint32_t(seq)) >= 0; }

// exactly one attempt of the stripe, and it came out whole and exact
void require_once_exact(Harness &h, unsigned stripe) {
  std::vector<rip::StripeVerdict> found = verdicts_of(h, stripe);
  std::string list;
  for (const rip::StripeVerdict &verdict : found)
    list += std::string(list.empty() ? "" : ", ") + rip::verdict_name(verdict.verdict) + " (" + verdict.reason + ")";
  if (found.size() != 1 || found[0].verdict != rip::VERDICT_EXACT)
    throw Failure("stripe " + stripe_name(stripe) + " reached the blanker " + std::to_string(found.size()) +
                  " times, expected once and exact: " + list);
}

// With the host service off, the abort is taken by the scenario: INT_STRIPE_ABORT cleared and
// STRIPE_STATUS read once it shows the resume wait.
uint32_t take_abort(Harness &h) {
  uint32_t pending = h.spi_read(reg::INT_STATUS);
  if (!(pending & reg::INT_STRIPE_ABORT))
    throw Failure("host_irq with INT_STATUS " + hex32(pending) + " and no stripe abort");
  h.spi_write(reg::INT_STATUS, reg::INT_STRIPE_ABORT);
  uint32_t status = h.spi_read(reg::STRIPE_STATUS);
  uint64_t deadline = h.now() + 500 * PS_PER_US;
  while (!reg::resume_wait(status)) {
    if (h.now() > deadline)
      throw Failure("STRIPE_STATUS never showed the resume wait after an abort: " + hex32(status));
    h.run_for(5 * PS_PER_US);
    status = h.spi_read(reg::STRIPE_STATUS);
  }
  return status;
}

// library load behind an abort

void run_waiting_load(Harness &h, bool transmit_reset) {
  unsigned first = transmit_reset ? 300 : 200;
  unsigned stripes = transmit_reset ? 3 : 4;
  rip::Layout layout = generate(4, stripes, first, transmit_reset ? 52 : 51, SMALL);
  if (!transmit_reset)
    break_tile(layout.sections[stripes], 3);
  layout.sections.push_back(layout.sections[0]);
  h.load(layout);
  describe(h);

  // the whole stream goes back to back; the hold at the end only serves an abort that names the
  // broken stripe itself
  std::vector<rip::LinkItem> items = script_of(layout, {}, {});
  items.push_back(hold_item());
  items.push_back(rip::restart_item());
  h.set_script(items);
  h.bring_up();
  h.service_enabled = false;

  // STATUS is read at once after the abort, ahead of the flush
  uint32_t last_good = 0;
  uint32_t status = 0;
  uint64_t abort_ps = 0;
  if (transmit_reset) {
    h.run_until([&] { return packets_on_link(h, first) >= 12; }, 3000 * PS_PER_US,
                "stripe " + std::to_string(first) + " near the end of tile 0");
    last_good = h.spi_read(reg::LAST_GOOD_SEQ);
    h.spi_write(reg::CONTROL, reg::TX_RESET);
    abort_ps = h.now();
    uint64_t packets = packets_on_link(h, first);
    status = h.spi_read(reg::STATUS);
    h.spi_write(reg::CONTROL, 0);
    h.log("transmit reset at packet " + std::to_string(packets) + " of stripe " + std::to_string(first));
    if (packets < 16 || packets >= 32)
      throw Failure("transmit reset landed at packet " + std::to_string(packets) + " of stripe " +
                    std::to_string(first) + ", outside tile 1");
  } else {
    // LAST_GOOD_SEQ from the last read that ended before the interrupt was captured before the abort
    for (;;) {
      uint32_t value = h.spi_read(reg::LAST_GOOD_SEQ);
      if (h.top().host_irq)
        break;
      last_good = value;
      if (h.now() > 3000 * PS_PER_US)
        throw Failure("time-out after 3000 us waiting for the stream error");
    }
    abort_ps = h.now();
    status = h.spi_read(reg::STATUS);
  }

  // the load was queued behind the stripes and not yet taken
  long long begin_seq = record_seq(h, rip::REC_LIB_BEGIN, 1);
  h.log("at the abort: LAST_GOOD_SEQ " + std::to_string(last_good) + ", second LIB_BEGIN in packet " +
        std::to_string(begin_seq) + ", STATUS " + hex32(status));
  if (!accepted(last_good, begin_seq))
    throw Failure("the second LIB_BEGIN was not accepted before the abort (LAST_GOOD_SEQ " +
                  std::to_string(last_good) + ", its packet " + std::to_string(begin_seq) + ")");
  if (!(status & reg::LIBRARY_VALID))
    throw Failure("LIBRARY_VALID already 0 right after the abort, STATUS " + hex32(status));
  if (!(status & DISCARDING))
    throw Failure("input not discarded after the abort, STATUS " + hex32(status));

  // through the flush and the discard the library stays valid
  auto watch_library = [&](uint64_t until_ps) {
    do {
      status = h.spi_read(reg::STATUS);
      if (!(status & reg::LIBRARY_VALID)) {
        char text[160];
        std::snprintf(text, sizeof text, "LIBRARY_VALID read 0 %.1f us after the abort, with input discarded until "
                      "RESTART (STATUS %s)", double(h.now() - abort_ps) / PS_PER_US, hex32(status).c_str());
        throw Failure(text);
      }
    } while (h.now() < until_ps);
  };
  watch_library(abort_ps + 60 * PS_PER_US);

  uint32_t stripe_status = take_abort(h);
  h.log("STRIPE_STATUS " + hex32(stripe_status));
  unsigned named = reg::stripe_number(stripe_status);
  unsigned cause = reg::stripe_cause(stripe_status);
  if (named < first || named >= first + stripes)
    throw Failure("STRIPE_STATUS " + hex32(stripe_status) + " names no stripe of the stream");
  if (transmit_reset ? cause != reg::CAUSE_TX_RESET
                     : cause != reg::CAUSE_STREAM || reg::stripe_error(stripe_status) != rip::ERR_STACK_UNDER)
    throw Failure("STRIPE_STATUS " + hex32(stripe_status) + " has the wrong cause");
  watch_library(0);
  h.handle_abort(stripe_status);
  h.service_enabled = true;

  h.finish_stripes(5000 * PS_PER_US);
  judge(h, transmit_reset ? 1 : 0);
  if (h.aborts_seen != 1)
    throw Failure(std::to_string(h.aborts_seen) + " aborts, expected 1");
  // the load resent behind the stripes may still be writing
  uint64_t deadline = h.now() + 200 * PS_PER_US;
  while (!((status = h.spi_read(reg::STATUS)) & reg::LIBRARY_VALID))
    if (h.now() > deadline)
      throw Failure("library not valid 200 us after the last stripe, STATUS " + hex32(status));
  h.verdict("second LIB_BEGIN accepted before the abort and dropped with it, library valid throughout");
}

void scenario_abort_drops_waiting_load(Harness &h) { run_waiting_load(h, false); }

void scenario_abort_drops_waiting_load_tx_reset(Harness &h) { run_waiting_load(h, true); }

// a load that arrives while the stripe before it is still on the link
void scenario_load_waits_for_link(Harness &h) {
  const unsigned first = 0x400;
  rip::Layout layout = generate(4, 1, first, 53, {{"cells", "5"}, {"maxsize", "32"}, {"leaves", "10"}, {"depth", "2"}});
  rip::Section library = layout.sections[0];
  for (auto &cell : library.cells)
    for (uint8_t &pixel : cell.second.pixels)
      pixel = uint8_t(15 - pixel);
  rip::Section broken = layout.sections[1];
  renumber(broken, first + 1);
  break_tile(broken, 0);
  rip::Section again = layout.sections[1];
  renumber(again, first + 2);
  layout.sections = {layout.sections[0], layout.sections[1], library, broken, again};
  if (words_of(library) > 1024)
    throw Failure("library of " + std::to_string(words_of(library)) + " words would not fit the packet buffer below the pause threshold");
  h.load(layout);
  describe(h);

  // library B is held back until stripe 0x400 is on its tile 1
  h.set_script(script_of(layout, h.expected().restart_after(), {2}));
  h.bring_up();
  h.run_until([&] { return packets_on_link(h, first) >= 16 && h.server().waiting_resume(); }, 3000 * PS_PER_US,
              "stripe 0x400 on its tile 1 with library B held");
  h.server().resume();
  h.log("server: library B released");

  // The whole load must have left the server, and its LIB_BEGIN must have been accepted, while
  // stripe 0x400 is still on the link. The SPI read lasts long enough for the LIB_END packet
  // seen before it to arrive.
  for (;;) {
    long long end_seq = record_seq(h, rip::REC_LIB_END, 1);
    uint32_t last_good = h.spi_read(reg::LAST_GOOD_SEQ);
    long long begin_seq = record_seq(h, rip::REC_LIB_BEGIN, 1);
    if (end_seq >= 0 && accepted(last_good, begin_seq)) {
      h.log("library B sent and its LIB_BEGIN accepted at packet " + std::to_string(packets_on_link(h, first)) +
            " of stripe 0x400");
      break;
    }
    if (!verdicts_of(h, first).empty() || packets_on_link(h, first) >= 4 * rip::TX_PACKETS_PER_TILE)
      throw Failure("library B not sent and accepted before stripe 0x400 left the link (LAST_GOOD_SEQ " +
                    std::to_string(last_good) + ", LIB_BEGIN in packet " + std::to_string(begin_seq) +
                    ", LIB_END in packet " + std::to_string(end_seq) + ")");
  }

  h.finish_stripes(4000 * PS_PER_US);
  judge(h, 0);
  if (h.aborts_seen != 1)
    throw Failure(std::to_string(h.aborts_seen) + " aborts, expected 1");
  uint32_t status = h.abort_status[0];
  if (reg::stripe_cause(status) != reg::CAUSE_STREAM || reg::stripe_error(status) != rip::ERR_STACK_UNDER)
    throw Failure("abort reported as " + hex32(status) + ", expected stream error 2");
  require_once_exact(h, first);
  h.verdict("stripe 0x400 once and exact from library A, stripe 0x402 exact from library B");
}

// An abort that lands while the rest of stripe A is whole in the output FIFO. Where A then
// reaches the blanker whole, the abort must not name it.
void check_whole_not_named(Harness &h, unsigned stripe, uint32_t status) {
  std::vector<rip::StripeVerdict> found = verdicts_of(h, stripe);
  if (found.empty())
    throw Failure("stripe " + stripe_name(stripe) + " not judged after the abort");
  bool whole = found[0].verdict == rip::VERDICT_EXACT;
  h.log("stripe " + stripe_name(stripe) + " " + rip::verdict_name(found[0].verdict) + " (" + found[0].reason +
        "), STRIPE_STATUS " + hex32(status));
  if (whole && reg::stripe_number(status) == stripe)
    throw Failure("STRIPE_STATUS " + hex32(status) + " names stripe " + stripe_name(stripe) +
                  " as the first to resend, but it reached the blanker whole with no ABORT packet");
}

// the landing counts only while the stripe was still on the link
void check_landing(Harness &h, unsigned stripe, uint64_t landing_ps, double planned_us) {
  uint64_t end_ps = h.timing().at(stripe).last_word_ps;
  double before_us = (double(end_ps) - double(landing_ps)) / PS_PER_US;
  char text[160];
  std::snprintf(text, sizeof text, "stripe %s: abort landed %.2f us before its last word, %.1f us planned",
                stripe_name(stripe).c_str(), before_us, planned_us);
  h.log(text);
  if (landing_ps >= end_ps || before_us > FIFO_SPAN_US)
    throw Failure(std::string(text) + ", outside the last 15.1 us of the stripe");
}

uint64_t planned_end_ps(Harness &h, unsigned stripe) {
  return h.timing().at(stripe).first_header_ps +
         uint64_t(((STRIPE_PACKETS_2 - 1) * rip::TX_PACKET_WORDS + rip::TX_PAYLOAD_WORDS + 1) * rip::TX_WORD_PS);
}

void scenario_abort_after_last_packet_whole(Harness &h) {
  const double landings[] = {14.0, 9.7, 5.4, 1.0};
  const unsigned rounds = 4;
  rip::Layout made = generate(2, 1, 0x51, 54, SMALL);
  rip::Layout layout;
  for (unsigned k = 0; k < rounds; ++k) {
    rip::Section whole = made.sections[1];
    renumber(whole, 0x51 + k);
    layout.sections.push_back(made.sections[0]);
    layout.sections.push_back(whole);

    // the last round has no later stripe for the abort to take
    if (k + 1 < rounds) {
      rip::Section later = made.sections[1];
      renumber(later, 0x61 + k);
      layout.sections.push_back(later);
    }
  }
  h.load(layout);
  describe(h);
  h.bring_up();

  for (unsigned k = 0; k < rounds; ++k) {
    unsigned stripe = 0x51 + k;
    h.run_until([&] { return packets_on_link(h, stripe) > 0; }, 3000 * PS_PER_US,
                "stripe " + stripe_name(stripe) + " on the link");
    h.service_enabled = false;
    uint64_t landing_ps = planned_end_ps(h, stripe) - uint64_t(landings[k] * PS_PER_US);
    h.spi_write(reg::CONTROL, reg::SDRAM_RESET, landing_ps - SPI_WRITE_EFFECT_PS);
    h.run_for(2 * PS_PER_US);
    h.spi_write(reg::CONTROL, 0);
    h.run_until([&] { return !verdicts_of(h, stripe).empty(); }, 200 * PS_PER_US,
                "stripe " + stripe_name(stripe) + " judged");
    check_landing(h, stripe, landing_ps, landings[k]);
    h.run_for(10 * PS_PER_US);

    if (!h.top().host_irq) {
      if (k + 1 < rounds)
        throw Failure("no abort reported for the SDRAM reset while stripe " + stripe_name(0x61 + k) +
                      " was in progress");
      h.log("no abort reported, no stripe was left in progress");
    } else {
      uint32_t status = take_abort(h);
      check_whole_not_named(h, stripe, status);
      if (reg::stripe_cause(status) != reg::CAUSE_SDRAM_RESET)
        throw Failure("STRIPE_STATUS " + hex32(status) + " after an SDRAM reset");
      h.handle_abort(status);
    }
    h.service_enabled = true;
  }

  h.finish_stripes(4000 * PS_PER_US);
  judge(h, 0);
  for (unsigned k = 0; k < rounds; ++k)
    require_once_exact(h, 0x51 + k);
  h.verdict("every stripe that reached the blanker whole was neither named nor resent");
}

void scenario_abort_after_last_packet_whole_stream(Harness &h) {
  const double landings[] = {12.0, 7.0, 2.0};
  const unsigned rounds = 3;
  rip::Layout made = generate(2, 1, 0x51, 55, SMALL);
  rip::Layout layout;
  layout.sections.push_back(made.sections[0]);
  std::set<size_t> holds;
  for (unsigned k = 0; k < rounds; ++k) {
    rip::Section whole = made.sections[1];
    renumber(whole, 0x51 + k);
    layout.sections.push_back(whole);

    // a later stripe whose first record after STRIPE_START is a POP at depth 0
    rip::Section broken;
    broken.records = {rip::rec_stripe_start(0x61 + k, 1), rip::rec_pop(), rip::rec_tile_end(0x61 + k, 0)};
    holds.insert(layout.sections.size());
    layout.sections.push_back(broken);
  }
  h.load(layout);
  describe(h);
  h.set_script(script_of(layout, h.expected().restart_after(), holds));
  h.bring_up();

  // the broken packet is 11 words, and the error is taken a few cycles after it is committed
  const uint64_t error_latency_ps = 400000;
  for (unsigned k = 0; k < rounds; ++k) {
    unsigned stripe = 0x51 + k;
    h.run_until([&] { return packets_on_link(h, stripe) > 0 && h.server().waiting_resume(); }, 3000 * PS_PER_US,
                "stripe " + stripe_name(stripe) + " on the link with the broken stripe held");
    h.service_enabled = false;
    uint64_t release_ps = planned_end_ps(h, stripe) - uint64_t(landings[k] * PS_PER_US) - error_latency_ps;
    h.at(release_ps, [&h] { h.server().resume(); });
    h.run_until([&] { return bool(h.top().host_irq); }, 200 * PS_PER_US, "abort after the broken stripe");
    uint64_t landing_ps = h.now();
    h.run_until([&] { return !verdicts_of(h, stripe).empty(); }, 200 * PS_PER_US,
                "stripe " + stripe_name(stripe) + " judged");
    check_landing(h, stripe, landing_ps, landings[k]);

    uint32_t status = take_abort(h);
    check_whole_not_named(h, stripe, status);
    if (reg::stripe_cause(status) != reg::CAUSE_STREAM || reg::stripe_error(status) != rip::ERR_STACK_UNDER)
      throw Failure("STRIPE_STATUS " + hex32(status) + ", expected stream error 2");
    h.handle_abort(status);
    h.service_enabled = true;
  }

  h.finish_stripes(3000 * PS_PER_US);
  judge(h, 0);
  for (unsigned k = 0; k < rounds; ++k)
    require_once_exact(h, 0x51 + k);
  h.verdict("every stripe that reached the blanker whole was neither named nor resent");
}

// STRIPE_STATUS and the stripe done event

rip::Layout numbered_pair(uint64_t seed) {
  rip::Layout layout = generate(2, 2, 0x1234, seed, SMALL);
  renumber(layout.sections[2], 0xBEEF);
  return layout;
}

void require_status_on_link(Harness &h, unsigned stripe) {
  h.run_until([&] { return packets_on_link(h, stripe) >= 4; }, 3000 * PS_PER_US,
              "stripe " + stripe_name(stripe) + " on the link");
  uint64_t before = packets_on_link(h, stripe);
  uint32_t status = h.spi_read(reg::STRIPE_STATUS);
  uint64_t after = packets_on_link(h, stripe);
  h.log("STRIPE_STATUS " + hex32(status) + " read between packets " + std::to_string(before) + " and " +
        std::to_string(after) + " of stripe " + stripe_name(stripe));
  if (after >= STRIPE_PACKETS_2 || !verdicts_of(h, stripe).empty())
    throw Failure("stripe " + stripe_name(stripe) + " left the link during the read");
  uint32_t expected = (1u << 16) | stripe;
  if (status != expected)
    throw Failure("STRIPE_STATUS " + hex32(status) + " while stripe " + stripe_name(stripe) +
                  " was on the link, expected " + hex32(expected));
}

void scenario_stripe_status_number_on_link(Harness &h) {
  h.load(numbered_pair(56));
  describe(h);
  h.bring_up();
  require_status_on_link(h, 0x1234);
  require_status_on_link(h, 0xBEEF);
  h.finish_stripes(3000 * PS_PER_US);
  judge(h, 0);
  uint32_t status = h.spi_read(reg::STRIPE_STATUS);
  if (status != 0x0002BEEF)
    throw Failure("STRIPE_STATUS " + hex32(status) + " after both stripes, expected 0x0002beef");
}

void scenario_stripe_done_event_number(Harness &h) {
  h.load(numbered_pair(57));
  describe(h);
  h.bring_up();
  h.finish_stripes(3000 * PS_PER_US);
  judge(h, 0);

  Log log = h.drain_log(64);
  std::vector<unsigned> done;
  for (const Harness::LogEntry &entry : log)
    if (entry.code == EV_STRIPE_DONE)
      done.push_back(entry.argument);
  std::string list;
  for (unsigned argument : done)
    list += std::string(list.empty() ? "" : ", ") + hex(argument);
  h.log("stripe done entries: " + list);
  if (done != std::vector<unsigned>{0x1234, 0xBEEF})
    throw Failure("stripe done entries carry " + (list.empty() ? std::string("nothing") : list) +
                  ", expected 0x1234 then 0xbeef");
}

void scenario_stripe_status_cause_cleared(Harness &h) {
  rip::Layout layout = generate(1, 2, 1, 58, SMALL);
  break_tile(layout.sections[1], 0);
  h.load(layout);
  describe(h);
  h.bring_up();
  h.finish_stripes(3000 * PS_PER_US);
  judge(h, 0);
  uint32_t aborted = h.abort_status.empty() ? 0 : h.abort_status[0];
  if (h.aborts_seen != 1 || reg::stripe_number(aborted) != 1 || reg::stripe_cause(aborted) != reg::CAUSE_STREAM ||
      reg::stripe_error(aborted) != rip::ERR_STACK_UNDER)
    throw Failure(std::to_string(h.aborts_seen) + " aborts, the first with STRIPE_STATUS " + hex32(aborted) +
                  ", expected one for stripe 1 with stream error 2");
  require_once_exact(h, 2);
  uint32_t status = h.spi_read(reg::STRIPE_STATUS);
  if (status != 0x00020002)
    throw Failure("STRIPE_STATUS " + hex32(status) + " after stripe 2 completed, expected 0x00020002");
}

// event log

void scenario_control_two_events(Harness &h) {
  h.checker_not_judged("no stripe is sent");
  h.bring_up();
  h.run_for(20 * PS_PER_US);
  h.drain_log(64);
  uint32_t lost_before = h.spi_read(reg::LOST_EVENTS);
  if (h.spi_read(reg::LOG_STATUS) & 0x3FF)
    throw Failure("event log not empty before the write");

  h.spi_write(reg::CONTROL, reg::RESUME | LINK_RETRY);
  h.run_for(2 * PS_PER_US);
  uint32_t lost_after = h.spi_read(reg::LOST_EVENTS);
  Log log = h.drain_log(16);
  h.log("LOST_EVENTS " + std::to_string(lost_before) + " before the write, " + std::to_string(lost_after) + " after");

  require_entry(log, EV_HOST_RESUME, 0, "the resume write");
  long retry = find_entry(log, EV_HOST_RETRY);
  unsigned missing = retry < 0 ? 1 : 0;
  if (retry >= 0 && log[size_t(retry)].argument != 1)
    throw Failure("LINK_RETRY on a link that is up logged with argument " + std::to_string(log[size_t(retry)].argument));
  if (lost_after - lost_before != missing)
    throw Failure("one CONTROL write with RESUME and LINK_RETRY: " +
                  std::string(missing ? "the LINK_RETRY event (0x42) is not logged" : "both events logged") +
                  " and LOST_EVENTS went from " + std::to_string(lost_before) + " to " + std::to_string(lost_after));
  h.verdict(missing ? "LINK_RETRY event counted as lost" : "resume and LINK_RETRY events both logged");
}

}  // namespace

std::vector<Scenario> abort_scenarios() {
  return {
      {"abort_drops_waiting_load", true, "stream error abort with a library load waiting behind it",
       scenario_abort_drops_waiting_load},
      {"abort_drops_waiting_load_tx_reset", true, "transmit reset abort with a library load waiting behind it",
       scenario_abort_drops_waiting_load_tx_reset},
      {"load_waits_for_link", true, "library load sent while the stripe before it is on the link",
       scenario_load_waits_for_link},
      {"abort_after_last_packet_whole", true, "SDRAM resets while a stripe's last packets are whole in the FIFO",
       scenario_abort_after_last_packet_whole},
      {"abort_after_last_packet_whole_stream", true,
       "stream errors while a stripe's last packets are whole in the FIFO", scenario_abort_after_last_packet_whole_stream},
      {"stripe_status_number_on_link", true, "STRIPE_STATUS names the stripe on the link",
       scenario_stripe_status_number_on_link},
      {"stripe_done_event_number", true, "stripe done events carry their own stripe numbers",
       scenario_stripe_done_event_number},
      {"stripe_status_cause_cleared", true, "abort cause cleared by the next completed stripe",
       scenario_stripe_status_cause_cleared},
      {"control_two_events", true, "one CONTROL write with RESUME and LINK_RETRY", scenario_control_two_events},
  };
}
