# Picture of a finished layout from its GDS, all levels shown, in KLayout's default layer colours
# Usage: $PYTHON_EXE scripts/gds_picture.py build/ffe_c0/final.gds runs/ffe_c0_r13_routed.png
import sys

import klayout.lay as lay

view = lay.LayoutView()
view.load_layout(sys.argv[1], 0)
view.max_hier()
view.zoom_fit()
view.save_image(sys.argv[2], 1400, 734)
