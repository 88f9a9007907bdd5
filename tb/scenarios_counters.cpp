#include <algorithm>
#include <cstdio>
#include <functional>
#include <iterator>
#include <map>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "Vtb_top.h"
#include "registers.h"
#include "scenario_common.h"

namespace {

using namespace event_log;

constexpr uint16_t TIME_LO = 0x00B8;
constexpr uint32_t COUNTER_CLEAR = 1u << 10;
constexpr uint32_t INT_LINK_UP = 1u << 3;
constexpr double CORE_PS = 1.0e6 / 75.0;
constexpr unsigned STEP_TRAIN = 0, STEP_UP = 1;

// a register write takes effect with its last data bit, 111 half periods of SCK after it starts
constexpr uint64_t SPI_WRITE_PS = 111 * 80000;
// and a read captures its register after the last address bit, 47 half periods in
constexpr uint64_t SPI_CAPTURE_PS = 47 * 80000;

std::string hex32(uint32_t value) {
  char text[16];
  std::snprintf(text, sizeof text, "0x%08x", value);
  return text;
}

unsigned step_of(uint32_t status) { return (status >> 12) & 15; }

bool trained(uint32_t status) { return step_of(status) == STEP_UP && (status & reg::WORD_ALIGNED); }

uint32_t poll_status(Harness &h, const std::function<bool(uint32_t)> &done, uint64_t timeout_us,
                     const std::string &what) {
  uint64_t deadline = h.now() + timeout_us * PS_PER_US;
  for (;;) {
    uint32_t status = h.spi_read(reg::STATUS);
    if (done(status))
      return status;
    if (h.now() > deadline)
      throw Failure("time-out after " + std::to_string(timeout_us) + " us waiting for " + what + ", STATUS " +
                    hex32(status));
    h.run_for(5 * PS_PER_US);
  }
}

void power_up_checked(Harness &h) {
  h.power_up();
  uint32_t id = h.spi_read(reg::ID);
  if (id != reg::ID_VALUE)
    throw Failure("ID read after the core reset gave " + hex32(id));
}

std::string join(const std::vector<std::string> &parts) {
  std::string text;
  for (const std::string &part : parts)
    text += (text.empty() ? "" : "; ") + part;
  return text;
}

bool judged_exact(Harness &h, unsigned stripe) {
  for (const rip::StripeVerdict &verdict : h.checker().verdicts())
    if (!verdict.link && verdict.stripe == stripe && verdict.verdict == rip::VERDICT_EXACT)
      return true;
  return false;
}

// REFRESH commands at the SDRAM pins, less the eight of every initialization, which are the
// last eight before each LOAD MODE
int periodic_refreshes(Harness &h) {
  return h.top().sdram_refresh_commands - 8 * h.top().sdram_mode_commands;
}

// A link that is up goes through a core reset. Training follows, because the core reset also
// resets the receive domain, and until word alignment is held again the supervisor must read
// as training, with no link-up event and no INT_LINK_UP.
void scenario_core_reset_link_trains(Harness &h) {
  h.checker_not_judged("no stripe is sent");
  power_up_checked(h);
  uint32_t status = poll_status(h, trained, 1500, "the link to train after power-up");
  h.log("link up on idle words, STATUS " + hex32(status));

  h.set_reset(true);
  h.run_for(2 * PS_PER_US);
  if (!h.top().core_rst)
    throw Failure("core_rst not asserted after rst_n was held low for 2 us");
  h.set_reset(false);
  h.wait_core_reset_end(300 * PS_PER_US);
  uint64_t reset_end = h.now();
  h.log("core reset ended after rst_n was held low for 2 us");

  auto cycle_at = [&](uint64_t ps) { return uint64_t(double(ps - reset_end) / CORE_PS); };
  std::vector<std::string> faults;

  // every read before alignment must show training
  uint64_t last_unaligned_start = 0;
  unsigned unaligned_reads = 0, wrong_reads = 0;
  std::string first_wrong;
  auto check_status = [&](uint32_t value, uint64_t started) {
    if (value & reg::WORD_ALIGNED)
      return;
    ++unaligned_reads;
    last_unaligned_start = started;
    if (step_of(value) != STEP_TRAIN && wrong_reads++ == 0)
      first_wrong = "STATUS " + hex32(value) + " at cycle " + std::to_string(cycle_at(started)) +
                    " after the core reset: SUP_STEP " + std::to_string(step_of(value)) +
                    " with WORD_ALIGNED 0, expected 0 (train)";
  };

  uint64_t started = h.now();
  status = h.spi_read(reg::STATUS);
  h.log("STATUS " + hex32(status) + " read in the first cycle after the core reset");
  if (!(status & reg::SEQ_WAIT))
    throw Failure("STATUS " + hex32(status) + " after the core reset lacks SEQ_WAIT, so the registers were not reset");
  if (status & reg::WORD_ALIGNED)
    throw Failure("STATUS " + hex32(status) + " shows word alignment held in the first cycle after the core reset");
  check_status(status, started);

  uint32_t pending = h.spi_read(reg::INT_STATUS);
  started = h.now();
  status = h.spi_read(reg::STATUS);
  check_status(status, started);
  if ((pending & INT_LINK_UP) && !(status & reg::WORD_ALIGNED))
    faults.push_back("INT_STATUS " + hex32(pending) + " has LINK_UP while the link is not yet aligned");

  uint64_t deadline = h.now() + 1500 * PS_PER_US;
  while (!trained(status)) {
    if (h.now() > deadline)
      throw Failure("link not up 1,500 us after the core reset, STATUS " + hex32(status) +
                    (faults.empty() ? "" : "; " + join(faults)));
    h.run_for(2 * PS_PER_US);
    started = h.now();
    status = h.spi_read(reg::STATUS);
    check_status(status, started);
  }
  uint64_t aligned_cycle = cycle_at(h.now());
  h.log("link up again, STATUS " + hex32(status) + ", last read without alignment started at cycle " +
        std::to_string(cycle_at(last_unaligned_start)));
  if (wrong_reads)
    faults.insert(faults.begin(), first_wrong + " (SUP_STEP not 0 in " + std::to_string(wrong_reads) + " of " +
                                      std::to_string(unaligned_reads) + " reads before alignment)");

  pending = h.spi_read(reg::INT_STATUS);
  if (!(pending & INT_LINK_UP))
    faults.push_back("INT_STATUS " + hex32(pending) + " lacks LINK_UP after the link came up");

  Log log = h.drain_log(8);
  long up = find_entry(log, EV_LINK_UP);
  if (up < 0) {
    faults.push_back("no link-up event logged after the core reset");
  } else {
    uint64_t logged = log[size_t(up)].time;
    if (logged <= cycle_at(last_unaligned_start))
      faults.push_back("link up logged at cycle " + std::to_string(logged) +
                       ", while the link was not aligned until after cycle " +
                       std::to_string(cycle_at(last_unaligned_start)));
    else if (logged > aligned_cycle)
      faults.push_back("link up logged at cycle " + std::to_string(logged) + ", after STATUS showed it up at cycle " +
                       std::to_string(aligned_cycle));
    if (count_entries(log, EV_LINK_UP) != 1)
      faults.push_back(std::to_string(count_entries(log, EV_LINK_UP)) + " link-up events after the core reset");
  }
  try {
    refuse_entries(log, {EV_ALIGN, EV_WAIT_GOOD, EV_REALIGN, EV_RETRAIN, EV_RX_RESET, EV_PLL_RESET, EV_LINK_DOWN},
                   "training after a core reset takes no ladder step");
  } catch (const Failure &error) {
    faults.push_back(error.what());
  }

  if (!faults.empty())
    throw Failure(join(faults));
  h.verdict("SUP_STEP 0 until alignment, one link-up event after it, INT_LINK_UP set then");
}

// counters the clear must reach; the 48-bit ones are read by their low half, which stays
// below 2^32 in this run
struct Counter {
  const char *name;
  uint16_t address;
  bool exercised;  // made nonzero before the clear
};

const Counter COUNTERS[] = {
    {"CACHE_READS", reg::CACHE_READS_LO, true},
    {"CACHE_HITS", reg::CACHE_HITS_LO, true},
    {"CACHE_BYTES", reg::CACHE_BYTES_LO, true},
    {"CACHE_HIT_BYTES", reg::CACHE_HIT_BYTES_LO, true},
    {"LINES_FETCHED", reg::LINES_FETCHED_LO, true},
    {"SDRAM_REFRESH", reg::SDRAM_REFRESH, true},
    {"PKT_GOOD", reg::PKT_GOOD, true},
    {"PKT_CRC", reg::PKT_CRC, true},
    {"PKT_GAP", reg::PKT_GAP, true},
    {"PKT_FRAMING", reg::PKT_FRAMING, true},
    {"LOST_EVENTS", reg::LOST_EVENTS, true},
    {"PKT_DUPLICATE", reg::PKT_DUPLICATE, false},
    {"PKT_OVERFLOW", reg::PKT_OVERFLOW, false},
    {"ALIGN_LOSS", reg::ALIGN_LOSS, false},
};

// Traffic with a corrupt packet and its replay, and framing errors that overflow the event
// log, make the counters nonzero. PKT_DUPLICATE, PKT_OVERFLOW and ALIGN_LOSS stay 0 in this
// run and are only read. After COUNTER_CLEAR each counter may hold only what happened since,
// and TIME keeps counting.
void scenario_counter_clear_all(Harness &h) {
  rip::Layout layout = make_layout("dense", 1, {{"cells", "8"}, {"maxsize", "64"}, {"leaves", "24"}}, 81);
  h.load(layout);
  describe(h);
  rip::FaultSpec corrupt;
  corrupt.kind = rip::FAULT_CORRUPT;
  corrupt.packet = 2;
  corrupt.word = 4;
  corrupt.bit = 9;
  h.fault(corrupt);

  power_up_checked(h);
  h.spi_write(reg::INT_ENABLE, reg::INT_REPLAY_REQ | reg::INT_STRIPE_ABORT);
  poll_status(
      h, [](uint32_t value) { return trained(value) && (value & reg::SDRAM_READY); }, 1500,
      "word alignment and SDRAM initialization");
  h.spi_write(reg::EXPECTED_SEQ, 0);
  h.run_until([&] { return !h.top().pause; }, 50 * PS_PER_US, "pause to drop after EXPECTED_SEQ");

  // Every other idle word is spoiled for 25 us, so framing errors come faster than the log
  // takes them and overflow it, while alignment holds on the idle words between them.
  h.word_flip_bits = 1;
  h.word_flip_period = 2;
  h.run_for(25 * PS_PER_US);
  h.word_flip_period = 0;
  h.run_for(5 * PS_PER_US);
  uint32_t log_status = h.spi_read(reg::LOG_STATUS);
  h.log("framing errors on idle words, LOG_STATUS " + hex32(log_status));

  h.start_server();
  h.finish_stripes(3000 * PS_PER_US);
  judge(h, 0);
  if (h.replays_done == 0)
    throw Failure("the corrupt packet led to no replay");

  std::vector<uint32_t> before;
  for (const Counter &counter : COUNTERS) {
    before.push_back(h.spi_read(counter.address));
    h.log(std::string(counter.name) + " " + std::to_string(before.back()) + " before the clear");
    if (counter.exercised && before.back() == 0)
      throw Failure(std::string(counter.name) + " is 0 before the clear, so its clear would not be seen");
  }
  uint32_t time_before = h.spi_read(TIME_LO);
  uint64_t time_before_ps = h.now();

  int refresh_at_start = periodic_refreshes(h);
  uint32_t packets_at_start = h.packets_started();
  h.spi_write(reg::CONTROL, COUNTER_CLEAR);
  int refresh_at_end = periodic_refreshes(h);
  h.log("COUNTER_CLEAR written");

  std::vector<std::string> faults;
  for (size_t i = 0; i < std::size(COUNTERS); ++i) {
    const Counter &counter = COUNTERS[i];
    int refresh_before_read = periodic_refreshes(h);
    uint32_t value = h.spi_read(counter.address);
    uint32_t low = 0, high = 0;
    if (counter.address == reg::SDRAM_REFRESH) {
      // refreshes at the pins go on through the clear and the read
      low = uint32_t(refresh_before_read - refresh_at_end);
      high = uint32_t(periodic_refreshes(h) - refresh_at_start);
    } else if (counter.address == reg::PKT_GOOD) {
      high = h.packets_started() - packets_at_start;
    }
    std::string range = low == high ? std::to_string(low) : std::to_string(low) + " to " + std::to_string(high);
    h.log(std::string(counter.name) + " " + std::to_string(value) + " after the clear, " + range + " expected");
    if (value < low || value > high)
      faults.push_back(std::string(counter.name) + " " + std::to_string(value) + " after COUNTER_CLEAR (" +
                       std::to_string(before[i]) + " before), expected " + range);
  }

  uint32_t time_after = h.spi_read(TIME_LO);
  uint64_t elapsed = uint64_t(double(h.now() - time_before_ps) / CORE_PS);
  h.log("TIME_LO " + std::to_string(time_before) + " before the clear, " + std::to_string(time_after) + " after, " +
        std::to_string(elapsed) + " core cycles between the reads");
  if (time_after < time_before || uint64_t(time_after - time_before) + 75 < elapsed ||
      uint64_t(time_after - time_before) > elapsed + 75)
    faults.push_back("TIME_LO went from " + std::to_string(time_before) + " to " + std::to_string(time_after) +
                     " across the clear, " + std::to_string(elapsed) + " cycles apart, so TIME did not run on");

  if (!faults.empty())
    throw Failure(join(faults));
  h.verdict("every counter and LOST_EVENTS cleared, TIME kept");
}

// Leaves of a 32 x 30 cell and of a 32 x 32 cell clipped by the tile, one per stripe, each
// stripe waiting for the one before so that hits and misses are fixed. The expected counts
// follow the register map: a line request per line with a used row, 16 bytes per block row
// used, and the hit counters for lines that an earlier stripe fetched.
struct Placement {
  unsigned cell;
  int dx, dy;
};

struct CacheCounts {
  uint64_t reads = 0, hits = 0, bytes = 0, hit_bytes = 0, lines = 0;
};

void scenario_cache_bytes_row_mask(Harness &h) {
  std::mt19937 random(83);
  std::uniform_int_distribution<unsigned> level(1, 15);
  rip::Section library;
  library.kind = rip::Section::LIBRARY;
  const unsigned sizes[2][2] = {{32, 30}, {32, 32}};
  for (unsigned index = 0; index < 2; ++index) {
    rip::Cell cell;
    cell.w = sizes[index][0];
    cell.h = sizes[index][1];
    cell.base = 4 * index;
    for (unsigned i = 0; i < cell.w * cell.h; ++i)
      cell.pixels.push_back(uint8_t(level(random)));
    library.cells.push_back({index + 1, cell});
  }

  // the 32 x 32 leaves keep rows 0 to 21 (bottom edge), then rows 10 to 31 (top edge)
  const Placement placements[] = {{1, 40, 40}, {1, 100, 150}, {2, 60, 234}, {2, 180, -10}};
  rip::Layout layout;
  layout.sections.push_back(library);
  for (unsigned stripe = 0; stripe < std::size(placements); ++stripe) {
    rip::Section records;
    const Placement &place = placements[stripe];
    records.records = {rip::rec_stripe_start(stripe, 1), rip::rec_leaf(0, place.cell, place.dx, place.dy),
                       rip::rec_tile_end(stripe, 0)};
    layout.sections.push_back(records);
  }
  h.load(layout);
  describe(h);

  std::vector<rip::LinkItem> script = rip::packetize_section(layout, 0);
  for (size_t section = 1; section < layout.sections.size(); ++section) {
    std::vector<rip::LinkItem> items = rip::packetize_section(layout, section);
    script.insert(script.end(), items.begin(), items.end());
    rip::LinkItem hold;
    hold.kind = rip::LinkItem::WAIT_RESUME;
    script.push_back(hold);
  }
  h.set_script(script);

  // expected counts per stripe, with the lines resident from earlier stripes
  std::set<uint32_t> resident;
  std::vector<CacheCounts> expected;
  for (const Placement &place : placements) {
    const rip::Cell &cell = library.cells[place.cell - 1].second;
    int u_first = std::max(0, -place.dx), u_last = std::min(int(cell.w) - 1, 255 - place.dx);
    int v_first = std::max(0, -place.dy), v_last = std::min(int(cell.h) - 1, 255 - place.dy);
    std::map<uint32_t, unsigned> rows_in_line;
    for (int bx = u_first / 32; bx <= u_last / 32; ++bx)
      for (int v = v_first; v <= v_last; ++v)
        ++rows_in_line[rip::line_address(cell.base, cell.w, unsigned(32 * bx), unsigned(v))];
    CacheCounts counts;
    for (const auto &line : rows_in_line) {
      ++counts.reads;
      counts.bytes += 16 * line.second;
      if (resident.count(line.first)) {
        ++counts.hits;
        counts.hit_bytes += 16 * line.second;
      } else {
        ++counts.lines;
        resident.insert(line.first);
      }
    }
    expected.push_back(counts);
  }
  CacheCounts total;
  for (size_t stripe = 0; stripe < expected.size(); ++stripe) {
    const CacheCounts &counts = expected[stripe];
    uint64_t model_reads = h.expected().stripes.at(stripe).stats.at(0).line_reads;
    char text[200];
    std::snprintf(text, sizeof text,
                  "stripe %zu: %llu line reads (model %llu), %llu hits, %llu bytes, %llu hit bytes, %llu lines fetched",
                  stripe, (unsigned long long)counts.reads, (unsigned long long)model_reads,
                  (unsigned long long)counts.hits, (unsigned long long)counts.bytes,
                  (unsigned long long)counts.hit_bytes, (unsigned long long)counts.lines);
    h.log(text);
    if (model_reads != counts.reads)
      throw Failure("testbench: line reads of stripe " + std::to_string(stripe) + " differ from the model's");
    total.reads += counts.reads;
    total.hits += counts.hits;
    total.bytes += counts.bytes;
    total.hit_bytes += counts.hit_bytes;
    total.lines += counts.lines;
  }

  h.bring_up();
  std::vector<std::string> faults;
  uint64_t bytes_before = 0;
  for (unsigned stripe = 0; stripe < expected.size(); ++stripe) {
    h.run_until([&] { return h.server().waiting_resume() && judged_exact(h, stripe); }, 1000 * PS_PER_US,
                "stripe " + std::to_string(stripe) + " to come out exact");
    uint64_t bytes = read_counter(h, reg::CACHE_BYTES_LO);
    uint64_t added = bytes - bytes_before;
    bytes_before = bytes;
    const Placement &place = placements[stripe];
    const rip::Cell &cell = library.cells[place.cell - 1].second;
    std::string leaf = "leaf of the " + std::to_string(cell.w) + " x " + std::to_string(cell.h) + " cell at (" +
                       std::to_string(place.dx) + ", " + std::to_string(place.dy) + ")";
    h.log("CACHE_BYTES grew by " + std::to_string(added) + " for the " + leaf);
    if (added != expected[stripe].bytes)
      faults.push_back("the " + leaf + " added " + std::to_string(added) + " to CACHE_BYTES, expected " +
                       std::to_string(expected[stripe].bytes));
    h.server().resume();
  }
  h.finish_stripes(1000 * PS_PER_US);
  judge(h, 0);

  const struct {
    const char *name;
    uint16_t address;
    uint64_t expected;
  } totals[] = {{"CACHE_READS", reg::CACHE_READS_LO, total.reads},
                {"CACHE_HITS", reg::CACHE_HITS_LO, total.hits},
                {"CACHE_BYTES", reg::CACHE_BYTES_LO, total.bytes},
                {"CACHE_HIT_BYTES", reg::CACHE_HIT_BYTES_LO, total.hit_bytes},
                {"LINES_FETCHED", reg::LINES_FETCHED_LO, total.lines}};
  for (const auto &counter : totals) {
    uint64_t value = read_counter(h, counter.address);
    h.log(std::string(counter.name) + " " + std::to_string(value) + ", expected " + std::to_string(counter.expected));
    if (value != counter.expected)
      faults.push_back(std::string(counter.name) + " " + std::to_string(value) + " after the four leaves, expected " +
                       std::to_string(counter.expected));
  }
  if (!faults.empty())
    throw Failure(join(faults));
  h.verdict("cache counters match the rows and lines the four leaves use");
}

// Eight SDRAM resets, each a drawn number of refresh intervals after a periodic refresh and at
// a drawn phase inside the interval, so that some come after an odd count and some after an
// even one. SDRAM_REFRESH must then equal the periodic REFRESH commands seen at the pins.
void scenario_sdram_refresh_count_resets(Harness &h) {
  h.checker_not_judged("no stripe is sent");
  power_up_checked(h);
  poll_status(
      h, [](uint32_t value) { return value & reg::SDRAM_READY; }, 600, "SDRAM initialization");
  if (h.top().sdram_mode_commands != 1)
    throw Failure(std::to_string(h.top().sdram_mode_commands) + " LOAD MODE commands in the power-up initialization");

  // the refresh interval of an idle controller, from two consecutive periodic refreshes
  auto wait_refresh = [&](const std::string &what) {
    int seen = h.top().sdram_refresh_commands;
    h.run_until([&] { return h.top().sdram_refresh_commands != seen; }, 20 * PS_PER_US, what);
    return uint64_t(h.top().sdram_last_refresh_ps);
  };
  uint64_t first = wait_refresh("a periodic refresh");
  uint64_t interval = wait_refresh("the next periodic refresh") - first;
  h.log("refresh interval " + std::to_string(interval / 1000) + " ns at the pins");
  if (interval < 5 * PS_PER_US || interval > 8 * PS_PER_US)
    throw Failure("refresh interval of " + std::to_string(interval / 1000) + " ns at the pins");

  std::mt19937_64 random(87);
  int counted = 0;
  unsigned odd = 0;
  for (unsigned pulse = 0; pulse < 8; ++pulse) {
    // the reset takes effect with the write, two or three intervals after a refresh and at
    // least 1 us away from the refreshes on either side
    unsigned skip = unsigned(random() % 2);
    for (unsigned i = 0; i < skip; ++i)
      wait_refresh("a periodic refresh");
    uint64_t anchor = wait_refresh("a periodic refresh");
    uint64_t intervals = 2 + random() % 2;
    uint64_t phase = PS_PER_US + random() % (interval - 2 * PS_PER_US);
    uint64_t end = anchor + intervals * interval + phase;
    h.spi_write(reg::CONTROL, reg::SDRAM_RESET, end - SPI_WRITE_PS);
    h.run_for(1 * PS_PER_US);

    int since_mode = h.top().sdram_refreshes_since_mode;
    int commands = h.top().sdram_refresh_commands;
    int64_t margin = int64_t(end) - int64_t(h.top().sdram_last_refresh_ps);
    counted += since_mode;
    odd += since_mode & 1;
    h.log("SDRAM reset " + std::to_string(pulse) + " after " + std::to_string(since_mode) +
          " periodic refreshes, the last " + std::to_string(margin / 1000) + " ns before the write took effect");
    if (margin < int64_t(PS_PER_US / 2))
      throw Failure("testbench: refresh " + std::to_string(margin / 1000) +
                    " ns before the reset write took effect, the moment is not clear of it");

    h.spi_write(reg::CONTROL, 0);
    int modes = h.top().sdram_mode_commands;
    h.run_until([&] { return h.top().sdram_mode_commands != modes; }, 50 * PS_PER_US,
                "LOAD MODE of the initialization after SDRAM reset " + std::to_string(pulse));
    int initial = h.top().sdram_refresh_commands - commands;
      if (initial != 8)
      throw Failure("initialization after SDRAM reset " + std::to_string(pulse) + " issued " +
                    std::to_string(initial) + " REFRESH commands, 8 expected");
  }
  if (odd < 2 || odd > 6)
    throw Failure("testbench: " + std::to_string(odd) +
                  " of 8 resets after an odd number of periodic refreshes, both kinds are needed");

  // the register is read just after a refresh, so it is captured well before the next
  wait_refresh("a periodic refresh after the last reset");
  wait_refresh("a periodic refresh after the last reset");
  h.run_for(PS_PER_US / 4);
  int expected = counted + h.top().sdram_refreshes_since_mode;
  if (expected != periodic_refreshes(h))
    throw Failure("testbench: " + std::to_string(expected) + " periodic refreshes counted between resets, " +
                  std::to_string(periodic_refreshes(h)) + " by position");
  uint64_t read_start = h.now();
  uint32_t value = h.spi_read(reg::SDRAM_REFRESH);
  if (periodic_refreshes(h) != expected &&
      uint64_t(h.top().sdram_last_refresh_ps) < read_start + SPI_CAPTURE_PS + PS_PER_US / 2)
    throw Failure("testbench: a refresh fell next to the capture of the SDRAM_REFRESH read");
  h.log("SDRAM_REFRESH " + std::to_string(value) + ", " + std::to_string(expected) +
        " periodic REFRESH commands at the pins, " + std::to_string(h.top().sdram_refresh_commands) + " in all, " +
        std::to_string(odd) + " resets after an odd count");
  if (int64_t(value) != expected)
    throw Failure("SDRAM_REFRESH " + std::to_string(value) + " after 8 SDRAM resets, " + std::to_string(expected) +
                  " periodic REFRESH commands at the pins (" + std::to_string(odd) +
                  " resets came after an odd count)");
  h.verdict("SDRAM_REFRESH equals the periodic REFRESH commands at the pins across 8 SDRAM resets");
}

}  // namespace

std::vector<Scenario> counters_scenarios() {
  return {
      {"core_reset_link_trains", true, "core reset of a trained link: training reported until alignment",
       scenario_core_reset_link_trains},
      {"counter_clear_all", true, "COUNTER_CLEAR after traffic: every counter and LOST_EVENTS cleared, TIME kept",
       scenario_counter_clear_all},
      {"cache_bytes_row_mask", true, "cache byte counters for a 30-row cell and leaves clipped by the tile",
       scenario_cache_bytes_row_mask},
      {"sdram_refresh_count_resets", true, "SDRAM_REFRESH against the pins across eight SDRAM resets",
       scenario_sdram_refresh_count_resets},
  };
}
