#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# worst_paths.py : worst setup and hold paths of a sign-off run
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

MODES = ["func", "shift", "capture"]
CHECKS = [("setup", "max", "SS"), ("hold", "min", "FF")]

# Report lines
WARNING = re.compile(r"\[WARNING [A-Z]+-\d+\] .*")
POINT = re.compile(r"(Startpoint|Endpoint): (\S+)(?: \((.*)\))?")
POINT_INFO = re.compile(r" +\((.*)\)")
GROUP = re.compile(r"Path Group: (.+)")
TYPE = re.compile(r"Path Type: (max|min)")
HEADER = re.compile(r"Fanout +Cap +Slew +Delay +Time +Description")
RULE = re.compile(r"-{20,}")
NUMBERS = re.compile(r"((?: *-?\d+\.?\d*)+) +(.*)")
PIN = re.compile(r"([\^v]) (\S+) \((\S+)\)")
EDGE_TEXT = re.compile(r"[\^v] (input|output) external delay")
TEXTS = re.compile(r"data arrival time|data required time|clock \S+ \((rise|fall) edge\)|"
                   r"clock source latency|clock uncertainty|clock reconvergence pessimism|"
                   r"library (setup|hold) time|max_delay|min_delay|(input|output) external delay")
SLACK = re.compile(r" +(-?\d+\.\d+) +slack \((MET|VIOLATED)\)")
CLOCKED_BY = re.compile(r"clocked by (\S+)")


class ReportError(Exception):
    pass


class Path:
    def __init__(self, start, line):
        self.start = start
        self.start_info = None
        self.end = None
        self.end_info = None
        self.group = None
        self.kind = None
        self.line = line
        self.rows = []
        self.arrival_rows = None
        self.slack = None

    def clock(self):
        launch = CLOCKED_BY.search(self.start_info or "")
        capture = CLOCKED_BY.search(self.end_info or "")
        launch = launch.group(1) if launch else "unclocked"
        capture = capture.group(1) if capture else "unclocked"
        return launch if launch == capture else f"{launch} to {capture}"

    # Data path: from the first pin of the startpoint to the arrival time
    def data_pins(self):
        names = [instance_of(pin) for pin in self.arrival_rows]
        if self.start not in names:
            raise ReportError(f"path at line {self.line}: startpoint {self.start} not on its arrival path")
        pins = self.arrival_rows[names.index(self.start):]
        if instance_of(pins[-1]) != self.end:
            raise ReportError(f"path at line {self.line}: arrival path does not end at {self.end}")
        return pins


def instance_of(pin):
    name = pin.split(" ")[0]
    return name.rsplit("/", 1)[0] if "/" in name else name


# A unit is the RTL instance that holds a name: every part up to the first
# u_ instance (g_branch[0].u_fir). Cells that synthesis and the router named
# (_012345_, hold123, rebuffer45) have no hierarchy, so belong to no unit.
def unit_of(name, port):
    if port:
        return "port"
    parts = name.split(".")
    for index, part in enumerate(parts):
        if part.startswith("u_"):
            return ".".join(parts[:index + 1])
    if len(parts) > 1:
        raise ReportError(f"{name} is hierarchical but names no u_ instance")
    return None


def read_report(path, kind):
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    paths = []
    current = None
    section = None
    last_point = None
    with open(path) as text:
        lines = text.read().split("\n")
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if not line.strip():
            continue
        match = POINT.fullmatch(line)
        if match:
            if match.group(1) == "Startpoint":
                if current and current.slack is None:
                    raise ReportError(f"{where}: path at line {current.line} has no slack")
                current = Path(match.group(2), number)
                current.start_info = match.group(3)
                paths.append(current)
                section = "head"
            else:
                if not current or current.end:
                    raise ReportError(f"{where}: endpoint without its startpoint")
                current.end = match.group(2)
                current.end_info = match.group(3)
            last_point = match.group(1)
            continue
        if WARNING.fullmatch(line) and current is None:
            continue
        if current is None:
            raise ReportError(f"{where}: unread line before the first path: {line.strip()}")
        match = POINT_INFO.fullmatch(line)
        if match and section == "head":
            if last_point == "Startpoint" and current.start_info is None:
                current.start_info = match.group(1)
            elif last_point == "Endpoint" and current.end_info is None:
                current.end_info = match.group(1)
            else:
                raise ReportError(f"{where}: unread line: {line.strip()}")
            continue
        match = GROUP.fullmatch(line)
        if match and section == "head":
            current.group = match.group(1).strip()
            continue
        match = TYPE.fullmatch(line)
        if match and section == "head":
            current.kind = match.group(1)
            continue
        if HEADER.fullmatch(line.strip()) and section == "head":
            section = "arrival"
            continue
        if RULE.fullmatch(line.strip()):
            continue
        match = SLACK.fullmatch(line)
        if match:
            if section != "summary" or current.slack is not None:
                raise ReportError(f"{where}: slack out of place")
            current.slack = float(match.group(1))
            section = "done"
            continue
        match = NUMBERS.fullmatch(line)
        if match and section in ("arrival", "required", "summary"):
            description = match.group(2).strip()
            pin = PIN.fullmatch(description)
            port = re.fullmatch(r"([\^v]) (\S+) \((in|out)\)", description)
            if description == "data arrival time":
                if section == "arrival":
                    current.arrival_rows = list(current.rows)
                    section = "required"
                continue
            if description == "data required time":
                if section == "required":
                    section = "summary"
                continue
            if pin or port:
                if section == "arrival":
                    current.rows.append(f"{(pin or port).group(2)} ({(pin or port).group(3)})")
                continue
            if TEXTS.fullmatch(description) or EDGE_TEXT.fullmatch(description):
                continue
        raise ReportError(f"{where}: unread line: {line.strip()}")

    if current and current.slack is None:
        raise ReportError(f"{path}: path at line {current.line} has no slack")
    for item in paths:
        if item.end is None or item.group is None or item.arrival_rows is None:
            raise ReportError(f"{path}: path at line {item.line} is incomplete")
        if item.kind != kind:
            raise ReportError(f"{path}: path at line {item.line} is of type {item.kind}, not {kind}")

    # Each group lists its paths worst first
    by_group = {}
    for item in paths:
        by_group.setdefault(item.group, []).append(item.slack)
    for group, slacks in by_group.items():
        if slacks != sorted(slacks):
            raise ReportError(f"{path}: group {group} is not in slack order")
    return paths


def units_crossed(path):
    units = []
    for row in path.data_pins():
        name = instance_of(row)
        unit = unit_of(name, row.endswith("(in)") or row.endswith("(out)"))
        if unit and (not units or units[-1] != unit):
            units.append(unit)
    return units


def literal(text):
    return f"``{text}``"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder, with timing/ and report.json")
    parser.add_argument("--output", required=True)
    parser.add_argument("--count", type=int, default=3)
    args = parser.parse_args()

    rows = []
    try:
        report_path = os.path.join(args.run, "report.json")
        if not os.path.isfile(report_path):
            raise ReportError(f"{report_path} is missing")
        with open(report_path) as source:
            report = json.load(source)
        figures = report.get("figures", {})

        for mode in MODES:
            for check, kind, corner in CHECKS:
                name = f"{mode} {corner} {check}"
                file = os.path.join(args.run, "timing", mode, corner, f"{check}.rpt")
                paths = read_report(file, kind)
                if len(paths) < args.count:
                    raise ReportError(f"{name}: {file} holds {len(paths)} paths, {args.count} needed")
                worst = sorted(paths, key=lambda item: item.slack)[:args.count]

                # The report rounds to 0.1 ps, the figure does not
                figure_key = f"{check}_slack_{mode}_{corner}_ns"
                if figure_key not in figures:
                    raise ReportError(f"{name}: report.json has no figure {figure_key}")
                if abs(worst[0].slack - figures[figure_key]) > 0.00006:
                    raise ReportError(f"{name}: worst slack {worst[0].slack:.4f} ns in {file},"
                                      f" {figures[figure_key]} ns in report.json")

                for rank, path in enumerate(worst, 1):
                    rows.append((mode, f"{check} {corner}", str(rank), literal(path.start), literal(path.end),
                                 path.clock(), f"{path.slack:.4f}",
                                 ", ".join(literal(unit) for unit in units_crossed(path)) or "none named"))
    except (ReportError, OSError, ValueError) as error:
        print(f"FAIL worst_paths: {error}")
        sys.exit(1)

    # RST list table
    header = ("Mode", "Check", "Rank", "Startpoint", "Endpoint", "Clock", "Slack (ns)", "Units crossed")
    lines = [f".. Generated by checks/worst_paths.py from {args.run}; do not edit.", "",
             f".. list-table:: Worst {args.count} paths of each mode, setup at SS and hold at FF",
             "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"PASS worst_paths: {len(rows)} paths from {args.run} in {args.output}")


if __name__ == "__main__":
    main()
