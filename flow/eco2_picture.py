#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco2_picture.py : picture of the spares and wires that ECO 2 changed
# ----------------------------------------------------------------------------
# Draws the core with its cells in grey, the unused spares in blue, the
# spares that the ECO uses in red, and the routed wires of every net on a
# used spare's pins in the colour of their layer. Groups in use are labelled.

import argparse
import re
import sys

import klayout.db as db

from floorplan_picture import ORIENTATIONS, PHYSICAL_CELLS, Picture, points, read_sizes, statements

SPARE = re.compile(r"^spare_g(\d{3})_")

LAYER_COLOURS = {
    "M1": 0x9e9e9e, "M2": 0x1f5fbf, "M3": 0xd01c1c, "M4": 0x2e9e3e,
    "M5": 0xe07b00, "M6": 0x7b3fa8, "M7": 0x0f8c8c,
}

WIRE_WIDTH_UM = 0.6
LABEL_SPACE_UM = 14.0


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
                            sys.exit(f"eco2_picture.py: no LEF size of {master}")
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
        sys.exit(f"eco2_picture.py: no UNITS in {path}")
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
    parser = argparse.ArgumentParser(description="Draw the spares and wires that ECO 2 changed.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--used", required=True, help="list of used spares")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    with open(args.used) as stream:
        used = {line.strip() for line in stream if line.strip() and not line.startswith("#")}
    if not used:
        sys.exit(f"eco2_picture.py: no used spare in {args.used}")
    sizes = read_sizes(args.lef)
    cells, nets, dbu = read_layout(args.def_file, sizes)
    missing = used - {cell[0] for cell in cells}
    if missing:
        sys.exit(f"eco2_picture.py: {len(missing)} used spares are not in {args.def_file}")
    touched = {name: words for name, words in nets.items() if used & set(net_pins(words))}

    window = db.DBox()
    for name, master, box, block in cells:
        window += box
    # Room for the labels of groups on the right edge
    window = db.DBox(window.left, window.bottom, window.right + LABEL_SPACE_UM, window.top)
    picture = Picture()
    other = picture.style(0xececec, 0xd4d4d4)
    macro = picture.style(0xa8d8a0, 0x508050)
    spare = picture.style(0x9cc3ff, 0x3060c0)
    taken = picture.style(0xff3030, 0x900000)
    layers = {name: picture.style(colour, colour) for name, colour in LAYER_COLOURS.items()}
    label = picture.style(0x000000, 0x000000)
    groups = {}
    for name, master, box, block in cells:
        if PHYSICAL_CELLS.search(master):
            continue
        match = SPARE.match(name)
        if name in used:
            groups.setdefault(match.group(1), []).append(box)
            continue
        picture.box(macro if block else (spare if match else other), box.left, box.bottom, box.right, box.top)
    for name, words in touched.items():
        for layer, x1, y1, x2, y2 in wires(words, dbu):
            if layer not in layers:
                continue
            half = WIRE_WIDTH_UM / 2
            picture.box(layers[layer], min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
    for group, boxes in sorted(groups.items()):
        area = db.DBox()
        for box in boxes:
            picture.box(taken, box.left, box.bottom, box.right, box.top)
            area += box
        picture.text(label, f"g{group}", area.right + 1.0, area.center().y, 2.5, valign=1)
    picture.save(args.output, args.width, window)
    print(f"eco2_picture.py: {len(used)} used spares in {len(groups)} groups, {len(touched)} nets")


if __name__ == "__main__":
    main()
