#!/usr/bin/env python3
"""Summarize a nextpnr-ecp5 run: utilization, fmax per clock, hold, clock crossings."""
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

problems = []

try:
    log = open(args.log).read().splitlines()
except OSError as error:
    sys.exit(f"pnr_report: cannot read log: {error}")
try:
    report = json.load(open(args.report))
except (OSError, ValueError) as error:
    sys.exit(f"pnr_report: cannot read report: {error}")

for section in ("fmax", "utilization", "detailed_net_timings"):
    if section not in report:
        problems.append(f"report has no '{section}' section")

lines = []

# utilization
wanted = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "EHXPLLL",
          "ECLKSYNCB", "CLKDIVF", "ECLKBRIDGECS", "IOLOGIC", "SIOLOGIC",
          "TRELLIS_IO", "DCCA", "MULT18X18D"]
lines.append("utilization")
for cell in wanted:
    entry = report.get("utilization", {}).get(cell)
    if entry is None:
        problems.append(f"utilization has no {cell}")
        continue
    lines.append(f"  {cell:14s} {entry['used']:6d} / {entry['available']}")

# fmax from the last timing report of the log (after routing)
fmax_pattern = re.compile(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
final = {}
for line in log:
    match = fmax_pattern.search(line)
    if match:
        final[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
if not final:
    problems.append("log has no fmax lines")
lines.append("fmax (after routing)")
for clock, (achieved, verdict, target) in sorted(final.items()):
    lines.append(f"  {clock:40s} {achieved:8.2f} MHz  target {target:7.2f}  {verdict}")
    if verdict != "PASS":
        problems.append(f"clock {clock} fails: {achieved:.2f} MHz against {target:.2f}")

# hold
hold_lines = [line for line in log if "hold" in line.lower() and ("violation" in line.lower() or "slack" in line.lower())]
lines.append(f"hold messages in log: {len(hold_lines)}")
lines.extend("  " + line.strip() for line in hold_lines[:10])
if any("violation" in line.lower() for line in hold_lines):
    problems.append("hold violations reported")

# clock crossings: nets whose driver and endpoint are clocked by different clocks
crossings = []
for net in report.get("detailed_net_timings", []):
    source = net.get("event", "")
    for endpoint in net.get("endpoints", []):
        sink = endpoint.get("event", "")
        if "<async>" in (source, sink):
            continue
        if source and sink and source.split()[-1] != sink.split()[-1]:
            crossings.append((max(endpoint["delay"]), net["net"], source, sink, endpoint["cell"]))
crossings.sort(reverse=True)
lines.append(f"clock crossing nets: {len(crossings)} (largest routed delay first)")
for delay, net, source, sink, cell in crossings[:40]:
    lines.append(f"  {delay:7.3f} ns  {net}  [{source} -> {sink}]")

lines.append("problems: " + ("none" if not problems else str(len(problems))))
lines.extend("  " + problem for problem in problems)
open(args.out, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if problems else 0)
