#!/usr/bin/env python3
"""Spare cell check of a laid-out ldpc_decoder"""

import argparse
import json
import math
import os
import re
import sys
import time
from collections import Counter, defaultdict

RECORD_COLUMNS = ["cluster", "instance", "master", "x_um", "y_um", "orient", "tie_net"]
FIX_COLUMNS = ["cluster", "instance", "master", "role", "pin", "net"]
FILL_MASTERS = re.compile(r"FILLER|DECAP|TAPCELL")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROTATED = {"E", "W", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "FIRM", "COVER"}
HELD = {"FIXED", "FIRM"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
COMPONENT_OPTIONS = {"SOURCE", "EEQMASTER", "WEIGHT", "REGION", "MASKSHIFT"}
NET_OPTIONS = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "SHIELDNET", "XTALK", "PATTERN", "ESTCAP", "ORIGINAL",
               "FREQUENCY"}
SUPPLY_USES = {"POWER", "GROUND"}
ERRORS_SHOWN = 10


class DefError(Exception):
    pass


def read_lefs(paths):
    cells = {}
    for path in paths:
        macro, pin, name, pin_name = None, None, None, None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macro = cells[name] = {"size": None, "block": False, "pins": {}}
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "PIN":
                    pin_name = words[1]
                    pin = macro["pins"][pin_name] = {"direction": None, "use": "SIGNAL"}
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin is not None and words[:2] == ["END", pin_name]:
                    pin = None
                elif pin is None and words[0] == "CLASS":
                    macro["block"] = words[1] == "BLOCK"
                elif pin is None and words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[:2] == ["END", name]:
                    macro = None
    return cells


def parse_component(tokens, number):
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
        raise DefError(f"line {number}: component statement not understood")
    component = {"master": tokens[2], "status": "UNPLACED", "x": None, "y": None, "orient": None}
    index = 3
    try:
        while tokens[index] != ";":
            if tokens[index] != "+":
                raise DefError(f"line {number}: unexpected '{tokens[index]}' in component {tokens[1]}")
            keyword = tokens[index + 1]
            if keyword in PLACEMENTS:
                if tokens[index + 2] != "(" or tokens[index + 5] != ")" or tokens[index + 6] not in ORIENTATIONS:
                    raise DefError(f"line {number}: placement of {tokens[1]} not understood")
                component.update(status=keyword, x=int(tokens[index + 3]), y=int(tokens[index + 4]),
                                 orient=tokens[index + 6])
                index += 7
            elif keyword == "UNPLACED":
                index += 2
            elif keyword in COMPONENT_OPTIONS:
                index += 3
            elif keyword == "HALO":
                index += 3 if tokens[index + 2] == "SOFT" else 2
                if not all(re.match(r"^-?\d+$", token) for token in tokens[index:index + 4]):
                    raise ValueError
                index += 4
            elif keyword == "ROUTEHALO":
                index += 5
            elif keyword == "PROPERTY":
                index += 2
                while tokens[index] not in ("+", ";"):
                    index += 1
            else:
                raise DefError(f"line {number}: component option '+ {keyword}' of {tokens[1]} not understood")
    except (IndexError, ValueError):
        raise DefError(f"line {number}: component {tokens[1]} not understood") from None
    return tokens[1], component


class NetReader:
    """Collects the connections of each net, skipping the wiring but not its syntax"""

    def __init__(self):
        self.nets = {}
        self.net = None
        self.state = None

    def line(self, words, number):
        index = 0
        if self.state is None:
            if words[0] != "-" or len(words) < 2:
                raise DefError(f"line {number}: expected '- net' in NETS, found '{' '.join(words[:4])}'")
            self.net = self.nets.setdefault(words[1], [])
            self.state = "connections"
            index = 2
        elif self.state == "wiring":
            if words[0] == "NEW" and "+" not in words:
                if ";" not in words:
                    return
                if words.index(";") != len(words) - 1:
                    raise DefError(f"line {number}: text after ';' in NETS")
                self.state = None
                return
            if words[0] not in ("NEW", "+") and not (words[0] == "(" and re.match(r"^(-?\d+|\*)$", words[1])):
                raise DefError(f"line {number}: wiring line not understood: '{' '.join(words[:6])}'")

        while index < len(words):
            word = words[index]
            if word == ";":
                if index != len(words) - 1:
                    raise DefError(f"line {number}: text after ';' in NETS")
                self.state = None
                return
            if self.state == "wiring" and word != "+":
                index += 1
            elif self.state == "connections" and word == "(":
                tail = words[index + 3:index + 6]
                if tail[:1] == [")"]:
                    step = 4
                elif tail == ["+", "SYNTHESIZED", ")"]:
                    step = 6
                else:
                    raise DefError(f"line {number}: connection not understood: '{' '.join(words[index:index + 6])}'")
                self.net.append((words[index + 1], words[index + 2]))
                index += step
            elif word == "+" and index + 1 < len(words):
                keyword = words[index + 1]
                if keyword in WIRING:
                    self.state = "wiring"
                    index += 2
                elif keyword in NET_OPTIONS and index + 2 < len(words):
                    self.state = "options"
                    index += 3
                elif keyword == "PROPERTY":
                    self.state = "options"
                    index += 2
                    while index < len(words) and words[index] not in ("+", ";"):
                        index += 1
                else:
                    raise DefError(f"line {number}: net option '+ {keyword}' not understood")
            else:
                raise DefError(f"line {number}: unexpected '{word}' in NETS")


def read_def(path):
    design = {"scale": None, "components": {}, "nets": {}}
    declared, counted = {}, Counter()
    section = None
    statement, start = [], 0
    nets = NetReader()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["scale"] = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if words[0] == "END":
                if words[1:2] != [section] or statement or nets.state is not None:
                    raise DefError(f"line {number}: '{line.strip()}' ends an unfinished {section} section")
                section = None
                continue

            # Gather each component's statement, which can span lines
            if section == "COMPONENTS":
                if not statement:
                    start = number
                statement.extend(words)
                if words[-1] == ";":
                    name, component = parse_component(statement, start)
                    design["components"][name] = component
                    counted[section] += 1
                    statement = []
                elif ";" in words:
                    raise DefError(f"line {number}: text after ';' in COMPONENTS")
            else:
                if nets.state is None:
                    counted[section] += 1
                nets.line(words, number)
    if section is not None:
        raise DefError(f"{section} section not closed")
    for section in ("COMPONENTS", "NETS"):
        if section not in declared:
            raise DefError(f"no {section} section")
        if counted[section] != declared[section]:
            raise DefError(f"{section} declares {declared[section]} entries, {counted[section]} read")
    if design["scale"] is None:
        raise DefError("no UNITS DISTANCE MICRONS")
    design["nets"] = nets.nets
    return design


def read_record(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in RECORD_COLUMNS if column not in header]
        if missing:
            raise ValueError(f"record header lacks {', '.join(missing)}")
        for number, line in enumerate(handle, 2):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ValueError(f"record line {number} has {len(fields)} fields, header has {len(header)}")
            row = dict(zip(header, fields))
            try:
                row["x_um"], row["y_um"] = float(row["x_um"]), float(row["y_um"])
            except ValueError:
                raise ValueError(f"record line {number}: location {row['x_um']} {row['y_um']} not a number") from None
            if row["orient"] not in ORIENTATIONS:
                raise ValueError(f"record line {number}: orientation {row['orient']} unknown")
            rows.append(row)
    return rows


def read_chains(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if "instance" not in header:
            raise ValueError(f"chain record {path} has no instance column")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle if line.strip()]


def read_fix(path, rows, cells, fail):
    """Read the fix record into instance -> pin -> net and instance -> role"""
    recorded = {row["instance"]: row for row in rows}
    used, roles, given = {}, {}, set()
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in FIX_COLUMNS if column not in header]
        if missing:
            fail(f"fix record header lacks {', '.join(missing)}")
            return used, roles
        lines = 0
        for number, line in enumerate(handle, 2):
            if not line.strip():
                continue
            lines += 1
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"fix record line {number} has {len(fields)} fields, header has {len(header)}")
                continue
            row = {column: field.strip() for column, field in zip(header, fields)}
            instance, pin, net = row["instance"], row["pin"], row["net"]

            # Check the spare against the spare record
            spare = recorded.get(instance)
            if spare is None:
                fail(f"fix record line {number}: {instance} is not in the spare record")
                continue
            if (row["cluster"], row["master"]) != (spare["cluster"], spare["master"]):
                fail(f"fix record line {number}: {instance} given as {row['master']} in {row['cluster']}, "
                     f"recorded as {spare['master']} in {spare['cluster']}")
                continue
            pins = used.setdefault(instance, {})
            if not row["role"]:
                fail(f"fix record line {number}: {instance} has no role")
            elif roles.setdefault(instance, row["role"]) != row["role"]:
                fail(f"fix record line {number}: {instance} given role '{row['role']}', "
                     f"earlier '{roles[instance]}'")

            # Check the pin and its net
            # A master without a LEF view fails in the member check, so its pins go unchecked here.
            cell = cells.get(spare["master"])
            view = cell["pins"].get(pin) if cell else None
            if cell and view is None:
                fail(f"fix record line {number}: {spare['master']} has no pin {pin}")
                continue
            if view and view["use"] in SUPPLY_USES:
                fail(f"fix record line {number}: {instance} pin {pin} is a supply pin")
                continue
            if (instance, pin) in given:
                fail(f"fix record line {number}: {instance} pin {pin} given again")
                continue
            given.add((instance, pin))
            if not net or "\\" in net:
                fail(f"fix record line {number}: net '{net}' of {instance} {pin} is not a name without DEF escapes, "
                     "'tie' or '-'")
                continue
            pins[pin] = net
    if not lines:
        fail(f"fix record {path} lists no spare pins")

    # Require a row for every signal pin of a used spare
    for instance, pins in sorted(used.items()):
        cell = cells.get(recorded[instance]["master"])
        for pin, view in sorted(cell["pins"].items() if cell else []):
            if view["use"] not in SUPPLY_USES and (instance, pin) not in given:
                fail(f"fix record gives no row for {instance} pin {pin}")
    return used, roles


def centre(component, size, scale):
    width, height = size
    if component["orient"] in ROTATED:
        width, height = height, width
    return component["x"] / scale + width / 2, component["y"] / scale + height / 2


def describe(connections):
    names = [f"port {pin}" if instance == "PIN" else f"{instance} {pin}" for instance, pin in connections]
    return ", ".join(names[:3]) + (f" and {len(names) - 3} more" if len(names) > 3 else "")


def check_used_pin(instance, pin, view, net, wanted, tie, design, cells, fail):
    """Check one pin of a used spare against the fix record; return whether it holds"""
    nets, components = design["nets"], design["components"]
    kind = "input" if view["direction"] == "INPUT" else "output"
    found = f"on net {net}" if net else "open"
    others = [connection for connection in nets[net] if connection != (instance, pin)] if net else []
    if wanted == "tie":
        if net != tie:
            fail(f"{instance} {kind} {pin} {found}, fix record ties it to {tie}")
            return False
        return True
    if wanted == "-":
        if net and (kind == "input" or others):
            fail(f"{instance} {kind} {pin} on net {net}" + (f" ({describe(others)})" if others else "")
                 + ", fix record leaves it open")
            return False
        return True
    if net is None or net.replace("\\", "") != wanted:
        fail(f"{instance} {kind} {pin} {found}, fix record gives {wanted}")
        return False
    if not others:
        fail(f"{instance} {kind} {pin} is alone on net {net}" + (", so it drives nothing" if kind == "output" else ""))
        return False

    # Look for a second driver among the cells with a LEF view
    if kind == "output":
        drivers = [(other, other_pin) for other, other_pin in others if other in components
                   and cells.get(components[other]["master"], {}).get("pins", {}).get(other_pin, {})
                   .get("direction") == "OUTPUT"]
        if drivers:
            fail(f"{instance} output {pin} on net {net} with another driver, {describe(drivers)}")
            return False
    return True


def check_members(rows, design, cells, pin_net, fail, used=None):
    """Check each recorded spare and its cluster's tie net; return the spares found wrong"""
    components, nets, scale = design["components"], design["nets"], design["scale"]
    used = used or {}
    broken = set()
    clusters = defaultdict(list)
    for row in rows:
        clusters[row["cluster"]].append(row)

    # Check the record itself
    seen = Counter(row["instance"] for row in rows)
    for instance, count in seen.items():
        if count > 1:
            fail(f"{instance} listed {count} times in the record")
    for row in rows:
        if not row["instance"].startswith(f"spare_{row['cluster']}_"):
            fail(f"{row['instance']} does not follow spare_{row['cluster']}_<role>")
            broken.add(row["instance"])
    owners = defaultdict(set)
    for cluster, members in clusters.items():
        ties = {row["tie_net"] for row in members}
        if len(ties) != 1:
            fail(f"cluster {cluster} records {len(ties)} tie nets: {', '.join(sorted(ties))}")
        for tie in ties:
            owners[tie].add(cluster)
    for tie, owner in owners.items():
        if len(owner) > 1:
            fail(f"tie net {tie} shared by clusters {', '.join(sorted(owner))}")

    # Check each spare's master, place and pins
    for row in rows:
        instance = row["instance"]
        component = components.get(instance)
        if component is None:
            fail(f"{instance} ({row['cluster']}) missing from the DEF")
            broken.add(instance)
            continue
        if component["master"] != row["master"]:
            fail(f"{instance} is {component['master']}, recorded {row['master']}")
            broken.add(instance)
        if component["x"] is None:
            fail(f"{instance} is unplaced, recorded at ({row['x_um']:.3f}, {row['y_um']:.3f})")
            broken.add(instance)
        elif abs(component["x"] - row["x_um"] * scale) > 0.5 or abs(component["y"] - row["y_um"] * scale) > 0.5:
            fail(f"{instance} at ({component['x'] / scale:.3f}, {component['y'] / scale:.3f}), "
                 f"recorded ({row['x_um']:.3f}, {row['y_um']:.3f})")
            broken.add(instance)
        if component["orient"] is not None and component["orient"] != row["orient"]:
            fail(f"{instance} oriented {component['orient']}, recorded {row['orient']}")
            broken.add(instance)
        if component["x"] is not None and component["status"] not in HELD:
            fail(f"{instance} is {component['status']}, not FIXED")
            broken.add(instance)
        cell = cells.get(component["master"])
        if cell is None:
            fail(f"{instance}: no LEF view of {component['master']}")
            broken.add(instance)
            continue
        tie = row["tie_net"]
        tie_low = component["master"].startswith("TIELO")
        for pin, view in sorted(cell["pins"].items()):
            if view["use"] in SUPPLY_USES:
                continue
            net = pin_net.get((instance, pin))
            if instance in used:
                wanted = used[instance].get(pin)
                if wanted is not None and not check_used_pin(instance, pin, view, net, wanted, tie, design, cells,
                                                             fail):
                    broken.add(instance)
            elif view["direction"] == "INPUT":
                if net != tie:
                    fail(f"{instance} input {pin} " + (f"on net {net}" if net else "open") + f", not on {tie}")
                    broken.add(instance)
            elif tie_low:
                if net != tie:
                    fail(f"{instance} output {pin} " + (f"on net {net}" if net else "open") + f", should drive {tie}")
                    broken.add(instance)
            elif net is not None:
                others = [connection for connection in nets[net] if connection != (instance, pin)]
                if others:
                    fail(f"{instance} output {pin} drives net {net} ({describe(others)})")
                    broken.add(instance)

    # Check no spare is wired at a pin its master lacks
    recorded = {row["instance"]: row for row in rows}
    for (instance, pin), net in sorted(pin_net.items()):
        if instance in recorded and instance in components:
            master = components[instance]["master"]
            if master in cells and pin not in cells[master]["pins"]:
                fail(f"{instance} pin {pin} on net {net}, but {master} has no such pin")
                broken.add(instance)

    # Check each tie net carries its own tie-low and spare inputs only
    for cluster, members in sorted(clusters.items()):
        tie = members[0]["tie_net"]
        drivers = [row["instance"] for row in members if row["master"].startswith("TIELO")]
        if len(drivers) != 1:
            fail(f"cluster {cluster} records {len(drivers)} tie-low cells")
            broken.update(row["instance"] for row in members)
        if tie not in nets:
            fail(f"tie net {tie} of cluster {cluster} missing from the DEF")
            broken.update(row["instance"] for row in members)
            continue
        driven = False
        strangers = []
        for instance, pin in nets[tie]:
            component = components.get(instance)
            view = cells.get(component["master"], {}).get("pins", {}).get(pin) if component else None
            if instance in drivers and view and view["direction"] == "OUTPUT":
                driven = True
            elif instance in recorded and recorded[instance]["cluster"] == cluster and view \
                    and view["direction"] == "INPUT" and used.get(instance, {}).get(pin, "tie") == "tie":
                continue
            else:
                strangers.append((instance, pin))
        if not driven:
            fail(f"tie net {tie} not driven by " + (drivers[0] if len(drivers) == 1 else "one tie-low cell"))
            broken.update(row["instance"] for row in members)
        if strangers:
            fail(f"tie net {tie} also carries {describe(strangers)}")
            broken.update(row["instance"] for row in members)
    return clusters, broken


def measure_reach(logic, clusters):
    """Distance from each logic cell to its nearest cluster, the worst cell's index and that cell's nearest cluster"""

    # The distance to a cluster is the largest over its members of |dx| + |dy|, which is the largest of the four
    # sums s1 * x + s2 * y over the members less the same sum for the cell.
    extremes = {cluster: (max(x + y for x, y in points), max(x - y for x, y in points),
                          max(y - x for x, y in points), max(-x - y for x, y in points))
                for cluster, points in clusters.items()}
    sums = [x + y for _, x, y in logic]
    differences = [x - y for _, x, y in logic]
    best = [math.inf] * len(logic)
    for plus_plus, plus_minus, minus_plus, minus_minus in extremes.values():
        best = list(map(min, best, [max(plus_plus - total, plus_minus - difference, minus_plus + difference,
                                        minus_minus + total) for total, difference in zip(sums, differences)]))

    # Find the worst cell's nearest cluster again
    index = max(range(len(logic)), key=best.__getitem__)
    total, difference = sums[index], differences[index]
    nearest = min(sorted(extremes), key=lambda cluster: max(extremes[cluster][0] - total, extremes[cluster][1]
                                                            - difference, extremes[cluster][2] + difference,
                                                            extremes[cluster][3] + total))
    return best, index, nearest


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def spare_kind(master):
    if master.startswith(("SDF", "DFF")):
        return "flop"
    if master.startswith(("ICG", "TIE")):
        return None
    return "gate"


def count_near_block(args, logic, rows, components, cells, scale, broken, used, fail):
    """Count the sound spares, less those the fix uses, within the distance of a placed cell of a block"""
    prefix, distance = args.near_block, args.near_distance
    label = "unused spare" if args.fix else "spare"
    block = [(x, y) for name, x, y in logic if unescape(name).startswith(prefix)]
    figures = {"prefix": prefix, "distance_um": distance, "unused_only": bool(args.fix), "block_cells": len(block),
               "flops": 0, "gates": 0, "flops_needed": args.near_flops, "gates_needed": args.near_gates,
               "clusters": []}
    if not block:
        fail(f"no placed standard cell's name starts with {prefix}, so the spares near that block cannot be counted")
        return figures

    # Bucket the block's cells
    # Every cell within the distance of a spare lies in the spare's own bucket or in one of its eight neighbours.
    buckets = defaultdict(list)
    for x, y in block:
        buckets[(math.floor(x / distance), math.floor(y / distance))].append((x, y))

    # Measure each sound spare's distance to the nearest cell of the block
    clusters = {}
    for row in rows:
        instance = row["instance"]
        kind = spare_kind(row["master"])
        component = components.get(instance)
        if kind is None or instance in broken or instance in used or component is None or component["x"] is None:
            continue
        size = cells.get(component["master"], {}).get("size")
        if not size:
            continue
        x, y = centre(component, size, scale)
        column, line = math.floor(x / distance), math.floor(y / distance)
        nearest = min((abs(x - block_x) + abs(y - block_y) for step_x in (-1, 0, 1) for step_y in (-1, 0, 1)
                       for block_x, block_y in buckets.get((column + step_x, line + step_y), ())), default=math.inf)
        if nearest > distance:
            continue
        figures[f"{kind}s"] += 1
        entry = clusters.setdefault(row["cluster"], {"cluster": row["cluster"], "flops": 0, "gates": 0,
                                                     "nearest_um": nearest})
        entry[f"{kind}s"] += 1
        entry["nearest_um"] = min(entry["nearest_um"], nearest)

    # Print the clusters that contribute
    print(f"check_spares: {len(block)} placed cells of block {prefix}, {label}s within {distance:g} um by cluster")
    print(f"  {'cluster':8s} {'flops':>6s} {'gates':>6s} {'nearest_um':>11s}")
    for cluster, entry in sorted(clusters.items()):
        print(f"  {cluster:8s} {entry['flops']:6d} {entry['gates']:6d} {entry['nearest_um']:11.2f}")
        entry["nearest_um"] = round(entry["nearest_um"], 3)
    figures["clusters"] = [entry for _, entry in sorted(clusters.items())]
    print(f"check_spares: {figures['flops']} {label} flops (at least {args.near_flops}) and {figures['gates']} "
          f"{label} gates (at least {args.near_gates}) within {distance:g} um of block {prefix}, "
          f"from {len(clusters)} clusters")

    # Judge both counts
    names = ", ".join(sorted(clusters)) or "no cluster"
    for kind, needed in (("flops", args.near_flops), ("gates", args.near_gates)):
        if figures[kind] < needed:
            fail(f"{figures[kind]} {label} {kind} within {distance:g} um of block {prefix} ({names}), "
                 f"at least {needed} needed")
    return figures


def main():
    parser = argparse.ArgumentParser(description="check the spare cell clusters of a laid-out DEF against their record")
    parser.add_argument("def_file")
    parser.add_argument("--record", required=True, help="spare_cells.tsv written at the floorplan")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, macro LEFs optional")
    parser.add_argument("--reach", type=float, default=30.0, help="largest distance from a logic cell to a complete "
                                                                  "cluster in um")
    parser.add_argument("--chains", help="scan chain record with an instance column")
    parser.add_argument("--fix", help="fix record of a metal-only ECO: cluster, instance, master, role, pin, net "
                                      "for every signal pin of each spare it uses")
    parser.add_argument("--reach-left-limit", type=float, help="with --fix, largest distance from a logic cell to a "
                                                               "complete unused cluster in um; reported only if "
                                                               "not given")
    parser.add_argument("--max-share", type=float, help="largest share of spares among the placed standard cells "
                                                        "in percent; reported only if not given")
    parser.add_argument("--max-placed", type=int, help="most placed standard cells, spares included and fill and "
                                                       "taps left out; reported only if not given")
    parser.add_argument("--near-block", help="instance name prefix of a block that needs spares near it, such as "
                                             "u_axi_regs.")
    parser.add_argument("--near-distance", type=float, help="largest distance from a spare to a placed cell of the "
                                                            "block in um")
    parser.add_argument("--near-flops", type=int, help="fewest spare flops within the distance of the block")
    parser.add_argument("--near-gates", type=int, help="fewest spare gates (neither flops, clock gates nor tie "
                                                       "cells) within the distance of the block")
    parser.add_argument("--json", help="file to write the figures to")
    args = parser.parse_args()
    if args.reach_left_limit is not None and not args.fix:
        parser.error("--reach-left-limit needs --fix")
    near = [args.near_block, args.near_distance, args.near_flops, args.near_gates]
    if any(value is not None for value in near) and any(value is None for value in near):
        parser.error("--near-block, --near-distance, --near-flops and --near-gates go together")
    if args.near_block is not None and (not args.near_block or args.near_distance <= 0 or args.near_flops < 0
                                        or args.near_gates < 0):
        parser.error("--near-block needs a prefix, a positive distance and counts of at least 0")
    if args.max_share is not None and args.max_share < 0:
        parser.error("--max-share must be at least 0")

    failures = []
    fail = failures.append

    def finish(figures=None):
        if args.json:
            figures = dict(figures or {}, failures=failures, passed=not failures)
            with open(args.json, "w") as handle:
                json.dump(figures, handle, indent=1)
        if failures:
            print(f"check_spares: FAIL, {len(failures)} failure{'s' if len(failures) > 1 else ''}")
            for text in failures:
                print(f"  FAIL {text}")
            return 1
        print("check_spares: PASS")
        return 0

    # Read the inputs
    for label, path in [("record", args.record), ("DEF", args.def_file)] + [("LEF", path) for path in args.lef] + \
            ([("chain record", args.chains)] if args.chains else []) + ([("fix record", args.fix)] if args.fix else []):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{label} {path} missing or empty")
    if failures:
        return finish()
    started = time.time()
    print(f"check_spares: reading {args.record}")
    try:
        rows = read_record(args.record)
    except ValueError as error:
        fail(str(error))
        return finish()
    if not rows:
        fail(f"record {args.record} lists no spare cells")
        return finish()
    print(f"check_spares: reading {len(args.lef)} LEFs")
    cells = read_lefs(args.lef)
    used, roles = {}, {}
    if args.fix:
        print(f"check_spares: reading {args.fix}")
        used, roles = read_fix(args.fix, rows, cells, fail)
        print(f"check_spares: {sum(map(len, used.values()))} pins of {len(used)} used spares in the fix record")
    print(f"check_spares: reading {args.def_file}")
    try:
        design = read_def(args.def_file)
    except DefError as error:
        fail(f"DEF {args.def_file}: {error}")
        return finish()
    components, nets, scale = design["components"], design["nets"], design["scale"]
    print(f"check_spares: {len(components)} components, {len(nets)} nets, {len(rows)} recorded spares, "
          f"read in {time.time() - started:.1f} s")

    # Index the pins on nets
    pin_net = {}
    for net, connections in nets.items():
        for connection in connections:
            if connection[0] != "PIN" and pin_net.setdefault(connection, net) != net:
                fail(f"{connection[0]} {connection[1]} on nets {pin_net[connection]} and {net}")

    # Check the spares and their clusters
    clusters, broken = check_members(rows, design, cells, pin_net, fail, used)
    recorded = {row["instance"] for row in rows}
    extra = sorted(name for name in components if name.startswith("spare_") and name not in recorded)
    for name in extra:
        fail(f"{name} in the DEF but not in the record")
    complete = {cluster for cluster, members in clusters.items()
                if not any(row["instance"] in broken for row in members)}
    for cluster in sorted(set(clusters) - complete):
        missing = sum(row["instance"] not in components for row in clusters[cluster])
        faulty = sum(row["instance"] in broken and row["instance"] in components for row in clusters[cluster])
        counts = [f"{count} {kind}" for count, kind in ((missing, "missing"), (faulty, "faulty")) if count]
        fail(f"cluster {cluster} incomplete ({' and '.join(counts)} of {len(clusters[cluster])} members)")
    complete_left = {cluster for cluster in complete if not any(row["instance"] in used for row in clusters[cluster])}
    gated = {cluster for cluster, members in clusters.items()
             if any(row["master"].startswith("ICG") and components.get(row["instance"], {}).get("master")
                    == row["master"] for row in members)}
    needed = math.ceil(len(clusters) / 4)
    if len(gated) < needed:
        fail(f"{len(gated)} of {len(clusters)} clusters hold a clock gate, at least {needed} needed")

    # Keep spare flops off the scan chains, unless the fix uses them
    if args.chains:
        try:
            links = read_chains(args.chains)
        except ValueError as error:
            fail(str(error))
            links = []
        print(f"check_spares: {len(links)} chain elements in {args.chains}")
        for link in links:
            if link["instance"] in used:
                print(f"check_spares: {link['instance']} on scan chain {link.get('chain', '?')}, used by the fix as "
                      f"{roles.get(link['instance'], '?')}")
            elif link["instance"] in recorded or link["instance"].startswith("spare_"):
                fail(f"{link['instance']} is on scan chain {link.get('chain', '?')}")

    # Print the census by master
    present = Counter(components[row["instance"]]["master"] for row in rows if row["instance"] in components)
    listed = Counter(row["master"] for row in rows)
    statuses = Counter(components[row["instance"]]["status"] for row in rows if row["instance"] in components)
    print("check_spares: census by master (recorded, in the DEF)")
    for master in sorted(set(present) | set(listed)):
        print(f"  {master:24s} {listed[master]:5d} {present[master]:5d}")
    print(f"  {'total':24s} {sum(listed.values()):5d} {sum(present.values()):5d}  "
          + ", ".join(f"{count} {status}" for status, count in sorted(statuses.items())))

    # Print the spares used and those left
    if args.fix:
        spent = Counter(row["master"] for row in rows if row["instance"] in used)
        left = Counter(row["master"] for row in rows if row["instance"] not in used and row["instance"] not in broken
                       and components.get(row["instance"], {}).get("master") == row["master"])
        print("check_spares: census of the spares left by master (recorded, used, left)")
        for master in sorted(listed):
            print(f"  {master:24s} {listed[master]:5d} {spent[master]:5d} {left[master]:5d}")
        print(f"  {'total':24s} {sum(listed.values()):5d} {sum(spent.values()):5d} {sum(left.values()):5d}")
        usage = [{"cluster": row["cluster"], "instance": row["instance"], "master": row["master"],
                  "role": roles.get(row["instance"], "")} for row in sorted(rows, key=lambda row: (row["cluster"],
                                                                                               row["instance"]))
                 if row["instance"] in used]
        print("check_spares: used spares by cluster and role")
        for entry in usage:
            print(f"  {entry['cluster']:8s} {entry['instance']:24s} {entry['master']:24s} {entry['role']}")
        print(f"check_spares: {len(complete_left)} of {len(clusters)} clusters complete and unused")

    # Print the clusters, centred on their cells' bounding box
    print("check_spares: clusters")
    print(f"  {'cluster':8s} {'x_um':>8s} {'y_um':>8s} {'members':>8s} {'gate':>5s} {'complete':>9s}"
          + (f" {'used':>5s}" if args.fix else ""))
    table = []
    for cluster, members in sorted(clusters.items()):
        boxes = []
        for row in members:
            component = components.get(row["instance"])
            size = cells.get(component["master"], {}).get("size") if component and component["x"] is not None \
                else None
            if size:
                x, y = centre(component, size, scale)
                boxes.append((x - size[0] / 2, y - size[1] / 2, x + size[0] / 2, y + size[1] / 2))
            else:
                boxes.append((row["x_um"], row["y_um"], row["x_um"], row["y_um"]))
        x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
        y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
        found = sum(row["instance"] in components for row in members)
        table.append({"cluster": cluster, "x_um": round(x, 3), "y_um": round(y, 3), "members": found,
                      "recorded": len(members), "clock_gate": cluster in gated, "complete": cluster in complete})
        taken = sum(row["instance"] in used for row in members)
        if args.fix:
            table[-1]["used"] = taken
        print(f"  {cluster:8s} {x:8.2f} {y:8.2f} {f'{found}/{len(members)}':>8s} "
              f"{'yes' if cluster in gated else 'no':>5s} {'yes' if cluster in complete else 'no':>9s}"
              + (f" {taken:5d}" if args.fix else ""))
    print(f"check_spares: {len(complete)} of {len(clusters)} clusters complete, {len(gated)} with a clock gate "
          f"(at least {needed})")

    # Sort the placed cells
    logic = []
    spare_area = logic_area = 0.0
    spares_placed = 0
    unknown = Counter()
    for name, component in components.items():
        master = component["master"]
        if component["x"] is None or FILL_MASTERS.search(master) or master.startswith("fake"):
            continue
        cell = cells.get(master)
        if cell is None:
            unknown[master] += 1
            continue
        if cell["block"] or cell["size"] is None:
            continue
        area = cell["size"][0] * cell["size"][1]
        if name in recorded or name.startswith("spare_"):
            spares_placed += 1
            spare_area += area
        else:
            logic.append((name, *centre(component, cell["size"], scale)))
            logic_area += area
    for master, count in sorted(unknown.items()):
        fail(f"no LEF view of {master} ({count} cells)")
    placed = len(logic) + spares_placed
    share = 100.0 * spares_placed / placed if placed else 0.0
    area_share = 100.0 * spare_area / (spare_area + logic_area) if placed else 0.0
    print(f"check_spares: {spares_placed} spares among {placed} placed standard cells (fill and taps left out): "
          f"{share:.2f} % of cells, {area_share:.2f} % of cell area")

    # Judge the share of spares
    if args.max_share is None:
        print("check_spares: spare share reported, not judged (no --max-share)")
    elif not placed:
        fail("no placed standard cells, so the spare share cannot be judged")
    else:
        verdict = "above" if share > args.max_share else "within"
        print(f"check_spares: spare share {share:.3f} % of cells, {verdict} the limit of {args.max_share:g} %")
        if share > args.max_share:
            fail(f"spare share {share:.3f} % of placed standard cells ({spares_placed} of {placed}) above the limit "
                 f"of {args.max_share:g} %")

    # Judge the count of placed cells
    if args.max_placed is None:
        print("check_spares: placed standard cells reported, not judged (no --max-placed)")
    else:
        verdict = "above" if placed > args.max_placed else "within"
        print(f"check_spares: {placed} placed standard cells, {verdict} the limit of {args.max_placed}")
        if placed > args.max_placed:
            fail(f"{placed} placed standard cells above the limit of {args.max_placed}")

    # Count the spares near the block
    near_figures = None
    if args.near_block is None:
        print("check_spares: spares near a block not judged (no --near-block)")
    else:
        near_figures = count_near_block(args, logic, rows, components, cells, scale, broken, used, fail)

    # Measure the reach
    def member_centres(cluster):
        return [centre(components[row["instance"]], cells[components[row["instance"]]["master"]]["size"], scale)
                for row in clusters[cluster]]

    worst = None
    beyond = 0
    if not logic:
        fail("no placed logic cells, so the reach cannot be measured")
    elif not args.fix:
        started = time.time()
        if not complete:
            fail("no complete cluster, so no logic cell is within reach")
        else:
            best, index, nearest = measure_reach(logic, {cluster: member_centres(cluster) for cluster in complete})
            worst = {"distance_um": round(best[index], 3), "cell": logic[index][0], "cluster": nearest}
            beyond = sum(distance > args.reach for distance in best)
            print(f"check_spares: reach {best[index]:.2f} um (limit {args.reach:g} um) from {logic[index][0]} to "
                  f"cluster {nearest}, {beyond} of {len(logic)} logic cells beyond, measured in "
                  f"{time.time() - started:.1f} s")
            if beyond:
                fail(f"reach {best[index]:.2f} um from {logic[index][0]} to cluster {nearest} above the limit of "
                     f"{args.reach:g} um ({beyond} logic cells beyond)")

    # Measure the reach of the clusters left after the fix
    # It is judged only against a limit given for it, since spending a single cluster already takes some cells beyond
    # the release's 30 um.
    worst_left = None
    beyond_left = 0
    judged = args.reach_left_limit is not None
    left_limit = args.reach_left_limit if judged else args.reach
    verdict = f"judged against {left_limit:g} um" if judged else "reported, not judged (no --reach-left-limit)"
    if args.fix and logic:
        started = time.time()
        if not complete_left:
            if judged:
                fail("no complete cluster left, so no logic cell is within reach")
            else:
                print(f"check_spares: no complete cluster left, so the reach left is not measured; {verdict}")
        else:
            best, index, nearest = measure_reach(logic, {cluster: member_centres(cluster)
                                                         for cluster in complete_left})
            worst_left = {"distance_um": round(best[index], 3), "cell": logic[index][0], "cluster": nearest}
            beyond_left = sum(distance > left_limit for distance in best)
            print(f"check_spares: reach left {best[index]:.2f} um over the {len(complete_left)} complete clusters "
                  f"left, from {logic[index][0]} to cluster {nearest}, {beyond_left} of {len(logic)} logic cells "
                  f"beyond {left_limit:g} um, measured in {time.time() - started:.1f} s")
            print(f"check_spares: reach left {verdict}")
            if judged and beyond_left:
                fail(f"reach left {best[index]:.2f} um from {logic[index][0]} to cluster {nearest} above the limit "
                     f"of {left_limit:g} um ({beyond_left} logic cells beyond)")

    figures = {"def": args.def_file, "clusters": len(clusters), "complete": len(complete), "clock_gates": len(gated),
               "spares_recorded": len(rows), "spares_placed": spares_placed, "logic_cells": len(logic),
               "spare_share_percent": round(share, 3), "spare_area_share_percent": round(area_share, 3),
               "census": dict(sorted(present.items())), "reach_limit_um": args.reach, "reach": worst,
               "cells_beyond_reach": beyond, "share_limit_percent": args.max_share, "placed_limit": args.max_placed, "near_block": near_figures,
               "table": table}
    if args.fix:
        figures.update(reach_limit_um=None, reach=None, cells_beyond_reach=None, fix=args.fix,
                       spares_used=len(usage), used=usage, census_left=dict(sorted(left.items())),
                       complete_left=len(complete_left), reach_left=worst_left, reach_left_limit_um=left_limit,
                       reach_left_judged=judged, cells_beyond_reach_left=beyond_left)
    return finish(figures)


if __name__ == "__main__":
    sys.exit(main())
