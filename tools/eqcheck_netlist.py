#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eqcheck_netlist.py : netlist copy for the equivalence check
# ----------------------------------------------------------------------------

import argparse
import re
import sys

# Cell function swaps for the bad copy, both ways
SWAPS = [("INV", "BUF"), ("AND", "OR"), ("NAND", "NOR"), ("XOR", "XNOR")]


def fail(message):
    sys.exit(f"eqcheck_netlist.py: {message}")


def remove_port(text, port):
    # The port leaves the header, and its declaration becomes a wire, so
    # that the assigns to it still read.
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        fail("no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        fail(f"no port {port} in the module header")
    names.remove(port)
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(names) + text[end:]

    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text)
    if count != 1:
        fail(f"{count} output declarations of {port}")
    return text


def change_driver(text, net):
    # The cell whose output pin (Y) drives the net gets the opposite function
    instance = re.compile(r"^(\s*)([A-Za-z]+)(\w*_ASAP7_\w+)(\s+\S+\s*\([^;]*?\.Y\(" + re.escape(net) + r"\)[^;]*;)",
                          re.M | re.S)
    match = instance.search(text)
    if not match:
        fail(f"no cell drives {net} from a Y pin")
    function = match.group(2)
    base = re.match(r"[A-Z]+", function).group(0)
    suffix = function[len(base):]
    swapped = None
    for first, second in SWAPS:
        if base == first:
            swapped = second
        elif base == second:
            swapped = first
    if swapped is None:
        fail(f"no swap for cell {function}{match.group(3)}")
    cell = f"{swapped}{suffix}{match.group(3)}"
    start, end = match.span(2)
    changed = text[:start] + swapped + suffix + text[end:]
    print(f"changed {function}{match.group(3)} to {cell} at {net}")
    return changed


def rename_registers(text, path):
    # Spare flops that hold new registers take the names that synthesis gives
    # those registers, so that the checker pairs them at once
    with open(path) as file:
        pairs = [line.split() for line in file if line.strip() and not line.startswith("#")]
    for words in pairs:
        if len(words) != 2:
            fail(f"unparsed line in {path}: {' '.join(words)}")
        old, new = words
        pattern = re.compile(r"(\s)" + re.escape(old) + r"(\s*\()")
        text, count = pattern.subn(lambda match: f"{match.group(1)}\\{new} {match.group(2)}", text)
        if count != 1:
            fail(f"{count} instances named {old}")
    print(f"renamed {len(pairs)} registers from {path}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--change-driver-of", default="")
    parser.add_argument("--rename", default="", help="file of instance pairs: netlist name, new name")
    args = parser.parse_args()

    with open(args.input) as file:
        text = file.read()
    for port in args.remove_port:
        text = remove_port(text, port)
    if args.rename:
        text = rename_registers(text, args.rename)
    if args.change_driver_of:
        text = change_driver(text, args.change_driver_of)
    with open(args.output, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
