#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py : scan chain trace and shift through both levels
# ----------------------------------------------------------------------------
import argparse
import pathlib
import random
import re
import subprocess
import sys

SCAN_PAIRS = 32
WINDOW = 256

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
STATEMENT = re.compile(rf"([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?({NAME})\s*\((.*)\)", re.S)
PIN = re.compile(rf"\.(\w+)\s*\(\s*((?:[^()]|\([^()]*\))*?)\s*\)", re.S)
DECLARATION = re.compile(rf"(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", re.S)
BIT = re.compile(rf"({NAME})\s*\[\s*(\d+)\s*\]")
SLICE = re.compile(rf"({NAME})\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]")
CONSTANT = re.compile(r"\d*'[bh][0-9a-fA-FxzXZ_]+")
LEF_PIN = re.compile(r"^\s*PIN\s+(\S+)\s*\n\s*DIRECTION\s+(\w+)", re.M)


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.cells = {}
        self.pins = {}
        self.assigns = {}

    # Bits of a port or net, most significant first
    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    # One net name for each bit of a connection, most significant first
    def expand(self, text):
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            if not text.endswith("}"):
                raise CheckError(f"{self.name}: unparsed concatenation {text[:60]}")
            return [bit for part in split_top(text[1:-1]) for bit in self.expand(part)]
        if CONSTANT.fullmatch(text):
            width = int(text.split("'")[0] or 1)
            return ["constant"] * width
        match = SLICE.fullmatch(text)
        if match:
            name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if BIT.fullmatch(text):
            return [re.sub(r"\s+", "", text)]
        if re.fullmatch(NAME, text):
            return self.bits(text)
        raise CheckError(f"{self.name}: unparsed connection {text[:60]}")


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/", "", re.sub(r"//[^\n]*", "", pathlib.Path(path).read_text()), flags=re.S)
    modules = {}
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
        statements = body.split(";")
        header = statements[0].strip()
        module = Module(header.split("(")[0].split()[0])
        for statement in statements[1:]:
            statement = statement.strip()
            keyword = statement.split(None, 1)[0] if statement else ""
            if keyword == "":
                continue
            if keyword in ("input", "output", "inout", "wire"):
                match = DECLARATION.fullmatch(statement)
                for name in split_top(match.group(4)):
                    name = name.strip()
                    if match.group(2) is not None:
                        module.ranges[name] = (int(match.group(2)), int(match.group(3)))
                    if keyword != "wire":
                        module.ports[name] = keyword
                continue
            if keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                for target, source in zip(module.expand(left), module.expand(right)):
                    module.assigns[target] = source
                continue
            match = STATEMENT.fullmatch(statement)
            if not match:
                raise CheckError(f"{path}: unparsed statement: {statement[:80]}")
            cell, name, connections = match.groups()
            module.cells[name] = cell
            module.pins[name] = dict(PIN.findall(connections))
        modules[module.name] = module
    if not modules:
        raise CheckError(f"{path} holds no module")
    return modules


def output_pins(lef_files):
    outputs = {}
    for path in lef_files:
        for macro in re.split(r"^MACRO\s+", pathlib.Path(path).read_text(), flags=re.M)[1:]:
            name = macro.split(None, 1)[0]
            outputs[name] = {re.sub(r"\[\d+\]$", "", pin) for pin, kind in LEF_PIN.findall(macro) if kind == "OUTPUT"}
    return outputs


# ----------------------------------------------------------------------------
# Chain trace, from each scan_out back to its scan_in, through the blocks
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, modules, top, outputs):
        self.modules = modules
        self.top = top
        self.drivers = {}
        for module in modules.values():
            drivers = {}
            for name, cell in module.cells.items():
                if cell in modules:
                    child = modules[cell]
                    for port, kind in child.ports.items():
                        if kind == "output" and port in module.pins[name]:
                            for bit, net in zip(child.bits(port), module.expand(module.pins[name][port])):
                                drivers[net] = (name, bit)
                    continue
                if cell not in outputs:
                    raise CheckError(f"no LEF view or netlist of {cell}")
                for pin in outputs[cell]:
                    if pin in module.pins[name]:
                        drivers[module.pins[name][pin]] = (name, pin)
            self.drivers[module.name] = drivers

    def input_net(self, module, instance, bit):
        port = bit.split("[")[0]
        child = self.modules[module.cells[instance]]
        connection = module.pins[instance].get(port, "")
        nets = module.expand(connection)
        bits = child.bits(port)
        if len(nets) != len(bits):
            raise CheckError(f"{instance}.{port} connects {len(nets)} bits to {len(bits)}")
        return nets[bits.index(bit)]

    # Back from a net to the scan input port given; flops are listed from the
    # scan output back, with their path
    def trace(self, module_name, net, scan_in, path, seen):
        module = self.modules[module_name]
        flops, inversions = [], 0
        while True:
            while net in module.assigns:
                net = module.assigns[net]
            if net == scan_in:
                return flops, inversions, None
            if net in seen.setdefault(module_name + path, set()):
                return flops, inversions, f"reaches {path}{net} twice"
            seen[module_name + path].add(net)
            if module.ports.get(re.sub(r"\[\d+\]$", "", net)) == "input":
                return flops, inversions, f"reaches the input {path}{net}"
            if net not in self.drivers[module_name]:
                return flops, inversions, f"net {path}{net} has no cell driver"
            name, pin = self.drivers[module_name][net]
            cell = module.cells[name]
            if cell in self.modules:
                port = pin.split("[")[0]
                if port != "scan_out":
                    return flops, inversions, f"net {path}{net} is driven by {path}{name}.{pin}"
                inner_in = "scan_in" + pin[len("scan_out"):]
                inner, inner_inversions, problem = self.trace(cell, pin, inner_in, f"{path}{plain(name)}/", seen)
                flops += inner
                inversions += inner_inversions
                if problem:
                    return flops, inversions, problem
                net = self.input_net(module, name, inner_in)
            elif cell.startswith("SDF") and pin == "QN":
                flops.append(path + plain(name))
                inversions += 1
                net = module.pins[name].get("SI", "")
            elif re.match(r"(BUF|HB)", cell):
                net = module.pins[name].get("A", "")
            elif re.match(r"(INV|CKINV)", cell):
                inversions += 1
                net = module.pins[name].get("A", "")
            else:
                return flops, inversions, f"net {path}{net} is driven by {cell} {path}{plain(name)}"

    def chains(self):
        chains, owners = {}, {}
        for index in range(SCAN_PAIRS):
            flops, inversions, problem = self.trace(self.top, f"scan_out[{index}]", f"scan_in[{index}]", "", {})
            blocks = sorted({flop.split("/")[0] for flop in flops if "/" in flop})
            chains[index] = {"flops": flops[::-1], "inverted": inversions % 2 == 1, "problem": problem,
                             "level": ", ".join(blocks) if blocks else "top"}
            for name in flops:
                if name in owners:
                    chains[index]["problem"] = f"{name} also lies on chain {owners[name]}"
                owners[name] = index
        return chains, owners

    # Flops of the linked design whose cell matches, each copy of a block counted
    def flops(self, pattern, module_name=None, path=""):
        module = self.modules[module_name or self.top]
        found = []
        for name, cell in module.cells.items():
            if cell in self.modules:
                found += self.flops(pattern, cell, f"{path}{plain(name)}/")
            elif re.match(pattern, cell):
                found.append((path + plain(name), cell))
        return found


def plain(name):
    return name[1:] if name.startswith("\\") else name


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# The bench reads WORK/patterns.hex and writes one binary scan_out word a cycle
# to WORK/responses.txt, so unknown bits stay visible.
def simulate(command, work, cycles, seed, timeout):
    generator = random.Random(seed)
    patterns = [generator.getrandbits(SCAN_PAIRS) for _ in range(cycles)]
    (work / "patterns.hex").write_text("".join(f"{word:08x}\n" for word in patterns))
    (work / "responses.txt").unlink(missing_ok=True)

    try:
        with open(work / "simulation.log", "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation passed its time limit of {timeout} s")
    if status:
        raise CheckError(f"simulation ended with status {status}, see {work / 'simulation.log'}")
    if not (work / "responses.txt").exists():
        raise CheckError("the bench wrote no responses")

    responses = (work / "responses.txt").read_text().split()
    for line in responses:
        if not re.fullmatch(r"[01xzXZ]{32}", line):
            raise CheckError(f"unparsed scan_out word '{line}'")
    if len(responses) != cycles:
        raise CheckError(f"{len(responses)} responses for {cycles} shift cycles")
    return patterns, [line.lower() for line in responses]


def matching_delays(patterns, responses, index, cycles):
    applied = "".join("1" if word >> index & 1 else "0" for word in patterns)
    inverse = applied.translate(str.maketrans("01", "10"))
    returned = "".join(line[SCAN_PAIRS - 1 - index] for line in responses)
    found = []
    for delay in range(cycles - WINDOW + 1):
        if returned[delay:] == applied[:cycles - delay]:
            found.append((delay, False))
        if returned[delay:] == inverse[:cycles - delay]:
            found.append((delay, True))
    return found


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def is_spare(name):
    return name.split("/")[-1].startswith("spare_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True, help="top netlist first, then the blocks' netlists")
    parser.add_argument("--top", default="nlc")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        raise CheckError("no simulator command given after --")
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    modules = {}
    for path in args.netlist:
        for name, module in read_netlist(path).items():
            if name in modules:
                raise CheckError(f"module {name} is defined twice")
            modules[name] = module
    if args.top not in modules:
        raise CheckError(f"no module {args.top} in {', '.join(args.netlist)}")
    design = Design(modules, args.top, output_pins(args.lef))
    chains, owners = design.chains()

    # Spare flops stay off the chains
    flops = [name for name, _ in design.flops(r"SDF")]
    scan_flops = [name for name in flops if not is_spare(name)]
    spare_flops = [name for name in flops if is_spare(name)]
    kept = design.flops(r"(DFF|DHL|DLL|ASYNC)")
    on_chains = [name for name in owners if not is_spare(name)]
    spares_on_chains = [name for name in owners if is_spare(name)]

    complete = [len(chain["flops"]) for chain in chains.values() if not chain["problem"]]
    cycles = max(complete + [len(scan_flops) // SCAN_PAIRS]) + 2 * WINDOW
    patterns, responses = simulate(command, work, cycles, args.seed, args.timeout)

    failures = 0
    print(f"{'chain':>5} {'traced':>7} {'inverted':>8} {'returned':>9} {'inverted':>8}  {'level':<22} result")
    for index, chain in chains.items():
        length, inverted = len(chain["flops"]), chain["inverted"]
        found = matching_delays(patterns, responses, index, cycles)
        if len(found) == 1:
            seen = f"{found[0][0]:>9} {str(found[0][1]).lower():>8}"
        else:
            seen = f"{'none' if not found else 'several':>9} {'-':>8}"
        if chain["problem"]:
            verdict = f"broken: {chain['problem']}"
        elif found != [(length, inverted)]:
            verdict = "pattern not returned after the traced length"
        else:
            verdict = "ok"
        failures += verdict != "ok"
        print(f"{index:>5} {length:>7} {str(inverted).lower():>8} {seen}  {chain['level']:<22} {verdict}")

    print(f"plain flops kept off the chains: {len(kept)}")
    for name, cell in sorted(kept):
        print(f"  {cell:<24} {name}")
    for name in sorted(spares_on_chains):
        print(f"spare flop {name} on chain {owners[name]}")
    print(f"scan flops {len(scan_flops)}, on chains {len(on_chains)}, spare scan flops {len(spare_flops)}, "
          f"on chains {len(spares_on_chains)}, shift cycles {cycles}")
    problems = []
    if failures:
        problems.append(f"{failures} of {SCAN_PAIRS} chains broken or not returning the pattern")
    if len(on_chains) != len(scan_flops):
        problems.append(f"{len(scan_flops) - len(on_chains)} scan flops on no chain")
    if spares_on_chains:
        problems.append(f"{len(spares_on_chains)} spare flops on chains")
    if problems:
        print(f"FAIL scan_shift: {' and '.join(problems)}")
        return 1
    blocks = sorted({chain["level"] for chain in chains.values() if chain["level"] != "top"})
    print(f"PASS scan_shift: all {SCAN_PAIRS} chains of the linked netlist return the pattern after their length, "
          f"inverted as traced, {sum(chain['level'] == 'top' for chain in chains.values())} at the top and "
          f"{sum(chain['level'] != 'top' for chain in chains.values())} through {', '.join(blocks) or 'no block'}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL scan_shift: {type(error).__name__}: {error}")
        sys.exit(1)
