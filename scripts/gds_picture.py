# Picture of a finished layout from its GDS, all levels shown, in KLayout's default layer colours
# Usage: $PYTHON_EXE scripts/gds_picture.py build/ffe_c0/final.gds runs/ffe_c0_r13_routed.png [WIDTH HEIGHT]
# The picture is 1400 x 734 pixels unless a size is given (a square outline takes a square one).
import sys

import klayout.lay as lay

if len(sys.argv) not in (3, 5):
    sys.exit("usage: gds_picture.py GDS PNG [WIDTH HEIGHT]")
width, height = (int(sys.argv[3]), int(sys.argv[4])) if len(sys.argv) == 5 else (1400, 734)
view = lay.LayoutView()
view.load_layout(sys.argv[1], 0)
view.max_hier()
view.zoom_fit()
view.save_image(sys.argv[2], width, height)
