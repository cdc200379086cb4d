# GDS of the block from its final DEF and the cells' and SRAMs' own GDS

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("technology")
parser.add_argument("layer_map")
parser.add_argument("def_file")
parser.add_argument("output")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="^$")
arguments = parser.parse_args()

# Routing, pins and cell references from the DEF
# The LEF files and the layer map are given with their full paths, since the technology's own
# entries count from the DEF's folder, and a layout read from elsewhere would lose its vias.
technology = db.Technology()
technology.load(arguments.technology)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.map_file = arguments.layer_map
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()

# Cell layouts
# The LEF macros name their GDS cells as foreign cells, which the cells' GDS then fills.
for gds in arguments.gds:
    layout.read(gds)

# Every cell under the top needs a layout, but for the SRAMs' empty placeholders.
allowed = re.compile(arguments.allow_empty)
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not allowed.search(cell.name):
        empty.append(cell.name)
if empty:
    sys.exit(f"cells without a layout: {' '.join(sorted(empty)[:10])}")

save_options = db.SaveLayoutOptions()
save_options.select_cell(top.cell_index())
layout.write(arguments.output, save_options)
print(f"{arguments.output}: top cell {top.name}, {len(top.called_cells())} cells")
