#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# exception_table.py : RST tables of timing exceptions by mode
# ----------------------------------------------------------------------------
import argparse
import collections
import re
import sys
import textwrap
from pathlib import Path

MODES = ("func", "shift", "capture")
FAMILIES = {"clk_smp": ("clk_smp", "clk_smp_occ"), "clk_acq": ("clk_acq", "clk_acq_occ")}


def read_mode(path):
    mode = {"exceptions": {}, "ends": collections.defaultdict(list), "cuts": {},
            "inside": collections.defaultdict(dict), "clocks": [], "notes": [], "timed": None}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        kind = fields[0]
        if kind == "exception":
            index, command, site, value, flags, source, target, through, reach, maximum, minimum = fields[1:]
            mode["exceptions"][index] = dict(command=command, site=site, value=value, flags=flags,
                                             source=source.split(), target=target.split(),
                                             through=through.split(), reach=int(reach))
        elif kind == "end":
            index, pin, start, launch, capture, bounded, bound = fields[1:]
            mode["ends"][index].append(dict(pin=pin, start=start, launch=launch, capture=capture,
                                            bounded=bounded == "1", bound=bound))
        elif kind == "cut":
            mode["cuts"][fields[1]] = int(fields[2])
        elif kind == "inside":
            mode["inside"][fields[1]][fields[2]] = fields[3] == "1"
        elif kind == "clocks":
            mode["clocks"].append((fields[1], fields[2], int(fields[3]), int(fields[4])))
        elif kind == "note":
            mode["notes"].append(fields[1:])
        elif kind == "timed":
            mode["timed"] = int(fields[1])
        else:
            sys.exit(f"exception_table: unknown line in {path}: {line}")
    if mode["timed"] is None:
        sys.exit(f"exception_table: {path} ends early, the timing session did not finish")
    return mode


# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------
def short_site(site):
    file, line = site.rsplit(":", 1)
    return Path(file).name, int(line)


def bus_groups(names):
    groups = collections.OrderedDict()
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        groups.setdefault(base, []).append(bit)
    words = []
    for base, bits in groups.items():
        bits = [bit for bit in bits if bit is not None]
        words.append(f"{base}[{max(bits)}:{min(bits)}]" if bits else base)
    return words


def register_name(instance):
    return re.sub(r"\[\d+\]", "", instance.split("$")[0])


def describe(objects):
    if not objects:
        return "any"
    kinds = collections.defaultdict(list)
    for word in objects:
        kind, name = word.split(":", 1)
        kinds[kind].append(name)
    parts = []
    for kind, names in kinds.items():
        if kind == "clock":
            parts.append(", ".join(names))
        elif kind == "port":
            words = bus_groups(names)
            parts.append(", ".join(words) if len(words) <= 2 else f"{len(names)} ports")
        elif kind == "instance":
            registers = sorted({register_name(name) for name in names})
            parts.append(registers[0] if len(registers) == 1 else f"{len(names)} registers")
        elif kind == "pin":
            pins = collections.Counter(name.rsplit("/", 1)[-1] for name in names)
            parts.append(", ".join(f"{count} {pin}" for pin, count in pins.most_common()))
        else:
            parts.append(f"{len(names)} {kind}s")
    return ", ".join(parts)


def pin_kinds(ends):
    kinds = collections.Counter(end["pin"].rsplit("/", 1)[-1] if "/" in end["pin"] else "port"
                                for end in ends)
    return ", ".join(f"{count} {kind}" for kind, count in kinds.most_common())


# ----------------------------------------------------------------------------
# Reasons, from the comment right above each exception
# ----------------------------------------------------------------------------
def reason(site):
    file, line = site.rsplit(":", 1)
    lines = Path(file).read_text().splitlines()
    words = []
    at = int(line) - 2
    while at >= 0 and lines[at].strip().startswith("#") and not lines[at].strip().startswith("# --"):
        words.insert(0, lines[at].strip().lstrip("#").strip())
        at -= 1
    if not words:
        sys.exit(f"exception_table: no reason above {site}")
    return " ".join(words)


# ----------------------------------------------------------------------------
# Rows: each delay bound with the hold cut that shares its paths
# ----------------------------------------------------------------------------
def rows(mode):
    exceptions = mode["exceptions"]
    done = set()
    result = []
    for index, exception in exceptions.items():
        if index in done or exception["command"] != "set_max_delay":
            continue
        done.add(index)
        sites = [exception["site"]]
        cut = None
        for other, candidate in exceptions.items():
            if other in done or candidate["command"] != "set_false_path":
                continue
            same = (candidate["source"], candidate["target"], candidate["through"]) == \
                   (exception["source"], exception["target"], exception["through"])
            if same and "-hold" in candidate["flags"]:
                done.add(other)
                sites.append(candidate["site"])
                cut = mode["cuts"].get(other, 0)
                break
        ends = mode["ends"][index]
        bound_here = [end for end in ends if end["bounded"] and float(end["bound"]) == float(exception["value"])]
        result.append(dict(index=index, sites=sites, exception=exception, ends=ends,
                           bound_here=len(bound_here), cut=cut, counted=len(sites)))
    for index, exception in exceptions.items():
        if index not in done:
            result.append(dict(index=index, sites=[exception["site"]], exception=exception,
                               ends=mode["ends"][index], bound_here=None,
                               cut=mode["cuts"].get(index), counted=1))
    return result


# ----------------------------------------------------------------------------
# Object names as the SDC line writes them
# ----------------------------------------------------------------------------
def written(site, option):
    file, line = site.rsplit(":", 1)
    lines = Path(file).read_text().splitlines()
    at = int(line) - 1
    text = lines[at]
    while text.rstrip().endswith("\\") and at + 1 < len(lines):
        at += 1
        text = text.rstrip()[:-1] + " " + lines[at].strip()
    match = re.search(rf"{option}\s+\$(\w+)", text)
    return match.group(1) if match else None


def side(rows_of_modes, key, option):
    names = {describe(row["exception"][key]) for _, row in rows_of_modes}
    name = names.pop() if len(names) == 1 else None
    variable = written(rows_of_modes[0][1]["exception"]["site"], option)
    if variable is None or name and not name[0].isdigit() and len(name) <= 18:
        return name or "several"
    counts = {len(row["exception"][key]) for _, row in rows_of_modes}
    return variable if len(counts) > 1 else f"{variable} ({counts.pop()})"


# ----------------------------------------------------------------------------
# RST
# ----------------------------------------------------------------------------
def table(headers, body, widths=None):
    widths = widths or [0] * len(headers)
    wrapped = []
    for row in body:
        cells = [textwrap.wrap(str(cell), width, break_long_words=False) if width else [str(cell)]
                 for cell, width in zip(row, widths)]
        height = max(len(cell) for cell in cells)
        for at in range(height):
            wrapped.append([cell[at] if at < len(cell) else "" for cell in cells])
    sizes = [max(len(cell) for cell in column) for column in zip(headers, *wrapped)]
    rule = "  ".join("=" * size for size in sizes)
    text = [rule, "  ".join(cell.ljust(size) for cell, size in zip(headers, sizes)).rstrip(), rule]
    for row in wrapped:
        text.append("  ".join(cell.ljust(size) for cell, size in zip(row, sizes)).rstrip())
    text.append(rule)
    return "\n".join(text)


def number(value):
    return f"{float(value):g}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True, help="layout folder that the sessions read")
    parser.add_argument("--out", required=True)
    parser.add_argument("tables", nargs=3, help="func, shift and capture session output")
    arguments = parser.parse_args()

    modes = {name: read_mode(path) for name, path in zip(MODES, arguments.tables)}
    by_mode = {name: rows(mode) for name, mode in modes.items()}

    # One row for each exception, with its endpoints in every mode. A line in a
    # loop sets one exception on each pass, in the same order in every mode.
    grouped = collections.OrderedDict()
    for name in MODES:
        passes = collections.Counter()
        for row in by_mode[name]:
            sites = tuple(short_site(site) for site in row["sites"])
            passes[sites] += 1
            grouped.setdefault((sites, passes[sites]), []).append((name, row))

    body = []
    partial = []
    for (sites, _), entries in grouped.items():
        lines = f"{sites[0][0]} " + ", ".join(str(line) for _, line in sites)
        bounds = []
        for _, row in entries:
            bound = number(row["exception"]["value"]) if row["exception"]["value"] else "cut"
            if bound not in bounds:
                bounds.append(bound)
        counts = {}
        pins = []
        for name, row in entries:
            counts[name] = row["exception"]["reach"]
            for kind in pin_kinds(row["ends"]).split(", "):
                kind = kind.split(" ", 1)[-1]
                if kind and kind not in pins:
                    pins.append(kind)
            if row["bound_here"] is not None and row["bound_here"] != row["exception"]["reach"]:
                partial.append(f"{lines} in {name} mode: {row['bound_here']} of "
                               f"{row['exception']['reach']} endpoints")
        body.append([lines, side(entries, "source", "-from"), side(entries, "target", "-to"),
                     " / ".join(bounds),
                     *[counts.get(name, "-") for name in MODES],
                     ", ".join(pins) or "-", reason(entries[0][1]["exception"]["site"])])

    sums = {name: sum(row["exception"]["reach"] * row["counted"] for row in by_mode[name]) for name in MODES}
    total = sum(sums.values())

    headers = ["Lines", "From", "To", "Bound", "func", "shift", "capture", "Pins", "Reason"]
    exception_text = table(headers, body, [14, 18, 18, 8, 0, 0, 0, 6, 46])

    crossing_body = []
    for name in MODES:
        for launch, capture, clocked, bounded in modes[name]["clocks"]:
            crossing_body.append([name, launch, capture, clocked, bounded])
    crossing_text = table(["Mode", "Launch", "Capture", "Clocked", "Bounded"], crossing_body)

    inside = []
    for name in ("func", "capture"):
        for row in by_mode[name]:
            for family, hit in modes[name]["inside"][row["index"]].items():
                if hit:
                    inside.append(f"{name} {row['sites'][0]} ({family})")
    bounded_inside = []
    for name in ("func", "capture"):
        for launch, capture, clocked, bounded in modes[name]["clocks"]:
            for family in FAMILIES.values():
                if launch in family and capture in family and bounded:
                    bounded_inside.append(f"{name} {launch} to {capture}: {bounded}")

    sum_text = ", ".join(f"{name} {sums[name]:,}" for name in MODES)
    text = [
        f".. Generated by constraints/table/exception_table.py from {arguments.stage}; do not edit.",
        "",
        "The table lists every exception with the lines that set it, its bound in ps",
        "and its reach in each mode, the endpoint pins reached and the reason written",
        "above it. Each bound is set with a hold cut over the same paths, on the",
        "second line given.",
        "",
        exception_text,
        "",
    ]
    if partial:
        text += ["These rows reach endpoints at which another exception binds:", "",
                 *[f"- {entry}" for entry in partial], ""]
    else:
        text += ["The exception of its row binds at every endpoint that the row counts.", ""]
    timed_text = ", ".join(f"{name} {modes[name]['timed']:,}" for name in MODES)
    text += [
        *textwrap.wrap(f"Counted as sign-off counts them, bounds and cuts reach {total:,} endpoints "
                       f"({sum_text}). The modes time {timed_text} setup endpoints.", 80),
        "",
        "The next table gives, for each pair of clocks, the endpoints whose worst path",
        "is timed against the capture clock and those bounded by an exception.",
        "",
        crossing_text,
        "",
    ]
    setting_body = []
    for name in MODES:
        for command, site, objects in modes[name]["notes"]:
            file, line = short_site(site)
            setting_body.append([name, f"{file} {line}", command, describe(objects.split())])
    exception_lines = {short_site(site) for name in MODES for row in by_mode[name] for site in row["sites"]}
    setting_lines = {short_site(site) for name in MODES for _, site, _ in modes[name]["notes"]}
    text += [
        "Case analysis, disabled arcs and don't-care pins set the mode and are not",
        "exceptions. Each has its reason above it in the SDC.",
        "",
        table(["Mode", "Line", "Command", "Objects"], setting_body),
        "",
        *textwrap.wrap(f"The exception lines ({len(exception_lines)}) and these lines "
                       f"({len(setting_lines)}) number {len(exception_lines) + len(setting_lines)}.", 80),
        "",
    ]
    if inside:
        text += ["These exceptions can select a register path inside clk_smp or clk_acq:",
                 "", *[f"- {entry}" for entry in inside], ""]
    else:
        text += ["No exception of func or capture mode has a -from and a -to that can both",
                 "select a register clocked in clk_smp (or clk_smp_occ), nor in clk_acq (or",
                 "clk_acq_occ).", ""]
    if bounded_inside:
        text += ["Endpoints inside one of those clocks bounded by an exception:", "",
                 *[f"- {entry}" for entry in bounded_inside], ""]
    Path(arguments.out).write_text("\n".join(text))


if __name__ == "__main__":
    main()
