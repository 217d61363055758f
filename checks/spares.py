#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spares.py : spare cell groups, ties, clocks, marks and reach of a level
# ----------------------------------------------------------------------------

import argparse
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

# Clock roots by level and domain: an instance's output pin Y, or a port.
# The partition's one clock enters at its pin clk, and its flops carry no
# domain in their names.
ROOTS = {
    "nlc_b2": {
        "smp": ("u_occ_smp.u_clock_or.u_cell", "Y"),
        "acq": ("u_occ_acq.u_clock_or.u_cell", "Y"),
        "fab": ("u_fab_clock_mux.u_cell", "Y"),
    },
    "nlc_branch": {
        None: ("PIN", "clk"),
    },
}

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
TRACE_LEVELS  = 64
SHOWN_FAULTS  = 20
# Every spare but the flops is dont_touch, and so is every tie net. A spare
# flop is left free, because a fixed flop stops the tree builder.
UNMARKED_KINDS = ("dff",)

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
        root_cell, root_pin = root
        net = self.pin_net.get((component, pin))
        levels = 0
        while levels < TRACE_LEVELS:
            if net is None:
                return "open" if levels == 0 else f"open input after {levels} tree cells", levels
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return f"net {net} has {len(drivers)} drivers", levels
            cell, output = drivers[0]
            if cell == root_cell and output == root_pin:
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
# Group list, counts and marks
# ----------------------------------------------------------------------------
# The top lists each group's flop domains after its place, the partition
# the place alone
def read_groups(path, domains):
    flops = FLOPS_PER_GROUP if domains != [None] else 0
    header = ["group", "x_um", "y_um"] + (["flops"] if flops else [])
    with open(path) as text:
        lines = [line.split() for line in text if line.strip()]
    if not lines or lines[0] != header:
        raise ValueError(f"{path}: no group header '{' '.join(header)}'")
    groups = {}
    for words in lines[1:]:
        if (len(words) != 3 + flops or not re.fullmatch(r"g\d{3}", words[0])
                or any(domain not in domains for domain in words[3:])):
            raise ValueError(f"{path}: unparsed line '{' '.join(words)}'")
        if words[0] in groups:
            raise ValueError(f"{path}: group {words[0]} listed twice")
        groups[words[0]] = (float(words[1]), float(words[2]), words[3:] or [None] * FLOPS_PER_GROUP)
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


# The database's dont_touch marks: 'instance NAME' or 'net NAME' a line
def read_marks(path):
    marks = {"instance": set(), "net": set()}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 2 or words[0] not in marks:
                raise ValueError(f"{path}:{number}: unparsed line '{line.strip()}'")
            marks[words[0]].add(words[1])
    return marks


# Every spare of every group by name: kind, cell and the flop's domain
def expected_spares(groups):
    spares = {}
    for group, (_, _, domains) in groups.items():
        for kind, cell, count in MIX:
            for index in range(count):
                domain = domains[index] if kind == "dff" else None
                if kind != "dff":
                    name = f"spare_{group}_{kind}_{index}"
                elif domain:
                    name = f"spare_{group}_dff_{domain}_{index}"
                else:
                    name = f"spare_{group}_dff_{index}"
                spares[name] = (group, kind, cell, domain)
    return spares


def plural(count, word):
    return f"{count} {word}{'s' if count != 1 else ''}"


# ----------------------------------------------------------------------------
# Connections of one spare
# ----------------------------------------------------------------------------
# Inputs off their tie net and loaded outputs, and open inputs
def connections(layout, name, kind):
    used, opened = [], []
    if kind == "tielo":
        return used, opened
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
            used.append(f"{pin} on net {net}, driven by {named}")
    for direction in ("OUTPUT", "INOUT"):
        for pin in layout.signal_pins(name, direction):
            net = layout.pin_net.get((name, pin))
            others = len(layout.nets[net]) - 1 if net is not None else 0
            if others:
                used.append(f"{pin} drives net {net} with {plural(others, 'other pin')}")
    return used, opened


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def check(level, layout, groups, logic_cells, marks, blocks=(0, 0), count_at_top=False):
    faults = {item: [] for item in ("mix", "tie", "used", "clock", "mark", "reach", "count")}
    roots = ROOTS[level]
    spares = expected_spares(groups)
    components = layout.components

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

    # Inputs tied, outputs open
    for name, (group, kind, cell, domain) in sorted(present.items()):
        used, opened = connections(layout, name, kind)
        for text in opened:
            faults["tie"].append(f"{name} {text}")
        for text in used:
            faults["used"].append(f"{name} {text}")

    # dont_touch on every spare but the flops, and on the tie nets
    marked, tie_nets = 0, set()
    for name, (group, kind, cell, domain) in sorted(present.items()):
        if kind == "tielo":
            for pin in layout.signal_pins(name, "OUTPUT"):
                net = layout.pin_net.get((name, pin))
                if net is not None:
                    tie_nets.add(net)
        if kind in UNMARKED_KINDS:
            continue
        if name in marks["instance"]:
            marked += 1
        else:
            faults["mark"].append(f"{name} ({kind}) has no dont_touch mark")
    for net in sorted(tie_nets):
        if net not in marks["net"]:
            faults["mark"].append(f"tie net {net} has no dont_touch mark")

    # Flop clocks to the root of their domain
    deepest = 0
    for name, (group, kind, cell, domain) in sorted(present.items()):
        if kind != "dff":
            continue
        if domain not in roots:
            faults["clock"].append(f"{name} names no domain of {level}")
            continue
        problem, levels = layout.trace_clock(name, "CLK", roots[domain])
        deepest = max(deepest, levels)
        if problem:
            faults["clock"].append(f"{name} CLK {problem}, not the root {'/'.join(roots[domain])}")

    # Group centres, the mean of their cells' centres, and the reach of every
    # register to the nearest centre
    members = {}
    for name, (group, kind, cell, domain) in present.items():
        members.setdefault(group, []).append(layout.centre(name))
    centres = {group: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for group, points in members.items()}
    for group in groups:
        if group not in members:
            faults["reach"].append(f"group {group} has no placed cell")
    registers, beyond, worst = 0, 0, (0.0, None, None)
    if centres:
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
    if registers == 0:
        faults["reach"].append("no registers in the layout")
    if beyond:
        faults["reach"].append(f"{plural(beyond, 'register')} beyond {REACH_UM:.0f} um, "
                               f"worst {worst[1]} at {worst[0]:.2f} um from {worst[2]}")

    # Share of the logic cells, over the block: at the top the partition
    # copies' own spares and logic cells count too, since the top's groups
    # are spaced for reach over its sparse logic between the macros
    counted = sum(1 for _, kind, _, _ in present.values() if kind != "tielo")
    share = 100.0 * counted / logic_cells if logic_cells else 0.0
    block_counted = counted + blocks[0]
    block_cells = logic_cells + blocks[1]
    block_share = 100.0 * block_counted / block_cells if block_cells else 0.0
    if blocks[1]:
        print(f"count over the block: {block_counted} spares, {block_share:.2f} % of {block_cells} logic cells "
              f"with the partition copies")
    if count_at_top:
        print(f"count: the share of this level ({share:.2f} %) is judged over the block, in the top's check")
    elif not SHARE_PERCENT[0] <= block_share <= SHARE_PERCENT[1]:
        faults["count"].append(f"{block_counted} spares are {block_share:.2f} % of {block_cells} logic cells, "
                               f"outside {SHARE_PERCENT[0]:.0f} to {SHARE_PERCENT[1]:.0f} %")

    # Summary
    found = Counter(kind for _, kind, _, _ in present.values())
    print(f"spares: {level}, {layout.path}, {len(groups)} groups listed, {len(centres)} with cells")
    print(f"{'kind':<7} {'cell':<21} {'per group':>9} {'expected':>9} {'found':>6} {'marked':>7}")
    for kind, cell, count in MIX:
        shown = "-" if kind in UNMARKED_KINDS else sum(
            1 for name, (_, member_kind, _, _) in present.items() if member_kind == kind and name in marks["instance"])
        print(f"{kind:<7} {cell:<21} {count:>9} {count * len(groups):>9} {found[kind]:>6} {shown:>7}")
    domains = Counter(domain for _, kind, _, domain in present.values() if kind == "dff")
    for domain, (cell, pin) in roots.items():
        print(f"flops of {domain or 'the one clock'}: {domains[domain]}, root {cell}/{pin}")
    print(f"clock: up to {deepest} tree cells between a spare flop and its root")
    print(f"marks: {marked} spare cells and {len(tie_nets) - sum(1 for line in faults['mark'] if line.startswith('tie net'))}"
          f" of {len(tie_nets)} tie nets dont_touch, spare flops left free")
    if worst[1]:
        print(f"reach: {registers} registers, worst {worst[1]} at {worst[0]:.2f} um from {worst[2]} "
              f"(limit {REACH_UM:.0f} um, to the centre)")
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
        print(f"FAIL spares {level}: {plural(total, 'fault')} ("
              + ", ".join(f"{item} {count}" for item, count in failed.items()) + ")")
        return 1
    print(f"PASS spares {level}: {len(groups)} groups of the full mix, tied and open, marked dont_touch, "
          f"flop clocks on their roots, worst reach {worst[0]:.2f} um, {share:.2f} % of the level's logic cells"
          + (f", {block_share:.2f} % of the block's" if blocks[1] else ""))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(ROOTS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--groups", required=True)
    parser.add_argument("--counts", required=True)
    parser.add_argument("--marks", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--copies", type=int, default=0, help="partition copies counted with the top")
    parser.add_argument("--count-at-top", action="store_true", help="the partition: its share counts at the top")
    parser.add_argument("--block-groups", help="the partition's group list")
    parser.add_argument("--block-counts", help="the partition's synthesis counts")
    arguments = parser.parse_args()

    groups = read_groups(arguments.groups, list(ROOTS[arguments.level]))
    logic_cells = read_count(arguments.counts)
    marks = read_marks(arguments.marks)
    layout = Layout(arguments.def_file, read_lef(arguments.lef))
    blocks = (0, 0)
    if arguments.copies:
        if not (arguments.block_groups and arguments.block_counts):
            raise ValueError("--copies needs --block-groups and --block-counts")
        block_groups = read_groups(arguments.block_groups, list(ROOTS["nlc_branch"]))
        block_spares = sum(1 for _, kind, _, _ in expected_spares(block_groups).values() if kind != "tielo")
        blocks = (arguments.copies * block_spares, arguments.copies * read_count(arguments.block_counts))
    return check(arguments.level, layout, groups, logic_cells, marks, blocks, arguments.count_at_top)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL spares: {type(error).__name__}: {error}")
        sys.exit(1)
