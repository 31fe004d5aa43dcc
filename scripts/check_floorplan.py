#!/usr/bin/env python3
"""Floorplan and scan check of a laid-out ldpc_decoder."""

import argparse
import fnmatch
import glob
import os
import re
import sys

TARGET_UTILIZATION = 46.0
UTILIZATION_TOLERANCE = 2.0
TARGET_ASPECT = 1.6
ASPECT_TOLERANCE = 0.02
CHAIN_COUNT = 16
ROUTING_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
ABOVE_TOP = re.compile(r"\b(V7|M8|V8|M9|V9|Pad)\b")

# Interfaces: port pattern, die edge, layer
PIN_RULES = [
    ("sym_*", "west", "M4"),
    ("dec_*", "east", "M4"),
    ("s_axi_*", "south", "M5"),
    ("clk", "south", "M5"),
    ("rst_n", "south", "M5"),
    ("scan_en", "south", "M5"),
    ("test_mode", "south", "M5"),
    ("scan_in*", "south", "M5"),
    ("scan_out*", "south", "M5"),
]

# Orientations that keep a macro's pin edge vertical, and whether each moves the pins to the other side
ORIENTATIONS = {"N": False, "FS": False, "FN": True, "S": True}
DEF_TO_OPENROAD = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R90", "W": "R270", "FE": "MYR90", "FW": "MXR90"}

# Channel in front of each macro's pins, from the flow settings
CHANNELS = {"fakeram7_64x256": "FLOOR_MESSAGE_CHANNEL", "fakeregfile_128x64": "FLOOR_CHECK_CHANNEL",
            "fakeram_256x64": "FLOOR_CHECK_CHANNEL"}
CHANNEL_TOLERANCE = 0.95


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(f"  {'ok  ' if passed else 'FAIL'} {text}")
        if not passed:
            self.failures += 1


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
                if match and not line.lstrip().startswith("#"):
                    settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    """Size of every macro and standard cell, and the x of each macro's signal pins."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if not size:
                continue
            pin_x = []
            for pin in re.finditer(r"PIN (\S+)\n(.*?)END \1", body, re.S):
                if "USE POWER" in pin.group(2) or "USE GROUND" in pin.group(2):
                    continue
                for rect in re.findall(r"RECT ([-\d.]+) [-\d.]+ ([-\d.]+) [-\d.]+", pin.group(2)):
                    pin_x.append((float(rect[0]) + float(rect[1])) / 2)
            block = "CLASS BLOCK" in body
            cells[name] = {"width": float(size.group(1)), "height": float(size.group(2)), "block": block,
                           "pin_x": pin_x}
    return cells


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"text": text}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [int(value) / design["dbu"] for value in die.groups()]

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in re.split(r";\s*\n", section.group(1) if section else ""):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        halo = re.search(r"\+\s+HALO\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", rest)
        components[name] = {
            "master": master,
            "placed": place is not None,
            "x": int(place.group(2)) / design["dbu"] if place else None,
            "y": int(place.group(3)) / design["dbu"] if place else None,
            "orient": place.group(4) if place else None,
            "halo": [int(value) / design["dbu"] for value in halo.groups()] if halo else None,
        }
    design["components"] = components

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in re.split(r";\s*\n", section.group(1) if section else ""):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, _, rest = match.groups()
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        special = "+ SPECIAL" in rest or "USE POWER" in rest or "USE GROUND" in rest
        if special:
            continue
        pin = {"layer": None, "box": None}
        if layer and place:
            x, y = int(place.group(2)), int(place.group(3))
            pin["layer"] = layer.group(1)
            pin["box"] = [(x + int(layer.group(2))) / design["dbu"], (y + int(layer.group(3))) / design["dbu"],
                          (x + int(layer.group(4))) / design["dbu"], (y + int(layer.group(5))) / design["dbu"]]
        pins[name] = pin
    design["pins"] = pins

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in re.split(r";\s*\n", section.group(1) if section else ""):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if match:
            nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
    design["nets"] = nets
    return design


def core_box(settings):
    if "CORE_AREA" not in settings:
        return None
    return [float(value) for value in settings["CORE_AREA"].split()]


def check_outline(design, cells, settings, report, floorplan):
    core = core_box(settings) or design["die"]
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    report.check(abs(aspect - TARGET_ASPECT) <= TARGET_ASPECT * ASPECT_TOLERANCE,
                 f"core {width:.2f} x {height:.2f} um, aspect {aspect:.3f} (target {TARGET_ASPECT})")

    # Sum cells, taps and macros
    area = 0.0
    unknown = set()
    for component in design["components"].values():
        cell = cells.get(component["master"])
        if cell is None:
            unknown.add(component["master"])
            continue
        area += cell["width"] * cell["height"]
    report.check(not unknown, f"every master has a LEF view{'' if not unknown else ': missing ' + ', '.join(sorted(unknown))}")
    utilization = 100.0 * area / (width * height)
    if floorplan:
        report.check(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                     f"utilization {utilization:.1f}% at the floorplan (target {TARGET_UTILIZATION:.0f}%)")
    else:
        print(f"  info utilization {utilization:.1f}% after placement")


def macro_boxes(design, cells):
    boxes = {}
    for name, component in design["components"].items():
        cell = cells.get(component["master"])
        if not cell or not cell["block"] or not component["placed"]:
            continue
        width, height = cell["width"], cell["height"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = [component["x"], component["y"], component["x"] + width, component["y"] + height]
    return boxes


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_macros(design, cells, settings, report):
    boxes = macro_boxes(design, cells)
    macros = [name for name, component in design["components"].items()
              if component["master"] in cells and cells[component["master"]]["block"]]
    report.check(len(macros) == 10, f"{len(macros)} macros (expected 10)")
    core = core_box(settings) or design["die"]
    halo = float(settings.get("MACRO_ROWS_HALO_X", "0"))

    for name in macros:
        component = design["components"][name]
        cell = cells[component["master"]]
        orient = component["orient"]
        label = f"{name} ({component['master']}, {DEF_TO_OPENROAD.get(orient, orient)})"
        if not component["placed"] or orient not in ORIENTATIONS:
            report.check(False, f"{label}: placed in R0, MY, MX or R180")
            continue

        # Find the side the pins face
        pins_west = sum(1 for x in cell["pin_x"] if x < cell["width"] / 2) >= len(cell["pin_x"]) / 2
        if ORIENTATIONS[orient]:
            pins_west = not pins_west
        box = boxes[name]
        gap = float(settings.get(CHANNELS.get(component["master"], ""), "10")) * CHANNEL_TOLERANCE
        front = [box[0] - gap, box[1], box[0], box[3]] if pins_west else [box[2], box[1], box[2] + gap, box[3]]
        blocked = [other for other, other_box in boxes.items() if other != name and overlaps(front, other_box)]
        inside = front[0] >= core[0] - 1e-6 and front[2] <= core[2] + 1e-6
        report.check(inside and not blocked,
                     f"{label}: pins face {'west' if pins_west else 'east'} into a channel of {gap:.1f} um"
                     + (f", blocked by {', '.join(blocked)}" if blocked else "") + ("" if inside else ", out of the core"))

        # Check the halo
        report.check(component["halo"] is not None and min(component["halo"]) >= halo - 1e-6,
                     f"{label}: halo {component['halo']} of at least {halo} um")

    # Check that no cell sits in a keep-out
    intruders = 0
    for name, component in design["components"].items():
        cell = cells.get(component["master"])
        if not cell or cell["block"] or not component["placed"]:
            continue
        cell_box = [component["x"], component["y"], component["x"] + cell["width"], component["y"] + cell["height"]]
        for macro, box in boxes.items():
            keep = design["components"][macro]["halo"] or [0, 0, 0, 0]
            if overlaps(cell_box, [box[0] - keep[0], box[1] - keep[1], box[2] + keep[2], box[3] + keep[3]]):
                intruders += 1
                break
    report.check(intruders == 0, f"{intruders} standard cells inside a macro or its halo")


def check_pins(design, report):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    wrong = []
    unplaced = []
    for name, pin in sorted(design["pins"].items()):
        rule = next((rule for rule in PIN_RULES if fnmatch.fnmatchcase(name, rule[0])), None)
        if rule is None:
            wrong.append(f"{name} has no interface")
            continue
        if pin["box"] is None:
            unplaced.append(name)
            continue
        x0, y0, x1, y1 = pin["box"]
        edge = {"west": abs(x0 - die_x0) < 1e-3, "east": abs(x1 - die_x1) < 1e-3,
                "south": abs(y0 - die_y0) < 1e-3, "north": abs(y1 - die_y1) < 1e-3}
        if not edge[rule[1]] or pin["layer"] != rule[2]:
            side = next((key for key, value in edge.items() if value), "inside")
            wrong.append(f"{name} on {side} {pin['layer']}, expected {rule[1]} {rule[2]}")
    report.check(not unplaced, f"{len(design['pins']) - len(unplaced)} ports placed"
                 + (f"; unplaced: {', '.join(unplaced[:5])}" if unplaced else ""))
    report.check(not wrong, "every port on its interface's edge and layer"
                 + ("" if not wrong else ": " + "; ".join(wrong[:5]) + (" ..." if len(wrong) > 5 else "")))


def check_layers(design, settings, report):
    used = sorted(set(re.findall(r"\b(M\d+)\b", design["text"])), key=lambda name: int(name[1:]))
    above = sorted(set(ABOVE_TOP.findall(design["text"])))
    report.check(not above, f"no layer above M7 in the DEF (metal layers named: {' '.join(used)})")
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    report.check((low, high) == (ROUTING_LAYERS[0], ROUTING_LAYERS[-1]),
                 f"routing layers {low} to {high} (expected {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[-1]})")


def check_chains(design, report, record, used=frozenset()):
    """Trace each chain from scan_in[i] through buffers, scan flops and lockup latches to scan_out[i]."""
    components = design["components"]
    pins_on = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            pins_on.setdefault((instance, pin), net)

    def follow(net, seen):
        """Chain elements that read a net, through buffers and inverters; returns (kind, name, inverted)."""
        found = []
        frontier = [(net, False)]
        while frontier:
            current, inverted = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in design["nets"].get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, inverted))
                    continue
                master = components.get(instance, {}).get("master", "")
                if master.startswith("SDF") and pin == "SI":
                    found.append(("flop", instance, inverted))
                elif master.startswith("DLL") and pin == "D":
                    found.append(("lockup", instance, inverted))
                elif re.match(r"^(BUF|HB)", master) and pin == "A":
                    frontier.append((pins_on.get((instance, "Y")), inverted))
                elif master.startswith("INV") and pin == "A":
                    frontier.append((pins_on.get((instance, "Y")), not inverted))
        return found

    scan_flops = {name for name, component in components.items()
                  if component["master"].startswith("SDF") and (not name.startswith("spare_") or name in used)}
    on_chain = set()
    chains = {}
    for index in range(CHAIN_COUNT):
        port = f"scan_in[{index}]"
        net = next((net for net, pins in design["nets"].items() if ("PIN", port) in pins), None)
        length, inversions, problem = 0, 0, None
        seen = set()
        while net is not None and problem is None:
            found = follow(net, seen)
            if len(found) != 1:
                problem = f"{len(found)} successors after {length} flops"
                break
            kind, name, inverted = found[0]
            inversions += inverted
            if kind == "port":
                if name != f"scan_out[{index}]":
                    problem = f"ends at {name}"
                break
            if name in on_chain:
                problem = f"{name} is on two chains"
                break
            on_chain.add(name)
            if kind == "flop":
                length += 1
                inversions += 1
                net = pins_on.get((name, "QN"))
            else:
                net = pins_on.get((name, "Q"))
        if net is None and problem is None:
            problem = "open"
        chains[index] = (length, inversions % 2, problem)

    complete = [index for index, (_, _, problem) in chains.items() if problem is None]
    for index, (length, inverted, problem) in chains.items():
        if problem:
            print(f"  info chain {index}: {problem}")
    report.check(len(complete) == CHAIN_COUNT, f"{len(complete)} complete scan chains (expected {CHAIN_COUNT})")
    missing = scan_flops - on_chain
    report.check(not missing, f"{len(scan_flops) - len(missing)} of {len(scan_flops)} functional scan flops on a chain")

    # Hold the spare flops off the chains, with every input tied low
    tie_nets = {net for net, pins in design["nets"].items()
                if any(components.get(instance, {}).get("master", "").startswith("TIELO") and pin == "L"
                       for instance, pin in pins)}
    spare_flops = sorted(name for name, component in components.items()
                         if component["master"].startswith("SDF") and name.startswith("spare_") and name not in used)
    if used:
        print(f"  info {len(used)} spare flops of the fix record are functional flops")
    loose = [name for name in spare_flops if name in on_chain
             or any(pins_on.get((name, pin)) not in tie_nets for pin in ("D", "SI", "SE", "CLK"))]
    report.check(not loose, f"{len(spare_flops) - len(loose)} of {len(spare_flops)} spare flops off the chains "
                 f"with D, SI, SE and CLK tied low" + (f"; not so: {', '.join(loose[:3])}" if loose else ""))
    # The reset synchronizers' flops stay plain, since test mode bypasses them
    plain = [name for name, component in components.items()
             if re.match(r"^DFF[HL]QN", component["master"]) and "reset_sync.sync_" not in name]
    report.check(not plain, f"{len(plain)} flops without scan left")

    # Compare with the stitching record
    if record:
        recorded = {}
        with open(record) as handle:
            next(handle)
            for line in handle:
                chain, _, _, cell, _, inverts = line.rstrip("\n").split("\t")
                flops, inversions = recorded.get(int(chain), (0, 0))
                recorded[int(chain)] = (flops + cell.startswith("SDF"), (inversions + int(inverts)) % 2)
        differ = [index for index in complete if recorded.get(index) != chains[index][:2]]
        report.check(not differ, f"chain lengths and inversions agree with {os.path.basename(record)}"
                     + (f"; chains {differ} differ" if differ else ""))


def main():
    parser = argparse.ArgumentParser(description="hold a floorplan or placed DEF to the floorplan and scan targets")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files or folders")
    parser.add_argument("--settings", nargs="+", required=True, help="flow settings (config.mk, floorplan.mk)")
    parser.add_argument("--floorplan", action="store_true", help="the DEF is the floorplan: check the utilization")
    parser.add_argument("--chains", action="store_true", help="the chains are stitched: trace them")
    parser.add_argument("--record", help="chain record written by the stitching")
    parser.add_argument("--fix", help="fix record of a metal-only ECO, whose spare flops are functional flops")
    args = parser.parse_args()

    lefs = []
    for path in args.lef:
        lefs.extend(sorted(glob.glob(os.path.join(path, "*.lef"))) if os.path.isdir(path) else [path])
    cells = read_lefs(lefs)
    settings = read_settings(args.settings)
    design = read_def(args.def_file)
    print(f"check_floorplan: {args.def_file}: {len(design['components'])} components, {len(design['pins'])} ports")

    report = Report()
    print("outline")
    check_outline(design, cells, settings, report, args.floorplan)
    print("macros")
    check_macros(design, cells, settings, report)
    print("pins")
    check_pins(design, report)
    print("layers")
    check_layers(design, settings, report)
    if args.chains:
        print("scan chains")
        used = frozenset()
        if args.fix:
            with open(args.fix) as handle:
                used = frozenset(line.split("\t")[1] for line in handle.readlines()[1:]
                                 if line.split("\t")[2].startswith("SDFH"))
            if not used:
                raise SystemExit(f"check_floorplan: the fix record {args.fix} lists no spare flop")
        check_chains(design, report, args.record, used)

    if report.failures:
        print(f"check_floorplan: FAIL, {report.failures} checks failed")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
