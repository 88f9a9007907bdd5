#include <algorithm>
#include <cstdio>
#include <map>

#include "Vtb_top.h"
#include "registers.h"
#include "scenario_common.h"

namespace {

constexpr uint32_t DISCARDING = 1u << 16;

// what reset_probe.sv reports, by name, in order
std::map<std::string, std::vector<long long>> probe_notes;

const std::vector<long long> &noted(const std::string &name) { return probe_notes[name]; }

long long latest(const std::string &name) {
  const std::vector<long long> &values = noted(name);
  return values.empty() ? 0 : values.back();
}

bool was_noted(const std::string &name, long long value) {
  const std::vector<long long> &values = noted(name);
  return std::find(values.begin(), values.end(), value) != values.end();
}

std::string hex32(uint32_t value) {
  char text[16];
  std::snprintf(text, sizeof text, "0x%08x", value);
  return text;
}

uint64_t packets_on_link(Harness &h, unsigned stripe) {
  auto found = h.timing().find(stripe);
  return found != h.timing().end() && found->second.started ? found->second.packets : 0;
}

const rip::StripeVerdict *first_verdict(Harness &h, unsigned stripe) {
  for (const rip::StripeVerdict &verdict : h.checker().verdicts())
    if (!verdict.link && verdict.stripe == stripe)
      return &verdict;
  return nullptr;
}

bool judged_exact(Harness &h, unsigned stripe) {
  for (const rip::StripeVerdict &verdict : h.checker().verdicts())
    if (!verdict.link && verdict.stripe == stripe && verdict.verdict == rip::VERDICT_EXACT)
      return true;
  return false;
}

void hold_domain_reset(Harness &h, uint32_t bit, uint64_t ps) {
  h.spi_write(reg::CONTROL, bit);
  h.run_for(ps);
  h.spi_write(reg::CONTROL, 0);
}

void expect_abort(Harness &h, unsigned cause, unsigned stripe) {
  if (h.aborts_seen != 1)
    throw Failure(std::to_string(h.aborts_seen) + " aborts reported, expected 1");
  uint32_t status = h.abort_status[0];
  if (reg::stripe_cause(status) != cause || reg::stripe_number(status) != stripe)
    throw Failure("abort reported as " + hex32(status) + ", expected cause " + std::to_string(cause) + " for stripe " +
                  std::to_string(stripe));
}

void report_notes(Harness &h) {
  std::string text = "probe: discarded beats " + std::to_string(noted("discarded_beat").size());
  for (const char *name : {"lines_at_sdram_reset", "misses_at_sdram_reset", "ready_cycles_after_reset",
                           "reopen_offer_cycle", "reopen_request_taken", "reopen_request_answered",
                           "ready_at_tx_reset"})
    if (!noted(name).empty())
      text += std::string(", ") + name + " " + std::to_string(noted(name).front());
  h.log(text);
}

void scenario_sdram_reset_with_misses(Harness &h) {
  rip::Layout layout = make_layout("thrash", 2, {{"cells", "32"}, {"size", "40"}, {"per_tile", "24"}}, 31, 2);
  h.load(layout);
  describe(h);
  h.bring_up();
  unsigned first = h.expected().stripes.at(0).stripe;

  // stripe 1 renders and misses while stripe 0 is on the link
  h.run_until([&] { return packets_on_link(h, first) >= 4 && latest("lines_in_flight") >= 2; }, 3000 * PS_PER_US,
              "stripe " + std::to_string(first) + " on the link with line reads in flight");
  h.service_enabled = false;
  h.log("SDRAM reset with " + std::to_string(latest("lines_in_flight")) + " line reads in flight");
  hold_domain_reset(h, reg::SDRAM_RESET, 2 * PS_PER_US);
  uint32_t status = h.spi_read(reg::STATUS);
  uint32_t stripe_status = h.spi_read(reg::STRIPE_STATUS);
  h.log("after the SDRAM reset: STATUS " + hex32(status) + ", STRIPE_STATUS " + hex32(stripe_status));

  if (noted("lines_at_sdram_reset").empty() || noted("lines_at_sdram_reset")[0] == 0)
    throw Failure("no line read was outstanding when the SDRAM domain entered reset");
  if (status & reg::LIBRARY_VALID)
    throw Failure("library still valid after the SDRAM reset");
  if (!(status & DISCARDING))
    throw Failure("input not discarded after the SDRAM reset aborted a stripe");
  if (!reg::resume_wait(stripe_status) || reg::stripe_cause(stripe_status) != reg::CAUSE_SDRAM_RESET ||
      reg::stripe_number(stripe_status) != first)
    throw Failure("STRIPE_STATUS " + hex32(stripe_status) + " does not name stripe " + std::to_string(first) +
                  " aborted by the SDRAM reset");

  h.service_enabled = true;
  h.finish_stripes(6000 * PS_PER_US);
  report_notes(h);
  judge(h, 1);
  expect_abort(h, reg::CAUSE_SDRAM_RESET, first);

  const rip::StripeVerdict *cut = first_verdict(h, first);
  if (!cut || cut->verdict != rip::VERDICT_FLAGGED || cut->reason.rfind("aborted at", 0) != 0)
    throw Failure("stripe " + std::to_string(first) + " was not ended by an ABORT packet on the link");
  // the cache may take a cycle to see mem_ready, so the offer may come one cycle after it rises
  if (noted("reopen_offer_cycle").empty() || noted("reopen_offer_cycle")[0] < 0 ||
      noted("reopen_offer_cycle")[0] > 1)
    throw Failure("no line request was offered as the miss path opened again after the SDRAM reset");
  if (noted("reopen_request_answered").empty())
    throw Failure("the first line request after the SDRAM reset was not answered");
}

void scenario_sdram_reset_between_stripes(Harness &h) {
  rip::Layout layout = make_layout("dense", 1, {{"cells", "12"}, {"maxsize", "64"}, {"leaves", "30"}}, 32, 2);
  layout.sections.insert(layout.sections.begin() + 2, layout.sections[0]);
  h.load(layout);
  describe(h);

  // the server holds the second load until the reset is over
  rip::Layout before, after;
  before.sections = {layout.sections[0], layout.sections[1]};
  after.sections = {layout.sections[2], layout.sections[3]};
  std::vector<rip::LinkItem> items = rip::packetize(before, {});
  rip::LinkItem hold;
  hold.kind = rip::LinkItem::WAIT_RESUME;
  items.push_back(hold);
  std::vector<rip::LinkItem> rest = rip::packetize(after, {});
  items.insert(items.end(), rest.begin(), rest.end());
  h.set_script(items);
  h.bring_up();

  unsigned first = h.expected().stripes.at(0).stripe;
  h.run_until([&] { return h.server().waiting_resume() && judged_exact(h, first); }, 3000 * PS_PER_US,
              "stripe " + std::to_string(first) + " to complete");
  h.run_for(20 * PS_PER_US);
  uint32_t status = h.spi_read(reg::STATUS);
  uint32_t stripe_status = h.spi_read(reg::STRIPE_STATUS);
  if (!(status & reg::LIBRARY_VALID) || reg::stripe_outcome(stripe_status) != 2)
    throw Failure("before the reset: STATUS " + hex32(status) + ", STRIPE_STATUS " + hex32(stripe_status) +
                  ", expected a valid library and no stripe in progress");

  h.log("SDRAM reset with no stripe in progress");
  hold_domain_reset(h, reg::SDRAM_RESET, 2 * PS_PER_US);
  uint64_t released = h.now();
  status = h.spi_read(reg::STATUS);
  stripe_status = h.spi_read(reg::STRIPE_STATUS);
  h.log("after the SDRAM reset: STATUS " + hex32(status) + ", STRIPE_STATUS " + hex32(stripe_status));
  if (status & reg::LIBRARY_VALID)
    throw Failure("library still valid after the SDRAM reset");
  if (status & DISCARDING)
    throw Failure("input discarded after an SDRAM reset with no stripe in progress");
  if (reg::resume_wait(stripe_status) || reg::stripe_cause(stripe_status) != 0 ||
      reg::stripe_outcome(stripe_status) != 2)
    throw Failure("STRIPE_STATUS " + hex32(stripe_status) + " after an SDRAM reset with no stripe in progress");

  // after the first initialization the controller skips the 100 us power-up wait
  while (!(status & reg::SDRAM_READY)) {
    if (h.now() - released > 100 * PS_PER_US)
      throw Failure("SDRAM not ready 100 us after its reset, STATUS " + hex32(status));
    status = h.spi_read(reg::STATUS);
  }
  if (noted("ready_cycles_after_reset").empty() || noted("ready_cycles_after_reset")[0] >= 7500)
    throw Failure("the miss path did not reopen within 7,500 core cycles of the SDRAM reset");
  h.log("miss path open again " + std::to_string(noted("ready_cycles_after_reset")[0]) +
        " core cycles after the SDRAM domain left reset");

  h.server().resume();
  h.finish_stripes(3000 * PS_PER_US);
  report_notes(h);
  judge(h, 0);
  if (h.aborts_seen != 0)
    throw Failure(std::to_string(h.aborts_seen) + " aborts after an SDRAM reset with no stripe in progress");
  if (!noted("discarded_beat").empty())
    throw Failure(std::to_string(noted("discarded_beat").size()) + " input beats discarded by the dispatcher");
  if (!(h.spi_read(reg::STATUS) & reg::LIBRARY_VALID))
    throw Failure("library not valid after the reload");
  for (const Harness::LogEntry &entry : h.drain_log(64))
    if (entry.code == 0x30)
      throw Failure("event log holds a stripe abort, argument " + std::to_string(entry.argument));
}

void scenario_core_reset_mid_stripe(Harness &h) {
  rip::Layout layout = make_layout("dense", 2, {{"cells", "16"}, {"maxsize", "96"}, {"leaves", "30"}}, 33, 2);
  h.load(layout);
  describe(h);
  h.bring_up();
  unsigned first = h.expected().stripes.at(0).stripe;
  h.run_until([&] { return packets_on_link(h, first) >= 6; }, 2000 * PS_PER_US,
              "stripe " + std::to_string(first) + " on the link");

  h.log("core reset from rst_n in mid-stripe");
  h.set_reset(true);
  h.run_until([&] { return bool(h.top().pause); }, 1 * PS_PER_US, "pause after rst_n fell");
  unsigned toggles = h.pause_toggles();
  h.run_for(1 * PS_PER_US);
  h.set_reset(false);
  h.wait_core_reset_end(300 * PS_PER_US);

  // the first transaction starts in the first core cycle after the reset
  uint32_t id = h.spi_read(reg::ID);
  if (id != reg::ID_VALUE)
    throw Failure("ID read in the first cycle after the core reset gave " + hex32(id));
  uint32_t status = h.spi_read(reg::STATUS);
  uint32_t pending = h.spi_read(reg::INT_STATUS);
  uint32_t expected_seq = h.spi_read(reg::EXPECTED_SEQ);
  uint32_t stripe_status = h.spi_read(reg::STRIPE_STATUS);
  h.log("after the core reset: STATUS " + hex32(status) + ", INT_STATUS " + hex32(pending) + ", STRIPE_STATUS " +
        hex32(stripe_status));
  if (!(status & reg::SEQ_WAIT) || !(status & reg::PAUSE) || (status & reg::LIBRARY_VALID) || !(pending & 0x100) ||
      expected_seq != 0 || stripe_status != 0)
    throw Failure("registers after the core reset are not at their reset values");

  // the server loads the library again and resends every stripe that had not completed
  h.set_script(rip::packetize(h.layout(), h.expected().restart_after()));
  uint32_t seq = h.server().next_seq() + 0x100;
  h.set_first_seq(seq);
  h.spi_write(reg::INT_ENABLE, reg::INT_REPLAY_REQ | reg::INT_STRIPE_ABORT);
  uint64_t deadline = h.now() + 1500 * PS_PER_US;
  while ((status & (reg::WORD_ALIGNED | reg::SDRAM_READY)) != (reg::WORD_ALIGNED | reg::SDRAM_READY)) {
    if (h.now() > deadline)
      throw Failure("link alignment or SDRAM initialization not reported after the core reset, STATUS " +
                    hex32(status));
    h.run_for(10 * PS_PER_US);
    status = h.spi_read(reg::STATUS);
  }
  h.run_for(30 * PS_PER_US);
  uint32_t accepted = h.spi_read(reg::PKT_GOOD);
  if (!h.top().pause || h.pause_toggles() != toggles)
    throw Failure("pause fell before EXPECTED_SEQ was written");
  if (accepted != 0)
    throw Failure(std::to_string(accepted) + " packets accepted before EXPECTED_SEQ was written");
  h.log("pause held from the reset until EXPECTED_SEQ, link aligned and SDRAM ready");

  h.spi_write(reg::EXPECTED_SEQ, seq);
  h.run_until([&] { return !h.top().pause; }, 50 * PS_PER_US, "pause to drop after EXPECTED_SEQ");
  h.start_server();
  h.finish_stripes(4000 * PS_PER_US);
  report_notes(h);
  judge(h, 1);
  const rip::StripeVerdict *cut = first_verdict(h, first);
  if (!cut || cut->verdict != rip::VERDICT_FLAGGED)
    throw Failure("stripe " + std::to_string(first) + " was not cut by the core reset");
}

void scenario_tx_reset_next_rendered(Harness &h) {
  rip::Layout layout = make_layout("dense", 2, {{"cells", "16"}, {"maxsize", "96"}, {"leaves", "30"}}, 34, 2);
  h.load(layout);
  describe(h);
  h.bring_up();
  unsigned first = h.expected().stripes.at(0).stripe;
  unsigned second = h.expected().stripes.at(1).stripe;
  long long next_tile = (long long)(second) << 16;

  h.run_until([&] { return packets_on_link(h, first) >= 2 && was_noted("frame_ready", next_tile); },
              2000 * PS_PER_US, "tile 0 of stripe " + std::to_string(second) + " ready while stripe " +
                                    std::to_string(first) + " is on the link");
  h.log("transmit reset with tile 0 of the next stripe ready");
  hold_domain_reset(h, reg::TX_RESET, 5 * PS_PER_US);
  h.finish_stripes(4000 * PS_PER_US);
  report_notes(h);
  judge(h, 1);
  expect_abort(h, reg::CAUSE_TX_RESET, first);

  if (!was_noted("ready_at_tx_reset", next_tile))
    throw Failure("tile 0 of stripe " + std::to_string(second) + " was not ready when the transmit reset hit");
  const rip::StripeVerdict *cut = first_verdict(h, first);
  if (!cut || cut->verdict != rip::VERDICT_FLAGGED)
    throw Failure("stripe " + std::to_string(first) + " was not on the link when the transmit reset hit");
  const rip::StripeVerdict *next = first_verdict(h, second);
  if (!next || next->verdict != rip::VERDICT_EXACT)
    throw Failure("stripe " + std::to_string(second) + " reached the link before its resend");
  long dispatched = std::count(noted("stripe_start").begin(), noted("stripe_start").end(), (long long)second);
  h.log("STRIPE_START of stripe " + std::to_string(second) + " dispatched " + std::to_string(dispatched) + " times");
  if (dispatched < 2)
    throw Failure("STRIPE_START of stripe " + std::to_string(second) + " dispatched " + std::to_string(dispatched) +
                  " times, expected once before the reset and once in the resend");
}

}  // namespace

extern "C" void tb_reset_probe(const char *name, long long value) { probe_notes[name].push_back(value); }

const std::vector<long long> &reset_probe_notes(const std::string &name) { return noted(name); }

std::vector<Scenario> reset_scenarios() {
  return {
      {"sdram_reset_with_misses", true, "SDRAM reset in mid-stripe with line reads in flight",
       scenario_sdram_reset_with_misses},
      {"sdram_reset_between_stripes", true, "SDRAM reset with no stripe in progress, library reload",
       scenario_sdram_reset_between_stripes},
      {"core_reset_mid_stripe", true, "core reset in mid-stripe, pause until EXPECTED_SEQ",
       scenario_core_reset_mid_stripe},
      {"tx_reset_next_rendered", true, "transmit reset with the next stripe's first tile ready",
       scenario_tx_reset_next_rendered},
  };
}
