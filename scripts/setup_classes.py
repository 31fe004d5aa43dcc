#!/usr/bin/env python3
"""Failing paths by class, from the table of scripts/setup_classes.tcl"""

import argparse
import csv
import sys

# Classes by the path's ends, first match wins
CLASSES = [
    ("ports", lambda start, end: "/" not in start or "/" not in end),
    ("scan links", lambda start, end: end.endswith("/SI")),
    ("AXI", lambda start, end: "u_axi_" in start or "u_axi_" in end),
    ("memory output", lambda start, end: "u_macro" in start),
    ("memory input", lambda start, end: "u_macro" in end),
    ("permutation network", lambda start, end: "u_perm_net" in start or "u_perm_net" in end),
    ("check lane recurrence", lambda start, end: "u_check_lane" in start and "u_check_lane" in end),
    ("check lanes", lambda start, end: "u_check_lane" in start or "u_check_lane" in end),
    ("LLR packer", lambda start, end: "u_llr_pack" in start or "u_llr_pack" in end),
    ("demapper", lambda start, end: "u_demapper" in start or "u_demapper" in end),
    ("recovery", lambda start, end: "u_recovery" in start or "u_recovery" in end),
    ("frame control", lambda start, end: "u_frame_ctrl" in start or "u_frame_ctrl" in end),
]


def classify(start, end):
    for name, test in CLASSES:
        if test(start, end):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="TSV of scripts/setup_classes.tcl")
    parser.add_argument("--under", type=float, default=0.0, help="count paths with slack under this, in ps")
    parser.add_argument("--worst", type=int, default=10, help="list so many worst paths")
    args = parser.parse_args()

    # Read the paths
    with open(args.table) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    needed = {"endpoint", "startpoint", "slack_ps", "depth", "data_ps", "wire_ps"}
    if rows and not needed <= set(rows[0]):
        sys.exit(f"setup_classes: {args.table} lacks columns {sorted(needed - set(rows[0]))}")
    paths = [row for row in rows if float(row["slack_ps"]) < args.under]
    print(f"setup_classes: {len(paths)} of {len(rows)} paths in the table under {args.under:g} ps")

    # Sum up each class
    summary = {}
    for row in paths:
        name = classify(row["startpoint"], row["endpoint"])
        entry = summary.setdefault(name, {"ends": 0, "worst": 1e9, "depths": [], "wire": 0.0, "data": 0.0})
        entry["ends"] += 1
        entry["worst"] = min(entry["worst"], float(row["slack_ps"]))
        entry["depths"].append(int(row["depth"]))
        entry["wire"] += float(row["wire_ps"])
        entry["data"] += float(row["data_ps"])
    print(f"{'class':24} {'ends':>5} {'worst ps':>9} {'depth':>7} {'wire share':>11}")
    for name, entry in sorted(summary.items(), key=lambda item: item[1]["worst"]):
        depth = f"{min(entry['depths'])}-{max(entry['depths'])}"
        share = 100.0 * entry["wire"] / entry["data"] if entry["data"] > 0 else 0.0
        print(f"{name:24} {entry['ends']:5d} {entry['worst']:9.1f} {depth:>7} {share:10.1f}%")

    # List the worst paths
    print(f"worst {min(args.worst, len(rows))} paths:")
    for row in sorted(rows, key=lambda item: float(item["slack_ps"]))[:args.worst]:
        print(f"  {float(row['slack_ps']):7.1f} ps  {row['startpoint']} -> {row['endpoint']}  "
              f"(depth {row['depth']}, {classify(row['startpoint'], row['endpoint'])})")


if __name__ == "__main__":
    main()
