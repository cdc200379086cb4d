"""Writes the design description of revision C0 from an A1-style one.

C0's description is A1's (its RTL files already replaced by the C0 copies, every bench run with
+revision=A1) with the core clock at 180 MHz: the period and target of clk, and the functional
constraints of C0 in place of A0's as the first, main mode of the flow.
Usage: design_c0.py A1_STYLE_JSON C0_FUNC_SDC PERIOD_NS OUT_JSON
"""
import json
import sys


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: design_c0.py A1_STYLE_JSON C0_FUNC_SDC PERIOD_NS OUT_JSON")
    source, sdc, period, out = sys.argv[1:]
    period = float(period)
    with open(source) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        raise SystemExit("design_c0.py: %d clocks named clk in %s, not 1" % (len(clocks), source))
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    sdcs = design["flow"]["sdc"]
    if not sdcs or not sdcs[0].endswith("ffe_func.sdc"):
        raise SystemExit("design_c0.py: the first constraints of %s are not the functional ones" % source)
    sdcs[0] = sdc
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
