#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spares_picture.py : spare cell groups over a finished layout
# ----------------------------------------------------------------------------

import argparse
import math
import re
import sys

import klayout.db as db

from floorplan_picture import Picture, text_width

# ----------------------------------------------------------------------------
# Domains and colours
# ----------------------------------------------------------------------------
DOMAIN_COLOURS = {"smp": 0x1f5fbf, "acq": 0x7b3fa8, "fab": 0xe07b00}

# Lower bounds of the density shades, kept pale so that the groups stand out
DENSITY_SHADES = [(0.05, 0xf4f4f4), (0.25, 0xe9e9e9), (0.50, 0xdddddd), (0.75, 0xd0d0d0)]

MACRO_FILL = 0xb4b4b4
MACRO_FRAME = 0x707070
SPARE_COLOUR = 0x101010
OUTLINE_COLOUR = 0x202020
CORE_COLOUR = 0x808080

PHYSICAL_CELLS = re.compile(r"FILLER|TAPCELL|DECAP")
SPARE_NAME = re.compile(r"spare_(g\d+)_([a-z0-9]+)_(?:(smp|acq|fab)_)?(\d+)$")
GROUP_NAME = re.compile(r"g\d+$")
PLACED = ("PLACED", "FIXED", "COVER")
ROTATED = ("E", "W", "FE", "FW")

# Sizes in um on the layout
MARK_EDGE = 0.5
MARKER_RADIUS = 3.0
LABEL_SIZE = 2.4
TEXT_SIZE = 3.2
TITLE_SIZE = 4.4


def fail(message):
    sys.exit(f"FAIL spares_picture: {message}")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_lines(path):
    try:
        with open(path) as stream:
            return stream.readlines()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")


def read_sizes(paths):
    """Width, height and whether it is a block, for each LEF macro."""
    sizes = {}
    for path in paths:
        macro = None
        for number, line in enumerate(read_lines(path), start=1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                sizes[macro] = [None, None, False]
            elif macro and words[:2] == ["END", macro]:
                if sizes[macro][0] is None:
                    fail(f"{path}: MACRO {macro} has no SIZE")
                macro = None
            elif macro and words[0] == "SIZE":
                try:
                    sizes[macro][0:2] = float(words[1]), float(words[3])
                except (ValueError, IndexError):
                    fail(f"{path} line {number} cannot be read: {line.strip()}")
            elif macro and words[0] == "CLASS":
                sizes[macro][2] = words[1:2] == ["BLOCK"]
        if macro:
            fail(f"{path}: MACRO {macro} has no END")
    if not any(size[0] for size in sizes.values()):
        fail("no MACRO with a SIZE in the LEF files")
    return sizes


def statements(path):
    """Yields the statements of a DEF up to its nets, as word lists."""
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    words = []
    with stream:
        for line in stream:
            if line.startswith(("SPECIALNETS", "NETS")):
                return
            if line.lstrip().startswith("END ") and not words:
                yield line.split()
                continue
            for word in line.split():
                if word == ";":
                    yield words
                    words = []
                else:
                    words.append(word)


def read_def(path):
    design = {"rows": [], "components": []}
    declared = None
    in_components = False
    for words in statements(path):
        if not words:
            continue
        key = words[0]
        try:
            if key == "UNITS":
                design["dbu"] = int(words[3])
            elif key == "DIEAREA":
                design["die"] = [int(words[index + offset]) for index, word in enumerate(words)
                                 if word == "(" for offset in (1, 2)]
            elif key == "ROW":
                x, y = int(words[3]), int(words[4])
                design["rows"].append((x, y, x + int(words[7]) * int(words[11])))
            elif key == "COMPONENTS":
                declared = int(words[1])
                in_components = True
            elif key == "END" and words[1:2] == ["COMPONENTS"]:
                in_components = False
            elif key == "-" and in_components:
                design["components"].append(read_component(words))
        except (ValueError, IndexError) as error:
            fail(f"{path}: cannot read the statement '{' '.join(words[:16])}' ({error})")

    for name, label in (("dbu", "UNITS"), ("die", "DIEAREA")):
        if name not in design:
            fail(f"{path}: no {label}")
    if len(design["die"]) != 4:
        fail(f"{path}: DIEAREA is not a rectangle")
    if len(design["rows"]) < 2:
        fail(f"{path}: fewer than two ROWs")
    if declared is None:
        fail(f"{path}: no COMPONENTS section before the nets")
    if declared != len(design["components"]):
        fail(f"{path}: COMPONENTS declares {declared}, {len(design['components'])} read")
    return design


def read_component(words):
    name = words[1].replace("\\", "")
    for status in PLACED:
        if status in words:
            at = words.index(status)
            return name, words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5]
    raise ValueError(f"{name} is not placed")


def read_groups(path):
    lines = [line.split() for line in read_lines(path)]
    if not lines or lines[0][:1] != ["group"]:
        fail(f"{path}: no header line starting with 'group'")
    groups = {}
    for number, words in enumerate(lines[1:], start=2):
        if not words:
            continue
        try:
            name, x, y, first, second = words
            point = (float(x), float(y))
        except ValueError:
            fail(f"{path} line {number} is not 'gNNN x_um y_um domain domain': {' '.join(words)}")
        if not GROUP_NAME.match(name) or first not in DOMAIN_COLOURS or second not in DOMAIN_COLOURS:
            fail(f"{path} line {number} has an unknown group name or domain: {' '.join(words)}")
        if name in groups:
            fail(f"{path}: group {name} listed twice")
        groups[name] = {"point": point, "domains": (first, second), "cells": [], "flops": {}}
    if not groups:
        fail(f"{path}: no groups listed")
    return groups


# ----------------------------------------------------------------------------
# Markers
# ----------------------------------------------------------------------------
def disc(x, y, radius):
    return db.DPolygon.ellipse(db.DBox(x - radius, y - radius, x + radius, y + radius), 48)


def diamond_half(x, y, radius, side):
    """West (side -1) or east (side +1) half of a diamond."""
    reach = 1.15 * radius
    return db.DPolygon([db.DPoint(x, y - reach), db.DPoint(x + side * reach, y), db.DPoint(x, y + reach)])


def marker_shapes(x, y, radius, domains):
    """Shapes of a group marker by domain: a disc, or for a mixed group a
    diamond whose west half shows flop 0 and east half flop 1."""
    first, second = domains
    if first == second:
        return [(first, disc(x, y, radius))]
    return [(first, diamond_half(x, y, radius, -1)), (second, diamond_half(x, y, radius, 1))]


def overlaps(box, boxes):
    return any(box.overlaps(other) for other in boxes)


def label_box(x, y, string, halign):
    # The font reaches 0.45 of its size above a centred text and 0.9 below it
    width = text_width(string, LABEL_SIZE)
    left = {0: x, 1: x - width / 2, 2: x - width}[halign]
    return db.DBox(left, y - 0.9 * LABEL_SIZE, left + width, y + 0.45 * LABEL_SIZE)


def main():
    parser = argparse.ArgumentParser(description="Draw the spare cell groups over a finished layout.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the cell and macro sizes")
    parser.add_argument("--groups", required=True, help="group list of the placement stage (spares.rpt)")
    parser.add_argument("--run", required=True, help="run label for the title")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--bin", type=float, default=2.16, help="density bin edge in um")
    args = parser.parse_args()

    if args.width < 200 or args.bin <= 0:
        fail("--width must be at least 200 pixels and --bin positive")

    groups = read_groups(args.groups)
    sizes = read_sizes(args.lef)
    design = read_def(args.def_file)
    dbu = float(design["dbu"])
    die_x1, die_y1, die_x2, die_y2 = [value / dbu for value in design["die"]]

    # ------------------------------------------------------------------------
    # Cells, macros and spares
    # ------------------------------------------------------------------------
    columns = int((die_x2 - die_x1) / args.bin) + 1
    rows = int((die_y2 - die_y1) / args.bin) + 1
    area = [[0.0] * columns for _ in range(rows)]
    macros = []
    spare_count = 0
    for name, master, x, y, orient in design["components"]:
        if master not in sizes:
            fail(f"no LEF size for {master} ({name})")
        width, height, block = sizes[master]
        if orient in ROTATED:
            width, height = height, width
        x, y = x / dbu, y / dbu
        if block:
            macros.append(db.DBox(x, y, x + width, y + height))
            continue
        centre = (x + width / 2, y + height / 2)

        if name.startswith("spare_"):
            match = SPARE_NAME.match(name)
            if not match:
                fail(f"spare {name} does not follow spare_gNNN_KIND_N")
            group, kind, domain, index = match.groups()
            if group not in groups:
                fail(f"spare {name} belongs to {group}, which the group list does not hold")
            groups[group]["cells"].append(centre)
            if kind == "dff":
                groups[group]["flops"][int(index)] = domain
            if kind != "tielo":
                spare_count += 1
            continue

        if PHYSICAL_CELLS.search(master):
            continue
        column = min(max(int((centre[0] - die_x1) / args.bin), 0), columns - 1)
        row = min(max(int((centre[1] - die_y1) / args.bin), 0), rows - 1)
        area[row][column] += width * height

    # Every listed group must be in the layout, with the listed flops
    for name, group in groups.items():
        if not group["cells"]:
            fail(f"group {name} of the list has no spare cells in {args.def_file}")
        flops = tuple(group["flops"][index] for index in sorted(group["flops"]))
        if flops != group["domains"]:
            fail(f"group {name} has flops {' '.join(flops) or 'none'} in the layout, "
                 f"the list gives {' '.join(group['domains'])}")
        cells = group["cells"]
        group["centre"] = (sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
        group["shift"] = math.dist(group["centre"], group["point"])

    picture = Picture()

    # ------------------------------------------------------------------------
    # Cell density by bins
    # ------------------------------------------------------------------------
    shade_regions = [db.Region() for _ in DENSITY_SHADES]
    for row in range(rows):
        for column in range(columns):
            share = area[row][column] / (args.bin * args.bin)
            level = None
            for index, (least, _) in enumerate(DENSITY_SHADES):
                if share >= least:
                    level = index
            if level is not None:
                x = die_x1 + column * args.bin
                y = die_y1 + row * args.bin
                box = db.DBox(x, y, min(x + args.bin, die_x2), min(y + args.bin, die_y2))
                shade_regions[level].insert(box.to_itype(picture.layout.dbu))
    shade_layers = []
    for (_, colour), region in zip(DENSITY_SHADES, shade_regions):
        shade_layers.append(picture.style(colour, colour))
        picture.region(shade_layers[-1], region.merged())

    # ------------------------------------------------------------------------
    # Outline, core and macros
    # ------------------------------------------------------------------------
    row_ys = sorted({row[1] for row in design["rows"]})
    core_x1 = min(row[0] for row in design["rows"]) / dbu
    core_x2 = max(row[2] for row in design["rows"]) / dbu
    core_y1 = row_ys[0] / dbu
    core_y2 = (row_ys[-1] + row_ys[1] - row_ys[0]) / dbu
    core = picture.style(0xffffff, CORE_COLOUR, pattern=1, line=2)
    picture.box(core, core_x1, core_y1, core_x2, core_y2)
    die = picture.style(0xffffff, OUTLINE_COLOUR, pattern=1, width=2)
    picture.box(die, die_x1, die_y1, die_x2, die_y2)

    macro_layer = picture.style(MACRO_FILL, MACRO_FRAME)
    for box in macros:
        picture.box(macro_layer, box.left, box.bottom, box.right, box.top)

    # ------------------------------------------------------------------------
    # Group markers, then the spares on top of them
    # ------------------------------------------------------------------------
    domain_layers = {domain: picture.style(colour, OUTLINE_COLOUR, width=1)
                     for domain, colour in DOMAIN_COLOURS.items()}
    for group in groups.values():
        x, y = group["centre"]
        for domain, shape in marker_shapes(x, y, MARKER_RADIUS, group["domains"]):
            picture.region(domain_layers[domain], shape)

    spare_layer = picture.style(SPARE_COLOUR, SPARE_COLOUR)
    half = MARK_EDGE / 2
    for group in groups.values():
        for x, y in group["cells"]:
            picture.box(spare_layer, x - half, y - half, x + half, y + half)

    # ------------------------------------------------------------------------
    # Group names
    # ------------------------------------------------------------------------
    # Texts are drawn in the text colour, and the dot at their origin in the
    # frame colour, which is kept white so that the dot does not show.
    texts = picture.style(0xffffff, 0xffffff, pattern=1)
    taken = []
    for group in groups.values():
        x, y = group["centre"]
        box = db.DBox(x - MARKER_RADIUS, y - MARKER_RADIUS, x + MARKER_RADIUS, y + MARKER_RADIUS)
        for cell_x, cell_y in group["cells"]:
            box += db.DBox(cell_x - half, cell_y - half, cell_x + half, cell_y + half)
        taken.append(box)
    gap = MARKER_RADIUS + 0.8
    die_box = db.DBox(die_x1, die_y1, die_x2, die_y2)
    labels = db.DBox(die_box)
    unlabelled = []
    for name, group in sorted(groups.items()):
        x, y = group["centre"]
        candidates = [(x + gap, y + 0.2, 0), (x - gap, y + 0.2, 2),
                      (x, y + gap + 0.9 * LABEL_SIZE, 1), (x, y - gap - 0.45 * LABEL_SIZE, 1),
                      (x + gap, y + gap, 0), (x - gap, y + gap, 2),
                      (x + gap, y - gap, 0), (x - gap, y - gap, 2)]
        free = [(label_x, label_y, halign, label_box(label_x, label_y, name, halign))
                for label_x, label_y, halign in candidates]
        free = [place for place in free if not overlaps(place[3], taken)]
        inside = [place for place in free if die_box.contains(place[3].p1) and die_box.contains(place[3].p2)]
        if not free:
            unlabelled.append(name)
            continue
        label_x, label_y, halign, box = (inside or free)[0]
        picture.text(texts, name, label_x, label_y, LABEL_SIZE, halign=halign, valign=1)
        taken.append(box)
        labels += box

    # ------------------------------------------------------------------------
    # Title and legend
    # ------------------------------------------------------------------------
    flop_count = sum(len(group["flops"]) for group in groups.values())
    title_y = die_y2 + 3.0 + 0.9 * TITLE_SIZE
    picture.text(texts, f"Spare cells, run {args.run}: {len(groups)} groups, {spare_count:,} spares "
                 f"({flop_count} flops) and their tie cells", die_x1, title_y, TITLE_SIZE, valign=1)

    swatch = 3.2
    line = 6.5
    heading_width = 26.0

    def legend_row(y, heading, entries):
        picture.text(texts, heading, die_x1, y, TEXT_SIZE, valign=1)
        x = die_x1 + heading_width
        for draw, label in entries:
            draw(x + swatch / 2, y)
            picture.text(texts, label, x + swatch + 1.5, y, TEXT_SIZE, valign=1)
            x += swatch + 1.5 + text_width(label, TEXT_SIZE) + 5.0
        return x

    def swatch_of(layer):
        return lambda x, y: picture.box(layer, x - swatch / 2, y - swatch / 2, x + swatch / 2, y + swatch / 2)

    def marker_of(domains):
        def draw(x, y):
            for domain, shape in marker_shapes(x, y, swatch / 2, domains):
                picture.region(domain_layers[domain], shape)
        return draw

    def spare_swatch(x, y):
        for offset in (-0.9, 0.0, 0.9):
            picture.box(spare_layer, x + offset - half, y - half, x + offset + half, y + half)

    pairs = {}
    for group in groups.values():
        pairs[group["domains"]] = pairs.get(group["domains"], 0) + 1
    single = [pair for pair in pairs if pair[0] == pair[1]]
    mixed = [pair for pair in pairs if pair[0] != pair[1]]

    def note(string):
        return lambda x, y: None, string

    y = die_y1 - 5.0
    right = legend_row(y, "groups", [(marker_of(pair), f"{pair[0]} flops ({pairs[pair]})") for pair in sorted(single)]
                       + [note("marker at the mean of the group's cells")])
    y -= line
    right = max(right, legend_row(y, "mixed", [(marker_of(pair), f"{pair[0]} + {pair[1]} ({pairs[pair]})")
                                               for pair in sorted(mixed)] + [note("flop 0 west, flop 1 east")]))
    y -= line
    right = max(right, legend_row(y, "layout", [(spare_swatch, "spare cell"), (swatch_of(macro_layer), "macro"),
                                                (swatch_of(core), "core"),
                                                note(f"die {die_x2 - die_x1:.2f} x {die_y2 - die_y1:.2f} um")]))
    y -= line
    bounds = [least for least, _ in DENSITY_SHADES] + [1.0]
    right = max(right, legend_row(y, "cells", [(swatch_of(layer), f"{bounds[index] * 100:.0f} to "
                                                f"{bounds[index + 1] * 100:.0f} %")
                                               for index, layer in enumerate(shade_layers)]))

    margin = 4.0
    window = db.DBox(labels.left - margin, y - line / 2 - 0.5, max(labels.right, right) + margin,
                     title_y + TITLE_SIZE)
    picture.save(args.output, args.width, window)

    # ------------------------------------------------------------------------
    # Summary
    # ------------------------------------------------------------------------
    counts = [len(group["cells"]) for group in groups.values()]
    worst = max(groups, key=lambda name: groups[name]["shift"])
    print(f"{len(groups)} groups, {spare_count} spares ({min(counts)} to {max(counts)} per group), "
          f"{flop_count} flops")
    for pair in sorted(pairs):
        print(f"  {pair[0]} {pair[1]}  {pairs[pair]:3d} groups")
    print(f"worst shift of a group centre from its listed point: {groups[worst]['shift']:.2f} um ({worst})")
    if unlabelled:
        print(f"no room for the names of {len(unlabelled)} groups: {' '.join(unlabelled)}")
    print(f"picture of run {args.run} in {args.output}")


if __name__ == "__main__":
    main()
