#!/usr/bin/env python3
"""Stream a routed DEF to GDS with KLayout, merging the kit's cell layouts and
the layouts of hardened blocks."""

import argparse
import os
import re
import sys
import tempfile

import klayout.db as db


def read_options(tech_file, lef_files, via_prefix):
    # The kit's technology file gives the layer map and reader settings. Its
    # LEF paths count from the DEF's folder, so they are replaced by absolute
    # ones: a missing tech LEF only warns, and the vias are then left out.
    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.read_lef_with_def = False
    config.via_cellname_prefix = via_prefix
    options.lefdef_config = config
    return options


def cell_names(path):
    layout = db.Layout()
    layout.read(path)
    return {cell.name for cell in layout.each_cell()}


def block_without_kit_cells(path, name, kit_names, scratch):
    # The block's copies of kit cells are cleared, so that its layout adds
    # only its own cells and no second copy of a kit cell's shapes.
    layout = db.Layout()
    layout.read(path)
    if not layout.has_cell(name):
        sys.exit(f"{path} has no cell {name}")
    for cell in layout.each_cell():
        if cell.name in kit_names:
            cell.clear()
    out = os.path.join(scratch, f"{name}.gds")
    layout.write(out)
    return out


ROUTE_KEYWORDS = {"NEW", "RECT", "MASK", "VIRTUAL", "DO", "BY", "STEP", "SHAPE", "STYLE", "TAPER", "TAPERRULE",
                  "ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD", "USE", "WEIGHT", "SOURCE", "PROPERTY"}


def vias_in_def(path):
    # Via names that the DEF's wiring uses: the word after a point
    used = set()
    section = False
    with open(path) as text:
        for line in text:
            word = line.split(None, 1)[0] if line.strip() else ""
            if word in ("NETS", "SPECIALNETS"):
                section = True
            elif word == "END" and line.split()[1:2] in (["NETS"], ["SPECIALNETS"]):
                section = False
            elif section and ")" in line:
                for name in re.findall(r"\)\s+([A-Za-z_][^\s;()]*)", line):
                    if name not in ROUTE_KEYWORDS:
                        used.add(name)
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--lef", nargs="+", default=[], help="tech LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", default=[], help="the kit's cell layouts")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=GDS",
                        help="a hardened block's layout, its top cell named after its LEF macro")
    parser.add_argument("--allow-empty", default="fake.*",
                        help="cells that may stay empty, such as memories that have no layout")
    args = parser.parse_args()

    via_prefix = f"{args.top}_VIA_"
    layout = db.Layout()
    layout.read(args.def_file, read_options(args.tech, args.lef, via_prefix))
    if not layout.has_cell(args.top):
        sys.exit(f"{args.def_file} has no design {args.top}")
    top_index = layout.cell(args.top).cell_index()

    # Cells read from the LEF abstracts are emptied and filled from layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith(via_prefix):
            cell.clear()

    kit_names = set()
    for path in args.gds:
        kit_names |= cell_names(path)
        layout.read(path)

    with tempfile.TemporaryDirectory() as scratch:
        for entry in args.block:
            name, path = entry.split("=", 1)
            layout.read(block_without_kit_cells(path, name, kit_names, scratch))

    # Only the design's own tree goes out
    out = db.Layout()
    out.dbu = layout.dbu
    top = out.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))

    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in out.each_cell():
        if cell.is_empty():
            if allowed and allowed.match(cell.name):
                print(f"write_gds: {cell.name} has no layout and stays empty")
            else:
                print(f"write_gds: ERROR {cell.name} has no layout")
                errors += 1
        if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            print(f"write_gds: ERROR orphan cell {cell.name}")
            errors += 1

    # Every via that the wiring uses must have come through with its cuts.
    # A via whose definition was not found is dropped with a warning alone.
    used = vias_in_def(args.def_file)
    missing = sorted(name for name in used
                     if not out.has_cell(via_prefix + name) or out.cell(via_prefix + name).is_empty())
    for name in missing:
        print(f"write_gds: ERROR via {name} of the wiring has no layout")
    errors += len(missing)
    placed = {}
    for inst in top.each_inst():
        cell = out.cell(inst.cell_index)
        if cell.name.startswith(via_prefix):
            placed[cell.name] = placed.get(cell.name, 0) + inst.size()
    print(f"write_gds: {len(used)} vias used by the wiring, {sum(placed.values())} placed")

    if errors:
        sys.exit(f"write_gds: {errors} errors, {args.out} not written")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    out.write(args.out + ".tmp.gds")
    os.replace(args.out + ".tmp.gds", args.out)
    print(f"write_gds: {args.out} with {sum(1 for _ in out.each_cell())} cells")


if __name__ == "__main__":
    main()
