"""XOR of every layer below Metal1 between two GDS files of the ffe block.

A metal-only change keeps every layer below Metal1 (wells, implants, active area, poly,
contacts, and the markers drawn with them) as it is. This script reads both GDS files, takes
every layer and datatype that either holds, leaves out the metal and via layers (Metal1 to
TopMetal2, Via1 to TopVia2, by the kit's layer numbers), and XORs each remaining layer of the
two top cells, hierarchy flattened. It prints one line a layer, with its name from the kit's
layer properties, and exits 1 if any XOR is not empty, if a file can't be read, if the two top
cells differ in name or box, or if no layer below Metal1 is found.

Usage: xor_base_layers.py A.gds B.gds LAYER_PROPERTIES.lyp [--threads N]
"""
import argparse
import re
import sys
import time

import klayout.db as db

# Metal and via layers of the kit, by GDS layer number: Metal1 8, Via1 19, Metal2 10, Via2 29,
# Metal3 30, Via3 49, Metal4 50, Via4 66, Metal5 67, TopVia1 125, TopMetal1 126, TopVia2 133,
# TopMetal2 134 (the kit's stream layer map).
METAL_AND_VIA_LAYERS = {8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}


def layer_names(path):
    """Names of the kit's layers by (layer, datatype), from its KLayout layer properties."""
    with open(path) as handle:
        text = handle.read()
    names = {}
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>(.*?)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)", block)
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
    if not names:
        raise SystemExit("xor: no layer names in %s" % path)
    return names


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise SystemExit("xor: can't read %s: %s" % (path, error))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit("xor: %s has %d top cells, not one" % (path, len(tops)))
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("layer_properties")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    names = layer_names(args.layer_properties)
    first, first_top = read(args.first)
    second, second_top = read(args.second)
    failures = []
    if first_top.name != second_top.name:
        failures.append("top cells %s and %s" % (first_top.name, second_top.name))
    if first_top.bbox() != second_top.bbox() or first.dbu != second.dbu:
        failures.append("top cell boxes %s and %s" % (first_top.bbox(), second_top.bbox()))

    layers = set()
    for layout in (first, second):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    base_layers = sorted(layer for layer in layers if layer[0] not in METAL_AND_VIA_LAYERS)
    if not base_layers:
        raise SystemExit("xor: no layer below Metal1 in either file")

    store = db.DeepShapeStore()
    store.threads = args.threads
    print("XOR below Metal1: %s against %s" % (args.first, args.second))
    print("%-24s %-8s %12s %12s %10s" % ("layer", "number", "shapes", "shapes", "xor"))
    for layer, datatype in base_layers:
        start = time.time()
        regions = []
        counts = []
        for layout, top in ((first, first_top), (second, second_top)):
            index = layout.find_layer(layer, datatype)
            region = db.Region() if index is None else db.Region(top.begin_shapes_rec(index), store)
            regions.append(region)
            counts.append(region.count())
        difference = regions[0] ^ regions[1]
        xor_count = difference.count()
        name = names.get((layer, datatype), "(not in the kit's map)")
        print("%-24s %-8s %12d %12d %10d  %.1f s" % (name, "%d/%d" % (layer, datatype), counts[0], counts[1],
                                                     xor_count, time.time() - start))
        if xor_count:
            box = difference.bbox()
            failures.append("%s %d/%d: %d shapes differ within %s" % (name, layer, datatype, xor_count, box))

    if failures:
        for failure in failures:
            print("XOR FAIL: " + failure)
        sys.exit(1)
    print("XOR PASS: %d layers below Metal1, all equal" % len(base_layers))


if __name__ == "__main__":
    main()
