#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan_picture.py : floorplan picture of a placed DEF
# ----------------------------------------------------------------------------
# Draws doc/nlc_layout.png for the README from the final layout: outline,
# partitions, macro groups, bus stages, channel, cell density and pins,
# without routing.

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# ----------------------------------------------------------------------------
# Groups and colours
# ----------------------------------------------------------------------------
# Macro groups by the instance names that the floorplan places
MACRO_GROUPS = [
    ("partition", r"g_branch\[\d+\]\.u_branch$", 0xd9d2e9),
    ("input capture", r"g_in_bank\[\d+\]\.g_in_slice\[\d+\]", 0xa9c8ec),
    ("error capture", r"g_err_bank\[\d+\]\.g_err_slice\[\d+\]", 0xf2c38f),
    ("calibration", r"g_branch\[\d+\]\.u_cal_store", 0xa8d8a0),
]

# Bus stage registers, by stage
BUS_STAGES = [("bus stage 1", re.compile(r"u_bus_pipe\.south_stage")),
              ("bus stage 2", re.compile(r"u_bus_pipe\.north_stage"))]

PIN_GROUPS = [
    ("smp", r"smp_", 0x1f5fbf),
    ("cor", r"cor_", 0x2e9e3e),
    ("err", r"err_", 0xe07b00),
    ("acq_bus", r"acq_bus_", 0x7b3fa8),
    ("ahb", r"ahb_", 0x8c5a2b),
    ("clock", r"clk_", 0xd01c1c),
    ("scan and test", r"scan_|test_mode", 0x0f8c8c),
    ("reset", r"rst_", 0xd040b0),
]

# Share of each bin covered by standard cells, lower bounds of the shades
DENSITY_SHADES = [(0.05, 0xf0f0f0), (0.25, 0xdedede), (0.50, 0xc6c6c6), (0.75, 0xa9a9a9)]

STAGE_COLOUR = 0x7b3fa8
CHANNEL_COLOUR = 0x1f5fbf
OUTLINE_COLOUR = 0x202020
CORE_COLOUR = 0x808080

# Cells that only fill rows or tie wells
PHYSICAL_CELLS = re.compile(r"FILLER|TAPCELL|DECAP")

# Orientations of DEF in KLayout terms
ORIENTATIONS = {
    "N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FW": db.Trans.M45, "FS": db.Trans.M0, "FE": db.Trans.M135,
}


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------
def read_sizes(paths):
    """Width, height and whether it is a block, for each LEF macro."""
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    sizes[macro] = [0.0, 0.0, False]
                elif words[0] == "END" and macro and words[1:2] == [macro]:
                    macro = None
                elif words[0] == "SIZE" and macro:
                    sizes[macro][0:2] = float(words[1]), float(words[3])
                elif words[0] == "CLASS" and macro:
                    sizes[macro][2] = words[1] == "BLOCK"
    return sizes


def statements(stream):
    """Yields the statements of a DEF as word lists."""
    words = []
    for line in stream:
        # Section ends carry no semicolon
        if line.startswith("END "):
            yield line.split()
            continue
        for word in line.split():
            if word == ";":
                yield words
                words = []
            else:
                words.append(word)
    if words:
        yield words


def points(words):
    """The (x, y) pairs in parentheses, in order."""
    found = []
    for index, word in enumerate(words):
        if word == "(":
            found.append((int(words[index + 1]), int(words[index + 2])))
    return found


def read_def(path):
    design = {"rows": [], "regions": {}, "blockages": [], "components": [], "pins": []}
    section = None
    with open(path) as stream:
        for words in statements(stream):
            if not words:
                continue
            key = words[0]

            # Supply wires and routing are not drawn
            if key in ("SPECIALNETS", "NETS"):
                break

            if key == "UNITS":
                design["dbu"] = int(words[3])
            elif key == "DIEAREA":
                design["die"] = points(words)
            elif key == "ROW":
                x, y = int(words[3]), int(words[4])
                count, step = int(words[7]), int(words[11])
                design["rows"].append((x, y, x + count * step))
            elif key == "END":
                section = None
            elif key in ("REGIONS", "COMPONENTS", "PINS", "BLOCKAGES"):
                section = key
            elif key == "-" and section == "REGIONS":
                design["regions"][words[1]] = points(words)
            elif key == "-" and section == "BLOCKAGES":
                design["blockages"].append((words[1], points(words)))
            elif key == "-" and section == "COMPONENTS":
                for status in ("PLACED", "FIXED"):
                    if status in words:
                        at = words.index(status)
                        location = (int(words[at + 2]), int(words[at + 3]))
                        design["components"].append((words[1].replace("\\", ""), words[2], location, words[at + 5]))
                        break
            elif key == "-" and section == "PINS":
                design["pins"].append(read_pin(words))
    for name in ("dbu", "die"):
        if name not in design:
            sys.exit(f"floorplan_picture.py: no {name} in {path}")
    return design


def read_pin(words):
    pin = {"name": words[1], "use": "SIGNAL", "boxes": []}
    for index, word in enumerate(words):
        if word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER":
            (x1, y1), (x2, y2) = points(words[index:index + 10])[:2]
            pin["boxes"].append((words[index + 1], db.Box(x1, y1, x2, y2)))
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y = points(words[index:index + 5])[0]
            pin["transform"] = db.Trans(ORIENTATIONS[words[index + 5]], x, y)
    if "transform" not in pin:
        sys.exit(f"floorplan_picture.py: pin {pin['name']} is not placed")
    return pin


def box_in_um(corners, dbu):
    (x1, y1), (x2, y2) = corners[:2]
    return db.DBox(x1 / dbu, y1 / dbu, x2 / dbu, y2 / dbu)


def row_height(design, dbu):
    heights = sorted({row[1] for row in design["rows"]})
    if len(heights) < 2:
        sys.exit("floorplan_picture.py: fewer than two rows in the DEF")
    return (heights[1] - heights[0]) / dbu


def group_of(name, groups):
    for group in groups:
        if re.search(group[1], name):
            return group
    sys.exit(f"floorplan_picture.py: no group for {name}")


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("floorplan")
        self.styles = []

    def style(self, fill, frame, pattern=0, line=0, width=1):
        """A layer drawn with the given fill, frame and stipple; later styles lie on top."""
        index = len(self.styles)
        layer = self.layout.layer(index + 1, 0)
        self.styles.append((layer, fill, frame, pattern, line, width))
        return layer

    def box(self, layer, x1, y1, x2, y2):
        self.top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))

    def region(self, layer, region):
        self.top.shapes(layer).insert(region)

    def text(self, layer, string, x, y, size, halign=0, valign=0, rotate=False):
        transform = db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, db.DVector(x, y))
        label = db.DText(string, transform)
        label.size = size
        label.halign = halign
        label.valign = valign
        self.top.shapes(layer).insert(label)

    def save(self, path, width, window):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "2")
        view.set_config("text-color", "#000000")
        view.set_config("apply-text-trans", "true")
        view.show_layout(self.layout, False)
        view.max_hier()

        view.clear_layers()
        for layer, fill, frame, pattern, line, line_width in self.styles:
            info = self.layout.get_info(layer)
            properties = lay.LayerPropertiesNode()
            properties.source = f"{info.layer}/{info.datatype}@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = pattern
            properties.line_style = line
            properties.width = line_width
            view.insert_layer(view.end_layers(), properties)

        height = round(width * window.height() / window.width())
        view.save_image_with_options(path, width, height, 0, 2, 0, window, False)


def main():
    parser = argparse.ArgumentParser(description="Draw the floorplan of a placed DEF, without routing.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the cell and macro sizes")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    parser.add_argument("--bin", type=float, default=2.16, help="density bin edge in um")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    design = read_def(args.def_file)
    dbu = float(design["dbu"])
    (die_x1, die_y1), (die_x2, die_y2) = [(x / dbu, y / dbu) for x, y in design["die"]]
    die_width = die_x2 - die_x1
    die_height = die_y2 - die_y1

    picture = Picture()

    # ------------------------------------------------------------------------
    # Cell density by bins
    # ------------------------------------------------------------------------
    columns = int(die_width / args.bin) + 1
    rows = int(die_height / args.bin) + 1
    area = [[0.0] * columns for _ in range(rows)]
    macros = []
    stage_boxes = {label: db.DBox() for label, _ in BUS_STAGES}
    for name, master, (x, y), orient in design["components"]:
        if master not in sizes:
            sys.exit(f"floorplan_picture.py: no LEF size for {master}")
        width, height, block = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = x / dbu, y / dbu
        if block:
            macros.append((name, master, db.DBox(x, y, x + width, y + height)))
            continue
        if PHYSICAL_CELLS.search(master):
            continue
        for label, pattern in BUS_STAGES:
            if pattern.match(name):
                stage_boxes[label] += db.DBox(x, y, x + width, y + height)
        column = min(int((x + width / 2 - die_x1) / args.bin), columns - 1)
        row = min(int((y + height / 2 - die_y1) / args.bin), rows - 1)
        area[row][column] += width * height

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
    # Outline, core and placement fences
    # ------------------------------------------------------------------------
    core_x1 = min(row[0] for row in design["rows"]) / dbu
    core_x2 = max(row[2] for row in design["rows"]) / dbu
    core_y1 = min(row[1] for row in design["rows"]) / dbu
    core_y2 = max(row[1] for row in design["rows"]) / dbu + row_height(design, dbu)
    core = picture.style(0xffffff, CORE_COLOUR, pattern=1, line=2)
    picture.box(core, core_x1, core_y1, core_x2, core_y2)
    die = picture.style(0xffffff, OUTLINE_COLOUR, pattern=1, width=2)
    picture.box(die, die_x1, die_y1, die_x2, die_y2)

    # Bus stages: the rows of their registers along the south and north edges
    if any(box.empty() for box in stage_boxes.values()):
        sys.exit("floorplan_picture.py: no bus stage registers in the DEF")
    stages = picture.style(STAGE_COLOUR, STAGE_COLOUR, pattern=5, width=1)
    for box in stage_boxes.values():
        picture.box(stages, box.left, box.bottom, box.right, box.top)

    # ------------------------------------------------------------------------
    # Macros by group
    # ------------------------------------------------------------------------
    group_layers = {}
    group_boxes = {}
    for label, _, colour in MACRO_GROUPS:
        group_layers[label] = picture.style(colour, OUTLINE_COLOUR, width=1)
        group_boxes[label] = db.DBox()
    for name, master, box in macros:
        label = group_of(name, MACRO_GROUPS)[0]
        picture.box(group_layers[label], box.left, box.bottom, box.right, box.top)
        group_boxes[label] += box

    # Channel between the partitions, stacked one above the other
    partitions = sorted((box for name, _, box in macros if group_of(name, MACRO_GROUPS)[0] == "partition"),
                        key=lambda box: box.bottom)
    if len(partitions) < 2:
        sys.exit("floorplan_picture.py: fewer than two partitions in the DEF")
    channel = db.DBox(partitions[0].left, partitions[0].top, partitions[0].right, partitions[1].bottom)
    channel_frame = picture.style(0xffffff, CHANNEL_COLOUR, pattern=1, line=3, width=2)
    picture.box(channel_frame, channel.left + 0.6, channel.bottom + 0.6, channel.right - 0.6, channel.top - 0.6)

    # Clock controller fences
    occ_frame = picture.style(0xffffff, PIN_GROUPS[5][2], pattern=1, width=2)
    for name, corners in design["regions"].items():
        if name.endswith("occ"):
            box = box_in_um(corners, dbu)
            picture.box(occ_frame, box.left, box.bottom, box.right, box.top)

    # ------------------------------------------------------------------------
    # Pins by edge and interface
    # ------------------------------------------------------------------------
    pin_layers = {label: picture.style(colour, colour) for label, _, colour in PIN_GROUPS}
    reach, thickness = 3.0, 0.5
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        label = group_of(pin["name"], PIN_GROUPS)[0]
        shape = db.Box()
        for _, box in pin["boxes"]:
            shape += box.transformed(pin["transform"])
        centre = shape.center()
        x, y = centre.x / dbu, centre.y / dbu
        # Clocks and resets are single pins, so they are drawn larger, the
        # clocks longest because a reset pin lies next to each fabric clock pin
        length = {"clock": 2.6 * reach, "reset": 1.8 * reach}.get(label, reach)
        half = thickness if label in ("clock", "reset") else thickness / 2
        distances = {"west": x - die_x1, "east": die_x2 - x, "south": y - die_y1, "north": die_y2 - y}
        edge = min(distances, key=distances.get)
        if edge == "west":
            picture.box(pin_layers[label], die_x1 - length, y - half, die_x1, y + half)
        elif edge == "east":
            picture.box(pin_layers[label], die_x2, y - half, die_x2 + length, y + half)
        elif edge == "south":
            picture.box(pin_layers[label], x - half, die_y1 - length, x + half, die_y1)
        else:
            picture.box(pin_layers[label], x - half, die_y2, x + half, die_y2 + length)

    # ------------------------------------------------------------------------
    # Labels
    # ------------------------------------------------------------------------
    # Texts are drawn in the text colour, and the dot at their origin in the
    # frame colour, which is kept white so that the dot does not show.
    plates = picture.style(0xffffff, OUTLINE_COLOUR, width=1)
    texts = picture.style(0xffffff, 0xffffff, pattern=1)
    size = 3.2

    # The font reaches 0.45 of its size above a centred text and 0.9 below it
    def plate_label(string, x, y, rotate=False):
        half_length = text_width(string, size) / 2 + 1.0
        above, below = 0.45 * size + 0.9, 0.9 * size + 0.6
        if rotate:
            picture.box(plates, x - above, y - half_length, x + below, y + half_length)
        else:
            picture.box(plates, x - half_length, y - below, x + half_length, y + above)
        picture.text(texts, string, x, y, size, halign=1, valign=1, rotate=rotate)

    counts = {label: 0 for label, _, _ in MACRO_GROUPS}
    masters = {label: set() for label, _, _ in MACRO_GROUPS}
    for name, master, _ in macros:
        label = group_of(name, MACRO_GROUPS)[0]
        counts[label] += 1
        masters[label].add(master)
    for index, box in enumerate(partitions):
        plate_label(f"partition {', '.join(sorted(masters['partition']))}, copy {index}", box.center().x,
                    box.center().y)
    # Each capture slice stands in a column of its own, labelled apart
    for label in ("input capture", "error capture"):
        columns = {}
        for name, _, box in macros:
            if group_of(name, MACRO_GROUPS)[0] == label:
                columns.setdefault(box.left, db.DBox())
                columns[box.left] += box
        for column in columns.values():
            plate_label(f"{label} ({counts[label] // len(columns)})", column.center().x, column.center().y,
                        rotate=True)
    calibration = group_boxes["calibration"]
    plate_label(f"calibration ({counts['calibration']})", calibration.center().x, calibration.center().y,
                rotate=True)
    for label, box in stage_boxes.items():
        plate_label(label, box.center().x, box.center().y)
    plate_label("channel", channel.center().x, channel.center().y)

    # ------------------------------------------------------------------------
    # Legend
    # ------------------------------------------------------------------------
    swatch = 3.2
    line = 6.5
    heading_width = 22.0

    def legend_row(y, heading, entries):
        picture.text(texts, heading, die_x1, y, size, valign=1)
        x = die_x1 + heading_width
        for layer, label in entries:
            picture.box(layer, x, y - swatch / 2, x + swatch, y + swatch / 2)
            picture.text(texts, label, x + swatch + 1.5, y, size, valign=1)
            x += swatch + 1.5 + text_width(label, size) + 5.0

    y = die_y1 - 2.6 * reach - 4.0
    legend_row(y, "pins", [(pin_layers[label], label) for label, _, _ in PIN_GROUPS])
    y -= line
    legend_row(y, "macros", [(group_layers[label], label) for label, _, _ in MACRO_GROUPS])
    y -= line
    legend_row(y, "regions", [(stages, "bus stages"), (channel_frame, "channel"), (occ_frame, "clock controllers")])
    y -= line
    bounds = [least for least, _ in DENSITY_SHADES] + [1.0]
    legend_row(y, "cells", [(layer, f"{bounds[index] * 100:.0f} to {bounds[index + 1] * 100:.0f} %")
                            for index, layer in enumerate(shade_layers)])
    picture.text(texts, f"die {die_width:.2f} x {die_height:.2f} um", die_x2, y, size, halign=2, valign=1)

    margin = 2.6 * reach + 2.0
    window = db.DBox(die_x1 - margin, y - line / 2 - 0.5, die_x2 + margin, die_y2 + margin)
    picture.save(args.output, args.width, window)


def text_width(string, size):
    """Width of a text in KLayout's sans stick font, measured on its pictures."""
    return 0.85 * size * len(string)


if __name__ == "__main__":
    main()
