#pragma once

#include <cstdio>
#include <initializer_list>
#include <map>
#include <string>
#include <vector>

#include "harness.h"

rip::Layout make_layout(const std::string &kind, unsigned tiles, std::map<std::string, std::string> params,
                        uint64_t seed = 1, unsigned stripes = 1);
size_t library_words(const rip::Layout &layout);
void describe(Harness &h);
size_t first_packet_of(Harness &h, size_t section);
void judge(Harness &h, unsigned extra_flagged);
void judge_flagged_allowed(Harness &h);
void run_plain(Harness &h, const rip::Layout &layout, uint64_t timeout_us = 3000);
rip::Layout empty_layout(unsigned stripes, unsigned tiles);
void run_fault(Harness &h, rip::Fault kind, uint64_t seed);
uint64_t read_counter(Harness &h, uint16_t low_address);
void report_rates(Harness &h, bool require_rate);

// values that reset_probe.sv reported under this name, in order (stripe_start, discarded_beat)
const std::vector<long long> &reset_probe_notes(const std::string &name);

// Event log entries as drain_log returns them, searched by code and argument. The names sit in
// their own namespace, so a scenario file brings them in with a using directive.
namespace event_log {

using Log = std::vector<Harness::LogEntry>;

enum Code : unsigned {
  EV_CRC = 0x01,
  EV_FRAMING = 0x02,
  EV_GAP = 0x03,
  EV_OVERFLOW = 0x04,
  EV_ALIGN = 0x05,
  EV_CLOCK = 0x06,
  EV_RX_RESET_FAULT = 0x07,
  EV_SILENT = 0x08,
  EV_REPLAY_TIMEOUT = 0x11,
  EV_REPLAY_DONE = 0x12,
  EV_WAIT_GOOD = 0x20,
  EV_REALIGN = 0x21,
  EV_RETRAIN = 0x22,
  EV_RX_RESET = 0x23,
  EV_PLL_RESET = 0x24,
  EV_LINK_DOWN = 0x25,
  EV_LINK_UP = 0x26,
  EV_STRIPE_ABORT = 0x30,
  EV_STRIPE_DONE = 0x31,
  EV_CLOCK_LOSS = 0x32,
  EV_HOST_SEQ = 0x40,
  EV_HOST_RESUME = 0x41,
  EV_HOST_RETRY = 0x42,
  EV_LOG_OVERFLOW = 0xFF
};

inline std::string hex(unsigned value) {
  char text[16];
  std::snprintf(text, sizeof text, "0x%02x", value);
  return text;
}

// index of the first entry with this code (and argument, unless negative) at or after from
inline long find_entry(const Log &log, unsigned code, long argument = -1, size_t from = 0) {
  for (size_t i = from; i < log.size(); ++i)
    if (log[i].code == code && (argument < 0 || log[i].argument == unsigned(argument)))
      return long(i);
  return -1;
}

inline long require_entry(const Log &log, unsigned code, long argument, const std::string &what, size_t from = 0) {
  long index = find_entry(log, code, argument, from);
  if (index < 0)
    throw Failure("event log lacks " + what + " (event " + hex(code) +
                  (argument >= 0 ? ", argument " + std::to_string(argument) : std::string()) + ")");
  return index;
}

inline void refuse_entries(const Log &log, std::initializer_list<unsigned> codes, const std::string &why,
                           size_t from = 0, size_t to = ~size_t(0)) {
  for (size_t i = from; i < log.size() && i < to; ++i)
    for (unsigned code : codes)
      if (log[i].code == code)
        throw Failure("event log entry " + std::to_string(i) + " is event " + hex(code) + " (argument " +
                      std::to_string(log[i].argument) + "), " + why);
}

inline unsigned count_entries(const Log &log, unsigned code) {
  unsigned count = 0;
  for (const Harness::LogEntry &entry : log)
    count += entry.code == code;
  return count;
}

// The step timers count a free-running 1 us tick, so a step lasts between T - 1 and T
// microseconds, and the next step is entered one cycle after the count ends.
inline void require_step_time(Harness &h, const Harness::LogEntry &from, const Harness::LogEntry &to,
                              unsigned timer_us, const std::string &what) {
  constexpr uint64_t cycles_per_us = 75;
  uint64_t cycles = to.time - from.time;
  uint64_t low = (timer_us - 1) * cycles_per_us;
  uint64_t high = timer_us * cycles_per_us + 2;
  h.log(what + ": " + std::to_string(cycles) + " cycles, timer " + std::to_string(timer_us) + " us");
  if (to.time < from.time || cycles < low || cycles > high)
    throw Failure(what + " took " + std::to_string(cycles) + " cycles, expected " + std::to_string(low) + " to " +
                  std::to_string(high));
}

}  // namespace event_log

// Helpers shared by the abort and transmit reset scenarios. They sit in their own namespace
// because other scenario files keep local functions of the same names.
namespace stripe_checks {

constexpr uint32_t DISCARDING = 1u << 16;

// The SPI write takes effect at the last rising SCK edge of its 56 bits (111 half periods of
// 80 ns), and the request then crosses into the core in a few cycles.
constexpr uint64_t SPI_WRITE_EFFECT_PS = 8950000;

// eight packets fill the output FIFO, so only the last 15.1 us of a stripe can be whole in it
constexpr double FIFO_SPAN_US = 8 * rip::TX_PACKET_WORDS / 70.0;

inline const std::map<std::string, std::string> SMALL = {
    {"cells", "6"}, {"maxsize", "32"}, {"leaves", "8"}, {"depth", "2"}};

inline std::string hex32(uint32_t value) {
  char text[16];
  std::snprintf(text, sizeof text, "0x%08x", value);
  return text;
}

inline std::string stripe_name(unsigned stripe) {
  char text[16];
  std::snprintf(text, sizeof text, "0x%x", stripe);
  return text;
}

inline rip::Layout generate(unsigned tiles, unsigned stripes, unsigned first, uint64_t seed,
                            const std::map<std::string, std::string> &params = SMALL) {
  rip::GenOptions options;
  options.kind = "dense";
  options.tiles = tiles;
  options.stripes = stripes;
  options.first_stripe = first;
  options.seed = seed;
  options.params = params;
  rip::Layout layout;
  std::string error;
  if (!rip::generate(options, layout, error))
    throw Failure("layout generator: " + error);
  return layout;
}

inline uint64_t packets_on_link(Harness &h, unsigned stripe) {
  auto found = h.timing().find(stripe);
  return found != h.timing().end() && found->second.started ? found->second.packets : 0;
}

inline std::vector<rip::StripeVerdict> verdicts_of(Harness &h, unsigned stripe) {
  std::vector<rip::StripeVerdict> found;
  for (const rip::StripeVerdict &verdict : h.checker().verdicts())
    if (!verdict.link && verdict.stripe == stripe)
      found.push_back(verdict);
  return found;
}

}  // namespace stripe_checks

// scenario lists kept in their own files
std::vector<Scenario> reset_scenarios();
std::vector<Scenario> link_scenarios();
std::vector<Scenario> memory_scenarios();
std::vector<Scenario> checker_scenarios();
std::vector<Scenario> dose_scenarios();
std::vector<Scenario> txdelay_scenarios();
std::vector<Scenario> training_scenarios();
std::vector<Scenario> sdram_loss_scenarios();
std::vector<Scenario> clockloss_scenarios();
std::vector<Scenario> diag_scenarios();
std::vector<Scenario> abort_scenarios();
std::vector<Scenario> counters_scenarios();
std::vector<Scenario> txreset_scenarios();
std::vector<Scenario> txreset_tail_scenarios();
