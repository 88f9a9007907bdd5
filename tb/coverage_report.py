#!/usr/bin/env python3
import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--info", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--target", type=float, required=True)
    args = parser.parse_args()

    rtl = os.path.realpath(args.rtl)
    files = {}
    current = None
    with open(args.info) as info:
        for line in info:
            line = line.strip()
            if line.startswith("SF:"):
                path = os.path.realpath(line[3:])
                current = path if os.path.dirname(path) == rtl else None
                if current:
                    files.setdefault(current, {})
            elif line.startswith("DA:") and current:
                number, hits = line[3:].split(",")[:2]
                lines = files[current]
                lines[int(number)] = max(lines.get(int(number), 0), int(hits))
            elif line == "end_of_record":
                current = None

    if not files:
        sys.exit("coverage: no design lines in " + args.info)
    total = covered = 0
    print("%-28s %7s %7s %7s" % ("file", "lines", "hit", "percent"))
    for path in sorted(files):
        lines = files[path]
        hit = sum(1 for count in lines.values() if count > 0)
        total += len(lines)
        covered += hit
        print("%-28s %7d %7d %6.1f%%" % (os.path.basename(path), len(lines), hit, 100.0 * hit / max(1, len(lines))))
    percent = 100.0 * covered / total
    print("design line coverage %.1f%% (%d of %d lines), target %.0f%%" % (percent, covered, total, args.target))
    sys.exit(0 if percent >= args.target else 1)


if __name__ == "__main__":
    main()
