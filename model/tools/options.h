#pragma once

#include <cstdio>
#include <cstdlib>
#include <string>
#include <vector>

namespace tool {

inline void die(const std::string &message) {
  std::fprintf(stderr, "%s\n", message.c_str());
  std::exit(2);
}

class Arguments {
 public:
  Arguments(int argc, char **argv) : words_(argv + 1, argv + argc) {}

  bool more() const { return next_ < words_.size(); }
  std::string peek() const { return words_[next_]; }
  std::string take() { return words_[next_++]; }

  std::string value(const std::string &option) {
    if (!more())
      die(option + " wants a value");
    return take();
  }

  long number(const std::string &option) {
    std::string text = value(option);
    char *end = nullptr;
    long result = std::strtol(text.c_str(), &end, 0);
    if (text.empty() || *end)
      die(option + " wants a number, not '" + text + "'");
    return result;
  }

  unsigned long unsigned_number(const std::string &option) {
    std::string text = value(option);
    char *end = nullptr;
    unsigned long result = std::strtoul(text.c_str(), &end, 0);
    if (text.empty() || *end || text[0] == '-')
      die(option + " wants a number, not '" + text + "'");
    return result;
  }

 private:
  std::vector<std::string> words_;
  size_t next_ = 0;
};

// "A:B:C" into numbers
inline std::vector<unsigned long> split_numbers(const std::string &text, const std::string &option) {
  std::vector<unsigned long> numbers;
  size_t start = 0;
  while (start <= text.size()) {
    size_t end = text.find(':', start);
    if (end == std::string::npos)
      end = text.size();
    std::string part = text.substr(start, end - start);
    char *stop = nullptr;
    unsigned long value = std::strtoul(part.c_str(), &stop, 0);
    if (part.empty() || *stop)
      die(option + ": bad number in '" + text + "'");
    numbers.push_back(value);
    start = end + 1;
  }
  return numbers;
}

}  // namespace tool
