#!/usr/bin/env python3
"""Run a test suite and judge it against the list of known failures.

The suite prints one line per check, starting with PASS or FAIL; the text up to the
first colon names the check. The run passes only when the failing checks are exactly
the ones listed for this suite in tests/known_failures.tsv, so a new failure and a
listed failure that no longer shows both fail it.
"""
import argparse
import csv
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

parser = argparse.ArgumentParser()
parser.add_argument("--suite", required=True)
parser.add_argument("--log", required=True)
parser.add_argument("--timeout", type=int, default=1800)
parser.add_argument("command", nargs=argparse.REMAINDER)
args = parser.parse_args()
command = args.command[1:] if args.command[:1] == ["--"] else args.command
if not command:
    sys.exit("run_suite: no command given")

known = {}
table = ROOT / "tests" / "known_failures.tsv"
with table.open() as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        if row["suite"] == args.suite:
            known[row["check"]] = row["reason"]

log_path = Path(args.log)
log_path.parent.mkdir(parents=True, exist_ok=True)
try:
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True, timeout=args.timeout)
    output, status = result.stdout, result.returncode
except subprocess.TimeoutExpired as error:
    output = (error.stdout or b"").decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
    status = None
log_path.write_text(output)

passed, failed = [], []
for line in output.splitlines():
    match = re.match(r"^(PASS|FAIL)\s+(.*)$", line)
    if not match:
        continue
    name = match.group(2).split(":", 1)[0].strip()
    (passed if match.group(1) == "PASS" else failed).append(name)

problems = []
if status is None:
    problems.append(f"time-out after {args.timeout} s")
if not passed and not failed:
    problems.append("no PASS or FAIL line in the output")
new = sorted(set(failed) - set(known))
gone = sorted(set(known) - set(failed))
for name in new:
    problems.append(f"unexpected failure: {name}")
for name in gone:
    problems.append(f"listed failure did not occur: {name}")
if status not in (None, 0) and not failed:
    problems.append(f"exit status {status} with no failing check")

print(f"{args.suite}: {len(passed)} checks passed, {len(failed)} failed "
      f"({len(set(failed) & set(known))} listed in tests/known_failures.tsv); log {log_path}")
for name in sorted(set(failed) & set(known)):
    print(f"  known failure: {name}")
for problem in problems:
    print(f"  {problem}")
total_ok = len(passed) + len(set(failed) & set(known))
print(f"{args.suite}: {total_ok} passed, {len(problems)} failed")
sys.exit(1 if problems else 0)
