#!/usr/bin/env python3
# ============================================================================
# stream.py -- GDS of a routed block from its DEF
# ============================================================================
"""stream.py --def DEF --lyt LYT --lef LEF... --gds GDS... --top NAME --out GDS

Reads the DEF with the technology's layer map and takes each cell from the
kit's GDS, kept as an instance. Pin shapes are copied from the pin datatype
to the drawn one, so that wires of a parent reach metal at every pin.
"""

import argparse
import os
import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The .lyt names its LEF relative to the DEF's folder, so the LEF files
    # are given here by absolute path instead.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2

    cells = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        cells.append(library)
    config.macro_layouts = cells
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream.py: no cell {args.top} in {args.def_file}")

    # Cells without a layout would stream as empty boxes.
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.cell_index() != top.cell_index() and cell.is_empty())
    if empty:
        sys.exit(f"stream.py: {len(empty)} cells have no layout, e.g. {', '.join(empty[:5])}")

    copied = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        shapes = top.shapes(index)
        target = layout.layer(info.layer, DRAWN_DATATYPE)
        for shape in shapes.each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(target).insert(shape)
                copied += 1

    layout.write(args.out)
    print(f"stream.py: {args.out}, {layout.cells()} cells, {copied} pin shapes copied to datatype {DRAWN_DATATYPE}")


if __name__ == "__main__":
    main()
