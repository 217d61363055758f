#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco1_picture.py : picture of the region that ECO 1 changed
# ----------------------------------------------------------------------------
# Draws the cells of the ECO layout around the new cells in grey, the new
# cells in red with their names, and the routed wires of every net on their
# pins in the colour of their layer.

import argparse
import re
import sys

import klayout.db as db

from floorplan_picture import ORIENTATIONS, PHYSICAL_CELLS, Picture, points, read_sizes, statements

NEW_CELLS = re.compile(r"^eco1_|cal_armed")

LAYER_COLOURS = {
    "M1": 0x9e9e9e, "M2": 0x1f5fbf, "M3": 0xd01c1c, "M4": 0x2e9e3e,
    "M5": 0xe07b00, "M6": 0x7b3fa8, "M7": 0x0f8c8c,
}

WIRE_WIDTH_UM = 0.25
LABEL_PITCH_UM = 2.0
# Space for the labels, left of the new cells
LABEL_SPACE_UM = 22.0


def read_layout(path, sizes):
    cells, nets, section, dbu = [], {}, None, None
    with open(path) as stream:
        for words in statements(stream):
            if not words:
                continue
            key = words[0]
            if key == "UNITS":
                dbu = int(words[3])
            elif key == "END":
                section = None
            elif key in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = key
            elif key == "-" and section == "COMPONENTS":
                for status in ("PLACED", "FIXED"):
                    if status in words:
                        at = words.index(status)
                        name, master = words[1].replace("\\", ""), words[2]
                        if master not in sizes:
                            sys.exit(f"eco1_picture.py: no LEF size of {master}")
                        width, height, block = sizes[master]
                        transform = db.DTrans(ORIENTATIONS[words[at + 5]], 0, 0)
                        box = transform * db.DBox(0, 0, width, height)
                        x, y = int(words[at + 2]) / dbu, int(words[at + 3]) / dbu
                        box = box.moved(x - box.left, y - box.bottom)
                        cells.append((name, master, box, block))
                        break
            elif key == "-" and section == "NETS":
                nets[words[1].replace("\\", "")] = words
    if dbu is None:
        sys.exit(f"eco1_picture.py: no UNITS in {path}")
    return cells, nets, dbu


def net_pins(words):
    """Instance names on a net's connection list."""
    found = []
    for index, word in enumerate(words):
        if word == "(" and words[index + 1] != "PIN":
            found.append(words[index + 1].replace("\\", ""))
        if word == "+":
            break
    return found


def wires(words, dbu):
    """Segments of a net's routing as (layer, x1, y1, x2, y2) in um."""
    segments = []
    index = 0
    while index < len(words):
        if words[index] in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = words[index + 1]
            index += 2
            previous = None
            while index < len(words) and words[index] not in ("NEW", "+", ";"):
                if words[index] == "(":
                    x = words[index + 1]
                    y = words[index + 2]
                    x = previous[0] if x == "*" else int(x) / dbu
                    y = previous[1] if y == "*" else int(y) / dbu
                    if previous is not None and (x, y) != previous:
                        segments.append((layer, previous[0], previous[1], x, y))
                    previous = (x, y)
                    index += 3
                elif words[index] == "RECT":
                    break
                index += 1
        else:
            index += 1
    return segments


def main():
    parser = argparse.ArgumentParser(description="Draw the region that ECO 1 changed.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--margin", type=float, default=4.0, help="margin around the new cells in um")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    cells, nets, dbu = read_layout(args.def_file, sizes)
    new = [cell for cell in cells if NEW_CELLS.search(cell[0])]
    if not new:
        sys.exit(f"eco1_picture.py: no cell of ECO 1 in {args.def_file}")
    new_names = {cell[0] for cell in new}
    touched = {name: words for name, words in nets.items() if new_names & set(net_pins(words))}

    # The window holds the new cells, with the wires of their nets clipped to it
    window = db.DBox()
    for cell in new:
        window += cell[2]
    window = window.enlarged(args.margin, args.margin)
    window = db.DBox(window.left - LABEL_SPACE_UM, window.bottom, window.right, window.top)

    picture = Picture()
    other = picture.style(0xe4e4e4, 0xc0c0c0)
    macro = picture.style(0xa8d8a0, 0x508050)
    layers = {name: picture.style(colour, colour) for name, colour in LAYER_COLOURS.items()}
    added = picture.style(0xff4040, 0x900000)
    label = picture.style(0x000000, 0x000000)
    for name, master, box, block in cells:
        if PHYSICAL_CELLS.search(master) or name in new_names or not box.overlaps(window):
            continue
        picture.box(macro if block else other, box.left, box.bottom, box.right, box.top)
    for name, words in touched.items():
        for layer, x1, y1, x2, y2 in wires(words, dbu):
            if layer not in layers:
                continue
            half = WIRE_WIDTH_UM / 2
            picture.box(layers[layer], min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
    # Labels of cells that lie close together are stacked
    last_y = None
    for name, master, box, block in sorted(new, key=lambda cell: cell[2].center().y):
        picture.box(added, box.left, box.bottom, box.right, box.top)
        y = box.center().y if last_y is None else max(box.center().y, last_y + LABEL_PITCH_UM)
        last_y = y
        picture.text(label, f"{name.split('.')[-1]} ({master.split('_')[0]})", window.left + 0.5, y, 0.9, valign=1)
    picture.save(args.output, args.width, window)
    print(f"eco1_picture.py: {len(new)} new cells, {len(touched)} nets, window {window}")


if __name__ == "__main__":
    main()
