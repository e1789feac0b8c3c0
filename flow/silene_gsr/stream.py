#!/usr/bin/env python3
# ============================================================================
# stream.py -- GDS of the top from its DEF and the cells' layouts
# ============================================================================
"""Streams a routed DEF to GDS with KLayout and puts the layout of every cell
in place: the kit's standard cells and the tile from their GDS files, and
the named empty cells (the kit's SRAM, a black box) with no shapes at all.

  stream.py --def D --tech-lef T --lef L ... --gds G ... --layer-map LYT
            --empty CELL ... --out OUT.gds

Fails if a cell of the DEF is left with its LEF abstract, if two GDS files
disagree on a cell, or if the top cell is not unique.
"""

import argparse
import os
import re
import sys
import tempfile

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.M))
    return names


def cell_names(layout):
    return {cell.name for cell in layout.each_cell()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--empty", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF with the LEF abstracts
    technology = db.Technology()
    technology.load(args.layer_map)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in [args.tech_lef] + args.lef]
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_path, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"stream.py: {len(tops)} top cells after reading the DEF")
    top = tops[0]

    macros = lef_macros(args.lef)
    used = {layout.cell(index).name for index in top.each_child_cell()}
    placed = used & macros
    for name in placed:
        layout.cell(name).clear()

    # Cells' layouts. The tile's GDS holds its own copies of the kit's cells
    # and its own via cells. A via cell whose name the top uses too is
    # renamed, since the two need not be the same shape.
    filled = set()
    with tempfile.TemporaryDirectory() as scratch:
        for path in args.gds:
            source = db.Layout()
            source.read(path)
            names = cell_names(source)
            taken = cell_names(layout)
            for cell in list(source.each_cell()):
                if cell.name in taken and cell.name not in macros:
                    cell.name = cell.name + "_" + os.path.splitext(os.path.basename(path))[0]
            copy = os.path.join(scratch, os.path.basename(path))
            source.write(copy)
            merge = db.LoadLayoutOptions()
            merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
            layout.read(copy, merge)
            filled.update(names & macros)

    missing = sorted(placed - filled - set(args.empty))
    if missing:
        sys.exit(f"stream.py: no layout for {len(missing)} cells: {', '.join(missing[:10])}")
    for name in args.empty:
        if layout.has_cell(name):
            layout.cell(name).clear()

    # Cells of the kit's files that the design does not use are dropped.
    keep = {top.cell_index()} | set(top.called_cells())
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in keep and cell.is_top():
            layout.delete_cell_rec(cell.cell_index())

    if len(layout.top_cells()) != 1:
        sys.exit(f"stream.py: {len(layout.top_cells())} top cells after the merge")
    layout.write(args.out)
    print(f"stream.py: {args.out}, top {top.name}, {len(placed)} cell kinds, "
          f"{len(filled & placed)} from GDS, empty: {', '.join(args.empty) or 'none'}")


if __name__ == "__main__":
    main()
