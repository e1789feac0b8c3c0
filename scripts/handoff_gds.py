#!/usr/bin/env python3
# ============================================================================
# handoff_gds.py -- tile layout merged into the top's GDS
# ============================================================================

import argparse
import sys

import klayout.db as kdb


def load(path, name):
    layout = kdb.Layout()
    layout.read(path)
    if not layout.has_cell(name):
        sys.exit(f"handoff gds: FAIL {path} holds no cell {name}")
    return layout, layout.cell(layout.cell_by_name(name))


def shapes_by_layer(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    return shapes


# Subcells are compared by outline and shapes, not by name, because the
# merge renames the tile's vias where the top has vias of the same name.
def contents(layout, cell):
    children = sorted(
        (layout.cell(child).bbox().to_s(), sorted(shapes_by_layer(layout, layout.cell(child)).items()))
        for child in cell.each_child_cell())
    return cell.bbox().to_s(), shapes_by_layer(layout, cell), (cell.child_instances(), children)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="GDS of the top")
    parser.add_argument("--top-cell", required=True)
    parser.add_argument("--block", required=True, help="GDS of the tile")
    parser.add_argument("--block-cell", required=True)
    parser.add_argument("--instances", type=int, required=True)
    args = parser.parse_args()

    top_layout, top = load(args.top, args.top_cell)
    if [cell.name for cell in top_layout.top_cells()] != [args.top_cell]:
        sys.exit(f"handoff gds: FAIL the top cells of {args.top} are not just {args.top_cell}")
    _, merged = load(args.top, args.block_cell)
    block_layout, block = load(args.block, args.block_cell)

    failures = []
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == args.block_cell)
    if placed != args.instances:
        failures.append(f"{args.top_cell} places {placed} instances of {args.block_cell}, not {args.instances}")

    found = contents(top_layout, merged)
    expected = contents(block_layout, block)
    for label, have, want in zip(("outline", "shapes by layer", "instances and subcells"), found, expected):
        if have != want:
            failures.append(f"{args.block_cell} in {args.top} differs from {args.block} in its {label}")

    shapes = sum(found[1].values())
    print(f"{args.top_cell}: {placed} instances of {args.block_cell}, outline {found[0]}, "
          f"{shapes} shapes on {len(found[1])} layers and {found[2][0]} instances of {len(found[2][1])} subcells, as in {args.block}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures or shapes == 0:
        sys.exit("handoff gds: FAIL")
    print("handoff gds: PASS")


if __name__ == "__main__":
    main()
