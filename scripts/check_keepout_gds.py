# Shapes of a GDS inside a keep-out, on every layer, with the cells' own layouts

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("layer_map")
parser.add_argument("box", nargs=4, type=float, help="x1 y1 x2 y2 in um")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
keepout = db.DBox(*arguments.box).to_itype(layout.dbu)

# The die outline of the top cell covers the keep-out by definition, and is left out.
outline = None
with open(arguments.layer_map) as layer_map:
    for line in layer_map:
        fields = line.split()
        if len(fields) == 4 and fields[0] == "DIEAREA":
            outline = layout.find_layer(int(fields[2]), int(fields[3]))

intruding = 0
for index in layout.layer_indexes():
    shapes = top.begin_shapes_rec_overlapping(index, keepout)
    if index == outline:
        shapes.min_depth = 1
    inside = db.Region(shapes) & db.Region(keepout)
    if inside.is_empty():
        continue
    intruding += 1
    depth = max(min(keepout.right - polygon.bbox().left, keepout.top - polygon.bbox().bottom) for polygon in inside.each())
    print(f"{layout.get_info(index)}: {inside.count()} shape(s), up to {depth * layout.dbu:.3f} um inside, within {inside.bbox().to_dtype(layout.dbu)}")

print(f"{arguments.gds}: {intruding} layer(s) with shapes in the keep-out {keepout.to_dtype(layout.dbu)}")
sys.exit(1 if intruding else 0)
