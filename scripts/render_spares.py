#!/usr/bin/env python3
"""Picture of the spare cells"""

import argparse
import re
import sys
from collections import Counter

import klayout.db as kdb
import klayout.lay as klay

from render_layout import read_sizes
from render_units import ADVANCE, FILL_MASTERS, SPARES, read_def

GROUPS = [
    ("Fill and taps", 0xe4e4e4),
    ("Logic", 0xb0b0b0),
    ("Memories", 0xf6f6f6),
    ("Block", 0xf08c00),
    ("Unused spares", 0x3f9fe0),
    ("Spares beside the block", 0x6a1b9a),
    ("Changed nets", 0x00a040),
    ("Used spares", 0xe6007e),
]
FILL, LOGIC, MEMORY, BLOCK, UNUSED, BESIDE, WIRES, USED = range(8)
DIE, WORDS = 10, 11
FIX_HEADER = ["cluster", "instance", "master", "role", "pin", "net"]
ROUTING = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b")


def plain(name):
    return name.replace("\\", "")


def read_fix(path):
    used = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != FIX_HEADER:
            raise ValueError(f"{path}: header is not {' '.join(FIX_HEADER)}")
        for number, line in enumerate(handle, 2):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(FIX_HEADER) or not SPARES.match(fields[1]):
                raise ValueError(f"{path}:{number}: not a spare pin row: {line.strip()}")
            used[fields[1]] = fields[2]
    if not used:
        raise ValueError(f"{path}: no spare in the record")
    return used


def read_changed(path):
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip()}


def wire_segments(statement, scale):
    # Split the wiring into its paths and join the points of each
    segments = []
    for path in ROUTING.split(statement)[1:]:
        path = re.split(r"\s\+\s*[A-Z]", " " + path)[0]
        tokens = path.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer, index, last, run = tokens[0], 1, [None, None], []
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                last = [last[axis] if values[axis] == "*" else int(values[axis]) / scale for axis in (0, 1)]
                run.append(tuple(last))
                index = end + 1
            elif token == "RECT":
                index = tokens.index(")", index) + 1
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif token == "VIRTUAL":
                run = []
                index += 1
            else:
                index += 1
        segments += [(layer, start, end) for start, end in zip(run, run[1:]) if start != end]
    return segments


def spare_kind(master):
    if master.startswith(("SDF", "DFF")):
        return "flop"
    if master.startswith(("ICG", "TIE")):
        return "other"
    return "gate"


def read_wiring(def_file, wanted, prefix):
    # Gather the wiring of the named nets and of every net with the prefix
    wiring = {}
    with open(def_file) as handle:
        scale = 1000.0
        inside, name, statement = False, None, []
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                words = line.split()
                if words[:1] == ["-"]:
                    name = words[1] if words[1] in wanted or plain(words[1]) in wanted or \
                        words[1].startswith(prefix) else None
                    statement = []
                if name:
                    statement.append(line)
                    if line.rstrip().endswith(";"):
                        wiring[name] = wire_segments(" ".join(statement), scale)
                        name = None
    return wiring


def main():
    parser = argparse.ArgumentParser(description="render the spare cells of a DEF to a PNG, and those an ECO uses")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--fix", help="fix record of the ECO, one row per pin of each used spare")
    parser.add_argument("--changed", help="nets that the ECO changed besides its own")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs with the sizes of the cells and macros")
    parser.add_argument("--prefix", default="eco_", help="name prefix of the nets that the ECO adds")
    parser.add_argument("--block", help="instance name prefix of a block to show with the spares beside it, such as "
                        "u_axi_regs.")
    parser.add_argument("--block-reach", type=float, default=40.0,
                        help="largest Manhattan distance in um from a spare's centre to a block cell's centre")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()
    if args.changed and not args.fix:
        parser.error("--changed needs --fix")
    if args.block is not None and (not args.block or args.block_reach <= 0):
        parser.error("--block needs a prefix and --block-reach a positive distance")

    # Read the fix record and the placement
    used, changed = {}, set()
    if args.fix:
        try:
            used = read_fix(args.fix)
        except ValueError as error:
            print(f"render_spares: FAIL: {error}")
            return 1
        changed = read_changed(args.changed) if args.changed else set()
        print(f"render_spares: {len(used)} used spares in the fix record, {len(changed)} changed nets listed")
    else:
        print("render_spares: no fix record, every spare drawn as unused")
    print(f"render_spares: reading {args.def_file}")
    sizes = read_sizes(args.lef)
    die, components, _, _ = read_def(args.def_file)
    if die is None or not components:
        print(f"render_spares: FAIL: no die area or no components in {args.def_file}")
        return 1

    # Hold the record to the layout
    masters = {plain(name): master for name, master, *_ in components}
    missing = sorted(name for name in used if name not in masters)
    if missing:
        print(f"render_spares: FAIL: {len(missing)} spares of the fix record not in the layout: {' '.join(missing)}")
        return 1
    swapped = sorted(name for name, master in used.items() if masters[name] != master)
    if swapped:
        print("render_spares: FAIL: masters differ from the fix record: "
              + " ".join(f"{name} ({masters[name]}, not {used[name]})" for name in swapped))
        return 1

    # Draw each cell by group, the unused spares once the block is known
    picture = kdb.Layout()
    picture.dbu = 0.001
    canvas = picture.create_cell("spares")
    counts = Counter()
    block, unused = [], []
    for name, master, x, y, orientation in components:
        if master not in sizes:
            print(f"render_spares: FAIL: no LEF size for {master} of {name}")
            return 1
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = kdb.DBox(x, y, x + width, y + height)
        if plain(name) in used:
            group = USED
        elif SPARES.match(plain(name)):
            unused.append((master, box))
            continue
        elif width > 5 and height > 5:
            group = MEMORY
        elif FILL_MASTERS.match(master):
            group = FILL
        elif args.block and plain(name).startswith(args.block):
            group = BLOCK
            block.append(box.center())
        else:
            group = LOGIC
        canvas.shapes(picture.layer(group, 0)).insert(box)
        counts[group] += 1

    # Pick out the unused spares within reach of the block
    if args.block and not block:
        print(f"render_spares: FAIL: no placed cell's name starts with {args.block}")
        return 1
    kinds = Counter()
    for master, box in unused:
        spot = box.center()
        group = UNUSED
        if any(abs(spot.x - cell.x) + abs(spot.y - cell.y) <= args.block_reach for cell in block):
            group = BESIDE
            kinds[spare_kind(master)] += 1
        canvas.shapes(picture.layer(group, 0)).insert(box)
        counts[group] += 1
    for group in (FILL, LOGIC, MEMORY, UNUSED, BESIDE, USED):
        if (group == BESIDE and not args.block) or (group == USED and not args.fix):
            continue
        print(f"render_spares: {counts[group]:6d} {GROUPS[group][0].lower()}")
    if args.block:
        label = "unused spare" if args.fix else "spare"
        print(f"render_spares: {kinds['flop']} {label} flops, {kinds['gate']} {label} gates and {kinds['other']} "
              f"clock gates and ties within {args.block_reach:g} um of {len(block)} cells of block {args.block}")
    if args.fix:
        clusters = {SPARES.match(name).group(1) for name in used}
        print(f"render_spares: used spares in {len(clusters)} clusters")

    # Draw the wiring of the changed nets as lines
    if args.fix:
        print("render_spares: reading the wiring of the changed nets")
        wiring = read_wiring(args.def_file, changed, args.prefix)
        found = {plain(name) for name in wiring}
        absent = sorted(name for name in changed if plain(name) not in found)
        if absent:
            print(f"render_spares: FAIL: {len(absent)} changed nets not in the layout: {' '.join(absent)}")
            return 1
        added = sorted(name for name in wiring if name.startswith(args.prefix))
        bare = sorted(name for name in added if not wiring[name])
        if not added or bare:
            print(f"render_spares: FAIL: no wiring on nets {args.prefix}*: {' '.join(bare) or 'no such net'}")
            return 1
        lines = canvas.shapes(picture.layer(WIRES, 0))
        layers = Counter()
        for segments in wiring.values():
            for layer, start, end in segments:
                lines.insert(kdb.DEdge(*start, *end))
                layers[layer] += 1
        print(f"render_spares: {len(added)} nets {args.prefix}* and {len(wiring) - len(added)} other changed nets, "
              + ", ".join(f"{count} {layer}" for layer, count in sorted(layers.items())) + " segments")

    # Draw the legend under the die
    canvas.shapes(picture.layer(DIE, 0)).insert(die)
    words = canvas.shapes(picture.layer(WORDS, 0))
    titles = {group: title for group, (title, _) in enumerate(GROUPS)}
    if args.block:
        titles[BLOCK] = f"Block {args.block.rstrip('./')}"
    else:
        del titles[BLOCK], titles[BESIDE]
    if not args.fix:
        del titles[WIRES], titles[USED]
    size = die.width() / 90
    y = die.bottom - 2.2 * size
    x = right = die.left
    for group, title in titles.items():
        advance = 1.5 * size + len(title) * ADVANCE * size
        if x > die.left and x + advance > die.right:
            x, y = die.left, y - 1.8 * size
        key = kdb.DBox(x, y - size / 2, x + size, y + size / 2)
        if group == WIRES:
            canvas.shapes(picture.layer(group, 0)).insert(kdb.DEdge(key.left, y, key.right, y))
        else:
            canvas.shapes(picture.layer(group, 0)).insert(key)
        text = kdb.DText(title, kdb.DTrans(kdb.DVector(x + 1.5 * size, y)))
        text.size, text.valign = size, 1
        words.insert(text)
        x += advance + 2.5 * size
        right = max(right, x)

    # Colour the groups, the spares and the block with wide frames to stand out at this scale, the used spares last
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    cellview = view.create_layout(False)
    view.cellview(cellview).layout().assign(picture)
    view.cellview(cellview).cell_name = "spares"
    view.clear_layers()
    styles = [(FILL, GROUPS[FILL][1], GROUPS[FILL][1], 0), (LOGIC, GROUPS[LOGIC][1], GROUPS[LOGIC][1], 0),
              (MEMORY, GROUPS[MEMORY][1], 0x202020, 2), (BLOCK, GROUPS[BLOCK][1], GROUPS[BLOCK][1], 3),
              (UNUSED, GROUPS[UNUSED][1], GROUPS[UNUSED][1], 2), (BESIDE, GROUPS[BESIDE][1], GROUPS[BESIDE][1], 3),
              (WIRES, GROUPS[WIRES][1], GROUPS[WIRES][1], 2), (USED, GROUPS[USED][1], GROUPS[USED][1], 4),
              (DIE, 0, 0x404040, 1), (WORDS, 0x000000, 0x000000, 0)]
    for number, fill, frame, width in styles:
        properties = klay.LayerProperties()
        properties.source = f"{number}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0 if number != DIE else 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    # Save the die and the legend
    view.max_hier()
    target = kdb.DBox(die.left, y - size, max(die.right, right), die.top).enlarged(1, 1)
    height = int(args.width * target.height() / target.width())
    view.save_image_with_options(args.output, args.width, height, 0, 3, 0, target, False)
    print(f"render_spares: wrote {args.output}, {args.width} x {height} px")
    return 0


if __name__ == "__main__":
    sys.exit(main())
