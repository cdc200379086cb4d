# Largest distance, in microns, by which any layer of a cell reaches beyond the cell's outline

import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("layer_map")
parser.add_argument("gds", nargs="+")
arguments = parser.parse_args()

# Outline layer
# The kit draws each cell's outline on the layer that the DEF layer map gives the die area.
outline = None
with open(arguments.layer_map) as layer_map:
    for line in layer_map:
        fields = line.split()
        if len(fields) == 4 and fields[0] == "DIEAREA":
            outline = db.LayerInfo(int(fields[2]), int(fields[3]))
if outline is None:
    raise SystemExit(f"{arguments.layer_map}: no DIEAREA entry")

# Overhang of every layer of every cell that has an outline
overhang = 0
worst = None
for gds in arguments.gds:
    layout = db.Layout()
    layout.read(gds)
    outline_index = layout.find_layer(outline)
    if outline_index is None:
        continue
    for cell in layout.each_cell():
        box = cell.bbox_per_layer(outline_index)
        if box.empty():
            continue
        for index in layout.layer_indexes():
            if index == outline_index:
                continue
            shapes = cell.bbox_per_layer(index)
            if shapes.empty():
                continue
            reach = max(box.left - shapes.left, shapes.right - box.right, box.bottom - shapes.bottom, shapes.top - box.top)
            if reach * layout.dbu > overhang:
                overhang = reach * layout.dbu
                worst = f"{cell.name} {layout.get_info(index)}"
if worst is None:
    raise SystemExit("no cell with an outline in " + " ".join(arguments.gds))
print(f"{overhang:.3f} {worst}")
