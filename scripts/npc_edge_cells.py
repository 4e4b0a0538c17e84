#!/usr/bin/env python3
# Cells whose nitride poly cut meets the cell edge at an odd height

import argparse
import collections
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("out")
args = parser.parse_args()

# Read the cell layouts
layout = db.Layout()
layout.read(args.gds)
npc = layout.layer(95, 20)
boundary = layout.layer(236, 0)
dbu = layout.dbu

# Collect the npc span on each vertical edge of each cell
edges = {}
counts = collections.Counter()
for cell in layout.each_cell():
    if not cell.name.startswith("sky130_fd_sc_hd__"):
        continue
    shapes = db.Region(cell.begin_shapes_rec(npc)).merged()
    box = db.Region(cell.begin_shapes_rec(boundary)).bbox()
    if box.empty() or shapes.is_empty():
        continue
    spans = []
    for x in (box.left, box.right):
        strip = db.Region(db.Box(x - 1, box.bottom - 1000, x + 1, box.top + 1000))
        spans.append(tuple(sorted((round(p.bbox().bottom * dbu, 3), round(p.bbox().top * dbu, 3))
                                  for p in (shapes & strip).each())))
    edges[cell.name] = spans
    counts.update(span for span in spans if span)
if not counts:
    sys.exit("npc_edge_cells: no cell has nitride poly cut at its edge, so the layer map is wrong")

# Keep the cells that differ from the library's usual span
# Two abutting cells whose npc meets the shared edge at different heights leave a notch under
# the 0.27 um npc spacing (rule npc.2), so these cells get a site of padding on both sides.
usual = counts.most_common(1)[0][0]
odd = sorted(name for name, spans in edges.items() if any(span and span != usual for span in spans))
with open(args.out, "w") as stream:
    stream.write("\n".join(odd) + "\n")
print(f"npc_edge_cells: usual npc edge span {usual} um in {counts[usual]} cell edges")
print(f"npc_edge_cells: {len(odd)} cells with another span written to {args.out}")
