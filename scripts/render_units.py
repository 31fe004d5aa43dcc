#!/usr/bin/env python3
"""Layout picture by unit"""

import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as kdb
import klayout.lay as klay

from render_layout import read_sizes

UNITS = [
    ("Check lanes", 0x3a6fc4, ["gen_lane"]),
    ("Permutation network", 0xf0a020, ["u_perm_net", "u_perm_table"]),
    ("Message and check state", 0x2e9e4e, ["u_msg_mem", "u_check_mem", "u_frame_ctrl"]),
    ("Demapper and symbol store", 0x9b59c6, ["u_sym_in", "u_demapper", "u_sym_store"]),
    ("LLR packer", 0x8c5a2b, ["u_llr_pack"]),
    ("Recovery and output", 0xd83c30, ["u_recovery", "u_dec_out"]),
    ("AXI", 0x20b8c0, ["u_axi_regs"]),
    ("Other (clock tree, buffers)", 0x505050, ["u_core_reset_sync", "u_axi_reset_sync"]),
    ("Fill and taps", 0xe2e2e2, []),
    ("Spare cells", 0xe6007e, []),
]
OTHER, FILL, SPARE = 7, 8, 9
INTERFACES = [
    ("symbol input", 0x7a2fa8, r"sym_"),
    ("decoded output", 0xb01c10, r"dec_"),
    ("clocks and resets", 0x000000, r"(clk|rst_n|s_axi_aclk|s_axi_aresetn)$"),
    ("AXI", 0x0a7f86, r"s_axi_"),
    ("test and scan", 0xe07810, r"scan_|test_mode"),
]
HIERARCHY = re.compile(r"(gen_lane|u_\w+?)(\\?\[\d+\\?\])?[./]")
FLOW_BUFFERS = re.compile(r"(hold|rebuffer|split|load_slew|max_cap|max_length|wire|input|output|clkbuf|clkload|delay"
                          r"|scan_lockup|scan_port_buffer)\d")
FILL_MASTERS = re.compile(r"(FILLER|DECAP|TAPCELL)")
SPARES = re.compile(r"spare_([^_]+)_")
CLUSTER_MARGIN = 1.0
FANOUT_LIMIT = 16
ADVANCE, LEADING = 0.85, 1.3
DIE, FRAME, WORDS, CLUSTERS = 50, 51, 52, 53


def read_def(def_file):
    die = None
    components, pins, nets = [], [], []
    scale = 1000.0
    section, pin = None, None
    connecting = False
    with open(def_file) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                die = kdb.DBox(*(float(words[index]) / scale for index in (2, 3, 6, 7)))
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            elif words[0] == "END":
                section = None

            # Keep each component's name, master and origin
            elif section == "COMPONENTS" and words[0] == "-":
                for keyword in ("PLACED", "FIXED", "FIRM"):
                    if keyword in words:
                        at = words.index(keyword)
                        x, y = float(words[at + 2]) / scale, float(words[at + 3]) / scale
                        components.append((words[1], words[2], x, y, words[at + 5]))
                        break

            # Keep each signal pin's name and location
            elif section == "PINS":
                if words[0] == "-":
                    pin = words[1] if "SPECIAL" not in words else None
                elif pin and ("PLACED" in words or "FIXED" in words):
                    pins.append((pin, float(words[3]) / scale, float(words[4]) / scale))

            # Keep the components on each net, which can take several lines
            elif section == "NETS":
                if words[0] == "-":
                    cells = []
                    nets.append(cells)
                    words = words[2:]
                    connecting = True
                index = 0
                while connecting and index < len(words):
                    if words[index] == "(":
                        if words[index + 1] != "PIN":
                            cells.append(words[index + 1])
                        index += 4
                    else:
                        connecting = False
    return die, components, pins, nets


def unit_of(name):
    match = HIERARCHY.match(name)
    if match:
        for index, (_, _, instances) in enumerate(UNITS):
            if match.group(1) in instances:
                return index
    return None


def assign_units(components, nets):
    units = {}
    for name, master, *_ in components:
        if FILL_MASTERS.match(master):
            units[name] = FILL
        elif SPARES.match(name):
            units[name] = SPARE
        elif unit_of(name) is not None:
            units[name] = unit_of(name)

    # Spread the units over the numbered gates
    # Synthesis keeps the RTL path only in the names of flops and of cells instantiated in the RTL (clock gates,
    # macros), and numbers every other gate. Each gate takes the unit most of its nearest named neighbours have.
    # Nets of high fanout, such as resets, enables and scan enables, join units and are left out. Spare cells
    # neither vote nor take a vote, so that an ECO wire to a spare cannot pull it into a unit.
    neighbours = defaultdict(list)
    for cells in nets:
        cells = [cell for cell in cells if units.get(cell) != SPARE]
        if len(cells) <= FANOUT_LIMIT:
            for cell in cells:
                neighbours[cell].append(cells)
    frontier = [name for name, unit in units.items() if unit not in (FILL, SPARE)]
    named = len(frontier)
    while frontier:
        votes = defaultdict(Counter)
        for cell in frontier:
            for cells in neighbours[cell]:
                for other in cells:
                    if other not in units:
                        votes[other][units[cell]] += 1
        for cell, count in votes.items():
            units[cell] = count.most_common(1)[0][0]
        frontier = list(votes)
    inferred = sum(unit not in (FILL, SPARE) for unit in units.values()) - named
    print(f"render_units: {named} cells named by unit, {inferred} placed in one by their neighbours")

    # Show the flow's own buffers apart
    for name, *_ in components:
        if (FLOW_BUFFERS.match(name) or name not in units) and units.get(name) != SPARE:
            units[name] = OTHER
    return units


def label(name, box, largest):
    # Wrap the name at its dots into the box, turned along a tall box
    parts = name.replace("\\", "").split(".")
    parts = [part + "." for part in parts[:-1]] + parts[-1:]
    vertical = box.height() > box.width()
    length, depth = (box.height(), box.width()) if vertical else (box.width(), box.height())
    size = largest
    while True:
        lines = [""]
        for part in parts:
            if lines[-1] and len(lines[-1] + part) * ADVANCE * size > 0.97 * length:
                lines.append("")
            lines[-1] += part
        fits = max(len(line) for line in lines) * ADVANCE * size <= 0.97 * length
        if (fits and ((len(lines) - 1) * LEADING + 1) * size <= 0.97 * depth) or size < 1.0:
            break
        size -= 0.05

    # Centre the lines in the box
    texts = []
    for row, line in enumerate(lines):
        offset = ((len(lines) - 1) / 2 - row) * LEADING * size
        position = kdb.DVector(box.center().x - offset, box.center().y) if vertical else \
            kdb.DVector(box.center().x, box.center().y + offset)
        text = kdb.DText(line, kdb.DTrans(1 if vertical else 0, False, position))
        text.size, text.halign, text.valign = size, 1, 1
        texts.append(text)
    return texts


def blend(colour, share):
    # Mix a colour with white, keeping the share given
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    mixed = [int(255 - share * (255 - channel)) for channel in channels]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]



def main():
    parser = argparse.ArgumentParser(description="render a DEF's cells coloured by unit to a PNG")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs with the sizes of the cells and macros")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    # Read the placement and the connections
    print(f"render_units: reading {args.def_file}")
    sizes = read_sizes(args.lef)
    die, components, pins, nets = read_def(args.def_file)
    if die is None or not components:
        print(f"render_units: FAIL: no die area or no components in {args.def_file}")
        return 1
    units = assign_units(components, nets)

    # Draw each cell on its unit's layer and each macro on a layer of its own
    picture = kdb.Layout()
    picture.dbu = 0.001
    canvas = picture.create_cell("units")
    macros = []
    clusters = defaultdict(kdb.DBox)
    for name, master, x, y, orientation in components:
        if master not in sizes:
            print(f"render_units: FAIL: no LEF size for {master} of {name}")
            return 1
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = kdb.DBox(x, y, x + width, y + height)
        if width > 5 and height > 5:
            macros.append((name, box))
            canvas.shapes(picture.layer(20 + units[name], 0)).insert(box)
            canvas.shapes(picture.layer(FRAME, 0)).insert(box)
        else:
            canvas.shapes(picture.layer(units[name], 0)).insert(box)
        if units[name] == SPARE:
            clusters[SPARES.match(name).group(1)] += box

    # Mark each spare cluster with a box around its cells, which are too small to see at this scale
    for box in clusters.values():
        canvas.shapes(picture.layer(CLUSTERS, 0)).insert(box.enlarged(CLUSTER_MARGIN, CLUSTER_MARGIN))
    counts = Counter(units[name] for name, *_ in components)
    for index, (title, _, _) in enumerate(UNITS):
        print(f"render_units: {counts[index]:6d} {title}")

    # Name each macro inside its outline
    words = canvas.shapes(picture.layer(WORDS, 0))
    for name, box in macros:
        for text in label(name, box, 3.0):
            words.insert(text)
    print(f"render_units: {len(macros)} macros, {counts[SPARE]} spare cells in {len(clusters)} clusters")

    # Mark each pin outward from its die edge
    canvas.shapes(picture.layer(DIE, 0)).insert(die)
    marked = Counter()
    for pin, x, y in pins:
        interface = next((index for index, (_, _, pattern) in enumerate(INTERFACES) if re.match(pattern, pin)), None)
        if interface is None:
            print(f"render_units: FAIL: pin {pin} belongs to no interface")
            return 1
        edges = {"west": abs(x - die.left), "east": abs(x - die.right), "south": abs(y - die.bottom),
                 "north": abs(y - die.top)}
        edge = min(edges, key=edges.get)
        mark = {"west": kdb.DBox(die.left - 4, y - 0.4, die.left, y + 0.4),
                "east": kdb.DBox(die.right, y - 0.4, die.right + 4, y + 0.4),
                "south": kdb.DBox(x - 0.4, die.bottom - 4, x + 0.4, die.bottom),
                "north": kdb.DBox(x - 0.4, die.top, x + 0.4, die.top + 4)}[edge]
        canvas.shapes(picture.layer(40 + interface, 0)).insert(mark)
        marked[edge] += 1
    print("render_units: pins " + ", ".join(f"{count} {edge}" for edge, count in sorted(marked.items())))

    # Draw the legend under the die, cells in two rows and pins in one
    cells = [(title, CLUSTERS if index == SPARE else index) for index, (title, _, _) in enumerate(UNITS)]
    ports = [(title, 40 + index) for index, (title, _, _) in enumerate(INTERFACES)]
    size, pitch, indent = 2.5, 4.4, 12
    for row, (heading, entries) in enumerate([("Cells", cells[:5]), ("", cells[5:]), ("Pins", ports)]):
        y = die.bottom - 7 - (row + 0.5) * pitch
        left = die.left - 5
        column = (die.width() + 10 - indent) / len(entries)
        if heading:
            text = kdb.DText(heading, kdb.DTrans(kdb.DVector(left, y)))
            text.size, text.valign = size, 1
            words.insert(text)

        # Step by a column, or further where a long title would run into the next
        x = left + indent
        for title, layer in entries:
            canvas.shapes(picture.layer(layer, 0)).insert(kdb.DBox(x, y - size / 2, x + size, y + size / 2))
            text = kdb.DText(title, kdb.DTrans(kdb.DVector(x + size + 1, y)))
            text.size, text.valign = size, 1
            words.insert(text)
            x += max(column, size + 1 + (len(title) + 2) * ADVANCE * size)

    # Colour the layers, later entries drawn on top
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    cellview = view.create_layout(False)
    view.cellview(cellview).layout().assign(picture)
    view.cellview(cellview).cell_name = "units"
    view.clear_layers()
    styles = [(FILL, UNITS[FILL][1], UNITS[FILL][1], 0, 0)]
    styles += [(index, colour, colour, 0, 0) for index, (_, colour, _) in enumerate(UNITS[:FILL])]
    styles += [(20 + index, blend(colour, 0.3), blend(colour, 0.3), 0, 0) for index, (_, colour, _) in enumerate(UNITS)]
    styles += [(CLUSTERS, UNITS[SPARE][1], 0x000000, 0, 1), (SPARE, UNITS[SPARE][1], UNITS[SPARE][1], 0, 0)]
    styles += [(FRAME, 0, 0x202020, 1, 2), (DIE, 0, 0x404040, 1, 1), (WORDS, 0x000000, 0x000000, 0, 0)]
    styles += [(40 + index, colour, colour, 0, 0) for index, (_, colour, _) in enumerate(INTERFACES)]
    for number, fill, frame, dither, width in styles:
        properties = klay.LayerProperties()
        properties.source = f"{number}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    # Save the die, its pins and the legend
    view.max_hier()
    target = canvas.dbbox().enlarged(2, 2)
    height = int(args.width * target.height() / target.width())
    view.save_image_with_options(args.output, args.width, height, 0, 3, 0, target, False)
    print(f"render_units: wrote {args.output}, {args.width} x {height} px")
    return 0


if __name__ == "__main__":
    sys.exit(main())
