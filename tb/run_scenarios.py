#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time


def run_one(binary, name, log_dir, timeout, extra):
    log_path = os.path.join(log_dir, name + ".log")
    command = [binary, "--scenario", name] + extra
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    elapsed = time.time() - start
    with open(log_path) as log:
        text = log.read()
    match = re.search(r"^RESULT (\S+) (PASS|FAIL)(.*)$", text, re.M)
    if code is None:
        return name, False, "timed out after %d s" % timeout, elapsed
    if not match:
        return name, False, "no result line, exit code %s (see %s)" % (code, log_path), elapsed
    passed = match.group(2) == "PASS" and code == 0
    return name, passed, match.group(3).strip(), elapsed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--set", choices=["ci", "long"], default="ci")
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--coverage-dir")
    args = parser.parse_args()

    os.makedirs(args.logs, exist_ok=True)
    listing = subprocess.run([args.binary, "--list"], capture_output=True, text=True, check=True).stdout
    names = [line.split()[0] for line in listing.splitlines() if line.split()[1] == args.set]
    if args.only:
        unknown = set(args.only) - set(names)
        if unknown:
            sys.exit("unknown scenarios: " + " ".join(sorted(unknown)))
        names = [name for name in names if name in args.only]
    if not names:
        sys.exit("no scenarios to run")

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = []
        for name in names:
            extra = []
            if args.coverage_dir:
                os.makedirs(args.coverage_dir, exist_ok=True)
                extra += ["--coverage", os.path.join(args.coverage_dir, name + ".dat")]
            futures.append(pool.submit(run_one, args.binary, name, args.logs, args.timeout, extra))
        for future in concurrent.futures.as_completed(futures):
            name, passed, detail, elapsed = future.result()
            results[name] = (passed, detail, elapsed)
            print("%s %s: %.1f s, %s" % ("PASS" if passed else "FAIL", name, elapsed, detail), flush=True)

    passed = sum(1 for name in names if results[name][0])
    failed = len(names) - passed
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(0 if failed == 0 else 1)


if __name__ == "__main__":
    main()
