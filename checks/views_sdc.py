#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_sdc.py : standalone mode constraints against the port budgets
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys
import tomllib

NUMBER = re.compile(r"-?\d+(\.\d*)?([eE][-+]?\d+)?")
QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "list",
           "all_inputs", "all_outputs", "all_clocks", "all_registers"}
DELAY_OPTIONS = {"-clock": 1, "-reference_pin": 1, "-max": 0, "-min": 0, "-rise": 0, "-fall": 0,
                 "-add_delay": 0, "-clock_fall": 0, "-network_latency_included": 0,
                 "-source_latency_included": 0}
# The SDC is in the libraries' unit, ps; the limits are in ns
PS_PER_NS = 1000.0
TOLERANCE_PS = 0.05


def commands(text):
    """Complete commands, with their first line number."""
    found, start, depth, current, quoted = [], 1, 0, [], False
    line = 1
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\" and index + 1 < len(text):
            current.append(text[index:index + 2])
            line += text[index + 1] == "\n"
            index += 2
            continue
        if char == '"' and depth == 0:
            quoted = not quoted
        elif char in "{[" and not quoted:
            depth += 1
        elif char in "}]" and not quoted:
            depth -= 1
        if char == "\n":
            line += 1
            if depth == 0 and not quoted:
                command = "".join(current).strip()
                if command and not command.startswith("#"):
                    found.append((start, command))
                current, start = [], line
                index += 1
                continue
        current.append(char)
        index += 1
    command = "".join(current).strip()
    if command and not command.startswith("#"):
        found.append((start, command))
    return found


def words(command):
    """Tcl words of a command, braces and brackets kept whole."""
    result, current, depth = [], "", 0
    for char in command.replace("\\\n", " "):
        if char in " \t\n" and depth == 0:
            if current:
                result.append(current)
            current = ""
            continue
        if char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
        current += char
    if current:
        result.append(current)
    return result


def without_braces(command):
    text, depth = "", 0
    for char in command:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            text += char
    return text


def port_names(word):
    match = re.fullmatch(r"\[get_ports\s+(\{(.*)\}|(\S+))\s*\]", word, re.S)
    if not match:
        return None
    return (match.group(2) if match.group(2) is not None else match.group(3)).split()


def read_ports(netlist):
    ports = {}
    with open(netlist) as text:
        for line in text:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif ports and line.strip() and not line.lstrip().startswith("wire"):
                break
    if not ports:
        raise ValueError(f"{netlist}: no port declarations")
    return ports


def expected_budgets(limits, mode, ports):
    """{(port, direction, minmax): (ps, pattern)} from the first entry that names each port in this mode."""
    budgets = {}
    for entry in limits.get("timing", {}).get("port", []):
        if "modes" in entry and mode not in entry["modes"]:
            continue
        for key, direction in (("input_ns", "input"), ("output_ns", "output")):
            if key not in entry:
                continue
            early, late = entry[key]
            for port, port_direction in ports.items():
                if port_direction != direction or not fnmatch.fnmatchcase(port, entry["name"]):
                    continue
                for minmax, value in (("min", early), ("max", late)):
                    budgets.setdefault((port, direction, minmax), (value * PS_PER_NS, entry["name"]))
    return budgets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--netlist", required=True)
    arguments = parser.parse_args()
    name = f"views sdc {arguments.mode}"

    try:
        with open(arguments.sdc) as text:
            found = commands(text.read())
        with open(arguments.limits, "rb") as text:
            limits = tomllib.load(text)
        ports = read_ports(arguments.netlist)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL {name}: {error}")
        return 1

    faults = []
    given = {}
    for line, command in found:
        command_words = words(command)
        verb = command_words[0]
        bare = without_braces(command)
        if verb == "source":
            faults.append(f"line {line}: sources {command_words[1] if len(command_words) > 1 else 'a file'}")
            continue
        if "$" in bare:
            faults.append(f"line {line}: variable left in '{command[:60]}'")
        for query in re.findall(r"\[\s*(\S+)", bare):
            if query not in QUERIES:
                faults.append(f"line {line}: command [{query} ...] left in '{command[:60]}'")
        if verb not in ("set_input_delay", "set_output_delay"):
            continue

        direction = "input" if verb == "set_input_delay" else "output"
        values, names, flags, index = [], None, set(), 1
        while index < len(command_words):
            word = command_words[index]
            if word in DELAY_OPTIONS:
                flags.add(word)
                index += 1 + DELAY_OPTIONS[word]
                continue
            listed = port_names(word)
            if listed is not None:
                names = listed
            else:
                values.append(word)
            index += 1
        if names is None or len(values) != 1:
            faults.append(f"line {line}: unparsed port delay '{command[:60]}'")
            continue
        if not NUMBER.fullmatch(values[0]):
            faults.append(f"line {line}: budget '{values[0]}' of {' '.join(names)} is not a number")
            continue
        kinds = [kind for kind in ("min", "max") if f"-{kind}" in flags] or ["min", "max"]
        for port in names:
            if ports.get(port) != direction:
                faults.append(f"line {line}: {port} is not an {direction} of the netlist")
                continue
            for kind in kinds:
                given.setdefault((port, direction, kind), set()).add(float(values[0]))

    budgets = expected_budgets(limits, arguments.mode, ports)
    groups = {}
    for key, (ps, pattern) in sorted(budgets.items()):
        port, direction, kind = key
        values = given.get(key, set())
        if not values:
            faults.append(f"{port}: no {direction} {kind} delay, the budget is {ps:g} ps")
        elif len(values) > 1:
            faults.append(f"{port}: {direction} {kind} delays {', '.join(f'{value:g}' for value in sorted(values))} ps, the budget is {ps:g} ps")
        elif abs(next(iter(values)) - ps) > TOLERANCE_PS:
            faults.append(f"{port}: {direction} {kind} delay {next(iter(values)):g} ps, the budget is {ps:g} ps")
        else:
            group = groups.setdefault((pattern, direction, kind), [ps, 0])
            group[1] += 1
    extra = sorted({port for port, direction, kind in given if (port, direction, kind) not in budgets})

    print(f"{name}: {len(found)} commands, port budgets against the limits (ps)")
    print(f"  {'ports':14} {'direction':9} {'kind':4} {'budget':>8} {'count':>6}")
    for (pattern, direction, kind), (ps, count) in sorted(groups.items()):
        print(f"  {pattern:14} {direction:9} {kind:4} {ps:8g} {count:6d}")
    if extra:
        print(f"  delays on {len(extra)} ports that the limits leave out in this mode, from {extra[0]} to {extra[-1]}")

    for fault in faults[:20]:
        print(f"FAIL {name}: {fault}")
    if len(faults) > 20:
        print(f"FAIL {name}: {len(faults) - 20} more faults")
    if not budgets:
        print(f"FAIL {name}: the limits give no port budget in mode {arguments.mode}")
        return 1
    if faults:
        return 1
    print(f"PASS {name}: no source, every budget a number, {len(budgets)} budgets equal to the limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
