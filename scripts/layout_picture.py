#!/usr/bin/env python3
"""Layout picture"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import Layout, lef_sizes, read_settings  # noqa: E402

# Drawing layer, fill colour, frame colour, dither pattern
STYLE = {
    "straps": (1, "#f3e3b0", "#f3e3b0", 0),
    "cells": (2, "#9aa5b1", "#7d8893", 0),
    "blockages": (3, "#f6c26b", "#d08a1c", 5),
    "macros": (4, "#3f6fa8", "#1d3b63", 0),
    "pins": (5, "#d02020", "#d02020", 0),
    "die": (6, "#000000", "#202020", 1),
    "congestion": (7, "#e0201a", "#a00000", 0),
    "eco_nets": (8, "#1f9e3a", "#1f9e3a", 0),
    "eco_cells": (9, "#e0207a", "#a0104a", 0),
}


def main():
    parser = argparse.ArgumentParser(description="Draw a placed or routed DEF as a PNG.")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--congestion", help="global-route congestion report whose gcells over capacity are drawn")
    parser.add_argument("--mark-cells", help="file of cell names, one a line, drawn large (an ECO's used spares and new cells)")
    parser.add_argument("--mark-nets", help="file of net names, one a line, whose wires are drawn (an ECO's changed nets)")
    parser.add_argument("--settings", default=str(Path(__file__).resolve().parent.parent / "flow" / "settings.tcl"))
    args = parser.parse_args()

    # Read the DEF as the floorplan check does
    settings = read_settings(args.settings)
    lefs = [settings["cell_lef"]] + [f"{settings['sram_dir']}/lef/{master}.lef" for master in settings["sram_masters"].split()]
    for path in [args.def_file, *lefs]:
        if not Path(path).exists():
            sys.exit(f"layout_picture: {path} is missing")
    print(f"layout_picture: reading {args.def_file}", flush=True)
    sizes = lef_sizes(lefs)
    design = Layout(args.def_file, sizes, float(settings["row_height"]))

    # Draw the die, cells, macros, blockages, pins and met5 straps in microns
    picture = db.Layout()
    picture.dbu = 0.001
    top = picture.create_cell("picture")
    layers = {name: picture.layer(style[0], 0) for name, style in STYLE.items()}
    outline = db.DPolygon([db.DPoint(x, y) for x, y in design.die])
    top.shapes(layers["die"]).insert(db.DPath(list(outline.each_point_hull()) + [next(outline.each_point_hull())], 4.0))
    for master, _orient, box in design.components.values():
        if box is None:
            continue
        kind = sizes[master][2]
        if kind.startswith("BLOCK"):
            top.shapes(layers["macros"]).insert(db.DBox(*box))
        elif kind == "CORE":
            top.shapes(layers["cells"]).insert(db.DBox(*box))
    for _kind, soft, box in design.blockages:
        top.shapes(layers["blockages"]).insert(db.DBox(*box))
    pin_size = 0.006 * (outline.bbox().width())
    for _net, special, shapes in design.pins.values():
        if not special and shapes:
            center = db.DBox(*shapes[0][1]).center()
            top.shapes(layers["pins"]).insert(db.DBox(center, center).enlarged(pin_size / 2, pin_size / 2))
    for kind, _net, layer, box in design.wires:
        if kind == "SPECIALNETS" and layer == "met5" and box[0] != box[2]:
            top.shapes(layers["straps"]).insert(db.DBox(box[0], box[1] - 0.8, box[2], box[3] + 0.8))

    # Mark the gcells over capacity, widened so that single ones show
    if args.congestion:
        if not Path(args.congestion).exists():
            sys.exit(f"layout_picture: {args.congestion} is missing")
        text = Path(args.congestion).read_text()
        entries = re.findall(r"violation type: (\w+) congestion.*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text, re.S)
        if text.count("violation type:") != len(entries):
            sys.exit(f"layout_picture: {args.congestion} holds entries that are not congestion")
        for _direction, *corners in entries:
            box = db.DBox(*[float(value) for value in corners])
            top.shapes(layers["congestion"]).insert(box.enlarged(10.0, 10.0))
        print(f"layout_picture: {len(entries)} gcell edges over capacity marked", flush=True)

    # Mark an ECO's cells and the wires of its nets
    if args.mark_nets:
        wanted = set(Path(args.mark_nets).read_text().split())
        count = 0
        for kind, net, layer, box in design.wires:
            if kind == "NETS" and net.replace("\\", "") in wanted:
                top.shapes(layers["eco_nets"]).insert(db.DBox(*box).enlarged(1.5, 1.5))
                count += 1
        print(f"layout_picture: {count} wire shapes of {len(wanted)} ECO nets marked", flush=True)
    if args.mark_cells:
        wanted = set(Path(args.mark_cells).read_text().split())
        found = 0
        for name, (_master, _orient, box) in design.components.items():
            if name.replace("\\", "") in wanted and box is not None:
                top.shapes(layers["eco_cells"]).insert(db.DBox(*box).enlarged(6.0, 6.0))
                found += 1
        print(f"layout_picture: {found} of {len(wanted)} ECO cells marked", flush=True)

    # Render at the requested width, keeping the die's proportions
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, True)
    view.max_hier()
    view.clear_layers()
    for name, (number, fill, frame, dither) in STYLE.items():
        properties = lay.LayerProperties()
        properties.source = f"{number}/0@1"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    box = top.dbbox().enlarged(outline.bbox().width() * 0.01, outline.bbox().height() * 0.01)
    height = max(1, round(args.width * box.height() / box.width()))
    view.zoom_box(box)
    view.save_image_with_options(args.png_file, args.width, height, 0, 2, 0.0, db.DBox(), False)
    print(f"layout_picture: wrote {args.png_file} ({args.width} x {height} px)", flush=True)


if __name__ == "__main__":
    main()
