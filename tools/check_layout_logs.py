#!/usr/bin/env python3
"""Faults in the layout logs"""

import argparse
import re
import sys

# Messages of laypnr and its timer, by the fault that each shows
RULES = [
    ("constraint matches nothing", re.compile(r"\[WARNING STA-\d+\] .* not found\b")),
    ("constraint matches nothing", re.compile(r"\[WARNING STA-\d+\] .* does nothing: one of its lists is empty")),
    ("unconstrained endpoint", re.compile(r"^Warning: There (?:is|are) \d+ unconstrained endpoints?\.")),
    ("port without delay",
     re.compile(r"^Warning: There (?:is|are) \d+ (?:input|output) ports? missing set_(?:input|output)_delay\.")),
    ("unclocked register", re.compile(r"^Warning: There (?:is|are) \d+ unclocked register/latch pins?\.")),
    ("timing setup",
     re.compile(r"^Warning: There (?:is|are) \d+ (?:register/latch pins? with multiple clocks|combinational loops?"
                r"|generated clocks?)")),
    ("illegal placement", re.compile(r"\[ERROR DPL-\d+\]")),
    ("illegal placement", re.compile(r"^check_placed: FAIL (?:the placement|macro) ")),
    ("unconnected supply", re.compile(r"\[WARNING PSM-0039\] Unconnected instance")),
    ("unconnected supply", re.compile(r"\[ERROR PSM-\d+\]")),
    ("unconnected supply", re.compile(r"^check_placed: FAIL (?:supply pin|the grid|\d+ more supply pins)")),
    ("check did not finish", re.compile(r"^Error: |\[ERROR (?:ORD|ODB|STA)-\d+\]")),
]
FINISHED = re.compile(r"^check_placed: \d+ failed$")
UNCLOCKED = re.compile(r"^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.")


def unclocked_pins(lines, number):
    """Pins that check_setup -verbose lists under its unclocked register warning"""
    pins = []
    for line in lines[number:]:
        if not line.startswith("  ") or not line.strip():
            break
        pins.append(line.strip())
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check_logs", nargs="+", help="logs of the placed design checks, one for each mode")
    parser.add_argument("--flow-logs", nargs="*", default=[], help="logs of the flow's stages")
    parser.add_argument("--unclocked-allowed", type=re.compile,
                        help="pins that may be unclocked, such as tied clock pins of spare flops")
    args = parser.parse_args()

    found = {}
    for path in args.check_logs + args.flow_logs:
        try:
            with open(path, errors="replace") as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            print(f"check_layout_logs: FAIL cannot read {path}: {error.strerror}")
            return 1
        print(f"check_layout_logs: {path}, {len(lines)} lines")
        if path in args.check_logs and not any(FINISHED.match(line) for line in lines):
            found.setdefault("check did not finish", []).append(f"{path}: no closing line")
        for number, line in enumerate(lines, start=1):
            # Pass unclocked pins that are all allowed, each listed by name
            match = UNCLOCKED.match(line)
            if match and args.unclocked_allowed:
                pins = unclocked_pins(lines, number)
                if len(pins) == int(match.group(1)) and all(args.unclocked_allowed.match(pin) for pin in pins):
                    print(f"check_layout_logs: {path}:{number}: {len(pins)} unclocked pins, all allowed")
                    continue
            for fault, pattern in RULES:
                if pattern.search(line):
                    found.setdefault(fault, []).append(f"{path}:{number}: {line.strip()}")
                    break

    for fault, places in found.items():
        print(f"check_layout_logs: FAIL {fault}, {len(places)} times")
        for place in places[:5]:
            print(f"    {place}")
    print(f"check_layout_logs: {'FAIL' if found else 'PASS'}")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
