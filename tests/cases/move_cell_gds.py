"""Damaged copy of a block GDS for the base-layer XOR: one standard cell moved by 0.48 um.

The XOR below Metal1 must fail on this copy. Usage: move_cell_gds.py IN.gds OUT.gds
"""
import sys

import klayout.db as db


def main():
    source, out = sys.argv[1:3]
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if cell.name.startswith("sg13g2_") and "fill" not in cell.name and "tap" not in cell.name:
            instance.transform(db.Trans(db.Vector(int(round(0.48 / layout.dbu)), 0)))
            print("moved %s of %s by 0.48 um" % (cell.name, top.name))
            break
    else:
        raise SystemExit("move_cell_gds.py: no standard cell instance in %s" % source)
    layout.write(out)


if __name__ == "__main__":
    main()
