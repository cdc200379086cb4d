"""Writes the design description of revision A1 from the A0 one (design.json).

The A1 description differs in two ways only: its RTL files are the patched copies in the A1
build folder, and every bench run carries +revision=A1, so that the bench expects the cursor
override and the sticky timeout bit. Usage: design_a1.py A0_JSON A1_RTL_DIR OUT_JSON
"""
import json
import os
import sys


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: design_a1.py A0_JSON A1_RTL_DIR OUT_JSON")
    source, rtl_dir, out = sys.argv[1:]
    with open(source) as handle:
        design = json.load(handle)
    files = []
    for path in design["files"]:
        copy = os.path.join(rtl_dir, os.path.basename(path))
        if not os.path.isfile(copy):
            raise SystemExit("design_a1.py: %s has no patched copy %s" % (path, copy))
        files.append(copy)
    design["files"] = files
    runs = design["bench"]["plusargs"]
    if not runs:
        raise SystemExit("design_a1.py: the A0 description has no bench runs")
    design["bench"]["plusargs"] = [run + " +revision=A1" for run in runs]
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
