#!/usr/bin/env python3
"""Compare the registers' clock arrivals of several stages and wire models

Each --arrivals gives a label, a corner and a TSV written by scripts/clock_arrivals.tcl. The first label is
the reference. For each other label and corner, the table gives the arrival's change at the registers that
both hold, the change's spread within each leaf net, and the leaves grouped by the layer that carries most of
their route. Route lengths come from the clock nets' guides (--layers) or from a routed DEF (--def).
"""

import argparse
import collections
import csv
import re
import statistics
import sys

ROUTING_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")


def say(text):
    print(f"clock_arrivals: {text}", flush=True)


def read_tsv(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def read_arrivals(path):
    rows = read_tsv(path)
    if not rows:
        raise SystemExit(f"clock_arrivals: {path} holds no clock pin")
    return {row["pin"]: row for row in rows}


def read_layer_tsv(path):
    lengths = collections.defaultdict(lambda: collections.Counter())
    for row in read_tsv(path):
        lengths[row["net"]][row["layer"]] += float(row["length_um"])
    return lengths


def read_def_layers(path):
    """Route length by layer of each net whose USE is CLOCK in a routed DEF"""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    dbu = int(units.group(1)) if units else 1000
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"clock_arrivals: {path} has no NETS section")
    lengths = {}
    for net_text in re.split(r"^\s*-\s+", section.group(1), flags=re.M):
        if not re.search(r"\+\s+USE\s+CLOCK", net_text):
            continue
        name = net_text.split()[0]
        counter = collections.Counter()
        for segment in re.split(r"\+\s+ROUTED|\bNEW\b", net_text)[1:]:
            tokens = segment.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens or tokens[0] not in ROUTING_LAYERS:
                continue
            layer = tokens[0]
            points = []
            last = [None, None]
            index = 1
            while index < len(tokens):
                if tokens[index] in ("RECT", "VIRTUAL"):
                    break
                if tokens[index] == "(":
                    x = last[0] if tokens[index + 1] == "*" else int(tokens[index + 1])
                    y = last[1] if tokens[index + 2] == "*" else int(tokens[index + 2])
                    last = [x, y]
                    points.append((x, y))
                    index += 4 if tokens[index + 3] == ")" else 5
                elif tokens[index] in (";", "+"):
                    break
                else:
                    index += 1
            for start, end in zip(points, points[1:]):
                counter[layer] += (abs(end[0] - start[0]) + abs(end[1] - start[1])) / dbu
        name = name.replace("\\", "")
        lengths[name] = counter
    if not lengths:
        raise SystemExit(f"clock_arrivals: {path} has no routed clock net")
    return lengths


def quantile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, max(0, int(round(share * (len(ordered) - 1)))))]


def spread(values):
    return (f"{len(values):6d} pins  min {min(values):7.1f}  5% {quantile(values, 0.05):7.1f}  "
            f"mean {statistics.mean(values):7.1f}  95% {quantile(values, 0.95):7.1f}  max {max(values):7.1f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--arrivals", nargs=3, action="append", required=True, metavar=("LABEL", "CORNER", "TSV"))
    parser.add_argument("--layers", nargs=2, action="append", default=[], metavar=("LABEL", "TSV"),
                        help="clock nets' guide lengths by layer, from clock_arrivals.tcl")
    parser.add_argument("--def", dest="defs", nargs=2, action="append", default=[], metavar=("LABEL", "DEF"),
                        help="routed DEF whose clock nets' wires give the lengths by layer")
    parser.add_argument("--tsv", help="write the change at each register here")
    args = parser.parse_args()

    tables = collections.OrderedDict()
    for label, corner, path in args.arrivals:
        tables[(label, corner)] = read_arrivals(path)
    labels = list(dict.fromkeys(label for label, corner, path in args.arrivals))
    corners = list(dict.fromkeys(corner for label, corner, path in args.arrivals))
    reference = labels[0]

    routes = {}
    for label, path in args.layers:
        routes[label] = read_layer_tsv(path)
    for label, path in args.defs:
        routes[label] = read_def_layers(path)

    # Arrivals of each label and corner
    say("arrival at the registers' clock pins, ps (flops and memories)")
    for (label, corner), table in tables.items():
        for clock in ("clk", "s_axi_aclk"):
            values = [float(row["arrival_ps"]) for row in table.values() if row["clock"] == clock]
            if values:
                say(f"  {label:14s} {corner}  {clock:10s} {spread(values)}")

    # Route length by layer of each label
    for label, lengths in routes.items():
        total = collections.Counter()
        for counter in lengths.values():
            total.update(counter)
        whole = sum(total.values())
        if whole <= 0:
            raise SystemExit(f"clock_arrivals: the clock nets of {label} have no route")
        shares = "  ".join(f"{layer} {total[layer]:8.0f} um {100 * total[layer] / whole:5.1f}%"
                           for layer in ROUTING_LAYERS if total[layer] > 0)
        say(f"clock route of {label}: {len(lengths)} nets, {whole:.0f} um: {shares}")

    # Change against the reference
    rows_out = []
    for label in labels[1:]:
        for corner in corners:
            if (reference, corner) not in tables or (label, corner) not in tables:
                continue
            base = tables[(reference, corner)]
            other = tables[(label, corner)]
            common = [pin for pin in base if pin in other]
            if not common:
                raise SystemExit(f"clock_arrivals: {reference} and {label} share no clock pin at {corner}")
            change = {pin: float(other[pin]["arrival_ps"]) - float(base[pin]["arrival_ps"]) for pin in common}
            say(f"change from {reference} to {label} at {corner}: {spread(list(change.values()))}")
            by_leaf = collections.defaultdict(list)
            for pin in common:
                by_leaf[other[pin]["leaf"]].append(change[pin])
            means = [statistics.mean(values) for values in by_leaf.values()]
            inside = [max(values) - min(values) for values in by_leaf.values() if len(values) > 1]
            say(f"  {len(by_leaf)} leaves: mean change a leaf from {min(means):.1f} to {max(means):.1f} ps, "
                f"spread inside a leaf up to {max(inside) if inside else 0:.1f} ps")

            # Leaves by the layer that carries most of their route
            lengths = routes.get(label)
            if lengths:
                groups = collections.defaultdict(list)
                unrouted = 0
                for leaf, values in by_leaf.items():
                    counter = lengths.get(leaf)
                    if not counter or sum(counter.values()) <= 0:
                        unrouted += 1
                        continue
                    layer = max(counter, key=counter.get)
                    groups[layer].append((statistics.mean(values), sum(counter.values())))
                for layer in ROUTING_LAYERS:
                    if groups[layer]:
                        say(f"  leaves mostly on {layer}: {len(groups[layer]):4d}, mean change "
                            f"{statistics.mean(v for v, l in groups[layer]):6.1f} ps, mean route "
                            f"{statistics.mean(l for v, l in groups[layer]):6.1f} um")
                if unrouted:
                    say(f"  leaves without a route in {label}: {unrouted}")
            for pin in common:
                rows_out.append((label, corner, pin, other[pin]["leaf"], base[pin]["arrival_ps"],
                                 other[pin]["arrival_ps"], f"{change[pin]:.2f}"))

    if args.tsv:
        with open(args.tsv, "w", newline="") as handle:
            writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
            writer.writerow(("label", "corner", "pin", "leaf", f"{reference}_ps", "arrival_ps", "change_ps"))
            writer.writerows(rows_out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
