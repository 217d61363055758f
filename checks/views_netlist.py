#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_netlist.py : netlists and parasitics against the layout's DEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys

# Verilog instance head: master, then a plain or escaped name
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def plain(name):
    return name.lstrip("\\").replace("\\", "")


def read_def(path):
    components, routed, section = {}, set(), None
    net = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                components[plain(words[1])] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    net = plain(words[1])
                if "ROUTED" in words and net is not None:
                    routed.add(net)
    if not components:
        raise ValueError(f"{path}: no COMPONENTS")
    return components, routed


def read_netlist(path):
    instances = {}
    with open(path) as text:
        for line in text:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                instances[plain(match.group(2))] = match.group(1)
    if not instances:
        raise ValueError(f"{path}: no instances")
    return instances


def read_spef_nets(path):
    names, nets = {}, set()
    with open(path) as text:
        for line in text:
            if line.startswith("*D_NET"):
                token = line.split()[1]
                nets.add(names.get(token, plain(token)))
            elif line.startswith("*") and line[1:2].isdigit():
                index, name = line.split(maxsplit=1)
                names[index] = plain(name.strip())
    if not nets:
        raise ValueError(f"{path}: no *D_NET")
    return nets


def compare(name, label, expected, found, faults):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    masters = sorted(key for key in set(expected) & set(found) if expected[key] != found[key])
    if missing:
        faults.append(f"{label}: {len(missing)} instances of the DEF are missing, {', '.join(missing[:3])}")
    if extra:
        faults.append(f"{label}: {len(extra)} instances are not in the DEF, {', '.join(extra[:3])}")
    if masters:
        faults.append(f"{label}: {len(masters)} instances have another cell than in the DEF, {', '.join(masters[:3])}")
    if not (missing or extra or masters):
        print(f"PASS {name}: {label} holds the {len(found)} instances of the DEF with their cells")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--physical-netlist", required=True)
    parser.add_argument("--spef", nargs="+", required=True)
    arguments = parser.parse_args()
    name = "views netlist"

    try:
        components, routed = read_def(arguments.def_file)
        logical = read_netlist(arguments.netlist)
        physical = read_netlist(arguments.physical_netlist)
        spef_nets = {path: read_spef_nets(path) for path in arguments.spef}
    except (OSError, ValueError) as error:
        print(f"FAIL {name}: {error}")
        return 1

    faults = []
    compare(name, "the netlist with physical cells", components, physical, faults)

    # The plain netlist leaves out exactly the cells that the other holds alone,
    # and those are fill and tap cells
    left_out = {instance: master for instance, master in components.items() if instance not in logical}
    left_masters = sorted(set(left_out.values()))
    unexpected = [master for master in left_masters if not re.match(r"(FILLER|TAPCELL|DECAP)", master)]
    if unexpected:
        faults.append(f"the plain netlist leaves out cells with logic: {', '.join(unexpected[:5])}")
    compare(name, "the plain netlist", {key: value for key, value in components.items() if key not in left_out}, logical, faults)
    print(f"  left out of the plain netlist: {len(left_out)} instances of {', '.join(left_masters)}")

    # Every routed net is extracted, and nothing else
    for path, nets in spef_nets.items():
        missing = sorted(routed - nets)
        extra = sorted(nets - routed)
        if missing:
            faults.append(f"{path}: {len(missing)} routed nets of the DEF are not extracted, {', '.join(missing[:3])}")
        if extra:
            faults.append(f"{path}: {len(extra)} nets are not routed nets of the DEF, {', '.join(extra[:3])}")
        if not (missing or extra):
            print(f"PASS {name}: {path} holds the {len(nets)} routed nets of the DEF")

    for fault in faults:
        print(f"FAIL {name}: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
