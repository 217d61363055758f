#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_lef.py : LEF abstract against the layout's DEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys

SIGNAL_LAYERS = [f"M{level}" for level in range(1, 8)]

# DEF orientation as a map of a pin's own coordinates
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Pin:
    def __init__(self):
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = set()

    def layers(self):
        return sorted({shape[0] for shape in self.shapes})


def read_def(path):
    units, die, pins, grid = None, None, {}, set()
    section = None
    pin, pending = None, []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] in ("PINS", "SPECIALNETS"):
                    section = words[0]
                elif words[0] == "NETS":
                    break
                continue
            if words[0] == "END" and words[1] == section:
                section = None
                continue
            if section == "PINS":
                if words[0] == "-":
                    pin = pins.setdefault(words[1], Pin())
                    pending = []
                for key in ("DIRECTION", "USE"):
                    if key in words:
                        setattr(pin, key.lower(), words[words.index(key) + 1])
                if "LAYER" in words:
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    pending.append((words[words.index("LAYER") + 1], numbers[-4:]))
                for key in ("PLACED", "FIXED", "COVER"):
                    if key in words:
                        at = words.index(key)
                        x, y, orientation = int(words[at + 2]), int(words[at + 3]), words[at + 5]
                        place = ORIENTATIONS[orientation]
                        for layer, (x1, y1, x2, y2) in pending:
                            corners = [place(x1, y1), place(x2, y2)]
                            xs = sorted(corner[0] + x for corner in corners)
                            ys = sorted(corner[1] + y for corner in corners)
                            pin.shapes.add((layer, xs[0], ys[0], xs[1], ys[1]))
                        pending = []
            elif section == "SPECIALNETS":
                # Rails and straps, not the vias (width 0) nor the patches between via cuts
                for match in re.finditer(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+)\s+(\w+)\s+(\d+)(?:\s+\+\s+SHAPE\s+(\w+))?", line):
                    if int(match.group(2)) > 0 and match.group(3) != "DRCFILL":
                        grid.add(match.group(1))
                for match in re.finditer(r"\+ (?:RECT|POLYGON) (\w+)", line):
                    grid.add(match.group(1))
    if units is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    return units, die, pins, grid


def read_lef(path, macro, units):
    size, pins, blocked = None, {}, {}
    inside, pin, layer, block = False, None, None, None

    def microns(word):
        return round(float(word) * units)

    with open(path) as text:
        for line in text:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if not inside:
                if words[:2] == ["MACRO", macro]:
                    inside = True
                continue
            if words[:2] == ["END", macro]:
                break
            if words[0] == "SIZE":
                size = (microns(words[1]), microns(words[3]))
            elif words[0] == "PIN":
                pin = pins.setdefault(words[1], Pin())
                pin.use = None
            elif words[0] == "OBS":
                block = True
            elif words[0] == "END" and len(words) == 2 and pin is not None and words[1] in pins:
                pin = None
            elif words[0] == "END" and len(words) == 1 and block:
                block = None
            elif words[0] == "DIRECTION" and pin is not None:
                pin.direction = words[1]
            elif words[0] == "USE" and pin is not None:
                pin.use = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                numbers = [microns(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                if len(numbers) != 4:
                    raise ValueError(f"{path}: unparsed line '{line.strip()}'")
                if block:
                    blocked.setdefault(layer, []).append(tuple(numbers))
                elif pin is not None:
                    pin.shapes.add((layer, *numbers))
            elif words[0] in ("POLYGON", "VIA"):
                raise ValueError(f"{path}: unparsed line '{line.strip()}'")
    if not inside or size is None:
        raise ValueError(f"{path}: no MACRO {macro} with a SIZE")
    return size, pins, blocked


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", required=True)
    arguments = parser.parse_args()
    name = "views lef"

    try:
        units, die, def_pins, grid = read_def(arguments.def_file)
        size, lef_pins, blocked = read_lef(arguments.lef, arguments.macro, units)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL {name}: {error}")
        return 1

    faults = []

    # Outline
    width, height = die[2] - die[0], die[3] - die[1]
    if size != (width, height):
        faults.append(f"size {size[0] / units} x {size[1] / units} um, the DEF's die is {width / units} x {height / units} um")
    else:
        print(f"PASS {name}: size {width / units} x {height / units} um as the DEF's die")

    # Pins, with the DEF's shapes moved to the die's origin
    shift = lambda shapes: {(layer, x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1]) for layer, x1, y1, x2, y2 in shapes}
    for missing in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"pin {missing} of the DEF is not in the LEF")
    for extra in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"pin {extra} of the LEF is not in the DEF")
    for pin_name in sorted(set(def_pins) & set(lef_pins)):
        def_pin, lef_pin = def_pins[pin_name], lef_pins[pin_name]
        if def_pin.direction != lef_pin.direction:
            faults.append(f"pin {pin_name}: direction {lef_pin.direction}, the DEF has {def_pin.direction}")
        if def_pin.use != lef_pin.use:
            faults.append(f"pin {pin_name}: use {lef_pin.use}, the DEF has {def_pin.use}")
        if def_pin.layers() != lef_pin.layers():
            faults.append(f"pin {pin_name}: layers {' '.join(lef_pin.layers())}, the DEF has {' '.join(def_pin.layers())}")
        elif shift(def_pin.shapes) != lef_pin.shapes:
            faults.append(f"pin {pin_name}: {len(lef_pin.shapes)} shapes differ from the DEF's {len(def_pin.shapes)}")
    supplies = sorted(pin for pin in def_pins if def_pins[pin].use in ("POWER", "GROUND"))
    signals = len(def_pins) - len(supplies)
    if not supplies:
        faults.append("the DEF has no supply pin")
    layers = sorted({layer for pin in lef_pins.values() for layer in pin.layers()})
    if not any(fault.startswith("pin") for fault in faults):
        supply_list = ", ".join(f"{pin} ({def_pins[pin].use.lower()} on {' '.join(def_pins[pin].layers())})" for pin in supplies)
        print(f"PASS {name}: {signals} signal pins and the supply pins {supply_list} match the DEF "
              f"in name, direction, use, layer and shape (layers {' '.join(layers)})")

    # Obstructions over the outline
    needed = sorted(set(SIGNAL_LAYERS) | grid, key=lambda layer: (len(layer), layer))
    outline = (0, 0, width, height)
    uncovered = [layer for layer in needed
                 if not any(x1 <= 0 and y1 <= 0 and x2 >= width and y2 >= height for x1, y1, x2, y2 in blocked.get(layer, []))]
    if uncovered:
        faults.append(f"no obstruction over the whole outline {outline} on {' '.join(uncovered)}")
    else:
        grid_list = " ".join(sorted(grid, key=lambda layer: (len(layer), layer)))
        print(f"PASS {name}: obstructions over the whole outline on {' '.join(needed)} "
              f"(M1 to M7 and the grid's {grid_list})")

    for fault in faults[:20]:
        print(f"FAIL {name}: {fault}")
    if len(faults) > 20:
        print(f"FAIL {name}: {len(faults) - 20} more faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
