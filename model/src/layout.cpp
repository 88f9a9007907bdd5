#include "rip/layout.h"

#include <fstream>
#include <istream>
#include <ostream>
#include <sstream>

namespace rip {

namespace {

const char *const magic = "rip-layout 1";

int hex_digit(char c) {
  if (c >= '0' && c <= '9')
    return c - '0';
  if (c >= 'a' && c <= 'f')
    return c - 'a' + 10;
  if (c >= 'A' && c <= 'F')
    return c - 'A' + 10;
  return -1;
}

}  // namespace

void write_layout(std::ostream &out, const Layout &layout) {
  static const char digits[] = "0123456789abcdef";
  out << magic << '\n';
  for (const std::string &comment : layout.comments)
    out << "# " << comment << '\n';
  for (const Section &section : layout.sections) {
    if (section.kind == Section::LIBRARY) {
      out << "library" << (section.end ? "" : " noend") << '\n';
      if (!section.note.empty())
        out << "note " << section.note << '\n';
      for (const auto &entry : section.cells) {
        const Cell &cell = entry.second;
        out << "cell " << entry.first << ' ' << cell.w << ' ' << cell.h << ' ' << cell.base << '\n';
        std::string row(cell.w, '0');
        for (unsigned v = 0; v < cell.h; ++v) {
          for (unsigned u = 0; u < cell.w; ++u)
            row[u] = digits[cell.at(u, v) & 15];
          out << row << '\n';
        }
      }
    } else {
      out << "records\n";
      if (!section.note.empty())
        out << "note " << section.note << '\n';
      for (Record r : section.records)
        out << rec_text(r) << '\n';
    }
    out << "end\n";
  }
}

bool read_layout(std::istream &in, Layout &layout, std::string &error) {
  layout = Layout();
  std::string line;
  size_t number = 0;
  auto fail = [&](const std::string &message) {
    error = "line " + std::to_string(number) + ": " + message;
    return false;
  };

  if (!std::getline(in, line) || line != magic) {
    number = 1;
    return fail("expected '" + std::string(magic) + "'");
  }
  number = 1;

  Section *section = nullptr;
  Cell *cell = nullptr;
  unsigned rows_due = 0;
  while (std::getline(in, line)) {
    ++number;
    if (!line.empty() && line.back() == '\r')
      line.pop_back();

    // bitmap rows
    if (rows_due > 0) {
      if (line.size() != cell->w)
        return fail("bitmap row of " + std::to_string(line.size()) + " digits, cell is " +
                    std::to_string(cell->w) + " wide");
      for (char c : line) {
        int d = hex_digit(c);
        if (d < 0)
          return fail("bad pixel digit");
        cell->pixels.push_back(uint8_t(d));
      }
      --rows_due;
      continue;
    }

    if (line.empty())
      continue;
    if (line[0] == '#') {
      if (!section)
        layout.comments.push_back(line.size() > 2 ? line.substr(2) : "");
      continue;
    }

    std::istringstream words(line);
    std::string keyword;
    words >> keyword;
    if (!section) {
      Section fresh;
      if (keyword == "library") {
        fresh.kind = Section::LIBRARY;
        std::string option;
        if (words >> option) {
          if (option != "noend")
            return fail("unknown library option '" + option + "'");
          fresh.end = false;
        }
      } else if (keyword == "records") {
        fresh.kind = Section::RECORDS;
      } else {
        return fail("expected 'library' or 'records'");
      }
      layout.sections.push_back(fresh);
      section = &layout.sections.back();
      continue;
    }

    if (keyword == "end") {
      section = nullptr;
      continue;
    }
    if (keyword == "note") {
      section->note = line.size() > 5 ? line.substr(5) : "";
      continue;
    }
    if (section->kind == Section::LIBRARY) {
      unsigned id, w, h, base;
      if (keyword != "cell" || !(words >> id >> w >> h >> base))
        return fail("expected 'cell CELL W H BASE'");
      if (id >= CELLS || w < 1 || w > CELL_MAX_SIZE || h < 1 || h > CELL_MAX_SIZE || base > 0xFFFF)
        return fail("cell fields out of range");
      section->cells.push_back({id, Cell()});
      cell = &section->cells.back().second;
      cell->w = w;
      cell->h = h;
      cell->base = base;
      cell->pixels.reserve(size_t(w) * h);
      rows_due = h;
    } else {
      Record r;
      if (!rec_parse(line, r))
        return fail("bad record '" + line + "'");
      section->records.push_back(r);
    }
  }
  if (rows_due > 0)
    return fail("bitmap ends early");
  if (section)
    return fail("missing 'end'");
  return true;
}

bool save_layout(const std::string &path, const Layout &layout, std::string &error) {
  std::ofstream out(path);
  if (!out) {
    error = "cannot write " + path;
    return false;
  }
  write_layout(out, layout);
  out.close();
  if (!out) {
    error = "write failed on " + path;
    return false;
  }
  return true;
}

bool load_layout(const std::string &path, Layout &layout, std::string &error) {
  std::ifstream in(path);
  if (!in) {
    error = "cannot read " + path;
    return false;
  }
  if (!read_layout(in, layout, error)) {
    error = path + ": " + error;
    return false;
  }
  return true;
}

}  // namespace rip
