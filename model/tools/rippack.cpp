#include <algorithm>
#include <iostream>

#include "options.h"
#include "rip/rip.h"

namespace {

struct Insert {
  size_t packet;
  rip::LinkItem item;
};

}  // namespace

int main(int argc, char **argv) {
  tool::Arguments args(argc, argv);
  std::string input, output, clean;
  rip::PackOptions pack;
  rip::StreamOptions stream;
  std::vector<rip::FaultSpec> faults;
  std::vector<Insert> inserts;
  const std::string usage =
      "usage: rippack LAYOUT -o WORDS [--seq N] [--lead N] [--gap N] [--record-words N] [--libdata-words N]\n"
      "  [--corrupt P[:WORD:BIT]] [--drop P] [--dup P] [--swap P] [--lost P:SLOTS] [--keepalive P]\n"
      "  [--restart P] [--ignore-pause P] [--honor-pause P] [--replay SEQ:AFTER] [--clean WORDS]";

  while (args.more()) {
    std::string word = args.take();
    auto fault = [&](rip::Fault kind) {
      std::vector<unsigned long> numbers = tool::split_numbers(args.value(word), word);
      rip::FaultSpec spec;
      spec.kind = kind;
      spec.packet = numbers[0];
      if (kind == rip::FAULT_CORRUPT && numbers.size() == 3) {
        spec.word = unsigned(numbers[1]);
        spec.bit = unsigned(numbers[2]);
      } else if (kind == rip::FAULT_CORRUPT && numbers.size() == 1) {
        spec.word = 2;
        spec.bit = 0;
      } else if (numbers.size() != 1) {
        tool::die(word + ": bad value");
      }
      faults.push_back(spec);
    };
    auto insert = [&](rip::LinkItem item, bool with_count) {
      std::vector<unsigned long> numbers = tool::split_numbers(args.value(word), word);
      if (numbers.size() != (with_count ? 2u : 1u))
        tool::die(word + ": bad value");
      if (with_count)
        item.count = unsigned(numbers[1]);
      inserts.push_back({numbers[0], item});
    };
    rip::LinkItem marker;

    if (word == "-o")
      output = args.value(word);
    else if (word == "--clean")
      clean = args.value(word);
    else if (word == "--seq")
      stream.server.first_seq = uint32_t(args.unsigned_number(word));
    else if (word == "--lead")
      stream.server.lead_idles = unsigned(args.unsigned_number(word));
    else if (word == "--gap")
      stream.server.gap_idles = unsigned(args.unsigned_number(word));
    else if (word == "--record-words")
      pack.record_words = unsigned(args.unsigned_number(word));
    else if (word == "--libdata-words")
      pack.libdata_words = unsigned(args.unsigned_number(word));
    else if (word == "--corrupt")
      fault(rip::FAULT_CORRUPT);
    else if (word == "--drop")
      fault(rip::FAULT_DROP);
    else if (word == "--dup")
      fault(rip::FAULT_DUPLICATE);
    else if (word == "--swap")
      fault(rip::FAULT_SWAP);
    else if (word == "--lost") {
      marker.kind = rip::LinkItem::LOST_CLOCK;
      insert(marker, true);
    } else if (word == "--keepalive")
      insert(rip::keepalive_item(), false);
    else if (word == "--restart")
      insert(rip::restart_item(), false);
    else if (word == "--ignore-pause") {
      marker.kind = rip::LinkItem::PAUSE_IGNORE;
      insert(marker, false);
    } else if (word == "--honor-pause") {
      marker.kind = rip::LinkItem::PAUSE_HONOR;
      insert(marker, false);
    } else if (word == "--replay") {
      std::vector<unsigned long> numbers = tool::split_numbers(args.value(word), word);
      if (numbers.size() != 2)
        tool::die("--replay wants SEQ:AFTER");
      stream.replays.push_back({uint32_t(numbers[0]), size_t(numbers[1])});
    } else if (word[0] != '-' && input.empty())
      input = word;
    else
      tool::die(usage);
  }
  if (input.empty() || output.empty())
    tool::die(usage);
  if (pack.record_words < 2 || pack.record_words > unsigned(rip::RX_MAX_PAYLOAD) || pack.libdata_words < 1 ||
      pack.libdata_words > unsigned(rip::RX_MAX_PAYLOAD) - 1)
    tool::die("rippack: --record-words 2..256, --libdata-words 1..255");

  rip::Layout layout;
  std::string error;
  if (!rip::load_layout(input, layout, error))
    tool::die("rippack: " + error);
  rip::RasterResult result = rip::rasterize(layout);
  std::vector<rip::LinkItem> items = rip::packetize(layout, result.restart_after(), pack);
  size_t packets = 0;
  for (const rip::LinkItem &item : items)
    packets += item.kind == rip::LinkItem::PACKET;

  if (!clean.empty()) {
    rip::StreamOptions plain = stream;
    plain.replays.clear();
    if (!rip::write_stream(clean, items, plain, error))
      tool::die("rippack: " + error);
  }

  // faults refer to packets of the plain script, so apply them before inserting anything
  for (const rip::FaultSpec &spec : faults) {
    if (spec.packet >= packets)
      tool::die("rippack: packet " + std::to_string(spec.packet) + " is past the last packet (" +
                std::to_string(packets) + " packets)");
    rip::apply_fault(items, spec);
  }
  std::stable_sort(inserts.begin(), inserts.end(),
                   [](const Insert &a, const Insert &b) { return a.packet > b.packet; });
  for (const Insert &entry : inserts) {
    if (entry.packet > packets)
      tool::die("rippack: packet " + std::to_string(entry.packet) + " is past the end");
    rip::insert_before_packet(items, entry.packet, entry.item);
  }

  if (!rip::write_stream(output, items, stream, error))
    tool::die("rippack: " + error);
  std::cout << packets << " packets from " << layout.sections.size() << " sections, first sequence number "
            << stream.server.first_seq << ", " << faults.size() << " faults, " << inserts.size()
            << " inserted items, " << result.restart_after().size() << " restarts\n";
  return 0;
}
