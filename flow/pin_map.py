#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_map.py : pin map of a placed DEF as an RST include
# ----------------------------------------------------------------------------
# Writes doc/pin_map.rst for the integration notes from the ECO layout:
#   python3 flow/pin_map.py --def build/flow/eco/nlc.def --output doc/pin_map.rst

import argparse
import re
import statistics
import sys

EDGES = ("west", "east", "south", "north")


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def statements(stream):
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


def points(words):
    return [(int(words[index + 1]), int(words[index + 2])) for index, word in enumerate(words) if word == "("]


def read_def(path):
    design = {"pins": []}
    in_pins = False
    with open(path) as stream:
        for words in statements(stream):
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = points(words)
            elif words[0] == "PINS":
                in_pins = True
            elif words[0] == "END" and in_pins:
                break
            elif words[0] == "-" and in_pins:
                design["pins"].append(read_pin(words))
    for name in ("dbu", "die"):
        if name not in design:
            sys.exit(f"pin_map.py: no {name} in {path}")
    if not design["pins"]:
        sys.exit(f"pin_map.py: no pins in {path}")
    return design


def read_pin(words):
    pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
    for index, word in enumerate(words):
        if word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER":
            (x1, y1), (x2, y2) = points(words[index:index + 10])[:2]
            pin["shapes"].append((words[index + 1], x1, y1, x2, y2))
        elif word in ("PLACED", "FIXED", "COVER"):
            pin["origin"] = points(words[index:index + 5])[0]
            pin["orient"] = words[index + 5]
    if "origin" not in pin:
        sys.exit(f"pin_map.py: pin {pin['name']} is not placed")
    # Pins on the die edge are written unturned
    if pin["orient"] != "N":
        sys.exit(f"pin_map.py: pin {pin['name']} has orientation {pin['orient']}, only N is read")
    return pin


# ----------------------------------------------------------------------------
# Grouping
# ----------------------------------------------------------------------------
def signal_ports(design):
    """Port name to its bits, each bit with edge, layer, offset and shape size in um."""
    dbu = float(design["dbu"])
    (die_x1, die_y1), (die_x2, die_y2) = design["die"]
    ports = {}
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            sys.exit(f"pin_map.py: pin {pin['name']} has {len(pin['shapes'])} shapes, one is read")
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        x = pin["origin"][0] + (x1 + x2) / 2
        y = pin["origin"][1] + (y1 + y2) / 2
        distances = {"west": x - die_x1, "east": die_x2 - x, "south": y - die_y1, "north": die_y2 - y}
        edge = min(distances, key=distances.get)
        offset = (y - die_y1 if edge in ("west", "east") else x - die_x1) / dbu
        along, across = (y2 - y1, x2 - x1) if edge in ("west", "east") else (x2 - x1, y2 - y1)
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        name, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        ports.setdefault(name, []).append({
            "bit": bit, "edge": edge, "layer": layer, "offset": offset,
            "width": along / dbu, "depth": across / dbu,
        })
    return ports


def layer_text(bits):
    """Layers with the bits that each carries, as 'M5 even, M7 odd'."""
    layers = sorted({bit["layer"] for bit in bits})
    if len(layers) == 1:
        return layers[0]
    parts = []
    for layer in layers:
        numbers = {bit["bit"] for bit in bits if bit["layer"] == layer}
        if all(number % 2 == 0 for number in numbers):
            parts.append(f"{layer} even")
        elif all(number % 2 == 1 for number in numbers):
            parts.append(f"{layer} odd")
        else:
            parts.append(f"{layer} {len(numbers)} bits")
    return ", ".join(parts)


def pitch_text(bits):
    """Usual step between the pins on each layer, as 'M5 0.144, M7 0.128'."""
    layers = sorted({bit["layer"] for bit in bits})
    parts = []
    for layer in layers:
        offsets = sorted(bit["offset"] for bit in bits if bit["layer"] == layer)
        steps = [later - earlier for earlier, later in zip(offsets, offsets[1:])]
        if steps:
            parts.append(f"{statistics.median(steps):.3f}" if len(layers) == 1 else f"{layer} {statistics.median(steps):.3f}")
    return ", ".join(parts)


def port_rows(ports):
    rows = []
    for name, bits in ports.items():
        edges = {bit["edge"] for bit in bits}
        if len(edges) != 1:
            sys.exit(f"pin_map.py: port {name} has pins on {len(edges)} edges")
        numbers = [bit["bit"] for bit in bits if bit["bit"] is not None]
        label = f"{name}[{max(numbers)}:{min(numbers)}]" if numbers else name
        offsets = [bit["offset"] for bit in bits]
        span = f"{min(offsets):.3f} to {max(offsets):.3f}" if len(bits) > 1 else f"{offsets[0]:.3f}"
        rows.append((EDGES.index(edges.pop()), min(offsets), [
            label, EDGES[EDGES.index(bits[0]["edge"])], str(len(bits)), layer_text(bits), span, pitch_text(bits),
        ]))
    return [row for _, _, row in sorted(rows)]


def shape_rows(ports):
    shapes = {}
    for bits in ports.values():
        for bit in bits:
            key = (bit["layer"], round(bit["width"], 3), round(bit["depth"], 3))
            shapes[key] = shapes.get(key, 0) + 1
    return [[layer, f"{width:.3f}", f"{depth:.3f}", str(count)] for (layer, width, depth), count in sorted(shapes.items())]


def supply_rows(design):
    dbu = float(design["dbu"])
    rows = []
    for pin in design["pins"]:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        origin_x, origin_y = pin["origin"]
        layers = sorted({shape[0] for shape in pin["shapes"]})
        centres = sorted((origin_x + (shape[1] + shape[3]) / 2) / dbu for shape in pin["shapes"])
        widths = {(shape[3] - shape[1]) / dbu for shape in pin["shapes"]}
        bottoms = {(origin_y + shape[2]) / dbu for shape in pin["shapes"]}
        tops = {(origin_y + shape[4]) / dbu for shape in pin["shapes"]}
        steps = {round(later - earlier, 3) for earlier, later in zip(centres, centres[1:])}
        rows.append([
            pin["name"], ", ".join(layers), str(len(centres)),
            ", ".join(f"{width:.3f}" for width in sorted(widths)),
            f"{centres[0]:.3f} to {centres[-1]:.3f}",
            ", ".join(f"{step:.3f}" for step in sorted(steps)),
            f"{min(bottoms):.3f} to {max(tops):.3f}",
        ])
    return rows


# ----------------------------------------------------------------------------
# RST
# ----------------------------------------------------------------------------
def list_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="Write the pin map of a placed DEF as an RST include.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    design = read_def(args.def_file)
    ports = signal_ports(design)
    dbu = float(design["dbu"])
    (die_x1, die_y1), (die_x2, die_y2) = design["die"]

    lines = [
        f".. Generated by flow/pin_map.py from {args.def_file}. Do not edit.",
        "",
        f"The die is {(die_x2 - die_x1) / dbu:.3f} x {(die_y2 - die_y1) / dbu:.3f} um. An offset is measured along its edge",
        "from the south-west corner of the die to the pin centre, as y on the west and",
        "east edges and as x on the south and north edges. The pitch is the usual step",
        "between the pins of a port on one layer, and steps that pass a supply strap",
        "are wider.",
        "",
    ]
    lines += list_table("Signal pins by port", ["Port", "Edge", "Pins", "Layers", "Offset (um)", "Pitch (um)"],
                        port_rows(ports), [24, 8, 6, 18, 22, 10])
    lines += ["Each signal pin is a rectangle on the die edge, with the sizes below.", ""]
    lines += list_table("Signal pin shapes", ["Layer", "Along the edge (um)", "Into the die (um)", "Pins"],
                        shape_rows(ports), [16, 28, 28, 16])
    lines += ["The supply pins are stripes on the top layer across the whole die.", ""]
    lines += list_table("Supply pins", ["Net", "Layer", "Stripes", "Width (um)", "Centres, x (um)", "Pitch (um)", "Extent, y (um)"],
                        supply_rows(design), [8, 8, 9, 12, 22, 11, 20])

    with open(args.output, "w") as output:
        output.write("\n".join(lines))


if __name__ == "__main__":
    main()
