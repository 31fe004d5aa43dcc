#!/usr/bin/env python3
"""Hold the bench's new checks to failing on the release RTL"""

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summary", help="the bench's summary, a line for each run")
    parser.add_argument("--logs", required=True, help="folder of the runs' logs")
    parser.add_argument("--failing", nargs="+", required=True, help="runs that must fail")
    parser.add_argument("--pattern", default=r"resp|SLVERR|OKAY", help="what each failing run's first error must mention")
    args = parser.parse_args()

    results = {}
    with open(args.summary) as handle:
        for line in handle:
            match = re.match(r"^(\S+)\s+(PASS|FAIL)\s", line)
            if match:
                results[match.group(1)] = match.group(2)
    if not results:
        print(f"tests_first: no run results in {args.summary}")
        return 1

    faults = 0
    for name, result in sorted(results.items()):
        expected = "FAIL" if name in args.failing else "PASS"
        first = ""
        if result == "FAIL":
            log = os.path.join(args.logs, f"{name}.log")
            with open(log) as handle:
                errors = [line.strip() for line in handle if re.match(r"(ERROR|%Error)", line)]
            first = errors[0] if errors else "(no error line)"
        if result != expected:
            faults += 1
            print(f"tests_first: {name} {result}, expected {expected} {first}")
        elif result == "FAIL" and not re.search(args.pattern, first, re.I):
            faults += 1
            print(f"tests_first: {name} failed first on something else: {first}")
        else:
            print(f"tests_first: {name} {result} as expected {first}")
    missing = [name for name in args.failing if name not in results]
    for name in missing:
        faults += 1
        print(f"tests_first: {name} did not run")
    print(f"tests_first: {'PASS' if faults == 0 else 'FAIL'}, {len(results)} runs")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
