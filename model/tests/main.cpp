#include <unistd.h>

#include <csignal>
#include <cstdio>
#include <exception>
#include <string>
#include <vector>

#include "harness.h"

namespace harness {

struct Entry {
  const char *name;
  Body body;
};

static std::vector<Entry> &registry() {
  static std::vector<Entry> entries;
  return entries;
}

static unsigned failures;
static unsigned printed;
static unsigned passed_tests;
static unsigned failed_tests;
static const char *running;

Register::Register(const char *name, Body body) { registry().push_back({name, body}); }

void fail(const char *file, int line, const std::string &text) {
  ++failures;

  // a broken tile comparison can produce thousands of lines
  if (++printed <= 12) std::printf("  %s:%d: %s\n", file, line, text.c_str());
  if (printed == 13) std::printf("  ...\n");
}

// a crash still ends with the summary line, counting the test that crashed as failed
static void crashed(int signal_number) {
  static char text[256];
  int length = std::snprintf(text, sizeof text, "FAIL %s: signal %d\n%u passed, %u failed\n", running,
                             signal_number, passed_tests, failed_tests + 1);
  if (length > 0) (void)!write(STDOUT_FILENO, text, size_t(length));
  _exit(2);
}

}  // namespace harness

int main() {
  unsigned &passed = harness::passed_tests, &failed = harness::failed_tests;
  std::setvbuf(stdout, nullptr, _IOLBF, 0);
  for (int signal_number : {SIGSEGV, SIGABRT, SIGFPE, SIGBUS, SIGILL}) std::signal(signal_number, harness::crashed);

  for (const auto &entry : harness::registry()) {
    harness::running = entry.name;
    harness::failures = 0;
    harness::printed = 0;
    try {
      entry.body();
    } catch (const std::exception &error) {
      harness::fail(__FILE__, __LINE__, std::string("exception: ") + error.what());
    } catch (...) {
      harness::fail(__FILE__, __LINE__, "unknown exception");
    }

    if (harness::failures) {
      std::printf("FAIL %s: %u checks\n", entry.name, harness::failures);
      ++failed;
    } else {
      std::printf("PASS %s\n", entry.name);
      ++passed;
    }
  }

  std::printf("%u passed, %u failed\n", passed, failed);
  return failed ? 1 : 0;
}
