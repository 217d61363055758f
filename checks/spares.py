#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spares.py : spare cell groups, ties, clocks, use and reach
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import Counter, namedtuple

# Mix of one group: kind, cell, count. It is kept apart from the flow's
# settings, so that a change on either side fails the check.
MIX = [
    ("inv",   "INVx2_ASAP7_75t_L",   2),
    ("buf",   "BUFx2_ASAP7_75t_L",   2),
    ("nand2", "NAND2x1_ASAP7_75t_L", 2),
    ("nor2",  "NOR2x1_ASAP7_75t_L",  2),
    ("aoi21", "AOI21x1_ASAP7_75t_L", 1),
    ("oai21", "OAI21x1_ASAP7_75t_L", 1),
    ("xor2",  "XOR2x1_ASAP7_75t_L",  2),
    ("xnor2", "XNOR2x1_ASAP7_75t_L", 2),
    ("ao22",  "AO22x1_ASAP7_75t_L",  1),
    ("dff",   "SDFHx1_ASAP7_75t_R",  2),
    ("tielo", "TIELOx1_ASAP7_75t_L", 2),
]
FLOPS_PER_GROUP = dict((kind, count) for kind, _, count in MIX)["dff"]

# Clock roots by domain, output pin Y
ROOTS = {
    "smp": "u_occ_smp.u_clock_or.u_cell",
    "acq": "u_occ_acq.u_clock_or.u_cell",
    "fab": "u_fab_clock_mux.u_cell",
}
ROOT_PIN = "Y"

TREE_CELLS     = ("BUF", "INV", "CKINV", "HB")
REGISTER_CELLS = ("DFF", "SDF", "DHL", "DLL")
TIE_CELLS      = ("TIELO", "TIEHI")
SKIPPED_CELLS  = ("FILLER", "TAPCELL", "DECAP")
SUPPLY_USES    = ("POWER", "GROUND")
PLACED         = ("PLACED", "FIXED", "COVER")
ROTATED        = ("E", "W", "FE", "FW")

REACH_UM      = 30.0
SHARE_PERCENT = (1.0, 2.0)
COUNT_KEY     = "logic_without_buffers"
HALO_SETTINGS = ("tap_halo_x", "tap_halo_y")
TRACE_LEVELS  = 64
SHOWN_FAULTS  = 20

Component = namedtuple("Component", "master status x y orient")
Macro = namedtuple("Macro", "width height pins kind")


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lef(paths):
    macros = {}
    for path in paths:
        macro, pin, skip = None, None, False
        with open(path) as text:
            for line in text:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if skip:
                    skip = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if macro is None:
                    if words[0] == "PROPERTYDEFINITIONS":
                        skip = True
                    elif words[0] == "MACRO" and len(words) == 2:
                        macro = words[1]
                        macros[macro] = Macro(None, None, {}, None)
                    continue
                if words[:2] == ["END", macro]:
                    if macros[macro].width is None:
                        raise ValueError(f"{path}: MACRO {macro} has no SIZE")
                    macro, pin = None, None
                elif words[0] == "SIZE" and pin is None:
                    if len(words) < 4 or words[2] != "BY":
                        raise ValueError(f"{path}: unparsed line '{line.strip()}'")
                    macros[macro] = macros[macro]._replace(width=float(words[1]), height=float(words[3]))
                elif words[0] == "CLASS" and pin is None and len(words) >= 2:
                    macros[macro] = macros[macro]._replace(kind=words[1])
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    macros[macro].pins[pin] = [None, "SIGNAL"]
                elif pin is not None and words[:2] == ["END", pin]:
                    pin = None
                elif pin is not None and words[0] == "DIRECTION":
                    macros[macro].pins[pin][0] = words[1]
                elif pin is not None and words[0] == "USE":
                    macros[macro].pins[pin][1] = words[1]
        if macro is not None:
            raise ValueError(f"{path}: MACRO {macro} has no END")
    return macros


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def statements(path, text, section):
    words = []
    for line in text:
        more = line.split()
        if not more:
            continue
        if not words and more[0] == "END":
            if more[1:2] != [section]:
                raise ValueError(f"{path}: unparsed line '{line.strip()}' in {section}")
            return
        words.extend(more)
        if words[-1] == ";":
            if words[0] != "-" or len(words) < 3:
                raise ValueError(f"{path}: unparsed statement '{' '.join(words[:8])}' in {section}")
            yield words
            words = []
    raise ValueError(f"{path}: {section} has no END")


def component(path, words):
    status, x, y, orient = "UNPLACED", None, None, None
    for key in PLACED:
        if key in words:
            at = words.index(key)
            if words[at - 1] != "+" or words[at + 1] != "(" or words[at + 4] != ")":
                raise ValueError(f"{path}: unparsed component '{' '.join(words)}'")
            status, x, y, orient = key, int(words[at + 2]), int(words[at + 3]), words[at + 5]
            break
    return Component(words[2], status, x, y, orient)


# Spares of the release layout, read from its COMPONENTS section alone
def read_spare_placements(path):
    placements, declared, parsed = {}, None, 0
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["COMPONENTS"] and len(words) >= 2:
                declared = int(words[1])
                for entry in statements(path, text, "COMPONENTS"):
                    parsed += 1
                    if entry[1].startswith("spare_"):
                        placements[entry[1]] = component(path, entry)
                break
    if declared is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    if parsed != declared:
        raise ValueError(f"{path}: COMPONENTS declares {declared}, {parsed} parsed")
    if not placements:
        raise ValueError(f"{path}: no spare cells")
    return placements


class Layout:
    def __init__(self, path, macros):
        self.path = path
        self.macros = macros
        self.units = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.pin_net = {}
        self.declared = {}
        self.parsed = Counter()
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and len(words) >= 4:
                    self.units = int(words[3])
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    self.declared[words[0]] = int(words[1])
                    getattr(self, "_read_" + words[0].lower())(text)
        if self.units is None:
            raise ValueError(f"{path}: no UNITS")
        for section in ("COMPONENTS", "NETS"):
            if section not in self.declared:
                raise ValueError(f"{path}: no {section} section")
        for section, count in self.declared.items():
            if self.parsed[section] != count:
                raise ValueError(f"{path}: {section} declares {count}, {self.parsed[section]} parsed")

    def _read_components(self, text):
        for words in statements(self.path, text, "COMPONENTS"):
            self.parsed["COMPONENTS"] += 1
            if words[2].startswith(SKIPPED_CELLS):
                continue
            self.components[words[1]] = component(self.path, words)

    def _read_pins(self, text):
        for words in statements(self.path, text, "PINS"):
            self.parsed["PINS"] += 1
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
            self.ports[words[1]] = direction

    # Routing after the first + is skipped line by line, without a split
    def _read_nets(self, text):
        name, pins, routing = None, [], False
        for line in text:
            if routing:
                if line.rstrip().endswith(";"):
                    self._add_net(name, pins)
                    name, pins, routing = None, [], False
                continue
            words = line.split()
            if not words:
                continue
            if name is None:
                if words[0] == "END":
                    if words[1:2] != ["NETS"]:
                        raise ValueError(f"{self.path}: unparsed line '{line.strip()}' in NETS")
                    return
                if words[0] != "-" or len(words) < 2:
                    raise ValueError(f"{self.path}: unparsed line '{line.strip()}' in NETS")
                name, words = words[1], words[2:]
            at = 0
            while at < len(words):
                word = words[at]
                if word == "(" and at + 3 < len(words) and words[at + 3] == ")":
                    pins.append((words[at + 1], words[at + 2]))
                    at += 4
                elif word == "+":
                    routing = True
                    break
                elif word == ";" and at == len(words) - 1:
                    break
                else:
                    raise ValueError(f"{self.path}: unparsed net {name} at '{' '.join(words[at:at + 6])}'")
            if words and words[-1] == ";" or routing and line.rstrip().endswith(";"):
                self._add_net(name, pins)
                name, pins, routing = None, [], False
        raise ValueError(f"{self.path}: NETS has no END")

    def _add_net(self, name, pins):
        self.parsed["NETS"] += 1
        self.nets[name] = pins
        for pin in pins:
            self.pin_net[pin] = name

    # ------------------------------------------------------------------------
    # Cells and pins
    # ------------------------------------------------------------------------
    def macro(self, component):
        if component not in self.components:
            raise ValueError(f"{self.path}: a net names the unknown component {component}")
        master = self.components[component].master
        if master not in self.macros:
            raise ValueError(f"no LEF macro for {master} ({component})")
        return self.macros[master]

    def direction(self, component, pin):
        if component == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.ports.get(pin), "INOUT")
        pins = self.macro(component).pins
        if pin not in pins or pins[pin][0] is None:
            raise ValueError(f"no LEF direction for pin {pin} of {self.components[component].master}")
        return pins[pin][0]

    def signal_pins(self, component, direction):
        pins = self.macro(component).pins
        for pin, (pin_direction, use) in sorted(pins.items()):
            if use in SUPPLY_USES:
                continue
            if pin_direction is None:
                raise ValueError(f"no LEF direction for pin {pin} of {self.components[component].master}")
            if pin_direction == direction:
                yield pin

    # A port that enters the block drives its net like a cell output
    def drivers(self, net):
        return [(component, pin) for component, pin in self.nets[net]
                if self.direction(component, pin) in ("OUTPUT", "INOUT")]

    def is_tie_net(self, net):
        drivers = self.drivers(net)
        return (len(drivers) == 1 and drivers[0][0] != "PIN"
                and self.components[drivers[0][0]].master.startswith(TIE_CELLS))

    def box(self, name):
        component = self.components[name]
        macro = self.macro(name)
        width, height = macro.width, macro.height
        if component.orient in ROTATED:
            width, height = height, width
        x, y = component.x / self.units, component.y / self.units
        return x, y, x + width, y + height

    def centre(self, name):
        x0, y0, x1, y1 = self.box(name)
        return (x0 + x1) / 2, (y0 + y1) / 2

    # Upward from a clock pin through the tree cells; None when the root is reached
    def trace_clock(self, component, pin, root):
        net = self.pin_net.get((component, pin))
        levels = 0
        while levels < TRACE_LEVELS:
            if net is None:
                return "open" if levels == 0 else f"open input after {levels} tree cells", levels
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return f"net {net} has {len(drivers)} drivers", levels
            cell, output = drivers[0]
            if cell == root and output == ROOT_PIN:
                return None, levels
            if cell == "PIN":
                return f"reaches the port {output}", levels
            master = self.components[cell].master
            if not master.startswith(TREE_CELLS):
                return f"stops at {cell} {output} ({master})", levels
            inputs = list(self.signal_pins(cell, "INPUT"))
            if len(inputs) != 1:
                return f"tree cell {cell} has {len(inputs)} inputs", levels
            net = self.pin_net.get((cell, inputs[0]))
            levels += 1
        return f"more than {TRACE_LEVELS} tree cells", levels


# ----------------------------------------------------------------------------
# Group list, counts, settings and the list of spares used
# ----------------------------------------------------------------------------
def read_groups(path):
    with open(path) as text:
        lines = [line.split() for line in text if line.strip()]
    if not lines or lines[0] != ["group", "x_um", "y_um", "flops"]:
        raise ValueError(f"{path}: no group header")
    groups = {}
    for words in lines[1:]:
        if (len(words) != 3 + FLOPS_PER_GROUP or not re.fullmatch(r"g\d{3}", words[0])
                or any(domain not in ROOTS for domain in words[3:])):
            raise ValueError(f"{path}: unparsed line '{' '.join(words)}'")
        if words[0] in groups:
            raise ValueError(f"{path}: group {words[0]} listed twice")
        groups[words[0]] = (float(words[1]), float(words[2]), words[3:])
    if not groups:
        raise ValueError(f"{path}: no groups")
    return groups


def read_count(path):
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) == 2 and words[0] == COUNT_KEY:
                return int(words[1])
    raise ValueError(f"{path}: no {COUNT_KEY}")


# Macro halo of the flow, east and west, north and south (um)
def read_halo(path):
    values = {}
    with open(path) as text:
        for line in text:
            match = re.fullmatch(r"\s*set\s+(\w+)\s+([0-9.]+)\s*", line)
            if match and match.group(1) in HALO_SETTINGS:
                values[match.group(1)] = float(match.group(2))
    missing = [name for name in HALO_SETTINGS if name not in values]
    if missing:
        raise ValueError(f"{path}: no {' or '.join(missing)}")
    return tuple(values[name] for name in HALO_SETTINGS)


# One name a line, # starts a comment line
def read_used(path):
    used = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 1:
                raise ValueError(f"{path}:{number}: unparsed line '{line.strip()}'")
            if words[0] in used:
                raise ValueError(f"{path}:{number}: {words[0]} listed twice")
            used.append(words[0])
    return used


# Every spare of every group by name: kind, cell and the flop's domain
def expected_spares(groups):
    spares = {}
    for group, (_, _, domains) in groups.items():
        for kind, cell, count in MIX:
            for index in range(count):
                domain = domains[index] if kind == "dff" else None
                name = f"spare_{group}_dff_{domain}_{index}" if domain else f"spare_{group}_{kind}_{index}"
                spares[name] = (group, kind, cell, domain)
    return spares


def plural(count, word):
    return f"{count} {word}{'s' if count != 1 else ''}"


# ----------------------------------------------------------------------------
# Connections of one spare
# ----------------------------------------------------------------------------
# Inputs off their tie net and loaded outputs, as (item, text) pairs, and open inputs
def connections(layout, name, kind, spare_names):
    active, opened = [], []
    if kind == "tielo":
        for pin in layout.signal_pins(name, "OUTPUT"):
            net = layout.pin_net.get((name, pin))
            if net is None:
                continue
            loads = [load for load in layout.nets[net] if load != (name, pin) and load[0] not in spare_names]
            if loads:
                named = " ".join(f"{cell}/{load_pin}" for cell, load_pin in loads[:3])
                active.append(("output", f"{pin} on net {net} loads {plural(len(loads), 'pin')} outside the spares"
                                    f" ({named})"))
        return active, opened
    for pin in layout.signal_pins(name, "INPUT"):
        if kind == "dff" and pin == "CLK":
            continue
        net = layout.pin_net.get((name, pin))
        if net is None:
            opened.append(f"{pin} open")
            continue
        drivers = layout.drivers(net)
        if not drivers:
            opened.append(f"{pin} on net {net} with no driver")
        elif not layout.is_tie_net(net):
            named = " ".join(f"{cell}/{output}" for cell, output in drivers)
            active.append(("tie", f"{pin} on net {net}, driven by {named}"))
    for direction in ("OUTPUT", "INOUT"):
        for pin in layout.signal_pins(name, direction):
            net = layout.pin_net.get((name, pin))
            others = len(layout.nets[net]) - 1 if net is not None else 0
            if others:
                active.append(("output", f"{pin} drives net {net} with {plural(others, 'other pin')}"))
    return active, opened


# Farthest Manhattan distance from a point to a set of points, through the
# four corners of the set in the rotated frame
def corners(points):
    sums = [x + y for x, y in points]
    differences = [x - y for x, y in points]
    return min(sums), max(sums), min(differences), max(differences)


def farthest(x, y, corner):
    low_sum, high_sum, low_difference, high_difference = corner
    return max(x + y - low_sum, high_sum - x - y, x - y - low_difference, high_difference - x + y)


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def check(layout, groups, logic_cells, halo, used, reference):
    faults = {item: [] for item in ("mix", "place", "used", "tie", "output", "clock", "reach", "spread", "count")}
    spares = expected_spares(groups)
    components = layout.components
    listed = set(used)

    # Presence, cell and placement
    present = {}
    for name, (group, kind, cell, domain) in spares.items():
        component = components.get(name)
        if component is None:
            faults["mix"].append(f"{name} missing ({group} {kind})")
        elif component.master != cell:
            faults["mix"].append(f"{name} is {component.master}, not {cell}")
        elif component.status not in PLACED:
            faults["mix"].append(f"{name} unplaced")
        else:
            present[name] = (group, kind, cell, domain)
    for name in sorted(components):
        if name.startswith("spare_") and name not in spares:
            faults["mix"].append(f"{name} ({components[name].master}) belongs to no listed group")
    for name in used:
        if name not in spares:
            faults["used"].append(f"{name} is listed as used, but is no spare of a listed group")

    # A change in metal leaves every spare on its cell and place of the release
    moved = 0
    if reference is not None:
        for name in sorted(present):
            before, after = reference.get(name), components[name]
            if before is None:
                faults["place"].append(f"{name} is not in the release layout")
            elif (before.master, before.x, before.y, before.orient) != (after.master, after.x, after.y, after.orient):
                moved += 1
                faults["place"].append(f"{name} was {before.master} at ({before.x} {before.y}) {before.orient}, "
                                       f"is {after.master} at ({after.x} {after.y}) {after.orient}")

    # Listed spares used, the others tied and open
    spare_names = set(spares)
    used_kinds = Counter()
    for name, (group, kind, cell, domain) in sorted(present.items()):
        active, opened = connections(layout, name, kind, spare_names)
        if name in listed:
            used_kinds[kind] += 1
            if opened:
                faults["used"].append(f"{name} is used with {', '.join(opened)}")
            if not active:
                faults["used"].append(f"{name} is listed as used, but its inputs are tied and its outputs open")
            continue
        for text in opened:
            faults["tie"].append(f"{name} {text}")
        for item, text in active:
            faults[item].append(f"{name} used, not listed: {text}")

    # Flop clocks to the root of their named domain, used flops included
    deepest = 0
    for name, (group, kind, cell, domain) in sorted(present.items()):
        if kind != "dff":
            continue
        problem, levels = layout.trace_clock(name, "CLK", ROOTS[domain])
        deepest = max(deepest, levels)
        if problem:
            faults["clock"].append(f"{name} CLK {problem}, not the {domain} root {ROOTS[domain]}/{ROOT_PIN}")

    # Group centres, the mean of their cells' centres, and spreads
    members = {}
    for name, (group, kind, cell, domain) in present.items():
        members.setdefault(group, []).append(layout.centre(name))
    centres = {group: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for group, points in members.items()}
    group_corners = {group: corners(points) for group, points in members.items()}
    spreads = {group: farthest(*centres[group], corner) for group, corner in group_corners.items()}
    for group in groups:
        if group not in members:
            faults["spread"].append(f"group {group} has no placed cell, so no spread or reach")

    # Centres on a macro or its halo
    blocks = [name for name, component in components.items()
              if (layout.macro(name).kind or "").startswith("BLOCK")]
    if not blocks:
        faults["spread"].append("no macro in the layout, so no centre can be placed against one")
    halo_x, halo_y = halo
    standing = {}
    for group, (x, y) in centres.items():
        standing[group] = "clear"
        for block in sorted(blocks):
            x0, y0, x1, y1 = layout.box(block)
            if x0 <= x <= x1 and y0 <= y <= y1:
                standing[group] = "macro " + block.replace("\\", "")
                break
            if x0 - halo_x <= x <= x1 + halo_x and y0 - halo_y <= y <= y1 + halo_y:
                standing[group] = "halo " + block.replace("\\", "")

    # Reach of every register to the centre of its nearest group, and to the
    # farthest cell of the group whose farthest cell is nearest
    registers, beyond, worst = 0, 0, (0.0, None, None)
    far_beyond, far_worst = 0, (0.0, None, None)
    group_reach, group_far = Counter(), Counter()
    if not centres:
        faults["reach"].append("no group has a placed spare")
    else:
        for name, component in components.items():
            if not component.master.startswith(REGISTER_CELLS) or name.startswith("spare_"):
                continue
            registers += 1
            if component.status not in PLACED:
                faults["reach"].append(f"register {name} unplaced")
                continue
            x, y = layout.centre(name)
            distance, group = min((abs(x - gx) + abs(y - gy), group) for group, (gx, gy) in centres.items())
            if distance > REACH_UM:
                beyond += 1
            if distance > worst[0]:
                worst = (distance, name, group)
            group_reach[group] = max(group_reach[group], distance)
            distance, group = min((farthest(x, y, corner), group) for group, corner in group_corners.items())
            group_far[group] = max(group_far[group], distance)
            if distance > REACH_UM:
                far_beyond += 1
            if distance > far_worst[0]:
                far_worst = (distance, name, group)
        if registers == 0:
            faults["reach"].append("no registers in the layout")
    if beyond:
        faults["reach"].append(f"{plural(beyond, 'register')} beyond {REACH_UM:.0f} um, "
                               f"worst {worst[1]} at {worst[0]:.2f} um from {worst[2]}")
    offset = max((abs(gx - groups[group][0]) + abs(gy - groups[group][1]), group)
                 for group, (gx, gy) in centres.items()) if centres else (0.0, None)

    # Share of the logic cells
    counted = sum(1 for _, kind, _, _ in present.values() if kind != "tielo")
    share = 100.0 * counted / logic_cells if logic_cells else 0.0
    if not SHARE_PERCENT[0] <= share <= SHARE_PERCENT[1]:
        faults["count"].append(f"{counted} spares are {share:.2f} % of {logic_cells} logic cells, "
                               f"outside {SHARE_PERCENT[0]:.0f} to {SHARE_PERCENT[1]:.0f} %")

    # Summary by kind and domain
    found = Counter(kind for _, kind, _, _ in present.values())
    domains = Counter(domain for _, kind, _, domain in present.values() if kind == "dff")
    used_domains = Counter(domain for name, (_, kind, _, domain) in present.items() if kind == "dff" and name in listed)
    print(f"spares: {layout.path}, {len(groups)} groups listed, {len(centres)} with cells, "
          f"{plural(len(used), 'spare')} listed as used")
    if reference is not None:
        print(f"place: {len(present)} spare cells, ties included, against the release layout, {moved} moved or changed")
    if offset[1]:
        print(f"groups: centres within {offset[0]:.2f} um of their listed points (largest {offset[1]})")
    print(f"{'kind':<7} {'cell':<21} {'per group':>9} {'expected':>9} {'found':>6} {'used':>5} {'left':>5}")
    for kind, cell, count in MIX:
        print(f"{kind:<7} {cell:<21} {count:>9} {count * len(groups):>9} {found[kind]:>6} "
              f"{used_kinds[kind]:>5} {found[kind] - used_kinds[kind]:>5}")
    print(f"{'domain':<7} {'flops':>6} {'used':>5} root")
    for domain, root in ROOTS.items():
        print(f"{domain:<7} {domains[domain]:>6} {used_domains[domain]:>5} {root}/{ROOT_PIN}")
    print(f"clock: up to {deepest} tree cells between a spare flop and its root")

    # Groups: place, spread, use
    print(f"groups: spread is the farthest cell from the centre, reach the worst register that the group "
          f"serves, to its centre or its farthest cell (Manhattan, um); halo {halo_x:.2f} um east and west, "
          f"{halo_y:.2f} um north and south")
    print(f"{'group':<6} {'x_um':>7} {'y_um':>7} {'spread':>7} {'centre':>7} {'far':>7} {'used':>4} {'left':>4}  "
          f"{'used cells':<24} centre on")
    in_use = Counter()
    for name in listed:
        if name in present and present[name][1] != "tielo":
            in_use[present[name][0]] += 1
    for group in groups:
        if group not in centres:
            print(f"{group:<6} {'-':>7} {'-':>7} {'-':>7}")
            continue
        kinds = Counter(kind if kind != "dff" else f"dff_{domain}"
                        for name, (member, kind, _, domain) in present.items() if member == group and name in listed)
        cells = sum(1 for member, kind, _, _ in present.values() if member == group and kind != "tielo")
        named = " ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) or "-"
        x, y = centres[group]
        print(f"{group:<6} {x:>7.2f} {y:>7.2f} {spreads[group]:>7.2f} {group_reach[group]:>7.2f} "
              f"{group_far[group]:>7.2f} {in_use[group]:>4} "
              f"{cells - in_use[group]:>4}  {named:<24} {standing[group]}")
    total_used = sum(in_use.values())
    print(f"total: {plural(total_used, 'spare')} used, {counted - total_used} left, ties left out")
    on_macro = sorted(group for group, place in standing.items() if place != "clear")
    if spreads:
        widest = max((spread, group) for group, spread in spreads.items())
        print(f"spread: widest {widest[1]} at {widest[0]:.2f} um")
    print(f"centres: {plural(len(on_macro), 'group')} on a macro or its halo"
          + (f" ({' '.join(on_macro)})" if on_macro else ""))
    if worst[1]:
        print(f"reach: {registers} registers, worst {worst[1]} at {worst[0]:.2f} um from {worst[2]} "
              f"(limit {REACH_UM:.0f} um, to the centre)")
    if far_worst[1]:
        print(f"reach to the farthest cell: worst {far_worst[1]} at {far_worst[0]:.2f} um to the farthest "
              f"cell of {far_worst[2]}, {far_beyond} registers over {REACH_UM:.0f} um (reported, not judged)")
    elif centres:
        faults["spread"].append("no reach to a group's farthest cell was found")
    print(f"count: {counted} spares without ties, {share:.2f} % of {logic_cells} logic cells "
          f"(limit {SHARE_PERCENT[0]:.0f} to {SHARE_PERCENT[1]:.0f} %)")

    for item, lines in faults.items():
        for line in lines[:SHOWN_FAULTS]:
            print(f"{item}: {line}")
        if len(lines) > SHOWN_FAULTS:
            print(f"{item}: {len(lines) - SHOWN_FAULTS} more")
    failed = {item: len(lines) for item, lines in faults.items() if lines}
    if failed:
        total = sum(failed.values())
        print(f"FAIL spares: {plural(total, 'fault')} ("
              + ", ".join(f"{item} {count}" for item, count in failed.items()) + ")")
        return 1
    print(f"PASS spares: {len(groups)} groups of the full mix, {total_used} used as listed, the rest tied "
          f"and open, flop clocks on their roots, worst reach {worst[0]:.2f} um, "
          f"{share:.2f} % of the logic cells")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--groups", required=True)
    parser.add_argument("--counts", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--used", default="")
    parser.add_argument("--reference-def", default="")
    arguments = parser.parse_args()

    groups = read_groups(arguments.groups)
    logic_cells = read_count(arguments.counts)
    halo = read_halo(arguments.settings)
    used = read_used(arguments.used) if arguments.used else []
    layout = Layout(arguments.def_file, read_lef(arguments.lef))
    reference = None
    if arguments.reference_def:
        if os.path.samefile(arguments.reference_def, arguments.def_file):
            reference = {name: component for name, component in layout.components.items()
                         if name.startswith("spare_")}
        else:
            reference = read_spare_placements(arguments.reference_def)
    return check(layout, groups, logic_cells, halo, used, reference)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL spares: {type(error).__name__}: {error}")
        sys.exit(1)
