#include <algorithm>
#include <cstdio>
#include <memory>
#include <vector>

#include "Vtb_top.h"
#include "registers.h"
#include "scenario_common.h"

using namespace event_log;
using namespace stripe_checks;

namespace {

constexpr uint32_t INT_LOG_EVENT = 1u << 6;
constexpr uint32_t INT_ALL = 0x3FF;

// keep the first tiles of a stripe
void shorten(rip::Section &section, unsigned tiles) {
  std::vector<rip::Record> kept;
  for (const rip::Record &record : section.records) {
    if (rip::rec_type(record) == rip::REC_STRIPE_START) {
      kept.push_back(rip::rec_stripe_start(rip::rec_stripe(record), tiles));
      continue;
    }
    kept.push_back(record);
    if (rip::rec_type(record) == rip::REC_TILE_END && rip::rec_tile(record) + 1 == tiles)
      break;
  }
  section.records = kept;
}

// every section in packets of its own, with the server held ahead of some of them and a
// RESTART packet sent after some of those holds
std::vector<rip::LinkItem> script_held_before(const rip::Layout &layout, const std::vector<size_t> &held,
                                              const std::vector<size_t> &restarted = {}) {
  std::vector<rip::LinkItem> items;
  for (size_t i = 0; i < layout.sections.size(); ++i) {
    if (std::find(held.begin(), held.end(), i) != held.end()) {
      rip::LinkItem hold;
      hold.kind = rip::LinkItem::WAIT_RESUME;
      items.push_back(hold);
      if (std::find(restarted.begin(), restarted.end(), i) != restarted.end())
        items.push_back(rip::restart_item());
    }
    std::vector<rip::LinkItem> section = rip::packetize_section(layout, i);
    items.insert(items.end(), section.begin(), section.end());
  }
  return items;
}

std::string verdict_list(const std::vector<rip::StripeVerdict> &found) {
  std::string list;
  for (const rip::StripeVerdict &verdict : found)
    list += std::string(list.empty() ? "" : ", ") + rip::verdict_name(verdict.verdict) +
            (verdict.reason.empty() ? std::string() : " (" + verdict.reason + ")");
  return list.empty() ? "nothing" : list;
}

// where a transmit reset stopped the lanes in a flagged attempt
bool cut_place(const rip::StripeVerdict &verdict, unsigned &tile, unsigned &row) {
  if (verdict.verdict != rip::VERDICT_FLAGGED)
    return false;
  const char *reason = verdict.reason.c_str();
  return std::sscanf(reason, "cut at tile %u row %u", &tile, &row) == 2 ||
         std::sscanf(reason, "link stopped before tile %u row %u", &tile, &row) == 2;
}

// the stripe reached the blanker twice: cut in the given tile, then whole and exact
void require_cut_then_exact(Harness &h, unsigned stripe, unsigned tile) {
  std::vector<rip::StripeVerdict> found = verdicts_of(h, stripe);
  unsigned cut_tile = 0, cut_row = 0;
  if (found.size() != 2 || !cut_place(found[0], cut_tile, cut_row) || cut_tile != tile ||
      found[1].verdict != rip::VERDICT_EXACT)
    throw Failure("stripe " + stripe_name(stripe) + " reached the blanker as " + verdict_list(found) +
                  ", expected cut in tile " + std::to_string(tile) + ", then exact");
}

void require_once_exact(Harness &h, unsigned stripe) {
  std::vector<rip::StripeVerdict> found = verdicts_of(h, stripe);
  if (found.size() != 1 || found[0].verdict != rip::VERDICT_EXACT)
    throw Failure("stripe " + stripe_name(stripe) + " reached the blanker as " + verdict_list(found) +
                  ", expected once and exact");
}

std::string entry_text(const Harness::LogEntry &entry) {
  char text[24];
  std::snprintf(text, sizeof text, "0x%02x/0x%04x", entry.code, entry.argument);
  return text;
}

std::string log_text(const Log &log) {
  std::string text;
  for (const Harness::LogEntry &entry : log)
    text += std::string(text.empty() ? "" : ", ") + entry_text(entry);
  return text.empty() ? "nothing" : text;
}

std::string note_text(const std::vector<long long> &values) {
  std::string text;
  for (long long value : values)
    text += std::string(text.empty() ? "" : ", ") + stripe_name(unsigned(value));
  return text.empty() ? "none" : text;
}

// STRIPE_START notes from the dispatcher, from index from on
std::vector<long long> starts_from(size_t from) {
  const std::vector<long long> &all = reset_probe_notes("stripe_start");
  return std::vector<long long>(all.begin() + long(std::min(from, all.size())), all.end());
}

bool ends_with(const std::vector<long long> &values, const std::vector<long long> &tail) {
  return values.size() >= tail.size() && std::equal(tail.begin(), tail.end(), values.end() - long(tail.size()));
}

// the codes of the stripe control in log order, stripe done and abort
Log stripe_entries(const Log &log) {
  Log found;
  for (const Harness::LogEntry &entry : log)
    if (entry.code == EV_STRIPE_DONE || entry.code == EV_STRIPE_ABORT)
      found.push_back(entry);
  return found;
}

// What the host reads once the abort has had time to reach the resume wait. Without an abort
// the wait never comes, and the values read at the end of it are judged.
struct HostView {
  uint32_t pending = 0;
  uint32_t stripe_status = 0;
  uint32_t status = 0;
  Log log;
};

HostView read_outcome(Harness &h, const std::string &after = "the transmit reset") {
  HostView view;
  h.run_for(2 * PS_PER_US);
  view.pending = h.spi_read(reg::INT_STATUS);
  uint64_t deadline = h.now() + 300 * PS_PER_US;
  do
    view.stripe_status = h.spi_read(reg::STRIPE_STATUS);
  while (!reg::resume_wait(view.stripe_status) && h.now() < deadline);
  view.status = h.spi_read(reg::STATUS);
  view.log = h.drain_log(64);
  h.log("after " + after + ": INT_STATUS " + hex32(view.pending) + ", STRIPE_STATUS " +
        hex32(view.stripe_status) + ", STATUS " + hex32(view.status) + ", stripe entries " +
        log_text(stripe_entries(view.log)));
  return view;
}

void check_registers(const HostView &view, uint32_t expected, std::vector<std::string> &wrong) {
  if (view.stripe_status != expected)
    wrong.push_back("STRIPE_STATUS " + hex32(view.stripe_status) + ", expected " + hex32(expected));
  if (!(view.pending & reg::INT_STRIPE_ABORT) || (view.pending & reg::INT_STRIPE_DONE) ||
      !(view.pending & INT_LOG_EVENT))
    wrong.push_back("INT_STATUS " + hex32(view.pending) + ", expected STRIPE_ABORT and LOG_EVENT set and " +
                    "STRIPE_DONE clear");
  if (!(view.status & DISCARDING))
    wrong.push_back("STATUS " + hex32(view.status) + " without DISCARDING");
}

// The stripe control entries since the last drain must be exactly these, so a done entry for
// the cut stripe, a missing abort or a wrong cause or tile all fail.
void check_entries(const Log &log, const std::vector<std::pair<unsigned, unsigned>> &expected,
                   std::vector<std::string> &wrong) {
  Log found = stripe_entries(log);
  bool same = found.size() == expected.size();
  for (size_t i = 0; same && i < found.size(); ++i)
    same = found[i].code == expected[i].first && found[i].argument == expected[i].second;
  if (same)
    return;
  std::string want;
  for (const auto &entry : expected) {
    char text[24];
    std::snprintf(text, sizeof text, "0x%02x/0x%04x", entry.first, entry.second);
    want += std::string(want.empty() ? "" : ", ") + text;
  }
  wrong.push_back("stripe entries of the event log " + log_text(found) + ", expected " + want);
}

void fail_on(const std::vector<std::string> &wrong, const std::string &what) {
  if (wrong.empty())
    return;
  std::string text;
  for (const std::string &part : wrong)
    text += "; " + part;
  throw Failure(what + text);
}

// the host takes the abort: clears the interrupt and resumes, and the server resends from the
// named stripe
void resume_and_resend(Harness &h, uint32_t stripe_status) {
  h.spi_write(reg::INT_STATUS, reg::INT_STRIPE_ABORT);
  h.handle_abort(stripe_status);
  h.service_enabled = true;
}

// after the resend the log holds the resume and the done entries of the resent stripes, in order
void check_resend_log(Harness &h, const std::vector<unsigned> &done) {
  Log log = h.drain_log(64);
  std::vector<std::pair<unsigned, unsigned>> expected;
  for (unsigned stripe : done)
    expected.push_back({EV_STRIPE_DONE, stripe});
  std::vector<std::string> wrong;
  check_entries(log, expected, wrong);
  long resume = find_entry(log, EV_HOST_RESUME);
  long first_done = find_entry(log, EV_STRIPE_DONE);
  if (resume < 0 || first_done < resume)
    wrong.push_back("no resume entry ahead of the resent stripes: " + log_text(log));
  fail_on(wrong, "after the resend");
}

void require_no_wrong(Harness &h) {
  for (const rip::StripeVerdict &verdict : h.checker().verdicts())
    if (verdict.verdict == rip::VERDICT_WRONG)
      throw Failure("stripe " + stripe_name(verdict.stripe) + " WRONG: " + verdict.reason);
}

// the held stripe arrives and is dropped while the host has not resumed
void require_held_discarded(Harness &h, unsigned later, size_t discarded_at_reset) {
  h.run_until([&] { return h.server().in_packet() || h.server().done(); }, 100 * PS_PER_US,
              "stripe " + stripe_name(later) + " on the input");
  h.run_for(60 * PS_PER_US);
  uint32_t status = h.spi_read(reg::STATUS);
  size_t discarded = reset_probe_notes("discarded_beat").size() - discarded_at_reset;
  h.log("before the resume: STATUS " + hex32(status) + ", " + std::to_string(discarded) + " beats discarded");
  if (!(status & DISCARDING) || discarded == 0)
    throw Failure("input of stripe " + stripe_name(later) + " not discarded before the resume (STATUS " +
                  hex32(status) + ", " + std::to_string(discarded) + " beats discarded)");
}

void require_idle_status(Harness &h, unsigned last) {
  uint32_t status = h.spi_read(reg::STATUS);
  uint32_t stripe_status = h.spi_read(reg::STRIPE_STATUS);
  uint32_t expected = (2u << 16) | last;
  if ((status & DISCARDING) || stripe_status != expected)
    throw Failure("at the end STATUS " + hex32(status) + ", STRIPE_STATUS " + hex32(stripe_status) +
                  ", expected DISCARDING clear and " + hex32(expected));
}

// One stripe in progress. Stripe 0x64 of one tile ends on the link, the only end since
// bring-up, and a transmit reset cuts stripe 0x65 in its tile 1. Stripe 0x66 is held at the
// server until the reset, so its packets arrive while the input is discarded.
void scenario_tx_reset_after_done_one_open(Harness &h) {
  const unsigned done = 0x64, cut = 0x65, later = 0x66;
  rip::Layout layout = generate(4, 3, done, 61);
  shorten(layout.sections[1], 1);
  h.load(layout);
  describe(h);
  h.set_script(script_held_before(layout, {3}));
  h.bring_up();

  h.run_until([&] { return !verdicts_of(h, done).empty(); }, 3000 * PS_PER_US,
              "stripe " + stripe_name(done) + " judged");
  require_once_exact(h, done);
  h.run_until([&] { return packets_on_link(h, cut) >= 2; }, 500 * PS_PER_US,
              "stripe " + stripe_name(cut) + " on the link");
  h.service_enabled = false;
  h.spi_write(reg::INT_STATUS, INT_ALL);

  // the write lands about five packets after it starts
  h.run_until([&] { return packets_on_link(h, cut) >= rip::TX_PACKETS_PER_TILE + 2; }, 200 * PS_PER_US,
              "stripe " + stripe_name(cut) + " in tile 1");
  if (starts_from(0) != std::vector<long long>{done, cut})
    throw Failure("stripes opened before the transmit reset: " + note_text(starts_from(0)) + ", expected " +
                  stripe_name(done) + ", " + stripe_name(cut));
  if (!h.server().waiting_resume())
    throw Failure("the server is not holding stripe " + stripe_name(later));
  h.spi_write(reg::CONTROL, reg::TX_RESET);
  h.log("transmit reset at packet " + std::to_string(packets_on_link(h, cut)) + " of stripe " + stripe_name(cut));
  h.spi_write(reg::CONTROL, 0);
  size_t discarded_at_reset = reset_probe_notes("discarded_beat").size();
  h.server().resume();
  h.log("server: stripe " + stripe_name(later) + " released");

  HostView view = read_outcome(h);
  std::vector<std::string> wrong;
  check_registers(view, 0x10330000u | cut, wrong);
  check_entries(view.log, {{EV_STRIPE_DONE, done}, {EV_STRIPE_ABORT, 0x3001}}, wrong);
  fail_on(wrong, "transmit reset in tile 1 of stripe " + stripe_name(cut) + " after one stripe end");

  require_held_discarded(h, later, discarded_at_reset);
  size_t starts_at_resume = reset_probe_notes("stripe_start").size();
  if (starts_at_resume != 2)
    throw Failure("stripes opened before the resume: " + note_text(starts_from(0)));

  resume_and_resend(h, view.stripe_status);
  h.finish_stripes(4000 * PS_PER_US);
  judge(h, 1);
  require_once_exact(h, done);
  require_cut_then_exact(h, cut, 1);
  require_once_exact(h, later);
  if (starts_from(starts_at_resume) != std::vector<long long>{cut, later})
    throw Failure("stripes opened after the resume: " + note_text(starts_from(starts_at_resume)) + ", expected " +
                  stripe_name(cut) + ", " + stripe_name(later));
  check_resend_log(h, {cut, later});
  require_idle_status(h, later);
  h.verdict("stripe " + stripe_name(cut) + " aborted with cause 3 and resent from, never reported done");
}

// A later stripe in progress. A first transmit reset cuts stripe 1, and after the resend
// stripe 1 is the only end since that reset. A second transmit reset cuts the one-tile
// stripe 2 with stripe 3 opened behind it.
void scenario_tx_reset_after_done_later_open(Harness &h) {
  const unsigned first = 1, cut = 2, later = 3;
  rip::Layout layout = generate(2, 3, first, 62);
  shorten(layout.sections[2], 1);
  h.load(layout);
  describe(h);
  h.bring_up();

  h.run_until([&] { return packets_on_link(h, first) >= 2; }, 3000 * PS_PER_US,
              "stripe " + stripe_name(first) + " on the link");
  h.spi_write(reg::CONTROL, reg::TX_RESET);
  h.spi_write(reg::CONTROL, 0);
  h.run_until([&] { return verdicts_of(h, first).size() >= 2; }, 3000 * PS_PER_US,
              "stripe " + stripe_name(first) + " resent");
  require_cut_then_exact(h, first, 0);
  if (h.aborts_seen != 1 || h.abort_status[0] != (0x10330000u | first))
    throw Failure("first transmit reset reported as " + std::to_string(h.aborts_seen) + " aborts, the first " +
                  (h.abort_status.empty() ? std::string("none") : hex32(h.abort_status[0])) + ", expected " +
                  hex32(0x10330000u | first));
  h.service_enabled = false;
  size_t starts_at_first = 0;
  for (size_t i = reset_probe_notes("stripe_start").size(); i-- > 0;)
    if (reset_probe_notes("stripe_start")[i] == first) {
      starts_at_first = i;
      break;
    }
  h.spi_write(reg::INT_STATUS, INT_ALL);

  h.run_until([&] { return packets_on_link(h, cut) >= 1 && ends_with(starts_from(0), {cut, later}); },
              200 * PS_PER_US, "stripe " + stripe_name(cut) + " on the link and stripe " + stripe_name(later) +
                                   " opened");
  if (starts_from(starts_at_first) != std::vector<long long>{first, cut, later})
    throw Failure("stripes opened since the resend: " + note_text(starts_from(starts_at_first)));
  if (packets_on_link(h, cut) > 8)
    throw Failure("stripe " + stripe_name(later) + " opened only at packet " +
                  std::to_string(packets_on_link(h, cut)) + " of stripe " + stripe_name(cut) +
                  ", too late to cut the one-tile stripe");
  h.spi_write(reg::CONTROL, reg::TX_RESET);
  h.log("transmit reset at packet " + std::to_string(packets_on_link(h, cut)) + " of stripe " + stripe_name(cut));
  h.spi_write(reg::CONTROL, 0);
  size_t starts_at_reset = reset_probe_notes("stripe_start").size();

  HostView view = read_outcome(h);
  std::vector<std::string> wrong;
  check_registers(view, 0x10330000u | cut, wrong);
  check_entries(view.log,
                {{EV_STRIPE_ABORT, 0x3000}, {EV_STRIPE_DONE, first}, {EV_STRIPE_ABORT, 0x3000}}, wrong);
  fail_on(wrong, "transmit reset in stripe " + stripe_name(cut) + " with stripe " + stripe_name(later) +
                     " open, one stripe end after the last transmit reset");

  resume_and_resend(h, view.stripe_status);
  h.finish_stripes(4000 * PS_PER_US);
  judge(h, 2);
  require_cut_then_exact(h, first, 0);
  require_cut_then_exact(h, cut, 0);
  require_once_exact(h, later);
  if (starts_from(starts_at_reset) != std::vector<long long>{cut, later})
    throw Failure("stripes opened after the resume: " + note_text(starts_from(starts_at_reset)) + ", expected " +
                  stripe_name(cut) + ", " + stripe_name(later));
  check_resend_log(h, {cut, later});
  require_idle_status(h, later);
  h.verdict("stripe " + stripe_name(cut) + " named, not stripe " + stripe_name(later) + ", and resent from");
}

// The spared stripe cut after all. Stripe 0x66 ends on the link, the only end since bring-up.
// An SDRAM reset lands 12.9 us before the end of stripe 0x67, whose last packet is then whole
// in the output FIFO, so the abort spares it and takes stripe 0x68. The next CONTROL write
// also sets TX_RESET and cuts stripe 0x67 about 3.7 us before its end.
void scenario_tx_reset_cuts_spared_stripe_after_done(Harness &h) {
  const unsigned done = 0x66, spared = 0x67, later = 0x68;
  const double sdram_before_us = 12.9;
  rip::Layout layout = generate(2, 3, done, 63);
  h.load(layout);
  describe(h);
  h.reload_library_on_abort = true;
  h.bring_up();

  h.run_until([&] { return !verdicts_of(h, done).empty(); }, 3000 * PS_PER_US,
              "stripe " + stripe_name(done) + " judged");
  require_once_exact(h, done);
  h.run_until([&] { return packets_on_link(h, spared) >= 2; }, 500 * PS_PER_US,
              "stripe " + stripe_name(spared) + " on the link");
  h.service_enabled = false;
  h.spi_write(reg::INT_STATUS, INT_ALL);

  // the end of the stripe from the first header of its tile 1 as the harness took it
  const unsigned packets = 2 * rip::TX_PACKETS_PER_TILE;
  h.run_until([&] { return packets_on_link(h, spared) >= rip::TX_PACKETS_PER_TILE + 1; }, 200 * PS_PER_US,
              "stripe " + stripe_name(spared) + " in tile 1");
  uint64_t seen = packets_on_link(h, spared);
  uint64_t end_ps = h.now() + uint64_t(((packets - seen) * rip::TX_PACKET_WORDS + rip::TX_PAYLOAD_WORDS + 1) *
                                       rip::TX_WORD_PS);
  if (starts_from(0) != std::vector<long long>{done, spared, later})
    throw Failure("stripes opened before the SDRAM reset: " + note_text(starts_from(0)) + ", expected " +
                  stripe_name(done) + ", " + stripe_name(spared) + ", " + stripe_name(later));

  uint64_t sdram_ps = end_ps - uint64_t(sdram_before_us * PS_PER_US);
  h.spi_write(reg::CONTROL, reg::SDRAM_RESET, sdram_ps - SPI_WRITE_EFFECT_PS);
  uint64_t tx_ps = h.now() + 1 + SPI_WRITE_EFFECT_PS;
  h.spi_write(reg::CONTROL, reg::SDRAM_RESET | reg::TX_RESET);
  h.run_for(2 * PS_PER_US);
  h.spi_write(reg::CONTROL, 0);
  char text[160];
  std::snprintf(text, sizeof text, "SDRAM reset %.2f us and transmit reset %.2f us before the planned end of %s",
                double(end_ps - sdram_ps) / PS_PER_US, (double(end_ps) - double(tx_ps)) / PS_PER_US,
                stripe_name(spared).c_str());
  h.log(text);
  if (double(end_ps - sdram_ps) / PS_PER_US > FIFO_SPAN_US || tx_ps >= end_ps)
    throw Failure(std::string(text) + ", outside the last 15.1 us of the stripe");

  HostView view = read_outcome(h);
  std::vector<std::string> wrong;
  check_registers(view, 0x10330000u | spared, wrong);
  check_entries(view.log, {{EV_STRIPE_DONE, done}, {EV_STRIPE_ABORT, 0x4001}, {EV_STRIPE_ABORT, 0x3001}}, wrong);
  std::vector<rip::StripeVerdict> found = verdicts_of(h, spared);
  unsigned cut_tile = 0, cut_row = 0;
  if (found.size() != 1 || !cut_place(found[0], cut_tile, cut_row) || cut_tile != 1)
    wrong.push_back("stripe " + stripe_name(spared) + " reached the blanker as " + verdict_list(found) +
                    ", expected cut in tile 1");
  fail_on(wrong, "SDRAM reset sparing stripe " + stripe_name(spared) + ", then a transmit reset cutting it");
  size_t starts_at_reset = reset_probe_notes("stripe_start").size();

  resume_and_resend(h, view.stripe_status);
  h.finish_stripes(4000 * PS_PER_US);
  judge(h, 1);
  require_once_exact(h, done);
  require_cut_then_exact(h, spared, 1);
  require_once_exact(h, later);
  if (starts_from(starts_at_reset) != std::vector<long long>{spared, later})
    throw Failure("stripes opened after the resume: " + note_text(starts_from(starts_at_reset)) + ", expected " +
                  stripe_name(spared) + ", " + stripe_name(later));
  check_resend_log(h, {spared, later});
  require_idle_status(h, later);
  h.verdict("spared stripe " + stripe_name(spared) + " named again with cause 3 after its cut, then resent from");
}

// Tile 2 renders from about the end of tile 1 to its first slot, two tile periods later, in
// which the engines have 18,104 update slots. 24,000 updates are beyond those even without
// stalls, so an ABORT packet takes the slot.
rip::Layout underrun_stripe(unsigned stripe, uint64_t seed) {
  rip::GenOptions options;
  options.kind = "envelope";
  options.tiles = 3;
  options.first_stripe = stripe;
  options.seed = seed;
  options.params = {{"updates", "24000"}};
  rip::Layout layout;
  std::string error;
  if (!rip::generate(options, layout, error))
    throw Failure("layout generator: " + error);
  return layout;
}

// ABORT packets and stripe ends that left the pins. The transmit side changes its underrun
// toggle at every ABORT packet and its end toggle after the CRC word of every packet with the
// last flag, ABORT packets included. A lane stop cuts the packet in progress, so the count
// starts again at the next header.
struct LinkEvents {
  unsigned aborts = 0;
  unsigned ends = 0;
  unsigned position = 0;
  bool last = false;
  size_t stops = 0;
};

void watch_link_events(Harness &h, const std::shared_ptr<LinkEvents> &events) {
  h.tamper_word = [&h, events](rip::Word128 &word, uint64_t) {
    if (h.output_stops().size() != events->stops) {
      events->stops = h.output_stops().size();
      events->position = 0;
    }
    if (events->position == 0) {
      if (!rip::is_header(word))
        return;
      rip::OutputHeader header = rip::parse_header(word);
      events->last = header.last;
      events->aborts += header.type == rip::OUT_ABORT;
      events->position = 1;
    } else if (++events->position == rip::TX_PAYLOAD_WORDS + 2) {
      events->ends += events->last;
      events->position = 0;
    }
  };
}

std::string link_events_text(const LinkEvents &events) {
  return std::to_string(events.aborts) + " ABORT packets and " + std::to_string(events.ends) + " stripe ends";
}

// The envelope stripe ends in one underrun ABORT packet, the only one since bring-up, and is
// not sent again. After its resume the server loads a new library and sends the dense
// stripes. With done_between one of them ends first, so at the transmit reset the underrun
// toggle has changed once and the end toggle twice. Without it both have changed once. The
// reset cuts the next stripe in its tile 1 while the last stripe is held at the server.
void run_tx_reset_after_underrun(Harness &h, unsigned underrun, bool done_between, uint64_t seed) {
  const unsigned first = underrun + 1;
  const unsigned cut = done_between ? first + 1 : first, later = cut + 1;
  rip::Layout layout = underrun_stripe(underrun, seed);
  rip::Layout dense = generate(3, done_between ? 3 : 2, first, seed);
  if (done_between)
    shorten(dense.sections[1], 1);
  shorten(dense.sections.back(), 1);
  layout.sections.insert(layout.sections.end(), dense.sections.begin(), dense.sections.end());
  h.load(layout);
  describe(h);
  const size_t reload = 2, held = layout.sections.size() - 1;
  h.set_script(script_held_before(layout, {reload, held}, {reload}));
  auto events = std::make_shared<LinkEvents>();
  watch_link_events(h, events);
  h.service_enabled = false;
  h.bring_up();

  // underrun abort
  h.run_until([&] { return !verdicts_of(h, underrun).empty(); }, 3000 * PS_PER_US,
              "stripe " + stripe_name(underrun) + " judged");
  HostView view = read_outcome(h, "the underrun");
  std::vector<std::string> wrong;
  check_registers(view, 0x10130000u | underrun, wrong);
  check_entries(view.log, {{EV_STRIPE_ABORT, 0x1002}}, wrong);
  std::vector<rip::StripeVerdict> found = verdicts_of(h, underrun);
  if (found.size() != 1 || found[0].verdict != rip::VERDICT_FLAGGED || events->aborts != 1)
    wrong.push_back("stripe " + stripe_name(underrun) + " reached the blanker as " + verdict_list(found) +
                    " with " + link_events_text(*events) + " on the link, expected flagged by one ABORT packet");
  fail_on(wrong, "underrun in stripe " + stripe_name(underrun));

  h.run_until([&] { return h.server().waiting_resume(); }, 500 * PS_PER_US,
              "the server to hold after stripe " + stripe_name(underrun));
  h.spi_write(reg::INT_STATUS, INT_ALL);
  h.checker().note_aborted(underrun);
  h.spi_write(reg::CONTROL, reg::RESUME);
  h.server().resume();
  h.log("server: RESTART, the new library and stripe " + stripe_name(first) + " on after the resume");
  h.service_enabled = true;

  // stripe to cut, with the toggle changes counted at the pins
  if (done_between) {
    h.run_until([&] { return !verdicts_of(h, first).empty(); }, 3000 * PS_PER_US,
                "stripe " + stripe_name(first) + " judged");
    require_once_exact(h, first);
  }
  h.run_until([&] { return packets_on_link(h, cut) >= 2; }, 3000 * PS_PER_US,
              "stripe " + stripe_name(cut) + " on the link");
  h.service_enabled = false;
  h.spi_write(reg::INT_STATUS, INT_ALL);
  h.run_until([&] { return packets_on_link(h, cut) >= rip::TX_PACKETS_PER_TILE + 2; }, 200 * PS_PER_US,
              "stripe " + stripe_name(cut) + " in tile 1");
  std::vector<long long> opened = {underrun};
  if (done_between)
    opened.push_back(first);
  opened.push_back(cut);
  if (starts_from(0) != opened)
    throw Failure("stripes opened before the transmit reset: " + note_text(starts_from(0)) + ", expected " +
                  note_text(opened));
  if (!h.server().waiting_resume())
    throw Failure("the server is not holding stripe " + stripe_name(later));
  const unsigned ends = done_between ? 2 : 1;
  if (events->aborts != 1 || events->ends != ends)
    throw Failure("the link carried " + link_events_text(*events) + " before the transmit reset, expected 1 and " +
                  std::to_string(ends));
  h.spi_write(reg::CONTROL, reg::TX_RESET);
  h.log("transmit reset at packet " + std::to_string(packets_on_link(h, cut)) + " of stripe " + stripe_name(cut) +
        ", " + link_events_text(*events) + " on the link since bring-up");
  h.spi_write(reg::CONTROL, 0);
  size_t discarded_at_reset = reset_probe_notes("discarded_beat").size();
  h.server().resume();
  h.log("server: stripe " + stripe_name(later) + " released");

  // transmit reset abort
  view = read_outcome(h);
  std::vector<std::pair<unsigned, unsigned>> entries;
  if (done_between)
    entries.push_back({EV_STRIPE_DONE, first});
  entries.push_back({EV_STRIPE_ABORT, 0x3001});
  check_registers(view, 0x10330000u | cut, wrong);
  check_entries(view.log, entries, wrong);
  if (events->aborts != 1)
    wrong.push_back(link_events_text(*events) + " on the link since bring-up, an ABORT packet after the reset");
  fail_on(wrong, "transmit reset in tile 1 of stripe " + stripe_name(cut) + " after one underrun ABORT packet");

  require_held_discarded(h, later, discarded_at_reset);
  size_t starts_at_reset = reset_probe_notes("stripe_start").size();
  if (starts_from(0) != opened)
    throw Failure("stripes opened before the resume: " + note_text(starts_from(0)));

  // resend from the cut stripe
  resume_and_resend(h, view.stripe_status);
  h.run_until(
      [&] {
        return h.server().done() && !h.checker().busy() && verdicts_of(h, cut).size() >= 2 &&
               !verdicts_of(h, later).empty();
      },
      4000 * PS_PER_US, "stripes " + stripe_name(cut) + " and " + stripe_name(later) + " resent");
  h.run_for(20 * PS_PER_US);
  h.checker().finish();
  require_no_wrong(h);
  found = verdicts_of(h, underrun);
  if (found.size() != 1 || found[0].verdict != rip::VERDICT_FLAGGED)
    throw Failure("stripe " + stripe_name(underrun) + " reached the blanker as " + verdict_list(found) +
                  ", expected flagged once");
  if (done_between)
    require_once_exact(h, first);
  require_cut_then_exact(h, cut, 1);
  require_once_exact(h, later);
  if (events->aborts != 1)
    throw Failure(link_events_text(*events) + " on the link since bring-up, expected one ABORT packet");
  if (starts_from(starts_at_reset) != std::vector<long long>{cut, later})
    throw Failure("stripes opened after the resume: " + note_text(starts_from(starts_at_reset)) + ", expected " +
                  stripe_name(cut) + ", " + stripe_name(later));
  check_resend_log(h, {cut, later});
  require_idle_status(h, later);
  h.verdict("stripe " + stripe_name(cut) + " aborted with cause 3 after one underrun ABORT packet, never " +
            "reported done or underrun, and resent from");
}

void scenario_tx_reset_after_underrun(Harness &h) { run_tx_reset_after_underrun(h, 0x70, true, 64); }

void scenario_tx_reset_right_after_underrun(Harness &h) { run_tx_reset_after_underrun(h, 0x74, false, 65); }

}  // namespace

std::vector<Scenario> txreset_scenarios() {
  return {
      {"tx_reset_after_done_one_open", true, "transmit reset after one stripe end, one stripe in progress",
       scenario_tx_reset_after_done_one_open},
      {"tx_reset_after_done_later_open", true, "transmit reset after one stripe end, a later stripe in progress",
       scenario_tx_reset_after_done_later_open},
      {"tx_reset_cuts_spared_stripe_after_done", true,
       "SDRAM reset sparing the stripe on the link, then a transmit reset cutting it",
       scenario_tx_reset_cuts_spared_stripe_after_done},
      {"tx_reset_after_underrun", true,
       "transmit reset after one underrun ABORT packet and one stripe end since it",
       scenario_tx_reset_after_underrun},
      {"tx_reset_right_after_underrun", true,
       "transmit reset cutting the first stripe after one underrun ABORT packet",
       scenario_tx_reset_right_after_underrun},
  };
}
