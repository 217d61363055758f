#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_liberty.py : timing model figures against the flat block
# ----------------------------------------------------------------------------

import argparse
import sys

# Figures of the tables, by the group that the summary gives
GROUPS = {"setup": "setup", "hold": "hold", "late": "clock-to-output", "early": "clock-to-output"}


def read_table(path):
    rows = {}
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or lines[0].split() != ["kind", "port", "clock", "figure", "ps"]:
        raise ValueError(f"{path}: no table heading")
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if len(words) != 5 or words[3] not in GROUPS:
            raise ValueError(f"{path}:{number}: unparsed line '{line}'")
        rows[tuple(words[:4])] = words[4]
    return rows


def add_summary(path, name, figures, largest, verdict):
    if not path:
        return
    cells = [f"{largest[group][0]:.2f}" if group in largest else "-" for group in ("setup", "hold", "clock-to-output")]
    with open(path, "a") as summary:
        summary.write(f"{name:34} {figures:7} {cells[0]:>9} {cells[1]:>9} {cells[2]:>15}  {verdict}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--tolerance-pct", type=float, default=0.0, help="of the flat figure, where that is more")
    parser.add_argument("--samples", type=int, required=True, help="rows each table must hold")
    parser.add_argument("--summary", help="file to which one row of largest differences is added")
    arguments = parser.parse_args()

    try:
        flat = read_table(arguments.flat)
        model = read_table(arguments.model)
    except (OSError, ValueError) as error:
        print(f"FAIL {arguments.name}: {error}")
        add_summary(arguments.summary, arguments.name, 0, {}, "FAIL")
        return 1

    faults = []
    if len(flat) != arguments.samples or len(model) != arguments.samples:
        faults.append(f"{len(flat)} flat and {len(model)} model rows, {arguments.samples} expected")
    for key in sorted(set(flat) ^ set(model)):
        faults.append(f"{' '.join(key)} is in one table only")

    tolerance = f"{arguments.tolerance_ps:g} ps or {arguments.tolerance_pct:g} %"
    print(f"{arguments.name}: model against flat block, tolerance {tolerance}")
    print(f"  {'kind':6} {'port':20} {'clock':10} {'figure':6} {'flat':>9} {'model':>9} {'diff':>7}")
    largest = {}
    for key in sorted(set(flat) & set(model), key=lambda key: list(flat).index(key)):
        kind, port, clock, figure = key
        if "none" in (flat[key], model[key]):
            faults.append(f"{port} {figure}: no path (flat {flat[key]}, model {model[key]})")
            print(f"  {kind:6} {port:20} {clock:10} {figure:6} {flat[key]:>9} {model[key]:>9} {'':>7}")
            continue
        difference = float(model[key]) - float(flat[key])
        group = GROUPS[figure]
        if abs(difference) >= abs(largest.get(group, (0.0, ""))[0]):
            largest[group] = (difference, f"{port} {figure}")
        allowed = max(arguments.tolerance_ps, abs(float(flat[key])) * arguments.tolerance_pct / 100)
        mark = "" if abs(difference) <= allowed else "  over"
        print(f"  {kind:6} {port:20} {clock:10} {figure:6} {float(flat[key]):9.2f} {float(model[key]):9.2f} {difference:7.2f}{mark}")
        if mark:
            faults.append(f"{port} {figure}: model {model[key]} ps, flat {flat[key]} ps, {allowed:.2f} ps allowed")

    for group in dict.fromkeys(GROUPS.values()):
        if group in largest:
            difference, where = largest[group]
            print(f"  largest {group} difference {difference:.2f} ps ({where})")
        else:
            faults.append(f"no {group} figure")
    for fault in faults:
        print(f"FAIL {arguments.name}: {fault}")
    add_summary(arguments.summary, arguments.name, len(flat), largest, "FAIL" if faults else "PASS")
    if faults:
        return 1
    worst = max(abs(difference) for difference, _ in largest.values())
    print(f"PASS {arguments.name}: {len(flat)} figures within {tolerance}, largest difference {worst:.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
