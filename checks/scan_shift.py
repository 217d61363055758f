#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py : scan chain trace and shift simulation
# ----------------------------------------------------------------------------
import argparse
import pathlib
import random
import re
import subprocess
import sys

SCAN_PAIRS = 32
WINDOW = 256

STATEMENT = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", re.S)
LEF_PIN = re.compile(r"^\s*PIN\s+(\S+)\s*\n\s*DIRECTION\s+(\w+)", re.M)


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def output_pins(lef_files):
    outputs = {}
    for path in lef_files:
        for macro in re.split(r"^MACRO\s+", pathlib.Path(path).read_text(), flags=re.M)[1:]:
            name = macro.split(None, 1)[0]
            outputs[name] = {re.sub(r"\[\d+\]$", "", pin) for pin, kind in LEF_PIN.findall(macro) if kind == "OUTPUT"}
    return outputs


def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", pathlib.Path(path).read_text())
    cells, pins, assigns = {}, {}, {}
    statements = text.split(";")
    if statements[-1].strip() != "endmodule":
        raise CheckError(f"{path} does not end with endmodule")
    for statement in statements[:-1]:
        statement = statement.strip()
        keyword = statement.split(None, 1)[0] if statement else ""
        if keyword in ("module", "input", "output", "wire", ""):
            continue
        if keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            assigns[left.strip()] = right.strip()
            continue
        match = STATEMENT.fullmatch(statement)
        if not match:
            raise CheckError(f"unparsed netlist statement: {statement[:80]}")
        cell, name, body = match.groups()
        cells[name] = cell
        pins[name] = dict(PIN.findall(body))
    return cells, pins, assigns


# ----------------------------------------------------------------------------
# Chain trace, from each scan_out back to its scan_in
# ----------------------------------------------------------------------------
def trace_chains(cells, pins, assigns, outputs):
    drivers = {}
    for name, cell in cells.items():
        for pin in outputs[cell]:
            if pin in pins[name]:
                drivers[pins[name][pin]] = (name, pin)

    chains = {}
    for index in range(SCAN_PAIRS):
        net = f"scan_out[{index}]"
        flops, inversions, problem = [], 0, None
        seen = set()
        while True:
            while net in assigns:
                net = assigns[net]
            if net == f"scan_in[{index}]":
                break
            if net.startswith("scan_in[") or net in seen:
                problem = f"reaches {net}"
                break
            seen.add(net)
            if net not in drivers:
                problem = f"net {net} has no cell driver"
                break
            name, pin = drivers[net]
            cell = cells[name]
            if cell.startswith("SDF") and pin == "QN":
                flops.append(name)
                inversions += 1
                net = pins[name].get("SI", "")
            elif re.match(r"(BUF|HB)", cell):
                net = pins[name].get("A", "")
            elif re.match(r"(INV|CKINV)", cell):
                inversions += 1
                net = pins[name].get("A", "")
            else:
                problem = f"net {net} is driven by {cell} {name}"
                break
        chains[index] = {"flops": flops[::-1], "inverted": inversions % 2 == 1, "problem": problem}

    owners = {}
    for index, chain in chains.items():
        for name in chain["flops"]:
            if name in owners:
                chain["problem"] = f"{name} also lies on chain {owners[name]}"
            owners[name] = index
    return chains, owners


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
    return name.lstrip("\\").startswith("spare_")


# Spare flops that a change in metal used, one name a line, # starts a comment
def used_flops(path):
    names = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 1:
            raise CheckError(f"{path}:{number}: unparsed line '{line.strip()}'")
        if re.fullmatch(r"spare_g\d+_dff_(smp|acq|fab)_\d+", words[0]):
            names.append(words[0])
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--used", default="")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        raise CheckError("no simulator command given after --")
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    cells, pins, assigns = read_netlist(args.netlist)
    outputs = output_pins(args.lef)
    missing = sorted(set(cells.values()) - outputs.keys())
    if missing:
        raise CheckError(f"no LEF view of {', '.join(missing[:5])}")
    chains, owners = trace_chains(cells, pins, assigns, outputs)
    # Unused spare flops stay off the chains, and used ones are shifted like
    # any other flop of the chain that they were joined to
    scan_flops = sum(1 for name, cell in cells.items() if cell.startswith("SDF") and not is_spare(name))
    spare_flops = sum(1 for name, cell in cells.items() if cell.startswith("SDF") and is_spare(name))
    on_chains = sum(1 for name in owners if not is_spare(name))
    spares_on_chains = {name.lstrip("\\"): index for name, index in owners.items() if is_spare(name)}
    used = used_flops(args.used) if args.used else []

    complete = [len(chain["flops"]) for chain in chains.values() if not chain["problem"]]
    cycles = max(complete + [scan_flops // SCAN_PAIRS]) + 2 * WINDOW
    patterns, responses = simulate(command, work, cycles, args.seed, args.timeout)

    failures = 0
    print(f"{'chain':>5} {'traced':>7} {'inverted':>8} {'returned':>9} {'inverted':>8}  result")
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
        print(f"{index:>5} {length:>7} {str(inverted).lower():>8} {seen}  {verdict}")

    for name, index in sorted(spares_on_chains.items()):
        flops = [flop.lstrip("\\") for flop in chains[index]["flops"]]
        print(f"spare flop {name} on chain {index}, {flops.index(name) + 1} of {len(flops)} from scan_in"
              f"{'' if name in used else ', not in the used list'}")
    unjoined = [name for name in used if name not in spares_on_chains]
    for name in unjoined:
        print(f"spare flop {name} is listed as used, but is on no chain")
    print(f"scan flops {scan_flops}, on chains {on_chains}, spare scan flops on chains {len(spares_on_chains)}, "
          f"off the chains {spare_flops - len(spares_on_chains)}, shift cycles {cycles}")
    problems = []
    if failures:
        problems.append(f"{failures} of {SCAN_PAIRS} chains broken or not returning the pattern")
    if on_chains != scan_flops:
        problems.append(f"{scan_flops - on_chains} scan flops on no chain")
    unlisted = [name for name in spares_on_chains if name not in used]
    if unlisted:
        problems.append(f"{len(unlisted)} spare flops on chains, not in the used list")
    if unjoined:
        problems.append(f"{len(unjoined)} used spare flops on no chain")
    if problems:
        print(f"FAIL scan_shift: {' and '.join(problems)}")
        return 1
    print(f"PASS scan_shift: all {SCAN_PAIRS} chains return the pattern after their length, inverted as traced, "
          f"{len(spares_on_chains)} used spare flops among them")
    return 0

if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL scan_shift: {type(error).__name__}: {error}")
        sys.exit(1)
