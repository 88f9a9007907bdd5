#include <algorithm>
#include <cmath>
#include <cstdio>
#include <set>
#include <utility>
#include <vector>

#include "registers.h"
#include "scenario_common.h"

using namespace event_log;
using namespace stripe_checks;

namespace {

constexpr uint32_t INT_ALL = 0x3FF;
constexpr double BIT_PS = rip::TX_WORD_PS / 8;
constexpr double CORE_PS = 1e6 / 75.0;
constexpr double LOAD_PS = 7 * BIT_PS;

// words from the end of a packet's HEADER to the end of its CRC word
constexpr unsigned HEADER_TO_CRC_END = rip::TX_PAYLOAD_WORDS + 1;
constexpr unsigned FIRST_TO_LAST_HEADER = (rip::TX_PACKETS_PER_TILE - 1) * rip::TX_PACKET_WORDS;

// First headers and the last packet of a one-tile stripe on the output. A word that ends
// after a lane stop belongs to the link after the reset, so the packet count starts again.
struct TailWatch {
  Harness &h;
  size_t stops = 0;
  unsigned position = 0;
  bool last = false;
  unsigned starts = 0;
  unsigned stripe = 0;
  double first_header_end = 0;
  double last_header_end = 0;
  double crc_end = 0;

  void word(const rip::Word128 &word, uint64_t end_ps) {
    if (h.output_stops().size() != stops && end_ps > h.output_stops().back().at_ps) {
      stops = h.output_stops().size();
      position = 0;
    }
    if (position == 0) {
      if (!rip::is_header(word))
        return;
      rip::OutputHeader header = rip::parse_header(word);
      last = header.type == rip::OUT_DATA && header.last;
      if (header.type == rip::OUT_DATA && header.first) {
        ++starts;
        stripe = header.stripe;
        first_header_end = double(end_ps);
        last_header_end = 0;
        crc_end = 0;
      }
      if (last)
        last_header_end = double(end_ps);
      position = 1;
      return;
    }
    if (++position == rip::TX_PAYLOAD_WORDS + 2) {
      if (last)
        crc_end = double(end_ps);
      position = 0;
    }
  }
};

// landings from low to high bits after the end of the last CRC word
struct Window {
  int low, high;
};

struct Hooks {
  Harness &h;
  ~Hooks() { h.tamper_word = nullptr; }
};

// a stop this many bits after the end of the last CRC word, negative before it
std::string place(int bits) {
  if (bits >= 0)
    return std::to_string(bits) + " bits after the CRC word";
  int back = (-bits + 7) / 8;
  int into = bits + 8 * back;
  if (back == 1)
    return std::to_string(into) + " bits into the CRC word";
  return std::to_string(into) + " bits into payload word " + std::to_string(int(rip::TX_PAYLOAD_WORDS) + 1 - back);
}

std::string landing_text(int low, int high) {
  char text[64];
  std::snprintf(text, sizeof text, "%+d to %+d bits", low, high);
  std::string where = place(low);
  if (high != low)
    where += " to " + place(high);
  return std::string(text) + " (" + where + ")";
}

std::string entries_text(const Log &log) {
  std::string text;
  for (const Harness::LogEntry &entry : log)
    if (entry.code == EV_STRIPE_DONE || entry.code == EV_STRIPE_ABORT) {
      char item[24];
      std::snprintf(item, sizeof item, "0x%02x/0x%04x", entry.code, entry.argument);
      text += std::string(text.empty() ? "" : ", ") + item;
    }
  return text.empty() ? "none" : text;
}

std::string verdict_text(const rip::StripeVerdict &verdict) {
  std::string text = rip::verdict_name(verdict.verdict);
  return verdict.reason.empty() ? text : text + " (" + verdict.reason + ")";
}

bool only_entry(const Log &log, unsigned code, unsigned argument) {
  unsigned found = 0;
  bool match = false;
  for (const Harness::LogEntry &entry : log)
    if (entry.code == EV_STRIPE_DONE || entry.code == EV_STRIPE_ABORT) {
      ++found;
      match = entry.code == code && entry.argument == argument;
    }
  return found == 1 && match;
}

// Stripes 0x80 on, one tile each, sent one at a time so that no other stripe is in progress.
// A transmit reset is aimed at a window of bits near the end of the last CRC word and each
// outcome is judged against where the lanes stopped. Write starts keep one phase to core_clk,
// as in tx_reset_cut. The lanes stop only on a tx_sclk edge, so every stop lies on one grid of
// 7-bit loads, and each stop bounds the delay from a write start to the first edge that can
// take the reset.
void scenario_tx_reset_stripe_tail(Harness &h) {
  const unsigned first = 0x80, most_attempts = 26;
  rip::Layout pool = generate(1, most_attempts + 1, first, 71);
  rip::RasterResult results = rip::rasterize(pool);
  if (pool.sections.empty() || pool.sections[0].kind != rip::Section::LIBRARY)
    throw Failure("layout generator gave no library section first");
  rip::Layout library;
  library.sections.push_back(pool.sections[0]);
  h.load(library);
  h.service_enabled = false;

  TailWatch watch{h};
  Hooks hooks{h};
  h.tamper_word = [&watch](rip::Word128 &word, uint64_t end_ps) { watch.word(word, end_ps); };

  h.bring_up();
  h.run_until([&] { return h.server().done(); }, 500 * PS_PER_US, "the library on the input");
  h.drain_log(64);
  h.spi_write(reg::INT_STATUS, INT_ALL);

  // landing windows, the first aimed from the nominal delay
  std::vector<Window> targets = {{-31, -25}, {2, 5},     {-8, -2},   {2, 5},     {-1, 1},    {2, 8},
                                 {-8, -2},   {-49, -43}, {-43, -37}, {-37, -31}, {-26, -20}, {-22, -16},
                                 {-18, -12}, {-15, -9},  {7, 13},    {12, 18}};
  std::set<int> cut, in_crc, in_payload, whole, near_whole;
  std::vector<std::string> wrong;
  double delay_low = 9.0e6, delay_high = 9.0e6, grid_ps = 0;
  uint64_t first_start = 0;
  size_t index = 0;
  bool resend = false;
  const rip::StripeResult *stripe = nullptr;
  size_t opened_before = 0;

  // The checker learns of each stripe as it is sent. A stripe that it saw whole and the
  // image aborted is expected once more for its resend.
  auto send = [&](bool expect_again) {
    stripe = &results.stripes.at(index);
    std::vector<rip::LinkItem> items;
    if (resend)
      items.push_back(rip::restart_item());
    std::vector<rip::LinkItem> records = rip::packetize_section(pool, stripe->section);
    items.insert(items.end(), records.begin(), records.end());
    if (!resend || expect_again)
      h.checker().expect(*stripe);
    opened_before = reset_probe_notes("stripe_start").size();
    h.server().append(items);
  };
  auto covered = [&] {
    return cut.size() >= 3 && !in_crc.empty() && !in_payload.empty() && whole.size() >= 2 && !near_whole.empty();
  };

  // The share of the delay range that stops the lanes in the window when the write starts at
  // begin, and the landing for the middle of that range.
  auto predict = [&](double begin, double crc_end, const Window &window, int &expected) {
    auto stop_for = [&](double from) {
      double stop_ps = grid_ps + std::ceil((from + 0.5 - grid_ps) / LOAD_PS) * LOAD_PS;
      return std::make_pair(stop_ps, int(std::lround((stop_ps - crc_end) / BIT_PS)));
    };
    expected = stop_for(begin + (delay_low + delay_high) / 2).second;
    if (delay_high - delay_low < 1)
      return expected >= window.low && expected <= window.high ? 1.0 : 0.0;
    double share = 0;
    for (double from = begin + delay_low; from < begin + delay_high - 0.5;) {
      auto [stop_ps, bits] = stop_for(from);
      double to = std::min(stop_ps, begin + delay_high);
      if (bits >= window.low && bits <= window.high)
        share += to - from;
      from = to;
    }
    return share / (delay_high - delay_low);
  };

  send(false);
  unsigned attempt = 0;
  for (;;) {
    ++attempt;
    unsigned number = stripe->stripe;
    unsigned starts = watch.starts;
    h.run_until([&] { return watch.starts > starts; }, 1000 * PS_PER_US,
                "stripe " + stripe_name(number) + " on the link");
    const std::vector<long long> &opened = reset_probe_notes("stripe_start");
    if (watch.stripe != number || opened.size() != opened_before + 1 || opened.back() != number)
      throw Failure("stripe " + stripe_name(watch.stripe) + " started on the link with " +
                    std::to_string(opened.size() - opened_before) + " stripes opened, expected " +
                    stripe_name(number) + " alone");
    double predicted_end = watch.first_header_end + (FIRST_TO_LAST_HEADER + HEADER_TO_CRC_END) * rip::TX_WORD_PS;

    // the window and core cycle most likely to stop the lanes in it
    Window target = targets.front();
    size_t chosen = 0;
    double best_share = -1;
    int expected = 0;
    uint64_t start = 0;
    if (!first_start) {
      double begin = predicted_end + (target.low + target.high) / 2.0 * BIT_PS - delay_low;
      start = uint64_t(std::llround(begin));
      expected = (target.low + target.high) / 2;
    }
    for (size_t i = 0; i < (first_start ? targets.size() : 0); ++i) {
      double middle = predicted_end + (targets[i].low + targets[i].high) / 2.0 * BIT_PS - (delay_low + delay_high) / 2;
      long long cycle = std::llround((middle - double(first_start)) / CORE_PS);
      for (long long k = cycle - 3; k <= cycle + 3; ++k) {
        double begin = std::round(double(first_start) + double(k) * CORE_PS);
        int landing = 0;
        double share = predict(begin, predicted_end, targets[i], landing);
        if (share > best_share + 1e-9) {
          best_share = share;
          chosen = i;
          expected = landing;
          start = uint64_t(begin);
        }
      }
    }
    target = targets[chosen];
    targets.erase(targets.begin() + long(chosen));
    if (start < h.now() + PS_PER_US)
      throw Failure("attempt " + std::to_string(attempt) + ": the write would have to start in the past");
    if (!first_start)
      first_start = start;

    // reset, held 1 to 4 us past the end of the write
    size_t stops = h.output_stops().size();
    size_t verdicts = h.checker().verdicts().size();
    unsigned hold_us = 1 + (attempt - 1) % 4;
    h.run_for(start - 20000 - h.now());
    h.spi_write(reg::CONTROL, reg::TX_RESET, start);
    h.run_for(hold_us * PS_PER_US);
    h.spi_write(reg::CONTROL, 0);
    if (h.output_stops().size() != stops + 1)
      throw Failure("attempt " + std::to_string(attempt) + ": " + std::to_string(h.output_stops().size() - stops) +
                    " lane stops, expected one");
    const Harness::OutputStop &stop = h.output_stops().back();

    // where the stop landed
    double crc_end = predicted_end;
    if (watch.last_header_end)
      crc_end = watch.last_header_end + HEADER_TO_CRC_END * rip::TX_WORD_PS;
    bool seen_apart = watch.crc_end && std::fabs(watch.crc_end - crc_end) > BIT_PS / 4;
    if (std::fabs(crc_end - predicted_end) > BIT_PS / 4 || seen_apart) {
      char text[160];
      std::snprintf(text, sizeof text, "last CRC word to end at %.6f us from its header, at %.6f us from the first "
                    "header, seen ending at %.6f us", crc_end / PS_PER_US, predicted_end / PS_PER_US,
                    watch.crc_end / PS_PER_US);
      throw Failure(text);
    }
    int low = int(std::lround((double(stop.at_ps) - crc_end) / BIT_PS));
    int high = low + int(stop.bits_high - stop.bits_low);
    double earliest = double(stop.at_ps) - LOAD_PS - double(start), latest = double(stop.at_ps) - double(start);
    if (!grid_ps || earliest >= delay_high || latest <= delay_low) {
      delay_low = earliest;
      delay_high = latest;
    } else {
      delay_low = std::max(delay_low, earliest);
      delay_high = std::min(delay_high, latest);
    }
    grid_ps = double(stop.at_ps);

    // what the host and the blanker were told
    h.run_for(2 * PS_PER_US);
    uint32_t stripe_status = h.spi_read(reg::STRIPE_STATUS);
    uint32_t pending = h.spi_read(reg::INT_STATUS);
    uint32_t status = h.spi_read(reg::STATUS);
    Log log = h.drain_log(64);
    bool aborted = stripe_status == (0x10330000u | number) && (pending & reg::INT_STRIPE_ABORT) &&
                   !(pending & reg::INT_STRIPE_DONE) && only_entry(log, EV_STRIPE_ABORT, 0x3000) &&
                   (status & DISCARDING);
    bool done = stripe_status == (0x00020000u | number) && (pending & reg::INT_STRIPE_DONE) &&
                !(pending & reg::INT_STRIPE_ABORT) && only_entry(log, EV_STRIPE_DONE, number) &&
                !(status & DISCARDING);
    std::string seen = "none";
    for (size_t i = verdicts; i < h.checker().verdicts().size(); ++i)
      if (h.checker().verdicts()[i].stripe == number && !h.checker().verdicts()[i].link)
        seen = verdict_text(h.checker().verdicts()[i]);

    std::string outcome = aborted ? "aborted" : done ? "done" : "neither aborted nor done";
    std::string problem;
    if (!aborted && !done)
      problem = "reported inconsistently";
    else if (high <= -2 && !aborted)
      problem = "reported done with its last packet cut";
    else if (low >= 2 && !done)
      problem = "aborted after its last packet had left whole";
    if (high <= -2 && seen.rfind("FLAGGED (cut at tile 0 row 240", 0) != 0)
      problem += std::string(problem.empty() ? "" : ", ") + "checker saw " + seen + ", not the last packet cut";
    if (low >= 2 && seen != "EXACT")
      problem += std::string(problem.empty() ? "" : ", ") + "checker saw " + seen + ", not the stripe exact";

    char text[256];
    if (best_share < 0)
      std::snprintf(text, sizeof text, "nominal %+d", expected);
    else
      std::snprintf(text, sizeof text, "expected %+d, %.0f %% in it", expected, 100 * best_share);
    std::string aim = text;
    std::snprintf(text, sizeof text, "attempt %u: stripe %s, aim %+d to %+d bits (%s), write at %.6f us, held %u us, "
                  "stop %u to %u bits into a word, landed ", attempt, stripe_name(number).c_str(), target.low,
                  target.high, aim.c_str(), double(start) / PS_PER_US, hold_us, stop.bits_low, stop.bits_high);
    std::string line = text + landing_text(low, high) + ": " + outcome + ", STRIPE_STATUS " + hex32(stripe_status) +
                       ", INT_STATUS " + hex32(pending) + ", STATUS " + hex32(status) + ", stripe entries " +
                       entries_text(log) + ", checker " + seen;
    h.log(line + (problem.empty() ? ", correct" : ", WRONG: " + problem));
    if (!problem.empty())
      wrong.push_back(landing_text(low, high) + " " + problem);
    if (high <= -2) {
      cut.insert(low);
      if (low >= -8)
        in_crc.insert(low);
      if (high <= -9)
        in_payload.insert(low);
    }
    if (low >= 2) {
      whole.insert(low);
      if (high <= 8)
        near_whole.insert(low);
    }

    // the host's answer: resume and resend after an abort, else the next stripe
    h.spi_write(reg::INT_STATUS, INT_ALL);
    bool resume = reg::resume_wait(stripe_status);
    if (resume) {
      h.checker().note_aborted(number);
      h.spi_write(reg::CONTROL, reg::RESUME);
    } else {
      ++index;
    }
    bool finished = targets.empty() && covered();
    if (finished || attempt == most_attempts) {
      if (resume) {
        resend = true;
        send(seen == "EXACT");
        size_t before = h.checker().verdicts().size();
        h.run_until([&] { return h.checker().verdicts().size() > before; }, 1000 * PS_PER_US,
                    "stripe " + stripe_name(number) + " resent");
        const rip::StripeVerdict &last = h.checker().verdicts().back();
        if (last.stripe != number || last.verdict != rip::VERDICT_EXACT)
          wrong.push_back("resent stripe " + stripe_name(number) + " reached the blanker as " + verdict_text(last));
      }
      break;
    }
    if (targets.empty()) {
      if (near_whole.empty())
        targets.push_back({2, 8});
      if (in_crc.empty())
        targets.push_back({-8, -2});
      if (in_payload.empty())
        targets.push_back({-16, -10});
      if (cut.size() < 3)
        targets.push_back({-23, -17});
      if (whole.size() < 2)
        targets.push_back({7, 13});
    }
    resend = resume;
    send(resume && seen == "EXACT");
  }

  h.run_for(20 * PS_PER_US);
  h.checker().finish();
  for (const rip::StripeVerdict &verdict : h.checker().verdicts())
    if (verdict.verdict == rip::VERDICT_WRONG)
      wrong.push_back("stripe " + stripe_name(verdict.stripe) + " WRONG at the blanker: " + verdict.reason);

  char text[200];
  std::snprintf(text, sizeof text, "%u attempts, %zu distinct cut landings (%zu in the CRC word, %zu in payload "
                "words), %zu distinct whole (%zu up to 8 bits after the end)", attempt, cut.size(), in_crc.size(),
                in_payload.size(), whole.size(), near_whole.size());
  h.log(text);
  if (!wrong.empty()) {
    std::string list;
    for (const std::string &item : wrong)
      list += "; " + item;
    throw Failure(std::to_string(wrong.size()) + " wrong outcomes in " + std::to_string(attempt) + " attempts" +
                  list);
  }
  if (!covered())
    throw Failure(std::string("the aiming did not reach the landings needed: ") + text);
  h.verdict(std::string("every stop near the end of the last packet reported as where it landed, ") + text);
}

}  // namespace

std::vector<Scenario> txreset_tail_scenarios() {
  return {
      {"tx_reset_stripe_tail", true,
       "transmit resets landing from six words before to two words after the last CRC word of a stripe",
       scenario_tx_reset_stripe_tail},
  };
}
