#!/usr/bin/env python3
"""Tables of the A1 ECO's own timing report for runs/: the setup slack at the slow corner and
the hold slack at the fast corner of the clock-gate enables of taps 2 and 4 of each pair and of
the two changed registers, and the slow-corner load and slew of each new net's driver.

    python3 scripts/a1_eco_figures.py build/ffe_a1/reports/a1_eco_timing.txt

The report is written by eco/a1_eco.tcl on its own extraction. A missing section, endpoint or
net figure stops the script with an error."""
import re
import sys

SLACK = re.compile(r"(\S+)\s+\(\S+\)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \((MET|VIOLATED)\)")
PATH_LINE = re.compile(r"\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+[\d.]+ [v^] ")


def slacks(text):
    found = {}
    corner = kind = None
    for line in text.splitlines():
        heading = re.match(r"Corner (\w+): the clock-gate enables", line)
        if heading:
            corner = heading.group(1)
            continue
        if line.startswith("Corner "):
            corner = None
        if line.startswith("min_delay"):
            kind = "hold"
        elif line.startswith("max_delay"):
            kind = "setup"
        match = SLACK.match(line)
        if match and corner:
            found[(corner, kind, match.group(1))] = (float(match.group(4)), match.group(5))
    return found


def nets(text):
    start = text.find("Corner slow: slew and load on the new nets")
    end = text.find("Corner fast: slew and load on the new nets")
    if start < 0 or end < 0:
        raise SystemExit("a1_eco_figures: no slew and load section")
    rows = []
    for block in re.split(r"\nNet ", text[start:end])[1:]:
        name = block.split("\n")[0].strip()
        load = re.search(r"Total capacitance: ([\d.]+)-([\d.]+)", block)
        driver = re.search(r"Driver pins\n (\S+) output \((\S+)\)", block)
        if not load or not driver:
            raise SystemExit(f"a1_eco_figures: net {name} has no load or driver")
        slew = None
        for line in block.splitlines():
            if driver.group(1) in line and PATH_LINE.match(line):
                slew = float(line.split()[1])
        if slew is None:
            raise SystemExit(f"a1_eco_figures: net {name} has no slew at its driver")
        rows.append((name, driver.group(2), float(load.group(2)) * 1000.0, slew))
    if not rows:
        raise SystemExit("a1_eco_figures: no new nets")
    return rows


def main(path):
    with open(path) as handle:
        text = handle.read()
    found = slacks(text)
    print(f"# Figures of {path}, written by scripts/a1_eco_figures.py")
    print()
    print("## Clock-gate enables of taps 2 and 4 and the changed registers (ns)")
    print(f"{'endpoint':48} {'setup, slow':>12} {'hold, fast':>11}")
    endpoints = [f"u_fir{pair}.tap[{tap}].u_cg.u_cell/GATE" for pair in range(4) for tap in (2, 4)]
    endpoints += sorted({name for (_, _, name) in found if not name.endswith("/GATE")})
    if len(endpoints) != 10:
        raise SystemExit(f"a1_eco_figures: {len(endpoints) - 8} changed registers, not 2")
    for endpoint in endpoints:
        try:
            setup = found[("slow", "setup", endpoint)]
            hold = found[("fast", "hold", endpoint)]
        except KeyError:
            raise SystemExit(f"a1_eco_figures: no slack for {endpoint}")
        print(f"{endpoint:48} {setup[0]:12.2f} {hold[0]:11.2f}")
    print()
    rows = nets(text)
    print(f"## New nets at the slow corner: {len(rows)} nets, largest loads first")
    print(f"{'net':32} {'driver':16} {'load (fF)':>10} {'slew (ns)':>10}")
    for name, cell, load, slew in sorted(rows, key=lambda row: -row[2]):
        print(f"{name:32} {cell:16} {load:10.0f} {slew:10.3f}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit("usage: a1_eco_figures.py A1_ECO_TIMING_REPORT")
    main(sys.argv[1])
