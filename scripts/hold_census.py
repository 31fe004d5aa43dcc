#!/usr/bin/env python3
"""Hold buffer census table of a layout stage"""

import argparse
import collections
import csv
import os
import sys

CLASS_ORDER = ("memory", "scan", "register", "port")


def say(text):
    print(f"hold_census: {text}", flush=True)


def read_rows(path, columns):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = [column for column in columns if column not in (reader.fieldnames or [])]
        if missing:
            raise ValueError(f"{path} has no column {', '.join(missing)}")
        return list(reader)


def class_limit(text):
    name, _, count = text.partition("=")
    if name not in CLASS_ORDER or not count.isdigit():
        raise argparse.ArgumentTypeError(f"'{text}' is not CLASS=COUNT with a class among {', '.join(CLASS_ORDER)}")
    return name, int(count)


def sort_key(key):
    kind, group = key
    return (CLASS_ORDER.index(kind) if kind in CLASS_ORDER else len(CLASS_ORDER), group)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="census folder with one subfolder a stage")
    parser.add_argument("--stages", nargs="+", required=True,
                        help="stages in flow order; the last is counted, the others date each buffer")
    parser.add_argument("--before", help="stage whose census holds the endpoints before repair")
    parser.add_argument("--margin", type=float, required=True, help="hold repair margin in ps")
    parser.add_argument("--tsv", help="write the table here too")
    parser.add_argument("--max-total", type=int, help="most hold buffers in the counted stage")
    parser.add_argument("--max-class", type=class_limit, action="append", default=[], metavar="CLASS=COUNT",
                        help="most hold buffers of one endpoint class in the counted stage, once a class")
    args = parser.parse_args()
    classes = [name for name, _ in args.max_class]
    for name in sorted(set(classes)):
        if classes.count(name) > 1:
            parser.error(f"--max-class gives {name} {classes.count(name)} times")
    if args.max_total is not None and args.max_total < 0:
        parser.error("--max-total must be at least 0")

    # Read each stage's buffers
    stages = {}
    for stage in args.stages:
        path = os.path.join(args.folder, stage, "buffers.tsv")
        if not os.path.exists(path):
            say(f"FAIL no census of {stage} ({path})")
            return 1
        try:
            stages[stage] = read_rows(path, ("buffer", "class", "group"))
        except ValueError as error:
            say(f"FAIL {error}")
            return 1
    final = args.stages[-1]
    say(f"{len(stages[final])} hold buffers in {final}")

    # Date each buffer by the first stage that holds it
    first_seen = {}
    for stage in args.stages:
        for row in stages[stage]:
            first_seen.setdefault(row["buffer"], stage)
    added = collections.defaultdict(collections.Counter)
    for row in stages[final]:
        added[(row["class"], row["group"])][first_seen[row["buffer"]]] += 1

    # Take the endpoints before repair
    before = collections.defaultdict(list)
    if args.before:
        path = os.path.join(args.folder, args.before, "before.tsv")
        if not os.path.exists(path):
            say(f"FAIL no endpoints before repair in {path}")
            return 1
        try:
            rows = read_rows(path, ("class", "group", "slack_ps"))
        except ValueError as error:
            say(f"FAIL {error}")
            return 1
        for row in rows:
            before[(row["class"], row["group"])].append(float(row["slack_ps"]))
        say(f"{sum(len(values) for values in before.values())} endpoints within 100 ps of a miss before repair "
            f"in {args.before}")

    # Write the table
    header = ["class", "group", "under margin", "worst (ps)"] + list(args.stages) + ["total"]
    rows = []
    totals = collections.Counter()
    for key in sorted(set(added) | set(before), key=sort_key):
        slacks = before.get(key, [])
        under = sum(1 for slack in slacks if slack < args.margin)
        worst = f"{min(slacks):.1f}" if slacks else ""
        counts = [added[key][stage] for stage in args.stages]
        rows.append(list(key) + [str(under), worst] + [str(count) for count in counts] + [str(sum(counts))])
        totals.update({stage: added[key][stage] for stage in args.stages})
        totals["under"] += under
    rows.append(["all", "", str(totals["under"]), ""] + [str(totals[stage]) for stage in args.stages]
                + [str(sum(totals[stage] for stage in args.stages))])
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) if index < 2 else cell.rjust(width)
                        for index, (cell, width) in enumerate(zip(row, widths))))
    if args.tsv:
        with open(args.tsv, "w") as handle:
            for row in [header] + rows:
                handle.write("\t".join(row) + "\n")
        say(f"table written to {args.tsv}")

    # Judge the counted stage against its targets
    limits = ([("total", args.max_total)] if args.max_total is not None else []) + args.max_class
    if not limits:
        return 0
    counts = collections.Counter(row["class"] for row in stages[final])
    counts["total"] = len(stages[final])
    missed = 0
    for name, limit in limits:
        verdict = "FAIL" if counts[name] > limit else "pass"
        missed += counts[name] > limit
        say(f"{verdict} {name}: {counts[name]} hold buffers in {final}, at most {limit}")
    if missed:
        say(f"FAIL {missed} of {len(limits)} targets missed in {final}")
        return 1
    say(f"PASS {len(limits)} targets met in {final}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
