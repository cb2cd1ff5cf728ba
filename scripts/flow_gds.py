#!/usr/bin/env python3
"""Streams a routed DEF to GDS with KLayout and merges the kit's cell layouts into it.

Run as $PYTHON_EXE scripts/flow_gds.py DEF TOP OUT.gds --lyt LYT --lef LEF ... --gds GDS ...
"""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("defin")
    parser.add_argument("top")
    parser.add_argument("out")
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (black boxes)")
    parser.add_argument("--block-gds", nargs="*", default=[], metavar="CELL=GDS",
                        help="hardened blocks, each with its own GDS")
    args = parser.parse_args()

    # The .lyt names its LEF relative to the DEF's folder, so a DEF elsewhere loses its
    # vias with only a warning. Every LEF is given here with its full path instead.
    tech = db.Technology()
    tech.load(args.lyt)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.defin, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.defin} has no cell {args.top}")
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    # No write date in the library header, so that the same layout gives the same file.
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    kit_cells = set()
    for path in args.gds:
        layout.read(path)
        kit_cells.update(cell.name for cell in layout.each_cell())

    # A block's GDS carries its own via cells, whose names can clash with the top's. They
    # are renamed after the block before it is read over its empty cell. Its kit cells
    # equal the kit's own, so they may overwrite them.
    for entry in args.block_gds:
        name, path = entry.split("=", 1)
        if layout.cell(name) is None:
            sys.exit(f"{args.defin} has no instance of the block {name}")
        block = db.Layout()
        block.read(path)
        if block.cell(name) is None:
            sys.exit(f"{path} has no cell {name}")
        for cell in block.each_cell():
            black_box = allowed is not None and allowed.match(cell.name)
            if cell.name != name and cell.name not in kit_cells and not black_box:
                cell.name = f"{name}_{cell.name}"
        renamed = os.path.join(os.path.dirname(os.path.abspath(args.out)), f"{name}_renamed.gds")
        block.write(renamed, save_options)
        overwrite = db.LoadLayoutOptions()
        overwrite.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
        layout.read(renamed, overwrite)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(layout.cell(args.top))

    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty() and not (allowed and allowed.match(cell.name)):
            print(f"ERROR cell {cell.name} has no layout")
            errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"ERROR orphan cell {cell.name}")
            errors += 1
    vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA_") or "VIA" in cell.name)
    print(f"{args.out}: {merged.cells()} cells, {vias} via cells")
    if vias == 0:
        print("ERROR no via cells: the LEF files were not found")
        errors += 1
    merged.write(args.out, save_options)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
