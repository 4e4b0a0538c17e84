#!/usr/bin/env python3
"""GDS merge"""

import argparse
import sys
import time
from pathlib import Path

import klayout.db as db

METAL_LAYERS = (67, 68, 69, 70, 71, 72)
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def say(message):
    print(f"[{time.strftime('%H:%M:%S')}] gds_merge: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' and macros' own layouts.")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--map", required=True, help="KLayout layer map for LEF and DEF")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF, in order")
    parser.add_argument("--gds", action="append", default=[], help="cell and macro GDS")
    parser.add_argument("--top", default="m13_rx")
    args = parser.parse_args()

    for path in [args.def_file, args.map, *args.lef, *args.gds]:
        if not Path(path).is_file():
            sys.exit(f"gds_merge: {path} is missing")

    # Read the routed DEF with its LEF views
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = str(Path(args.map).resolve())
    config.lef_files = [str(Path(path).resolve()) for path in args.lef]
    config.read_lef_with_def = False
    config.dbu = 0.001
    layout = db.Layout()
    say(f"reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: the DEF has no cell {args.top}")

    # Empty the LEF views so that the GDS layouts replace them
    masters = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
            masters.add(cell.name)
    say(f"{len(masters)} masters placed")

    # Merge the cell and macro layouts
    for path in args.gds:
        say(f"reading {path}")
        layout.read(path)

    # Fail on any placed master that no GDS file holds
    empty = sorted(name for name in masters if layout.cell(name).is_empty() and layout.cell(name).child_cells() == 0)
    if empty:
        sys.exit(f"gds_merge: {len(empty)} masters have no layout, first {empty[:5]}")

    # Copy the top's pin shapes onto drawn metal, because the router's wires stop at them
    copied = 0
    for layer_number in METAL_LAYERS:
        pin = layout.find_layer(layer_number, PIN_DATATYPE)
        if pin is None:
            continue
        drawing = layout.layer(layer_number, DRAWING_DATATYPE)
        shapes = top.shapes(pin)
        for shape in shapes.each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawing).insert(shape)
                copied += 1
    say(f"copied {copied} pin shapes from datatype {PIN_DATATYPE} to {DRAWING_DATATYPE}")

    # Keep the top and what it instantiates
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)
    layout.write(args.gds_file)
    say(f"wrote {args.gds_file} with {len(top.called_cells())} cells under {args.top}")


if __name__ == "__main__":
    main()
