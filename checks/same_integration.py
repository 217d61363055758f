#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# same_integration.py : layout and abstract against a released integration
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys
from collections import Counter
from decimal import Decimal

NAME          = "integration"
MESH_LAYERS   = [f"M{level}" for level in range(5, 10)]
MACRO_MASTERS = "fakeram*"
SHOWN_FAULTS  = 20

PLACEMENTS   = ("FIXED", "PLACED", "COVER")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
EDGES        = ("west", "east", "south", "north")

# DEF statements of the top level, and sections that are skipped to their END
TOP_STATEMENTS   = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "DIEAREA",
                    "ROW", "TRACKS", "GCELLGRID", "HISTORY", "COMPONENTMASKSHIFT")
SKIPPED_SECTIONS = ("PROPERTYDEFINITIONS", "STYLES", "NONDEFAULTRULES", "REGIONS", "PINPROPERTIES",
                    "BLOCKAGES", "SLOTS", "FILLS", "NETS", "SCANCHAINS", "GROUPS")
READ_SECTIONS    = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS")
NET_ATTRIBUTES   = ("USE", "SOURCE", "VOLTAGE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP",
                    "FREQUENCY", "PROPERTY")

# Macro statements of the LEF that are shown one per line
LEF_SHOWN = ("SIZE", "ORIGIN", "CLASS", "SYMMETRY", "SITE", "FOREIGN")
LEF_GEOMETRY = ("RECT", "POLYGON", "VIA", "PATH", "WIDTH", "CLASS")

# Pin shape corners in DEF orientations
TRANSFORMS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def layer_order(layer):
    match = re.fullmatch(r"([A-Za-z]+)(\d+)", layer)
    return (match.group(1), int(match.group(2))) if match else (layer, 0)


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
class Pin:
    def __init__(self, attributes, ports):
        self.attributes = attributes
        self.ports = ports

    # Shapes placed in die coordinates, for the edge and the order
    def box(self):
        xs, ys = [], []
        for shapes, placement in self.ports:
            if placement is None:
                continue
            _, x, y, orient = placement
            for shape in shapes:
                for px, py in shape[-1]:
                    dx, dy = TRANSFORMS[orient](px, py)
                    xs.append(x + dx)
                    ys.append(y + dy)
        return (min(xs), min(ys), max(xs), max(ys)) if xs else None


class Layout:
    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        self.design = None
        self.units = None
        self.die = None
        self.rows = Counter()
        self.row_boxes = []
        self.vias = {}
        self.pins = {}
        self.macros = {}
        self.special = {}
        self.declared = {}
        self.parsed = Counter()
        ended = False
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                keyword = words[0]
                if words[:2] == ["END", "DESIGN"]:
                    ended = True
                    break
                if keyword in TOP_STATEMENTS:
                    while words[-1] != ";":
                        more = next(text, None)
                        if more is None:
                            raise ValueError(f"{path}: statement {keyword} has no end")
                        words.extend(more.split())
                    self._top(words)
                elif keyword in SKIPPED_SECTIONS:
                    self._skip(text, keyword)
                elif keyword == "BEGINEXT":
                    self._skip(text, "ENDEXT")
                elif keyword in READ_SECTIONS and len(words) == 3 and words[2] == ";":
                    self.declared[keyword] = int(words[1])
                    read = getattr(self, "_read_" + keyword.lower())
                    for statement in self._statements(text, keyword):
                        read(statement)
                else:
                    raise ValueError(f"{path}: unparsed line '{line.strip()[:80]}'")
        if not ended:
            raise ValueError(f"{path}: no END DESIGN, the file is cut short")
        for item, value in (("UNITS", self.units), ("DIEAREA", self.die), ("ROW", self.row_boxes)):
            if not value:
                raise ValueError(f"{path}: no {item}")
        for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
            if section not in self.declared:
                raise ValueError(f"{path}: no {section} section")
        for section, count in self.declared.items():
            if self.parsed[section] != count:
                raise ValueError(f"{path}: {section} declares {count}, {self.parsed[section]} parsed")

    def _skip(self, text, section):
        end = "ENDEXT" if section == "ENDEXT" else "END " + section
        for line in text:
            if line.lstrip().startswith(end):
                return
        raise ValueError(f"{self.path}: {section} has no END")

    def _statements(self, text, section):
        words = []
        for line in text:
            more = line.split()
            if not more:
                continue
            if not words and more[0] == "END":
                if more[1:2] != [section]:
                    raise ValueError(f"{self.path}: unparsed line '{line.strip()[:80]}' in {section}")
                return
            if ";" in more[:-1]:
                raise ValueError(f"{self.path}: two statements on one line '{line.strip()[:80]}' in {section}")
            words.extend(more)
            if words[-1] == ";":
                if words[0] != "-" or len(words) < 3:
                    raise ValueError(f"{self.path}: unparsed statement '{' '.join(words[:8])}' in {section}")
                self.parsed[section] += 1
                yield words
                words = []
        raise ValueError(f"{self.path}: {section} has no END")

    def _unparsed(self, words, at=0):
        return ValueError(f"{self.path}: unparsed '{' '.join(words[at:at + 10])}' in '{' '.join(words[:4])}'")

    # ------------------------------------------------------------------------
    # Outline
    # ------------------------------------------------------------------------
    def _top(self, words):
        keyword = words[0]
        if keyword == "DESIGN":
            self.design = words[1]
        elif keyword == "UNITS":
            if words[1:3] != ["DISTANCE", "MICRONS"]:
                raise self._unparsed(words)
            self.units = int(words[3])
        elif keyword == "DIEAREA":
            self.die, at = [], 1
            while words[at] == "(":
                x, y, _, at = self._point(words, at, None)
                self.die.append((x, y))
            if words[at] != ";" or len(self.die) < 2:
                raise self._unparsed(words)
            self.die = tuple(self.die)
        elif keyword == "ROW":
            # Geometry only: site, origin, orientation, count and step
            if len(words) < 11 or words[6] != "DO" or words[8] != "BY":
                raise self._unparsed(words)
            geometry = tuple(words[2:words.index("+")] if "+" in words else words[2:-1])
            self.rows[geometry] += 1
            x, y = int(words[3]), int(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            step_x, step_y = (int(words[11]), int(words[12])) if words[10:11] == ["STEP"] else (0, 0)
            self.row_boxes.append((x, y, x + count_x * step_x, y + (count_y - 1) * step_y))

    def core(self):
        starts = sorted({box[1] for box in self.row_boxes})
        pitch = min((b - a for a, b in zip(starts, starts[1:])), default=0)
        return (min(box[0] for box in self.row_boxes), min(box[1] for box in self.row_boxes),
                max(box[2] for box in self.row_boxes), max(box[3] for box in self.row_boxes) + pitch)

    def die_box(self):
        xs = [x for x, _ in self.die]
        ys = [y for _, y in self.die]
        return min(xs), min(ys), max(xs), max(ys)

    # A point ( x y [extension] ), with * taken from the point before
    def _point(self, words, at, last):
        if words[at] != "(":
            raise self._unparsed(words, at)
        close = words.index(")", at)
        values = words[at + 1:close]
        if len(values) not in (2, 3):
            raise self._unparsed(words, at)
        x = last[0] if values[0] == "*" and last else int(values[0])
        y = last[1] if values[1] == "*" and last else int(values[1])
        extension = int(values[2]) if len(values) == 3 else None
        return x, y, extension, close + 1

    # ------------------------------------------------------------------------
    # Sections
    # ------------------------------------------------------------------------
    def _read_vias(self, words):
        self.vias[words[1]] = " ".join(words[2:-1])

    def _read_components(self, words):
        master = words[2]
        if not fnmatch.fnmatchcase(master, self.masters):
            return
        place = ("UNPLACED", None, None, None)
        for at in range(3, len(words) - 1):
            if words[at - 1] == "+" and words[at] in PLACEMENTS:
                if words[at + 1] != "(" or words[at + 4] != ")" or words[at + 5] not in ORIENTATIONS:
                    raise self._unparsed(words, at)
                place = (words[at], int(words[at + 2]), int(words[at + 3]), words[at + 5])
                break
        self.macros[words[1]] = (master,) + place

    def _read_pins(self, words):
        attributes, ports = [], []
        shapes, placement = [], None
        clauses = " ".join(words[2:-1]).split("+")
        if clauses[0].strip():
            raise self._unparsed(words, 2)
        for clause in clauses[1:]:
            tokens = clause.split()
            if not tokens:
                raise self._unparsed(words)
            key = tokens[0]
            if key == "PORT":
                if shapes or placement:
                    ports.append((tuple(sorted(shapes)), placement))
                shapes, placement = [], None
            elif key == "LAYER":
                corners = self._corners(words, tokens)
                if len(corners) != 2:
                    raise self._unparsed(tokens)
                shapes.append((" ".join(tokens[:tokens.index("(")]), tuple(corners)))
            elif key == "POLYGON":
                shapes.append((" ".join(tokens[:tokens.index("(")]), tuple(self._corners(words, tokens))))
            elif key == "VIA":
                shapes.append((" ".join(tokens[:tokens.index("(")]), tuple(self._corners(words, tokens))))
            elif key in PLACEMENTS:
                if len(tokens) != 6 or tokens[1] != "(" or tokens[4] != ")" or tokens[5] not in ORIENTATIONS:
                    raise self._unparsed(tokens)
                placement = (key, int(tokens[2]), int(tokens[3]), tokens[5])
            else:
                attributes.append(" ".join(tokens))
        if shapes or placement:
            ports.append((tuple(sorted(shapes)), placement))
        self.pins[words[1]] = Pin(tuple(sorted(attributes)), ports)

    def _corners(self, words, tokens):
        corners, at = [], tokens.index("(")
        while at < len(tokens):
            x, y, extension, at = self._point(tokens, at, corners[-1] if corners else None)
            if extension is not None:
                raise self._unparsed(words)
            corners.append((x, y))
        return corners

    def _read_specialnets(self, words):
        net = words[1]
        connections, attributes, shapes = [], [], Counter()
        at = 2
        while words[at] == "(":
            close = words.index(")", at)
            connections.append(" ".join(words[at + 1:close]))
            at = close + 1
        while words[at] != ";":
            if words[at] != "+":
                raise self._unparsed(words, at)
            key = words[at + 1]
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                at += 3 if key == "SHIELD" else 2
                at = self._wiring(words, at, shapes)
                while words[at] == "NEW":
                    at = self._wiring(words, at + 1, shapes)
            elif key in ("RECT", "POLYGON"):
                layer, at = words[at + 2], at + 3
                mask = None
                if words[at:at + 2] == ["+", "MASK"]:
                    mask, at = words[at + 2], at + 3
                corners = []
                while words[at] == "(":
                    x, y, _, at = self._point(words, at, corners[-1] if corners else None)
                    corners.append((x, y))
                shapes[(layer, key.lower(), mask, tuple(corners))] += 1
            elif key in NET_ATTRIBUTES:
                end = at + 2
                while words[end] not in ("+", ";"):
                    end += 1
                attributes.append(" ".join(words[at + 1:end]))
                at = end
            else:
                raise self._unparsed(words, at)
        if net in self.special:
            raise ValueError(f"{self.path}: special net {net} twice")
        self.special[net] = ((tuple(sorted(connections)), tuple(sorted(attributes))), shapes)

    # One path: wires between its points and vias at them. Status and shape
    # type are left out, since they do not change the geometry.
    def _wiring(self, words, at, shapes):
        layer, width, at = words[at], int(words[at + 1]), at + 2
        style = None
        while words[at] == "+" and words[at + 1] in ("SHAPE", "STYLE", "MASK"):
            if words[at + 1] == "STYLE":
                style = words[at + 2]
            at += 3
        last, mask, elements, via_seen = None, None, 0, False
        while True:
            token = words[at]
            if token == "(":
                x, y, extension, at = self._point(words, at, last)
                if last is not None:
                    if via_seen:
                        raise ValueError(f"{self.path}: special wire goes on after a via at "
                                         f"( {last[0]} {last[1]} ), not read")
                    ends = tuple(sorted((last, (x, y, extension)), key=lambda end: (end[0], end[1])))
                    shapes[(layer, "wire", width, style, mask, ends)] += 1
                    elements += 1
                last, mask = (x, y, extension), None
            elif token == "MASK":
                mask, at = words[at + 1], at + 2
            elif token in ("NEW", "+", ";"):
                if last is None or not elements:
                    raise self._unparsed(words, at - 4)
                return at
            else:
                if last is None:
                    raise self._unparsed(words, at)
                at += 1
                orient = None
                if words[at] in ORIENTATIONS:
                    orient, at = words[at], at + 1
                array = None
                if words[at] == "DO":
                    if words[at + 2] != "BY" or words[at + 4] != "STEP":
                        raise self._unparsed(words, at)
                    array, at = tuple(words[at + 1:at + 7]), at + 7
                shapes[(layer, "via", token, self.vias.get(token, "technology"), orient, array, mask,
                        (last[0], last[1]))] += 1
                elements, mask, via_seen = elements + 1, None, True


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
NUMBER = re.compile(r"-?(\d+\.?\d*|\.\d+)")


def normal(token):
    return format(Decimal(token).normalize(), "f") if NUMBER.fullmatch(token) else token


class Abstract:
    def __init__(self, path):
        self.path = path
        tokens = []
        with open(path) as text:
            for line in text:
                tokens.extend(normal(token) for token in line.split("#", 1)[0].replace(";", " ; ").split())
        self.tokens = tokens
        self.name = None
        self.statements = {}
        self.pins = {}
        self.obstructions = Counter()
        macros, at = 0, 0
        while at < len(tokens):
            token = tokens[at]
            if token == "MACRO":
                macros += 1
                at = self._macro(at + 1)
            elif tokens[at:at + 2] == ["END", "LIBRARY"]:
                break
            elif token in ("UNITS", "PROPERTYDEFINITIONS"):
                at = self._find(at, ["END", token]) + 2
            elif token in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                           "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK"):
                at = self._find(at, [";"]) + 1
            else:
                raise self._unparsed(at)
        if macros != 1:
            raise ValueError(f"{path}: {macros} macros, the abstract must hold exactly one")

    def _find(self, at, pattern):
        for index in range(at, len(self.tokens) - len(pattern) + 1):
            if self.tokens[index:index + len(pattern)] == pattern:
                return index
        raise ValueError(f"{self.path}: no {' '.join(pattern)} after '{' '.join(self.tokens[at:at + 6])}'")

    def _unparsed(self, at):
        return ValueError(f"{self.path}: unparsed '{' '.join(self.tokens[at:at + 8])}'")

    def _macro(self, at):
        tokens = self.tokens
        self.name, at = tokens[at], at + 1
        while tokens[at:at + 2] != ["END", self.name]:
            token = tokens[at]
            if token == "PIN":
                at = self._pin(at + 1)
            elif token == "OBS":
                items, at = self._geometry(at + 1)
                self.obstructions.update(items)
            elif token in ("DENSITY", "END"):
                raise self._unparsed(at)
            else:
                end = self._find(at, [";"])
                self.statements.setdefault(token, []).append(" ".join(tokens[at + 1:end]))
                at = end + 1
        return at + 2

    def _pin(self, at):
        tokens = self.tokens
        name, at = tokens[at], at + 1
        statements, ports = [], []
        while tokens[at:at + 2] != ["END", name]:
            if tokens[at] == "PORT":
                items, at = self._geometry(at + 1)
                ports.append(tuple(sorted(items)))
            elif tokens[at] == "END":
                raise self._unparsed(at)
            else:
                end = self._find(at, [";"])
                statements.append(" ".join(tokens[at:end]))
                at = end + 1
        if name in self.pins:
            raise ValueError(f"{self.path}: pin {name} twice")
        self.pins[name] = (tuple(sorted(statements)), tuple(sorted(ports)))
        return at + 2

    # Shapes of a PORT or OBS block, each with the layer that it is drawn on
    def _geometry(self, at):
        tokens = self.tokens
        layer, items = None, []
        while tokens[at] != "END":
            end = self._find(at, [";"])
            statement = tokens[at:end]
            if statement[0] == "LAYER":
                layer = " ".join(statement[1:])
            elif statement[0] in LEF_GEOMETRY:
                if layer is None and statement[0] not in ("CLASS", "VIA"):
                    raise self._unparsed(at)
                items.append((layer or "", " ".join(statement)))
            else:
                raise self._unparsed(at)
            at = end + 1
        return items, at + 1


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.rows = []
        self.faults = {}
        self.notes = []

    def row(self, item, reference, layout, result):
        self.rows.append((item, str(reference), str(layout), result))

    def fault(self, item, text):
        self.faults.setdefault(item, []).append(text)

    def show(self, title):
        print(title)
        width = max(26, max(max(len(row[1]), len(row[2])) for row in self.rows) + 2)
        print(f"{'item':<24} {'reference':<{width}} {'layout':<{width}} result")
        for item, reference, layout, result in self.rows:
            print(f"{item:<24} {reference:<{width}} {layout:<{width}} {result}")
        self.rows = []


def points(corners):
    return " ".join(f"( {x} {y} )" for x, y in corners)


def edge_of(box, die):
    x1, y1, x2, y2 = box
    if x1 <= die[0]:
        return "west"
    if x2 >= die[2]:
        return "east"
    if y1 <= die[1]:
        return "south"
    if y2 >= die[3]:
        return "north"
    return "inside"


# Pins of each edge in their order along it
def edge_order(layout):
    die = layout.die_box()
    edges, ordered = {}, {edge: [] for edge in EDGES + ("inside",)}
    for name, pin in layout.pins.items():
        box = pin.box()
        edge = edge_of(box, die) if box else "unplaced"
        edges[name] = edge
        if box and edge in ("west", "east"):
            ordered[edge].append((box[1], box[0], name))
        elif box:
            ordered[edge].append((box[0], box[1], name))
    return edges, {edge: [name for _, _, name in sorted(names)] for edge, names in ordered.items()}


def compare_outline(reference, layout, report):
    for item, ours, theirs in (("design", layout.design, reference.design), ("units", layout.units, reference.units)):
        if ours != theirs:
            report.fault("outline", f"{item} {ours}, the reference has {theirs}")
    if layout.units != reference.units:
        raise ValueError(f"DEF units {layout.units} and {reference.units}, the coordinates do not compare")

    same = layout.die == reference.die
    report.row("die", points(reference.die), points(layout.die), "equal" if same else "differs")
    if not same:
        report.fault("outline", f"die {points(layout.die)}, the reference has {points(reference.die)}")

    core_reference, core_layout = reference.core(), layout.core()
    report.row("core from rows", " ".join(map(str, core_reference)), " ".join(map(str, core_layout)),
               "equal" if core_reference == core_layout else "differs")
    missing, extra = reference.rows - layout.rows, layout.rows - reference.rows
    rows_reference, rows_layout = sum(reference.rows.values()), sum(layout.rows.values())
    report.row("rows", rows_reference, rows_layout, "equal" if not missing and not extra else "differs")
    for geometry in list(missing)[:SHOWN_FAULTS]:
        report.fault("outline", f"row {' '.join(geometry)} missing")
    for geometry in list(extra)[:SHOWN_FAULTS]:
        report.fault("outline", f"row {' '.join(geometry)} not in the reference")


def describe_ports(ports):
    return "; ".join(f"{placement[0]} ( {placement[1]} {placement[2]} ) {placement[3]}" if placement else "unplaced"
                     for _, placement in ports)


def compare_pins(reference, layout, report):
    for name in sorted(set(reference.pins) - set(layout.pins)):
        report.fault("pins", f"pin {name} missing")
    for name in sorted(set(layout.pins) - set(reference.pins)):
        report.fault("pins", f"pin {name} not in the reference")
    for name in sorted(set(reference.pins) & set(layout.pins)):
        old, new = reference.pins[name], layout.pins[name]
        if old.attributes != new.attributes:
            lost = ", ".join(sorted(set(old.attributes) - set(new.attributes))) or "nothing"
            found = ", ".join(sorted(set(new.attributes) - set(old.attributes))) or "nothing"
            report.fault("pins", f"pin {name} has {found} in place of the reference's {lost}")
        if sorted(old.ports, key=str) == sorted(new.ports, key=str):
            continue
        if [shapes for shapes, _ in old.ports] == [shapes for shapes, _ in new.ports]:
            report.fault("pins", f"pin {name} moved from {describe_ports(old.ports)} to {describe_ports(new.ports)}")
        else:
            report.fault("pins", f"pin {name} shapes differ ({sum(len(s) for s, _ in old.ports)} in the reference, "
                                 f"{sum(len(s) for s, _ in new.ports)} in the layout)")

    edges_reference, order_reference = edge_order(reference)
    edges_layout, order_layout = edge_order(layout)
    for name in sorted(set(edges_reference) & set(edges_layout)):
        if edges_reference[name] != edges_layout[name]:
            report.fault("pins", f"pin {name} on edge {edges_layout[name]}, {edges_reference[name]} in the reference")
    for edge in EDGES + ("inside",):
        old, new = order_reference[edge], order_layout[edge]
        if old != new and set(old) == set(new):
            at = next(index for index, (a, b) in enumerate(zip(old, new)) if a != b)
            report.fault("pins", f"pin order on edge {edge} differs from position {at + 1}: "
                                 f"{new[at]} in the layout, {old[at]} in the reference")

    pin_faults = len(report.faults.get("pins", []))
    report.row("pins", len(reference.pins), len(layout.pins), "equal" if not pin_faults else f"differs ({pin_faults})")
    for edge in EDGES + ("inside",):
        if order_reference[edge] or order_layout[edge]:
            same = order_reference[edge] == order_layout[edge]
            report.row(f"  {edge}", len(order_reference[edge]), len(order_layout[edge]),
                       "equal, same order" if same else "differs")


def macro_text(macro):
    master, status, x, y, orient = macro
    return f"{master} {status}" if x is None else f"{master} {status} ( {x} {y} ) {orient}"


def compare_macros(reference, layout, masters, report):
    if not reference.macros:
        report.fault("macros", f"no {masters} component in the reference, nothing to compare")
    differing = 0
    for name in sorted(set(reference.macros) | set(layout.macros)):
        old, new = reference.macros.get(name), layout.macros.get(name)
        if old == new:
            continue
        differing += 1
        if new is None:
            report.fault("macros", f"macro {name} missing")
        elif old is None:
            report.fault("macros", f"macro {name} ({new[0]}) not in the reference")
        else:
            report.fault("macros", f"macro {name} is {macro_text(new)}, the reference has {macro_text(old)}")
    report.row(f"macros {masters}", len(reference.macros), len(layout.macros),
               "equal" if not differing and reference.macros else f"differs ({differing})")


def shape_text(key):
    layer, kind = key[0], key[1]
    if kind == "wire":
        ends = " ".join(f"( {x} {y}{'' if extension is None else ' ' + str(extension)} )" for x, y, extension in key[5])
        return f"{layer} wire width {key[2]} {ends}"
    if kind == "via":
        return f"{layer} via {key[2]} at ( {key[7][0]} {key[7][1]} )"
    return f"{layer} {kind} {points(key[3])}"


def compare_special(reference, layout, mesh, report):
    nets = sorted(set(reference.special) | set(layout.special))
    report.row("special nets", " ".join(sorted(reference.special)) or "none", " ".join(sorted(layout.special)) or "none",
               "equal" if set(reference.special) == set(layout.special) else "differs")
    for net in nets:
        if net not in layout.special:
            report.fault("mesh", f"special net {net} missing")
        elif net not in reference.special:
            report.fault("mesh", f"special net {net} not in the reference")
        elif reference.special[net][0] != layout.special[net][0]:
            report.fault("mesh", f"special net {net} connects or is described as {layout.special[net][0]}, "
                                 f"the reference as {reference.special[net][0]}")

    def by_layer(design):
        layers = {}
        for net, (_, shapes) in design.special.items():
            for key, count in shapes.items():
                layers.setdefault(key[0], Counter())[(net,) + key] += count
        return layers

    layers_reference, layers_layout = by_layer(reference), by_layer(layout)

    # Via definitions of the VIAS section, by the layers that use them
    used = {}
    for layers in (layers_reference, layers_layout):
        for layer, shapes in layers.items():
            for key in shapes:
                if key[2] == "via":
                    used.setdefault(key[3], set()).add(layer)
    for via, on_layers in sorted(used.items()):
        old, new = reference.vias.get(via, "technology"), layout.vias.get(via, "technology")
        if old != new:
            text = f"via {via} is '{new}', the reference has '{old}'"
            if on_layers & set(mesh):
                report.fault("mesh", text)
            else:
                report.notes.append(text + " (shown, not judged)")
    layers = sorted(set(layers_reference) | set(layers_layout) | set(mesh), key=layer_order, reverse=True)
    differing_other = []
    for layer in layers:
        old, new = layers_reference.get(layer, Counter()), layers_layout.get(layer, Counter())
        counts = []
        for shapes in (old, new):
            kinds = Counter()
            for key, count in shapes.items():
                kinds[key[2]] += count
            counts.append(" ".join(f"{kinds[kind]} {kind}s" for kind in ("wire", "via", "rect", "polygon")
                                   if kinds[kind] or kind in ("wire", "via")))
        lost, found = old - new, new - old
        judged = layer in mesh
        if judged and not old:
            report.fault("mesh", f"no special wiring on {layer} in the reference, nothing to compare")
        if lost or found:
            result = f"differs ({sum(lost.values())} only in the reference, {sum(found.values())} only in the layout)"
        else:
            result = "equal"
        report.row(f"special {layer}", counts[0], counts[1], result if judged else result + ", shown")
        if not (lost or found):
            continue
        if judged:
            text = f"special wiring on {layer} differs"
            for label, shapes in (("only in the reference", lost), ("only in the layout", found)):
                if shapes:
                    first = min(shapes, key=str)
                    text += f", {sum(shapes.values())} {label} (first {first[0]} {shape_text(first[1:])})"
            report.fault("mesh", text)
        else:
            differing_other.append(layer)
    others = [layer for layer in layers if layer not in mesh]
    if others:
        same = sorted((layer for layer in others if layer not in differing_other), key=layer_order)
        text = f"special wiring outside the mesh: {' '.join(same) or 'no layer'} equal"
        if differing_other:
            text += f", {' '.join(sorted(differing_other, key=layer_order))} differ (shown, not judged)"
        report.notes.append(text)


def compare_abstracts(reference, layout, report):
    if reference.name != layout.name:
        report.fault("lef", f"macro {layout.name}, the reference has {reference.name}")
    keywords = list(LEF_SHOWN) + sorted((set(reference.statements) | set(layout.statements)) - set(LEF_SHOWN))
    for keyword in keywords:
        old, new = reference.statements.get(keyword), layout.statements.get(keyword)
        old_text, new_text = " | ".join(old or ["none"]), " | ".join(new or ["none"])
        report.row(keyword, old_text, new_text, "equal" if old == new else "differs")
        if old != new:
            report.fault("lef", f"{keyword} {new_text}, the reference has {old_text}")

    for name in sorted(set(reference.pins) - set(layout.pins)):
        report.fault("lef", f"pin {name} missing")
    for name in sorted(set(layout.pins) - set(reference.pins)):
        report.fault("lef", f"pin {name} not in the reference")
    differing = 0
    for name in sorted(set(reference.pins) & set(layout.pins)):
        (old_statements, old_ports), (new_statements, new_ports) = reference.pins[name], layout.pins[name]
        if old_statements != new_statements:
            differing += 1
            lost = ", ".join(sorted(set(old_statements) - set(new_statements))) or "nothing"
            found = ", ".join(sorted(set(new_statements) - set(old_statements))) or "nothing"
            report.fault("lef", f"pin {name} has {found} in place of the reference's {lost}")
        if old_ports != new_ports:
            differing += 1
            lost = Counter(item for port in old_ports for item in port) - Counter(item for port in new_ports for item in port)
            found = Counter(item for port in new_ports for item in port) - Counter(item for port in old_ports for item in port)
            text = f"pin {name} ports differ"
            if len(old_ports) != len(new_ports):
                text += f" ({len(old_ports)} in the reference, {len(new_ports)} in the layout)"
            for label, items in (("only in the reference", lost), ("only in the layout", found)):
                if items:
                    layer, shape = sorted(items)[0]
                    text += f", {layer} {shape} {label}"
            report.fault("lef", text)
    report.row("pins", len(reference.pins), len(layout.pins), "equal" if not differing and
               set(reference.pins) == set(layout.pins) else "differs")

    # Obstructions are shown, not judged
    def by_layer(items):
        layers = {}
        for (layer, shape), count in items.items():
            layers.setdefault(layer, Counter())[shape] += count
        return layers

    def rectangles(shapes):
        kinds = Counter(shape.split()[0] for shape in shapes.elements())
        return ", ".join(f"{kinds[kind]} {kind}" for kind in sorted(kinds, key=lambda kind: kind != "RECT")) or "0 RECT"

    old_layers, new_layers = by_layer(reference.obstructions), by_layer(layout.obstructions)
    for layer in sorted(set(old_layers) | set(new_layers), key=layer_order):
        old, new = old_layers.get(layer, Counter()), new_layers.get(layer, Counter())
        lost, found = sum((old - new).values()), sum((new - old).values())
        result = "equal, shown" if not (lost or found) else f"{lost} only in the reference, {found} only in the layout, shown"
        report.row(f"OBS {layer}", rectangles(old), rectangles(new), result)
        if lost or found:
            report.notes.append(f"obstructions on {layer}: {rectangles(old)} in the reference, "
                                f"{rectangles(new)} in the layout ({lost} only in the reference, "
                                f"{found} only in the layout)")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--reference-def", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--reference-lef")
    parser.add_argument("--mesh-layers", nargs="+", default=MESH_LAYERS)
    parser.add_argument("--masters", default=MACRO_MASTERS)
    arguments = parser.parse_args()

    if bool(arguments.lef) != bool(arguments.reference_lef):
        raise ValueError("a LEF abstract needs its reference, give both --lef and --reference-lef or neither")
    files = [arguments.def_file, arguments.reference_def] + [path for path in (arguments.lef, arguments.reference_lef) if path]
    for path in files:
        if not os.path.isfile(path):
            raise ValueError(f"missing file {path}")

    reference = Layout(arguments.reference_def, arguments.masters)
    layout = Layout(arguments.def_file, arguments.masters)
    report = Report()
    compare_outline(reference, layout, report)
    compare_pins(reference, layout, report)
    compare_macros(reference, layout, arguments.masters, report)
    compare_special(reference, layout, arguments.mesh_layers, report)
    report.show(f"{NAME}: layout {layout.path}\n{NAME}: reference {reference.path}\n"
                f"{NAME}: regular NETS not read, mesh layers {' '.join(arguments.mesh_layers)}")

    if arguments.lef:
        abstract_reference, abstract = Abstract(arguments.reference_lef), Abstract(arguments.lef)
        compare_abstracts(abstract_reference, abstract, report)
        report.show(f"\n{NAME}: abstract {abstract.path} (macro {abstract.name})\n"
                    f"{NAME}: reference {abstract_reference.path} (macro {abstract_reference.name})")
    else:
        report.notes.append("LEF abstracts not given, not compared")

    print()
    for note in report.notes:
        print(f"note: {note}")
    for item, lines in report.faults.items():
        for line in lines[:SHOWN_FAULTS]:
            print(f"{item}: {line}")
        if len(lines) > SHOWN_FAULTS:
            print(f"{item}: {len(lines) - SHOWN_FAULTS} more")
    if report.faults:
        total = sum(len(lines) for lines in report.faults.values())
        print(f"FAIL {NAME}: {total} fault{'s' if total > 1 else ''} ("
              + ", ".join(f"{item} {len(lines)}" for item, lines in report.faults.items()) + ")")
        return 1
    abstract = ", LEF abstract equal but for OBS" if arguments.lef else ", LEF abstract not compared"
    print(f"PASS {NAME}: outline, {len(layout.pins)} pins, {len(layout.macros)} macros and the supply mesh on "
          f"{' '.join(arguments.mesh_layers)} equal to the reference{abstract}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL {NAME}: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL {NAME}: {type(error).__name__}: {error}")
        sys.exit(1)
