#!/usr/bin/env python3
"""Picture of a functional ECO's cells in the released layout"""

import argparse
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

from render_layout import read_sizes
from render_units import read_def

GROUPS = [
    ("fill and taps", 0xe8e8e8, r"(FILLER|DECAP|TAPCELL)"),
    ("released cells", 0xa0a0a0, None),
    ("released AXI registers", 0x20b8c0, None),
    ("cells the ECO adds", 0xd83c30, None),
    ("fill the ECO adds", 0xf2b8b0, None),
]
FILL, RELEASED, AXI, ADDED, NEW_FILL = range(5)
WORDS, FRAME = 20, 21


def group_of(name, master, added, prefix):
    if name.startswith(f"{prefix}_fill"):
        return NEW_FILL
    if re.match(GROUPS[FILL][2], master):
        return FILL
    if name in added:
        return ADDED
    if name.startswith("u_axi_regs.") and master.startswith("SDF"):
        return AXI
    return RELEASED


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--summary", required=True, help="the ECO's table of added, removed and rewired items")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs with the sizes of the cells")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--margin", type=float, default=6.0, help="microns around the added cells")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    # Read the layout and the cells that the ECO added
    with open(args.summary) as handle:
        added = {line.split("\t")[1] for line in handle if line.startswith("added\t")}
    print(f"render_eco: {len(added)} cells added by the ECO")
    sizes = read_sizes(args.lef)
    die, components, pins, nets = read_def(args.def_file)
    boxes = {}
    for name, master, x, y, orientation in components:
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (master, kdb.DBox(x, y, x + width, y + height))
    missing = [name for name in added if name.replace("[", "\\[").replace("]", "\\]") not in boxes and name not in boxes]
    if missing or not added:
        print(f"render_eco: FAIL: added cells not in the layout: {' '.join(sorted(missing)) or 'none listed'}")
        return 1
    window = kdb.DBox()
    for name in added:
        window += boxes.get(name, boxes.get(name.replace("[", "\\[").replace("]", "\\]")))[1]
    window = window.enlarged(args.margin, args.margin) & die

    # Draw the cells in the window by group
    picture = kdb.Layout()
    picture.dbu = 0.001
    canvas = picture.create_cell("eco")
    counts = [0] * len(GROUPS)
    words = canvas.shapes(picture.layer(WORDS, 0))
    for name, (master, box) in boxes.items():
        if not box.overlaps(window):
            continue
        group = group_of(name.replace("\\", ""), master, added, args.prefix)
        counts[group] += 1
        canvas.shapes(picture.layer(group, 0)).insert(box & window)
        canvas.shapes(picture.layer(FRAME, 0)).insert(box & window)
        if group == ADDED and master.startswith("SDF"):
            text = kdb.DText(name.replace("\\", "").split(".")[-1].split("$")[0],
                             kdb.DTrans(kdb.DVector(box.center().x, box.top + 0.6)))
            text.size, text.halign, text.valign = 0.5, 1, 1
            words.insert(text)
    for index, (title, _, _) in enumerate(GROUPS):
        print(f"render_eco: {counts[index]:5d} {title}")

    # Draw the legend under the window
    size = window.height() / 22
    x = window.left
    y = window.bottom - 1.5 * size
    for index, (title, colour, _) in enumerate(GROUPS):
        canvas.shapes(picture.layer(index, 0)).insert(kdb.DBox(x, y - size / 2, x + size, y + size / 2))
        text = kdb.DText(title, kdb.DTrans(kdb.DVector(x + 1.4 * size, y)))
        text.size, text.valign = size * 0.8, 1
        words.insert(text)
        x += 1.4 * size + len(title) * 0.8 * size * 0.72 + 2.0 * size

    # Colour the groups and save
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    cellview = view.create_layout(False)
    view.cellview(cellview).layout().assign(picture)
    view.cellview(cellview).cell_name = "eco"
    view.clear_layers()
    styles = [(index, colour, colour, 0) for index, (_, colour, _) in enumerate(GROUPS)]
    styles += [(FRAME, 0, 0x606060, 1), (WORDS, 0, 0, 0)]
    for number, fill, frame, dither in styles:
        properties = klay.LayerProperties()
        properties.source = f"{number}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    target = kdb.DBox(window.left, y - size, max(window.right, x), window.top).enlarged(0.5, 0.5)
    height = int(args.width * target.height() / target.width())
    view.save_image_with_options(args.output, args.width, height, 0, 3, 0, target, False)
    print(f"render_eco: wrote {args.output}, {args.width} x {height} px, window {window}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
