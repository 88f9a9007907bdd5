#pragma once

#include <cstdint>
#include <sstream>
#include <string>
#include <type_traits>

namespace harness {

using Body = void (*)();

struct Register {
  Register(const char *name, Body body);
};

void fail(const char *file, int line, const std::string &text);

template <typename T>
std::string show(const T &value) {
  std::ostringstream out;
  if constexpr (std::is_integral_v<T> && !std::is_same_v<T, bool>) {
    out << +value << " (0x" << std::hex << +value << ")";
  } else {
    out << value;
  }
  return out.str();
}

template <typename A, typename B>
bool check_equal(const A &actual, const B &expected, const char *actual_text, const char *expected_text,
                 const char *file, int line) {
  if (actual == expected) return true;
  fail(file, line, std::string(actual_text) + " is " + show(actual) + ", expected " + expected_text + " = " +
                       show(expected));
  return false;
}

}  // namespace harness

#define TEST(name)                                                 \
  static void name();                                              \
  static harness::Register name##_registered(#name, name);        \
  static void name()

#define CHECK(condition) \
  ((condition) ? true : (harness::fail(__FILE__, __LINE__, "failed: " #condition), false))

#define CHECK_EQ(actual, expected) \
  harness::check_equal((actual), (expected), #actual, #expected, __FILE__, __LINE__)

#define CHECK_MSG(condition, message) \
  ((condition) ? true : (harness::fail(__FILE__, __LINE__, (message)), false))
