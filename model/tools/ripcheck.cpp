#include <fstream>
#include <iostream>
#include <sstream>

#include "options.h"
#include "rip/rip.h"

int main(int argc, char **argv) {
  tool::Arguments args(argc, argv);
  std::string expected_path, captured_path;
  bool lanes = false;
  while (args.more()) {
    std::string word = args.take();
    if (word == "--lanes")
      lanes = true;
    else if (word[0] != '-' && expected_path.empty())
      expected_path = word;
    else if (word[0] != '-' && captured_path.empty())
      captured_path = word;
    else
      tool::die("usage: ripcheck EXPECTED CAPTURED [--lanes]");
  }
  if (captured_path.empty())
    tool::die("usage: ripcheck EXPECTED CAPTURED [--lanes]");

  std::ifstream expected_file(expected_path);
  if (!expected_file)
    tool::die("ripcheck: cannot read " + expected_path);
  std::vector<rip::StripeResult> stripes;
  std::string error;
  if (!rip::read_expected(expected_file, stripes, error))
    tool::die("ripcheck: " + expected_path + ": " + error);
  if (stripes.empty())
    tool::die("ripcheck: " + expected_path + " holds no stripes");

  std::ifstream captured(captured_path);
  if (!captured)
    tool::die("ripcheck: cannot read " + captured_path);

  rip::OutputChecker checker;
  checker.set_log(&std::cout);
  for (const rip::StripeResult &stripe : stripes)
    checker.expect(stripe);
  rip::OutputLaneAligner aligner;

  std::string line;
  size_t number = 0;
  while (std::getline(captured, line)) {
    ++number;
    if (!line.empty() && line.back() == '\r')
      line.pop_back();
    if (line.empty() || line[0] == '#')
      continue;
    if (line[0] == '@') {
      std::istringstream words(line.substr(1));
      std::string keyword;
      unsigned stripe;
      words >> keyword;
      if (keyword == "reset")
        checker.note_reset();
      else if (keyword == "aborted" && (words >> stripe))
        checker.note_aborted(stripe);
      else
        tool::die("ripcheck: " + captured_path + " line " + std::to_string(number) + ": unknown marker");
      continue;
    }
    rip::Word128 word;
    if (lanes) {
      std::istringstream words(line);
      std::string lane_text, clock_text;
      words >> lane_text >> clock_text;
      char *end1 = nullptr, *end2 = nullptr;
      unsigned long lane_bits = std::strtoul(lane_text.c_str(), &end1, 16);
      unsigned long clock_bits = std::strtoul(clock_text.c_str(), &end2, 16);
      if (lane_text.empty() || clock_text.empty() || *end1 || *end2 || lane_bits > 0xFFFF || clock_bits > 3)
        tool::die("ripcheck: " + captured_path + " line " + std::to_string(number) + ": bad lane slot");
      if (aligner.push(uint16_t(lane_bits), unsigned(clock_bits), word))
        checker.push(word);
      continue;
    }
    if (!rip::Word128::parse(line, word))
      tool::die("ripcheck: " + captured_path + " line " + std::to_string(number) + ": bad word");
    checker.push(word);
  }
  checker.finish();
  if (lanes) {
    if (!aligner.locked())
      std::cout << "link: lanes never aligned on idle words\n";
    if (aligner.clock_errors())
      std::cout << "link: " << aligner.clock_errors() << " forwarded clock pattern errors\n";
  }
  bool lane_fault = lanes && (!aligner.locked() || !aligner.clock_locked() || aligner.clock_errors());
  std::cout << checker.passed() << " passed, " << checker.failed() + (lane_fault ? 1 : 0) << " failed\n";
  return checker.failed() == 0 && !lane_fault ? 0 : 1;
}
