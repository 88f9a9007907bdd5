#pragma once

#include <iosfwd>
#include <string>
#include <utility>
#include <vector>

#include "rip/library.h"
#include "rip/types.h"

namespace rip {

// A layout is what the data server sends, in order: library loads and runs of records.
struct Section {
  enum Kind { LIBRARY, RECORDS };
  Kind kind = RECORDS;

  // LIBRARY: LIB_BEGIN, one DESC per cell, the bitmaps as LIBDATA, then LIB_END if end is set
  std::vector<std::pair<unsigned, Cell>> cells;
  bool end = true;

  // RECORDS: raw placement records, normally one stripe from STRIPE_START to its last TILE_END
  std::vector<Record> records;

  std::string note;
};

struct Layout {
  std::vector<std::string> comments;
  std::vector<Section> sections;
};

void write_layout(std::ostream &out, const Layout &layout);
bool read_layout(std::istream &in, Layout &layout, std::string &error);
bool save_layout(const std::string &path, const Layout &layout, std::string &error);
bool load_layout(const std::string &path, Layout &layout, std::string &error);

}  // namespace rip
