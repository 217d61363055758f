#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_liberty.py : timing model figures against the flat block
# ----------------------------------------------------------------------------

import argparse
import sys


def read_table(path):
    rows = {}
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or lines[0].split() != ["kind", "port", "clock", "figure", "ps"]:
        raise ValueError(f"{path}: no table heading")
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if len(words) != 5:
            raise ValueError(f"{path}:{number}: unparsed line '{line}'")
        rows[tuple(words[:4])] = words[4]
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--samples", type=int, required=True, help="rows each table must hold")
    arguments = parser.parse_args()

    try:
        flat = read_table(arguments.flat)
        model = read_table(arguments.model)
    except (OSError, ValueError) as error:
        print(f"FAIL {arguments.name}: {error}")
        return 1

    faults = []
    if len(flat) != arguments.samples or len(model) != arguments.samples:
        faults.append(f"{len(flat)} flat and {len(model)} model rows, {arguments.samples} expected")
    for key in sorted(set(flat) ^ set(model)):
        faults.append(f"{' '.join(key)} is in one table only")

    print(f"{arguments.name}: model against flat block, tolerance {arguments.tolerance_ps:g} ps")
    print(f"  {'kind':6} {'port':20} {'clock':10} {'figure':6} {'flat':>9} {'model':>9} {'diff':>7}")
    worst = 0.0
    for key in sorted(set(flat) & set(model), key=lambda key: list(flat).index(key)):
        kind, port, clock, figure = key
        if "none" in (flat[key], model[key]):
            faults.append(f"{port} {figure}: no path (flat {flat[key]}, model {model[key]})")
            print(f"  {kind:6} {port:20} {clock:10} {figure:6} {flat[key]:>9} {model[key]:>9} {'':>7}")
            continue
        difference = float(model[key]) - float(flat[key])
        worst = max(worst, abs(difference))
        mark = "" if abs(difference) <= arguments.tolerance_ps else "  over"
        print(f"  {kind:6} {port:20} {clock:10} {figure:6} {float(flat[key]):9.2f} {float(model[key]):9.2f} {difference:7.2f}{mark}")
        if mark:
            faults.append(f"{port} {figure}: model {model[key]} ps, flat {flat[key]} ps")

    for fault in faults:
        print(f"FAIL {arguments.name}: {fault}")
    if faults:
        return 1
    print(f"PASS {arguments.name}: {len(flat)} figures within {arguments.tolerance_ps:g} ps, largest difference {worst:.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
