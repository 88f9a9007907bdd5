#pragma once

#include <csignal>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <stdexcept>
#include <string>
#include <unistd.h>
#include <vector>

namespace unit {

struct Failure : std::runtime_error {
  explicit Failure(const std::string &text) : std::runtime_error(text) {}
};

inline std::string format(const char *pattern, ...) {
  char text[1024];
  va_list args;
  va_start(args, pattern);
  std::vsnprintf(text, sizeof text, pattern, args);
  va_end(args);
  return text;
}

// collects the problems of one test; the first few are printed with their evidence
class Checker {
 public:
  void fail(const std::string &text) {
    if (problems_ < 8)
      std::printf("  %s\n", text.c_str());
    ++problems_;
  }
  bool expect(bool condition, const std::string &text) {
    if (!condition)
      fail(text);
    return condition;
  }
  unsigned problems() const { return problems_; }

 private:
  unsigned problems_ = 0;
};

struct Test {
  const char *name;
  std::function<void(Checker &)> body;
};

inline const char *current_suite = "";
inline const char *current_test = "";

// the text before the first colon names the check, so details go after it
inline void on_alarm(int) {
  std::printf("FAIL %s.%s: wall-clock time-out\n", current_suite, current_test);
  std::fflush(stdout);
  std::_Exit(3);
}

// runs every test (or the one named on the command line) and prints the totals
inline int run(const char *suite, const std::vector<Test> &tests, int argc, char **argv,
               unsigned seconds_per_test = 120) {
  std::signal(SIGALRM, on_alarm);
  current_suite = suite;
  int passed = 0, failed = 0;
  for (const Test &test : tests) {
    if (argc > 1 && std::strcmp(argv[1], test.name) != 0)
      continue;
    current_test = test.name;
    Checker checker;
    alarm(seconds_per_test);
    try {
      test.body(checker);
    } catch (const std::exception &error) {
      checker.fail(std::string("aborted: ") + error.what());
    }
    alarm(0);
    if (checker.problems() == 0) {
      std::printf("PASS %s.%s\n", suite, test.name);
      ++passed;
    } else {
      std::printf("FAIL %s.%s: %u problem%s\n", suite, test.name, checker.problems(),
                  checker.problems() == 1 ? "" : "s");
      ++failed;
    }
    std::fflush(stdout);
  }
  if (passed + failed == 0) {
    std::printf("FAIL %s: no test ran\n", suite);
    failed = 1;
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}

// small deterministic generator, so every run sees the same stimulus
class Random {
 public:
  explicit Random(uint64_t seed) : state_(seed * 0x9E3779B97F4A7C15ull + 1) {}
  uint64_t next() {
    state_ ^= state_ << 13;
    state_ ^= state_ >> 7;
    state_ ^= state_ << 17;
    return state_;
  }
  unsigned below(unsigned limit) { return unsigned(next() % limit); }
  bool chance(unsigned percent) { return below(100) < percent; }

 private:
  uint64_t state_;
};

}  // namespace unit
