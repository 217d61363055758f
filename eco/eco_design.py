#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_design.py : design description of a patched source copy
# ----------------------------------------------------------------------------
# Writes the description that the ECO's sign-off configuration reads, under
# build/, from design.json: the RTL and bench paths point to the patched
# copies, the bench gains the ECO's runs, and BRANCHES may be set.

import argparse
import json
import sys

BRANCHES_DEFINE = "NLC_BRANCHES"


def moved(path, old, new):
    prefix = old.rstrip("/") + "/"
    if path.startswith(prefix):
        return new.rstrip("/") + "/" + path[len(prefix):]
    return path


def describe(design, rtl_dir, tb_dir, runs, branches):
    result = dict(design)
    result["files"] = [moved(path, "rtl", rtl_dir) for path in design["files"]]
    bench = dict(design["bench"])
    bench["files"] = [moved(path, "tb", tb_dir) for path in bench["files"]]
    plusargs = list(bench.get("plusargs") or [])
    for run in runs:
        plusarg = f"+test={run}"
        if plusarg in plusargs:
            sys.exit(f"FAIL eco_design: run {run} is already in the bench")
        plusargs.append(plusarg)
    bench["plusargs"] = plusargs
    result["bench"] = bench
    if branches != 1:
        defines = dict(design.get("defines") or {})
        defines[BRANCHES_DEFINE] = branches
        result["defines"] = defines
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="base description, design.json")
    parser.add_argument("--rtl", required=True, help="folder of the RTL copy")
    parser.add_argument("--tb", required=True, help="folder of the bench copy")
    parser.add_argument("--run", action="append", default=[], help="bench run to add")
    parser.add_argument("--branches", type=int, default=1)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    if not 1 <= args.branches <= 3:
        sys.exit(f"FAIL eco_design: BRANCHES = {args.branches} is outside 1 to 3")
    with open(args.design) as source:
        design = json.load(source)
    if not isinstance(design, dict) or "files" not in design or "bench" not in design:
        sys.exit(f"FAIL eco_design: {args.design} is not a design description with a bench")

    result = describe(design, args.rtl, args.tb, args.run, args.branches)
    for path in result["files"] + result["bench"]["files"]:
        try:
            open(path).close()
        except OSError:
            sys.exit(f"FAIL eco_design: {path} does not exist")
    with open(args.output, "w") as output:
        output.write(json.dumps(result, indent=2) + "\n")


if __name__ == "__main__":
    main()
