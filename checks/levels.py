#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# levels.py : threshold mix, utilization, drop and power of both levels
# ----------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import sys
import tomllib
from collections import Counter

SLVT_LIMIT = 35.0
UTILIZATION_BAND = (60.0, 66.0)
DROP_TOTAL = 3.0
FLAVOURS = ("SL", "L", "R")


class CheckError(Exception):
    pass


# A miss is printed at once, so that it shows even where a later input fails
def miss(failures, text):
    print(f"  miss: {text}")
    failures.append(text)


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------
# Size and class of every macro and site
def read_lef(paths):
    sizes, classes = {}, {}
    for path in paths:
        name = None
        with open(path) as text:
            for line in text:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2 and name is None:
                    name = words[1]
                elif name and words[:2] == ["END", name]:
                    if name not in sizes:
                        raise CheckError(f"{path}: {name} has no SIZE")
                    name = None
                elif name and words[0] == "SIZE" and name not in sizes:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and name not in classes:
                    classes[name] = " ".join(words[1:])
    return sizes, classes


# Components by master, and the core area as the box around the rows (um2)
def read_def(path, sizes):
    units, masters, rows = None, Counter(), []
    declared, parsed = None, 0
    with open(path) as text:
        inside = False
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = int(words[3])
            elif words[0] == "ROW" and len(words) >= 11:
                site, x, y = words[2], int(words[3]), int(words[4])
                count_x, count_y, step_x, step_y = int(words[7]), int(words[9]), int(words[11]), int(words[12])
                if site not in sizes:
                    raise CheckError(f"{path}: no LEF view of site {site}")
                width, height = sizes[site]
                rows.append((x, y, x + max(count_x - 1, 0) * step_x + width * units,
                             y + max(count_y - 1, 0) * step_y + height * units))
            elif words[0] == "COMPONENTS":
                declared, inside = int(words[1]), True
            elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            elif inside and words[0] == "-":
                masters[words[2]] += 1
                parsed += 1
    if units is None or not rows or declared is None:
        raise CheckError(f"{path}: no UNITS, ROW or COMPONENTS")
    if parsed != declared:
        raise CheckError(f"{path}: COMPONENTS declares {declared}, {parsed} read")
    x0, y0 = min(row[0] for row in rows), min(row[1] for row in rows)
    x1, y1 = max(row[2] for row in rows), max(row[3] for row in rows)
    return masters, (x1 - x0) * (y1 - y0) / units ** 2


# Standard cells with taps, macros and copies; logic cells by flavour.
# Fillers and decaps fill what is left, so they count in neither figure.
class Level:
    def __init__(self, name, path, sizes, classes, block_master):
        self.name = name
        self.path = path
        masters, self.core = read_def(path, sizes)
        self.cells = self.macros = 0.0
        self.copies = 0
        self.flavours = Counter()
        for master, count in masters.items():
            if master not in sizes:
                raise CheckError(f"no LEF view of {master} ({path})")
            area = sizes[master][0] * sizes[master][1] * count
            kind = classes.get(master, "")
            if master == block_master:
                self.copies += count
            elif kind.startswith("BLOCK"):
                self.macros += area
            elif kind in ("CORE SPACER",):
                continue
            else:
                self.cells += area
                if kind in ("CORE WELLTAP", "CORE ANTENNACELL") or kind.startswith("ENDCAP"):
                    continue
                flavour = next((flavour for flavour in FLAVOURS if master.endswith(f"_ASAP7_75t_{flavour}")), None)
                if flavour is None:
                    raise CheckError(f"no threshold flavour in master {master} ({path})")
                self.flavours[flavour] += count


# ----------------------------------------------------------------------------
# Sign-off reports
# ----------------------------------------------------------------------------
def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as data:
        for chunk in iter(lambda: data.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


# The run's figures, once its inputs show that it timed this layout
def read_report(run, layout):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        raise CheckError(f"no sign-off report {path}")
    with open(path) as source:
        report = json.load(source)
    # The layout may have been copied, so it is found by its file name and
    # judged by its sum
    inputs = report.get("inputs", {})
    matches = [name for name in inputs if os.path.basename(name) == os.path.basename(layout)]
    if not matches:
        raise CheckError(f"{path} names no {os.path.basename(layout)} among its inputs")
    if digest(layout) not in [inputs[name] for name in matches]:
        raise CheckError(f"{path} is of another {os.path.basename(layout)} than {layout}")
    return report


def figure(report, key, run):
    value = report.get("figures", {}).get(key)
    if not isinstance(value, (int, float)):
        raise CheckError(f"{run}/report.json has no figure {key}")
    return float(value)


def drop_limit(path):
    with open(path, "rb") as source:
        limits = tomllib.load(source)
    value = limits.get("limits", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        raise CheckError(f"{path} sets no [limits] ir_drop_pct")
    return float(value)


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block-def", required=True)
    parser.add_argument("--block-master", default="nlc_branch")
    parser.add_argument("--copies", type=int, required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--block-run", required=True)
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--block-limits", required=True)
    args = parser.parse_args()

    sizes, classes = read_lef(args.lef)
    top = Level("top", args.top_def, sizes, classes, args.block_master)
    block = Level(args.block_master, args.block_def, sizes, classes, args.block_master)
    if top.copies != args.copies:
        raise CheckError(f"{top.copies} copies of {args.block_master} in {args.top_def}, {args.copies} expected")
    if block.copies or block.macros:
        raise CheckError(f"{args.block_def} holds macros, and the partition is logic alone")
    failures = []

    # Threshold mix over the instances of both levels, each copy counted
    flavours = top.flavours + Counter({flavour: count * top.copies for flavour, count in block.flavours.items()})
    logic = sum(flavours.values())
    slvt = 100.0 * flavours["SL"] / logic
    print(f"{'instances':<28} {'top':>9} {'copy':>9} {'block':>9}")
    for flavour in FLAVOURS:
        print(f"{'  flavour ' + flavour:<28} {top.flavours[flavour]:>9} {block.flavours[flavour]:>9} {flavours[flavour]:>9}"
              f" {100.0 * flavours[flavour] / logic:6.2f} %")
    print(f"{'  logic instances':<28} {sum(top.flavours.values()):>9} {sum(block.flavours.values()):>9} {logic:>9}")
    if slvt > SLVT_LIMIT:
        miss(failures, f"SLVT share {slvt:.2f} % over {SLVT_LIMIT:.0f} %")

    # Utilization: (top cells + top macros + copies x block cells) / top core
    utilization = 100.0 * (top.cells + top.macros + top.copies * block.cells) / top.core
    print(f"{'top cells with taps':<28} {top.cells:12.1f} um2")
    print(f"{'top macros':<28} {top.macros:12.1f} um2")
    print(f"{'block cells with taps':<28} {block.cells:12.1f} um2, {top.copies} copies")
    print(f"{'top core':<28} {top.core:12.1f} um2")
    print(f"{'utilization':<28} {utilization:12.2f} %")
    print(f"{'block own utilization':<28} {100.0 * block.cells / block.core:12.2f} % of its core {block.core:.1f} um2")
    if not UTILIZATION_BAND[0] <= utilization <= UTILIZATION_BAND[1]:
        miss(failures, f"utilization {utilization:.2f} % outside {UTILIZATION_BAND[0]:.0f} to {UTILIZATION_BAND[1]:.0f} %")

    # Static drop and power of each level, from its sign-off run. A run that
    # is missing or of another layout is a miss, and the other level's
    # figures are still shown.
    figures = {}
    for level, run, layout, limits in (("top", args.top_run, args.top_def, args.top_limits),
                                       ("partition", args.block_run, args.block_def, args.block_limits)):
        try:
            report = read_report(run, layout)
            figures[level] = {key: figure(report, key, run) for key in ("ir_drop_pct", "power_mw", "macro_power_mw")}
        except CheckError as error:
            miss(failures, f"no {level} drop or power: {error}")
            continue
        share = drop_limit(limits)
        drop = figures[level]["ir_drop_pct"]
        print(f"{'static drop, ' + level:<28} {drop:12.3f} % (share {share:.1f} %, {run})")
        print(f"{'power, ' + level:<28} {figures[level]['power_mw']:12.2f} mW ({run})")
        if drop > share:
            miss(failures, f"{level} drop {drop:.3f} % over its share {share:.1f} %")

    # The sum of the drops, and the block's power, which the top's run gives
    # with each copy counted at the partition's own run
    if len(figures) == 2:
        total = figures["top"]["ir_drop_pct"] + figures["partition"]["ir_drop_pct"]
        copies_power = top.copies * figures["partition"]["power_mw"]
        print(f"{'static drop, sum':<28} {total:12.3f} % (limit {DROP_TOTAL:.1f} %)")
        print(f"{'power, block with copies':<28} {figures['top']['power_mw']:12.2f} mW, "
              f"of which the copies {copies_power:.2f} mW")
        if total > DROP_TOTAL:
            miss(failures, f"summed drop {total:.3f} % over {DROP_TOTAL:.1f} %")
        if figures["top"]["macro_power_mw"] < copies_power:
            miss(failures, f"the top's macro power {figures['top']['macro_power_mw']:.2f} mW leaves out the copies "
                           f"({top.copies} x {figures['partition']['power_mw']:.2f} mW)")

    if failures:
        print(f"FAIL levels: {', '.join(failures)}")
        return 1
    print(f"PASS levels: SLVT {slvt:.2f} % of the instances of both levels, utilization {utilization:.2f} %, "
          f"drop {figures['top']['ir_drop_pct']:.3f} + {figures['partition']['ir_drop_pct']:.3f} %, "
          f"power {figures['top']['power_mw']:.2f} mW")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL levels: {type(error).__name__}: {error}")
        sys.exit(1)
