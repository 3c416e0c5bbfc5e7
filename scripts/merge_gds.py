#!/usr/bin/env python3
# ==============================================================
#  merge_gds.py   GDS of a routed DEF with its cells' layouts
# ==============================================================
"""Stream a routed DEF to GDS, with the cells' layouts merged in.

Every cell stays an instance. Standard cells take the kit's layouts and
each hardened block the GDS given with --block. The SRAMs, which the kit
ships without a layout, stay empty.
"""

import argparse
import json
import re
import sys
from pathlib import Path

import klayout.db as db


def manifest(tech_dir):
    with open(Path(tech_dir) / "manifest.json") as handle:
        return json.load(handle)


def read_options(tech_file, lefs):
    technology = db.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The technology file names its LEF relative to the DEF's folder,
    # and a DEF read without it loses its vias with only a warning
    config.lef_files = [str(Path(lef).resolve()) for lef in lefs]
    config.read_lef_with_def = False
    options.lefdef_config = config
    return options


def is_empty(cell):
    return cell.is_empty() and cell.child_cells() == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--tech-dir", default="build/tech")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF of a hardened block, after the kit's")
    parser.add_argument("--block", action="append", default=[],
                        help="GDS of a hardened block, whose top cell replaces the block's outline")
    parser.add_argument("--allow-empty", default=r"fake.*",
                        help="cells that may have no layout (regular expression)")
    args = parser.parse_args()

    kit = manifest(args.tech_dir)
    lefs = [kit["tech_lef"]] + kit["cell_lefs"] + kit["macro_lefs"] + args.lef
    layout = db.Layout()
    layout.read(args.def_file, read_options(kit["klayout_tech"], lefs))
    top = layout.top_cell()
    print(f"merge_gds: {args.def_file} read, top cell {top.name}, {layout.cells()} cells")

    # The outlines of the cells go, vias stay
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()

    # A block's GDS brings its own copies of the kit's cells, which are
    # the same, so each read overwrites rather than adds
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in args.block + kit["cell_gds"]:
        layout.read(gds, merge)
        print(f"merge_gds: {gds} merged")

    top = layout.cell(top.name)
    used = set(top.called_cells())
    missing = sorted(layout.cell(index).name for index in used
                     if is_empty(layout.cell(index)) and not layout.cell(index).name.startswith("VIA"))
    allowed = [name for name in missing if re.fullmatch(args.allow_empty, name)]
    unknown = [name for name in missing if name not in allowed]
    for name in allowed:
        print(f"merge_gds: {name} has no layout and stays a black box")
    if unknown:
        sys.exit("merge_gds: no layout for " + ", ".join(unknown))

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.gds_file, save)
    print(f"merge_gds: {args.gds_file} written, {len(used)} cells under {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
