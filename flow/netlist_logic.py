#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_logic.py : gate-level netlist, cell functions and cone simulation
# ----------------------------------------------------------------------------
# Reads a flat structural Verilog netlist of standard cells and the Liberty
# views of the kit, and evaluates the combinational cone of any net from the
# register outputs, ports and macro outputs that bound it, 64 random vectors
# to a machine word. The metal-only ECO uses it to find existing nets by
# their function (flow/eco2_plan.py), so that no net is named by the number
# that synthesis gave it.

import glob
import gzip
import os
import re
import sys

import numpy as np

WORD = np.uint64
ONES = np.uint64(0xFFFFFFFFFFFFFFFF)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}       # pin -> function text, or None
        self.sequential = False


def _open(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    """Pins, directions and functions of every cell in the given files."""
    cells = {}
    for path in paths:
        with _open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                brace = re.compile(r"[{}]").search(text, position)
                if brace is None:
                    break
                depth += 1 if brace.group() == "{" else -1
                position = brace.end()
            body = text[start:position]
            cell = Cell(name)
            cell.sequential = re.search(r"\n\s*(ff|latch|statetable)\s*\(", body) is not None
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                chunk = body[pin_start:pin_start + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", chunk)
                direction = direction.group(1) if direction else "input"
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", chunk.split("\n    pin")[0])
                if direction == "input":
                    cell.inputs.append(pin.group(1))
                elif direction == "output":
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
            cells[name] = cell
    return cells


def kit_liberty(platform_dir, corner="SS"):
    paths = []
    for pattern in ("asap7sc7p5t_*_%s_nldm_*.lib*" % corner,):
        paths += sorted(glob.glob(os.path.join(platform_dir, "lib", "NLDM", pattern)))
    paths = [p for p in paths if "FAKE" not in p]
    if not paths:
        raise SystemExit("netlist_logic.py: no Liberty views under %s" % platform_dir)
    return read_liberty(paths)


def compile_function(text, pins):
    """Liberty function text to a Python expression over a dict of words."""
    expression = text
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: "v[%r]" % m.group(1) if m.group(1) in pins else m.group(1), expression)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\s\w\[\]'&|^~()]", expression):
        raise ValueError("netlist_logic.py: cannot read function %r" % text)
    return compile(expression, "<%s>" % text, "eval")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins        # pin -> net


def plain(name):
    """A name without the escape and the trailing blank of Verilog."""
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}
        self.ports = {}
        self.driver = {}        # net -> (instance, pin) or ("port", name) or ("const", value)
        self.loads = {}         # net -> [(instance, pin)]
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout"):
                declaration = words[1]
                width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declaration)
                if width:
                    high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
                    for name in names.split(","):
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports["%s[%d]" % (name.strip(), bit)] = words[0]
                else:
                    for name in declaration.split(","):
                        self.ports[plain(name.strip())] = words[0]
                continue
            if words[0] in ("wire", "reg", "supply0", "supply1"):
                continue
            if words[0] == "assign":
                left, right = [part.strip() for part in words[1].split("=", 1)]
                left = self._net(left)
                right = right.strip()
                if right in ("1'b0", "1'h0"):
                    self.driver[left] = ("const", 0)
                elif right in ("1'b1", "1'h1"):
                    self.driver[left] = ("const", 1)
                else:
                    self.driver[left] = ("alias", self._net(right))
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise SystemExit("netlist_logic.py: cannot read %r" % statement[:120])
            master, name, connections = match.group(1), plain(match.group(2)), match.group(3)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
                if net:
                    pins[pin] = self._net(net)
            instance = Instance(name, master, pins)
            self.instances[name] = instance
            cell = cells.get(master)
            for pin, net in pins.items():
                if cell is not None and pin in cell.outputs:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver.setdefault(port, ("port", port))

    @staticmethod
    def _net(text):
        text = text.strip()
        if text.startswith("\\"):
            return text[1:].strip()
        return text

    # A net is a cone input where its driver holds state, or is no cell
    def is_source(self, net):
        driver = self.driver.get(net)
        if driver is None or driver[0] in ("port", "const"):
            return True
        if driver[0] == "alias":
            return False
        instance, pin = driver
        cell = self.cells.get(instance.master)
        return cell is None or cell.sequential or cell.outputs.get(pin) is None

    def cone(self, nets, limit=200000):
        """Gates of the cones of the given nets, inputs first, and the cone inputs."""
        order = []
        inputs = set()
        seen = set()
        stack = [(net, False) for net in nets]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            if self.is_source(net):
                inputs.add(net)
                continue
            stack.append((net, True))
            driver = self.driver[net]
            if driver[0] == "alias":
                stack.append((driver[1], False))
                continue
            instance, pin = driver
            for input_pin in self.cells[instance.master].inputs:
                if input_pin in instance.pins:
                    stack.append((instance.pins[input_pin], False))
            if len(seen) > limit:
                raise SystemExit("netlist_logic.py: cone over %d nets" % limit)
        return order, inputs

    def simulate(self, order, values):
        """Values of the nets in order, given words for their cone inputs."""
        compiled = {}
        for net in order:
            driver = self.driver[net]
            if driver[0] == "alias":
                values[net] = values[driver[1]]
                continue
            instance, pin = driver
            cell = self.cells[instance.master]
            key = (instance.master, pin)
            if key not in compiled:
                compiled[key] = compile_function(cell.outputs[pin], set(cell.inputs))
            v = {p: values[instance.pins[p]] if p in instance.pins else np.zeros_like(values[next(iter(values))])
                 for p in cell.inputs}
            values[net] = eval(compiled[key], {}, {"v": v}) & ONES
        return values

    def source_word(self, net, words, rng):
        driver = self.driver.get(net)
        if driver is not None and driver[0] == "const":
            return np.full(words, ONES if driver[1] else 0, dtype=WORD)
        return rng.integers(0, 2 ** 63, size=words, dtype=np.int64).astype(WORD) * WORD(2) \
            + rng.integers(0, 2, size=words, dtype=np.int64).astype(WORD)


def state_net(netlist, register, pin="QN"):
    """Output net of a register by its plain name; QN nets hold the inverse."""
    instance = netlist.instances.get(register)
    if instance is None:
        raise SystemExit("netlist_logic.py: no register %s" % register)
    if pin not in instance.pins:
        raise SystemExit("netlist_logic.py: register %s has no %s" % (register, pin))
    return instance.pins[pin]


if __name__ == "__main__":
    sys.exit("netlist_logic.py is a library")
