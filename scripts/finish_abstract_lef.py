#!/usr/bin/env python3
"""Abstract LEF of ldpc_decoder for the chip"""

import argparse
import fnmatch
import re
import sys

from check_floorplan import PIN_RULES
from def_reader import read_def

METALS = [f"M{level}" for level in range(1, 8)]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def say(text):
    print(f"finish_abstract_lef: {text}", flush=True)


def read_abstract(lines):
    """Size, pins with their shapes, and the obstruction layers of a one-macro LEF"""
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obstructions = False
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": None, "shapes": []}
        elif words[0] == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif words[0] == "OBS":
            in_obstructions = True
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(round(float(value) * 1000) for value in words[1:5])
            if in_obstructions:
                obstructions.setdefault(layer, 0)
                obstructions[layer] += 1
            elif pin:
                pins[pin]["shapes"].append((layer, rect))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and in_obstructions and len(words) == 1:
            in_obstructions = False
    return size, pins, obstructions


def keep_metal_obstructions(lines):
    """Lines of the LEF without obstructions on layers other than M1 to M7"""
    kept = []
    in_obstructions = False
    dropping = False
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obstructions = True
        elif in_obstructions and words[:1] == ["END"]:
            in_obstructions = False
            dropping = False
        elif in_obstructions and words[:1] == ["LAYER"]:
            dropping = words[1] not in METALS
        if not dropping:
            kept.append(line)
    return kept


def def_pin_names(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"finish_abstract_lef: no PINS in {path}")
    return set(re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET", section.group(1), re.M))


def strap_rects(design, net, layer):
    """Rectangles of a supply net's straps on one layer, in database units"""
    rects = set()
    for name, wire_layer, width, start, end in design.special_wires:
        if name != net or wire_layer != layer:
            continue
        (x0, y0), (x1, y1) = sorted([start, end])
        half = width // 2
        if x0 == x1:
            rects.add((x0 - half, y0, x0 + half, y1))
        else:
            rects.add((x0, y0 - half, x1, y0 + half))
    return rects


def main():
    parser = argparse.ArgumentParser(description="keep the metal obstructions of an abstract LEF and check it")
    parser.add_argument("raw", help="LEF as the layout tool wrote it")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the same database")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.raw) as handle:
        lines = handle.read().split("\n")
    size, pins, obstructions = read_abstract(lines)
    design = read_def(args.def_path)
    faults = []

    # Check the outline
    die = tuple(value / design.dbu for value in design.die)
    outline = (die[2] - die[0], die[3] - die[1])
    if size is None or any(abs(a - b) > 1e-3 for a, b in zip(size, outline)):
        faults.append(f"size {size} differs from the die {outline}")
    say(f"outline {size[0]} x {size[1]} um" if size else "no SIZE")

    # Check the ports against the database
    expected = def_pin_names(args.def_path)
    missing = sorted(expected - set(pins))
    extra = sorted(set(pins) - expected)
    if missing or extra:
        faults.append(f"pins missing {missing[:5]}, not in the database {extra[:5]}")

    # Check each signal pin's edge and layer
    edges = {}
    low_x, low_y, high_x, high_y = (round(value * 1000) for value in (0, 0, *size)) if size else (0, 0, 0, 0)
    for name, pin in sorted(pins.items()):
        if name in SUPPLIES:
            continue
        rule = next((rule for rule in PIN_RULES if fnmatch.fnmatchcase(name, rule[0])), None)
        if rule is None or len(pin["shapes"]) != 1:
            faults.append(f"{name} has {len(pin['shapes'])} shapes and {'a' if rule else 'no'} interface")
            continue
        layer, (x0, y0, x1, y1) = pin["shapes"][0]
        sides = [side for side, touches in (("west", x0 == low_x), ("east", x1 == high_x),
                                             ("south", y0 == low_y), ("north", y1 == high_y)) if touches]
        if sides != [rule[1]] or layer != rule[2]:
            faults.append(f"{name} on {'/'.join(sides) or 'no edge'} {layer}, expected {rule[1]} {rule[2]}")
        edges[(rule[1], layer)] = edges.get((rule[1], layer), 0) + 1
    say("signal pins " + ", ".join(f"{count} {side} on {layer}" for (side, layer), count in sorted(edges.items())))

    # Check the supply pins against the M7 straps
    for net, use in SUPPLIES.items():
        pin = pins.get(net)
        if pin is None or pin["use"] != use:
            faults.append(f"no {net} pin of use {use}")
            continue
        shapes = {rect for layer, rect in pin["shapes"] if layer == "M7"}
        straps = strap_rects(design, net, "M7")
        if not shapes or shapes != straps:
            faults.append(f"{net} has {len(shapes)} M7 shapes for {len(straps)} M7 straps in the database, "
                          f"{len(shapes - straps)} of them elsewhere")
        say(f"{net} pin: {len(shapes)} M7 shapes, {len(straps)} M7 straps in the database")

    # Keep the obstructions on M1 to M7
    finished = keep_metal_obstructions(lines)
    _, _, kept = read_abstract(finished)
    dropped = sorted(set(obstructions) - set(kept))
    if set(kept) != set(METALS):
        faults.append(f"obstructions on {sorted(kept)}, expected {METALS}")
    say(f"obstructions on {', '.join(sorted(kept))}; left out {', '.join(dropped) or 'nothing'}")

    if faults:
        for fault in faults:
            say(f"FAIL {fault}")
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(finished))
    say(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
