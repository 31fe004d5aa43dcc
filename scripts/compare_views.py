#!/usr/bin/env python3
"""Liberty views against the block's own timing"""

import argparse
import bisect
import csv
import gzip
import re
import sys

TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)
CHECK_ARCS = ("setup", "hold")
ARC_ORDER = [f"{kind} {edge}" for kind in ("setup", "hold", "late", "early", "tree late", "tree early")
             for edge in ("rise", "fall")]


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group()
        if token[0].isspace() or token.startswith(("/*", "//", "\\")):
            continue
        yield token[1:-1] if token.startswith('"') else token


def parse_liberty(text):
    stream = list(tokens(text))
    position = 0

    def arguments():
        nonlocal position
        values = []
        position += 1
        while stream[position] != ")":
            if stream[position] != ",":
                values.append(stream[position])
            position += 1
        position += 1
        return values

    def body(group):
        nonlocal position
        while stream[position] != "}":
            name = stream[position]
            position += 1
            if stream[position] == ":":
                group.attributes[name] = stream[position + 1]
                position += 2
                if stream[position] == ";":
                    position += 1
            elif stream[position] == "(":
                values = arguments()
                if stream[position] == "{":
                    position += 1
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    group.attributes[name] = values
                    if stream[position] == ";":
                        position += 1
            else:
                raise ValueError(f"unexpected token {stream[position]!r} after {name}")
        position += 1

    name = stream[0]
    position = 1
    library = Group(name, arguments())
    position += 1
    body(library)
    return library


def numbers(values):
    return [float(item) for value in values for item in value.split(",") if item.strip()]


def interpolate(axis, target):
    """Index and weight of target on an axis; outside the axis is an error."""
    if len(axis) == 1:
        return 0, 0.0
    if target < axis[0] - 1e-6 or target > axis[-1] + 1e-6:
        raise ValueError(f"{target} lies outside the table's axis {axis[0]} to {axis[-1]}")
    index = min(max(bisect.bisect_right(axis, target) - 1, 0), len(axis) - 2)
    return index, (target - axis[index]) / (axis[index + 1] - axis[index])


class View:
    def __init__(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            library = parse_liberty(handle.read())
        self.templates = {template.args[0]: template for template in library.find("lu_table_template")}
        cells = library.find("cell")
        if len(cells) != 1:
            raise ValueError(f"{path} holds {len(cells)} cells, not one")
        self.pins = {}
        for group in cells[0].groups:
            if group.kind == "pin":
                self.pins[group.args[0]] = group
            elif group.kind == "bus":
                for pin in group.find("pin"):
                    self.pins[pin.args[0]] = pin

    def axes(self, table):
        template = self.templates.get(table.args[0]) if table.args else None
        result = []
        for number in (1, 2):
            variable = template.attributes.get(f"variable_{number}") if template else None
            index = table.attributes.get(f"index_{number}")
            if index is None and template is not None:
                index = template.attributes.get(f"index_{number}")
            if variable is not None and index is not None:
                result.append((variable, numbers(index)))
        return result

    def value(self, table, targets):
        values = numbers(table.attributes["values"])
        axes = self.axes(table)
        if not axes:
            return values[0]
        points = []
        for variable, axis in axes:
            if variable not in targets:
                raise ValueError(f"no figure for the axis {variable}")
            points.append(interpolate(axis, targets[variable]))
        if len(axes) == 1:
            (index, weight), = points
            return values[index] * (1 - weight) + values[min(index + 1, len(values) - 1)] * weight
        (row, row_weight), (column, column_weight) = points
        width = len(axes[1][1])
        result = 0.0
        for row_step, row_share in ((0, 1 - row_weight), (1, row_weight)):
            for column_step, column_share in ((0, 1 - column_weight), (1, column_weight)):
                share = row_share * column_share
                if share:
                    result += share * values[(row + row_step) * width + column + column_step]
        return result

    def arcs(self, name):
        """The arcs of one pin, keyed by related clock and arc name, read at the characterized point."""
        pin = self.pins.get(name)
        if pin is None:
            return None
        targets = {
            "related_pin_transition": 0.0,
            "constrained_pin_transition": 0.0,
            "input_net_transition": 0.0,
            "total_output_net_capacitance": float(pin.attributes.get("capacitance", 0.0)),
        }
        found = {}
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            clock = timing.attributes.get("related_pin", name)
            if kind in ("setup_rising", "hold_rising"):
                label = kind.split("_")[0]
                tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
            elif kind == "rising_edge":
                label = "early" if "sdf_cond" in timing.attributes else "late"
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
            elif kind in ("max_clock_tree_path", "min_clock_tree_path"):
                label = "tree late" if kind.startswith("max") else "tree early"
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
            else:
                continue
            for edge, table_kind in tables.items():
                for table in timing.find(table_kind):
                    found[(clock, f"{label} {edge}")] = self.value(table, targets)
        return found


def read_figures(path):
    figures = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            figures.setdefault(row["pin"], {})[(row["clock"], row["arc"])] = row
    return figures


def pin_request(text):
    name, _, kinds = text.partition(":")
    return name, set(kinds.split(",")) if kinds else None


def arc_rank(arc):
    return ARC_ORDER.index(arc) if arc in ARC_ORDER else len(ARC_ORDER)


def kind_of(arc):
    words = arc.split()
    return "tree" if words[0] == "tree" else words[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", action="append", required=True, metavar="CORNER=LIB")
    parser.add_argument("--netlist", action="append", required=True, metavar="CORNER=TSV")
    parser.add_argument("--tolerance", type=float, default=3.0, help="largest difference that passes, in ps")
    parser.add_argument("--table", help="also write the table here, tab-separated")
    parser.add_argument("pins", nargs="+", help="PIN, or PIN:KINDS with KINDS out of setup,hold,late,early,tree")
    options = parser.parse_args()

    views = dict(item.split("=", 1) for item in options.view)
    netlists = dict(item.split("=", 1) for item in options.netlist)
    if set(views) != set(netlists):
        sys.exit("compare_views: the corners of the views and of the netlist figures differ")

    # Compare each pin asked for at each corner
    rows = []
    failures = []
    for corner in views:
        print(f"compare_views: reading {views[corner]}", flush=True)
        try:
            view = View(views[corner])
            figures = read_figures(netlists[corner])
        except (OSError, ValueError, IndexError, KeyError) as error:
            print(f"compare_views: FAIL {corner}: {error!r}")
            return 1
        print(f"compare_views: {corner} view has {len(view.pins)} pins, the netlist figures cover {len(figures)}",
              flush=True)
        for request in options.pins:
            name, kinds = pin_request(request)
            view_arcs = view.arcs(name)
            if view_arcs is None:
                failures.append(f"{corner} {name}: no such pin in the view")
                continue
            netlist_arcs = figures.get(name, {})
            if kinds:
                view_arcs = {key: value for key, value in view_arcs.items() if kind_of(key[1]) in kinds}
                netlist_arcs = {key: value for key, value in netlist_arcs.items() if kind_of(key[1]) in kinds}
            if not view_arcs:
                failures.append(f"{corner} {name}: no arc in the view")
            if not netlist_arcs:
                failures.append(f"{corner} {name}: no path in the netlist")
            for key in sorted(set(view_arcs) | set(netlist_arcs), key=lambda key: (key[0], arc_rank(key[1]))):
                clock, arc = key
                if key not in view_arcs:
                    failures.append(f"{corner} {name} {arc} to {clock}: no arc in the view")
                    continue
                if key not in netlist_arcs:
                    failures.append(f"{corner} {name} {arc} to {clock}: no path in the netlist")
                    continue
                view_ps = view_arcs[key]
                derated = netlist_arcs[key]["derated_ps"]
                underated = netlist_arcs[key]["underated_ps"]
                if "none" in (derated, underated):
                    failures.append(f"{corner} {name} {arc} to {clock}: the netlist has a figure only with derates "
                                    "or only without")
                    continue
                derated, underated = float(derated), float(underated)
                # Constraint arcs carry the SDC's derates, while delay arcs leave them to the top.
                judged = derated if kind_of(arc) in CHECK_ARCS else underated
                verdict = "pass" if abs(view_ps - judged) <= options.tolerance else "FAIL"
                if verdict == "FAIL":
                    failures.append(f"{corner} {name} {arc} to {clock}: view {view_ps:.2f} ps, netlist "
                                    f"{judged:.2f} ps")
                rows.append([name, clock, arc, corner, f"{view_ps:.2f}", f"{derated:.2f}", f"{view_ps - derated:.2f}",
                             f"{underated:.2f}", f"{view_ps - underated:.2f}", verdict])

    # Print the table and the failures
    header = ["pin", "clock", "arc", "corner", "view ps", "netlist ps", "difference ps", "underated ps",
              "underated difference ps", "verdict"]
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) if column < 4 else str(cell).rjust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
    if options.table:
        with open(options.table, "w", newline="") as handle:
            writer = csv.writer(handle, delimiter="\t")
            writer.writerow(header)
            writer.writerows(rows)

    for failure in failures:
        print(f"compare_views: FAIL {failure}")
    print(f"compare_views: {len(rows)} arcs compared, {len(failures)} failures, tolerance {options.tolerance} ps")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
