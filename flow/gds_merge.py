#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_merge.py : routed DEF to GDS with the kit's cell layouts
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def copy_layout(target, target_cell, source, source_cell, shared):
    """Copies a cell's shapes and instances. Children whose names are in shared
    become instances of the target's cell of that name, so that a hardened
    block's layout uses the same cell layouts as the top."""
    for layer in source.layer_indexes():
        target_layer = target.layer(source.get_info(layer))
        target_cell.shapes(target_layer).insert(source_cell.shapes(layer))
    for instance in source_cell.each_inst():
        child = source.cell(instance.cell_index)
        if child.name in shared:
            target_child = target.cell(child.name)
        else:
            target_child = target.cell(child.name) if target.has_cell(child.name) else target.create_cell(child.name)
            if target_child.is_empty():
                copy_layout(target, target_child, source, child, shared)
        array = instance.cell_inst.dup()
        array.cell_index = target_child.cell_index()
        target_cell.insert(array)


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout, as a regular expression")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, which would lose
    # the vias of a DEF from elsewhere, so every LEF is named by its full path.
    technology = db.Technology()
    technology.load(os.path.abspath(args.tech))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.paths_relative_to_cwd = True

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_merge.py: {len(tops)} top cells in {args.def_file}")
    top = tops[0]

    # Cell layouts replace the abstracts that the DEF reader made from the LEFs
    library_cells = lef_macros(args.lef)
    # A file's top cell is a hardened block whose own cells come from the
    # files before it, so the cell layouts are read first and blocks last
    wanted = {layout.cell(index).name for index in top.each_child_cell()} & library_cells
    found = set()
    for path in args.gds:
        source = db.Layout()
        source.read(path)
        block_names = {cell.name for cell in source.top_cells()} & wanted
        for name in sorted(wanted - found):
            if not source.has_cell(name):
                continue
            target = layout.cell(name)
            target.clear()
            if name in block_names:
                copy_layout(layout, target, source, source.cell(name), found)
            else:
                target.copy_tree(source.cell(name))
            found.add(name)

    missing = sorted(wanted - found)
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    refused = [name for name in missing if not (allowed and allowed.fullmatch(name))]
    if refused:
        sys.exit(f"gds_merge.py: no layout for {len(refused)} cells, such as {', '.join(refused[:5])}")
    for name in missing:
        print(f"gds_merge.py: {name} has no layout and stays an empty cell")

    if len(layout.top_cells()) != 1:
        sys.exit("gds_merge.py: the cell layouts brought in another top cell")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.output, save)
    print(f"gds_merge.py: {top.name} with {len(found)} cell layouts written to {args.output}")


if __name__ == "__main__":
    main()
