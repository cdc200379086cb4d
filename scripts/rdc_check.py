#!/usr/bin/env python3
"""Reset-domain check of the ffe RTL across its two clocks and two resets.

Rule (specification, section "Clocks and modes"; integration notes, section "Clocks and
resets"): no flop takes as data a signal that is changed asynchronously by a reset that does not
clear that flop, except the first flop of a two-flop synchroniser (module ffe_sync). It is judged
for each pair of a reset port and a clock given by --pair. By default these are the mclk flops
against the core reset rst_n, the clk and the mclk flops against the management reset mrst_n,
and the clk flops against rst_n for the signals that they take from mclk flops (a pair ending
in ":cross" counts only sources that are flops of the other clock). The clk flops against rst_n
for signals of clk flops, the core's own reset within its own clock, are only counted
(--not-judged): the flops without that reset that take its signals are printed, and nothing
more.

The RTL is elaborated and flattened by Yosys (procedural blocks turned into flops, no
optimisation that could merge or remove flops); the kit cells that the wrappers instantiate are
read as black boxes, with the port directions taken from the kit's own models. Then:

- a flop's clock is traced back through wires, logic and the clock gate cell's CLK pin to a
  port: clk or mclk;
- the signals that a reset changes asynchronously are its port and everything reached from it
  forward through logic and through the asynchronous reset or set pins of flops (a flop cleared
  by such a signal has an output that the reset changes asynchronously);
- for every flop of the pair's clock not cleared by the pair's reset, the logic cone of its
  data, enable and synchronous reset pins is walked back to flop outputs and ports. A source that
  the reset changes asynchronously is a violation, unless the flop is the first flop of a
  synchroniser.

The check fails on any violation, on a flop whose clock reaches no port or both, on a cell
type it does not know, and on any Yosys error.
"""
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict, deque

FLOP_TYPES = {
    "$dff": ("CLK", [], ["D"]),
    "$dffe": ("CLK", [], ["D", "EN"]),
    "$adff": ("CLK", ["ARST"], ["D"]),
    "$adffe": ("CLK", ["ARST"], ["D", "EN"]),
    "$sdff": ("CLK", [], ["D", "SRST"]),
    "$sdffe": ("CLK", [], ["D", "SRST", "EN"]),
    "$sdffce": ("CLK", [], ["D", "SRST", "EN"]),
    "$dffsr": ("CLK", ["SET", "CLR"], ["D"]),
    "$dffsre": ("CLK", ["SET", "CLR"], ["D", "EN"]),
    "$aldff": ("CLK", ["ALOAD", "AD"], ["D"]),
    "$aldffe": ("CLK", ["ALOAD", "AD"], ["D", "EN"]),
}
# Cells of the kit read as black boxes: clock gate, and the SRAM macros
CLOCK_GATE = "sg13g2_slgcp_1"


def kit_stub(path, name):
    """Black-box declaration of one kit module: its header and port declarations."""
    text = open(path).read()
    start = re.search(r"\bmodule\s+%s\b" % re.escape(name), text)
    if not start:
        raise SystemExit("RDC CHECK FAIL: module %s not found in %s" % (name, path))
    end = text.index("endmodule", start.start())
    body = text[start.start():end]
    header = body[:body.index(";") + 1]
    decls = [line.strip() for line in body[len(header):].splitlines()
             if re.match(r"\s*(input|output|inout)\b", line)]
    if not decls:
        raise SystemExit("RDC CHECK FAIL: no port declarations for %s in %s" % (name, path))
    return "(* blackbox *)\n%s\n%s\nendmodule\n" % (header, "\n".join(decls))


def elaborate(files, kit_files, top, workdir):
    stubs = []
    for path in kit_files:
        name = os.path.splitext(os.path.basename(path))[0]
        if name.startswith("sg13g2_stdcell"):
            name = CLOCK_GATE
        stubs.append(kit_stub(path, name))
    stub_file = os.path.join(workdir, "kit_stubs.v")
    with open(stub_file, "w") as handle:
        handle.write("\n".join(stubs))
    hier_json = os.path.join(workdir, "hier.json")
    flat_json = os.path.join(workdir, "flat.json")
    script = "\n".join([
        "read_verilog -sv %s" % stub_file,
        "read_verilog -sv %s" % " ".join(files),
        "hierarchy -check -top %s" % top,
        "proc",
        "write_json %s" % hier_json,
        "flatten",
        "opt_clean",
        "write_json %s" % flat_json,
    ])
    script_file = os.path.join(workdir, "rdc.ys")
    with open(script_file, "w") as handle:
        handle.write(script + "\n")
    result = subprocess.run(["yosys", "-q", "-s", script_file], capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        raise SystemExit("RDC CHECK FAIL: Yosys exited with %d" % result.returncode)
    return json.load(open(hier_json)), json.load(open(flat_json))


def sync_instances(hier, top):
    """Hierarchical paths of every ffe_sync instance."""
    paths = []

    def walk(module, prefix):
        for cell_name, cell in hier["modules"][module]["cells"].items():
            kind = cell["type"]
            if kind == "ffe_sync":
                paths.append(prefix + cell_name)
            elif kind in hier["modules"]:
                # Modules with parameters are named $paramod\NAME\...: walked into as well
                walk(kind, prefix + cell_name + ".")

    walk(top, "")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", default="ffe")
    parser.add_argument("--kit", action="append", default=[], help="kit model file of a black box")
    parser.add_argument("--label", default="design")
    parser.add_argument("--pair", action="append", default=None,
                        help="RESET:CLOCK[:cross] to judge (default rst_n:mclk, rst_n:clk:cross, mrst_n:clk, mrst_n:mclk)")
    parser.add_argument("--not-judged", action="append", default=None,
                        help="RESET:CLOCK to count only (default rst_n:clk)")
    parser.add_argument("--work", default=None)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    if args.pair is None:
        args.pair = ["rst_n:mclk", "rst_n:clk:cross", "mrst_n:clk", "mrst_n:mclk"]
    if args.not_judged is None:
        args.not_judged = ["rst_n:clk"]
    for pair in args.pair + args.not_judged:
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*:(clk|mclk)(:cross)?", pair):
            raise SystemExit("RDC CHECK FAIL: bad pair %s" % pair)

    workdir = args.work or tempfile.mkdtemp(prefix="rdc_")
    os.makedirs(workdir, exist_ok=True)
    hier, flat = elaborate(args.files, args.kit, args.top, workdir)
    module = flat["modules"][args.top]
    sync_paths = set(sync_instances(hier, args.top))

    # Names of bits, ports, drivers
    bit_names = defaultdict(list)
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                bit_names[bit].append(name if len(net["bits"]) == 1 else "%s[%d]" % (name, index))
    port_bits = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                if isinstance(bit, int):
                    port_bits[bit] = name
    driver = {}
    flops = {}
    errors = []
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        directions = cell.get("port_directions", {})
        if kind == "$scopeinfo":
            # Hierarchy marker left by flatten, with no connections
            continue
        if kind in FLOP_TYPES:
            flops[cell_name] = cell
        elif kind.startswith("$") and ("dff" in kind or "dlatch" in kind or kind in ("$sr", "$mem", "$mem_v2")):
            errors.append("cell %s of type %s is not known to the check" % (cell_name, kind))
        elif not directions:
            errors.append("cell %s of type %s has no port directions" % (cell_name, kind))
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = (cell_name, port)

    def inputs_of(cell):
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        yield port, bit

    # Clock of each flop: back through logic and the clock gate's CLK pin to a port
    def clock_ports(bit):
        found = set()
        seen = set()
        queue = deque([bit])
        while queue:
            current = queue.popleft()
            if current in seen:
                continue
            seen.add(current)
            if current in port_bits:
                found.add(port_bits[current])
                continue
            if current not in driver:
                continue
            cell_name, _ = driver[current]
            cell = module["cells"][cell_name]
            if cell["type"] in FLOP_TYPES:
                found.add("flop " + cell_name)
                continue
            if cell["type"] == CLOCK_GATE:
                queue.extend(b for b in cell["connections"]["CLK"] if isinstance(b, int))
                continue
            if not cell["type"].startswith("$"):
                found.add("cell " + cell["type"])
                continue
            queue.extend(b for _, b in inputs_of(cell))
        return found

    flop_clock = {}
    for name, cell in flops.items():
        clock_pin = FLOP_TYPES[cell["type"]][0]
        ports = set()
        for bit in cell["connections"][clock_pin]:
            if isinstance(bit, int):
                ports |= clock_ports(bit)
        ports.discard("test_mode")
        ports.discard("scan_en")
        if len(ports) != 1 or next(iter(ports)) not in ("clk", "mclk"):
            errors.append("flop %s (%s): clock traced to %s" % (name, flop_q_name(cell, bit_names), sorted(ports)))
        else:
            flop_clock[name] = next(iter(ports))

    readers = defaultdict(list)
    for cell_name, cell in module["cells"].items():
        for port, bit in inputs_of(cell):
            readers[bit].append((cell_name, port))

    # Signals that a reset changes asynchronously: forward from its port, and the flops it clears
    def reset_reach(port_name):
        changed = set(bit for bit, name in port_bits.items() if name == port_name)
        if not changed:
            raise SystemExit("RDC CHECK FAIL: no input port %s" % port_name)
        cleared = set()
        queue = deque(changed)
        while queue:
            bit = queue.popleft()
            for cell_name, port in readers[bit]:
                cell = module["cells"][cell_name]
                kind = cell["type"]
                if kind in FLOP_TYPES:
                    if port not in FLOP_TYPES[kind][1]:
                        continue
                    cleared.add(cell_name)
                    outputs = cell["connections"]["Q"]
                elif kind.startswith("$"):
                    outputs = [b for p, bits in cell["connections"].items()
                               if cell["port_directions"].get(p) == "output" for b in bits]
                else:
                    # Black boxes: the clock gate's output is a clock, the SRAMs change only at edges
                    continue
                for out in outputs:
                    if isinstance(out, int) and out not in changed:
                        changed.add(out)
                        queue.append(out)
        return changed, cleared

    # Logic cone of a flop's data pins, back to flop outputs, black boxes and ports
    def cone_sources(bits):
        sources = set()
        seen = set()
        queue = deque(b for b in bits if isinstance(b, int))
        while queue:
            bit = queue.popleft()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in port_bits or bit not in driver:
                sources.add(bit)
                continue
            cell_name, _ = driver[bit]
            cell = module["cells"][cell_name]
            if cell["type"] in FLOP_TYPES or not cell["type"].startswith("$"):
                sources.add(bit)
                continue
            queue.extend(b for _, b in inputs_of(cell))
        return sources

    cones = {}

    def flop_cone(name):
        if name not in cones:
            cell = flops[name]
            data_bits = []
            for pin in FLOP_TYPES[cell["type"]][2]:
                data_bits.extend(cell["connections"][pin])
            cones[name] = cone_sources(data_bits)
        return cones[name]

    # One pair: the flops of a clock against a reset
    def judge(reset, clock, cross=False):
        changed, cleared = reset_reach(reset)
        if cross:
            # Only outputs of flops of the other clock count
            other = set()
            for name, cell in flops.items():
                if flop_clock.get(name) not in (None, clock):
                    other.update(b for b in cell["connections"]["Q"] if isinstance(b, int))
            changed = changed & other
        clock_flops = sorted(n for n, c in flop_clock.items() if c == clock)
        firsts = []
        found = []
        cleared_here = []
        for name in clock_flops:
            cell = flops[name]
            q_name = flop_q_name(cell, bit_names)
            if name in cleared:
                cleared_here.append(q_name)
                continue
            bad = sorted(set(describe(b, bit_names, port_bits) for b in flop_cone(name) if b in changed))
            if not bad:
                continue
            instance = q_name.rsplit(".", 1)[0] if "." in q_name else ""
            if instance in sync_paths and q_name.split("[")[0].endswith(".first_q"):
                firsts.append(q_name)
                continue
            found.append((q_name, bad))
        return clock_flops, cleared_here, firsts, found

    failed = bool(errors)
    total = 0
    print("%s: %d registers, %d on clk, %d on mclk"
          % (args.label, len(flops), sum(1 for c in flop_clock.values() if c == "clk"),
             sum(1 for c in flop_clock.values() if c == "mclk")))
    for message in errors:
        print("RDC CHECK FAIL: %s: %s" % (args.label, message))
    for pair in args.pair:
        reset, clock = pair.split(":")[:2]
        cross = pair.endswith(":cross")
        clock_flops, cleared_here, firsts, found = judge(reset, clock, cross)
        print("%s: %s flops against %s%s: %d flops, %d cleared by it"
              % (args.label, clock, reset, " (signals from flops of the other clock)" if cross else "",
                 len(clock_flops), len(cleared_here)))
        if clock == "mclk":
            print("  cleared: %s" % (", ".join(sorted(set(strip_index(n) for n in cleared_here))) or "none"))
        print("  synchroniser first flops taking its signals: %s" % (", ".join(sorted(firsts)) or "none"))
        for q_name, bad in found:
            shown = ", ".join(bad[:4]) + (" and %d more" % (len(bad) - 4) if len(bad) > 4 else "")
            print("RDC CHECK FAIL: %s: %s flop %s, not cleared by %s, takes %s" % (args.label, clock, q_name, reset, shown))
        total += len(found)
        if found:
            failed = True
        else:
            print("  pass: no %s flop outside %s takes a signal that it changes asynchronously, except %d synchroniser first flops"
                  % (clock, reset, len(firsts)))
    for pair in args.not_judged:
        reset, clock = pair.split(":")
        _, _, firsts, found = judge(reset, clock)
        names = sorted(q for q, _ in found)
        print("%s: %s flops against %s not judged: %d flops without it take its signals%s"
              % (args.label, clock, reset, len(found), (": " + ", ".join(names)) if len(names) <= 8 else ""))
    if failed:
        print("RDC CHECK FAIL: %s: %d violations, %d errors" % (args.label, total, len(errors)))
        return 1
    print("RDC CHECK PASS: %s: %s" % (args.label, ", ".join(args.pair)))
    return 0


def flop_q_name(cell, bit_names):
    for bit in cell["connections"]["Q"]:
        if isinstance(bit, int) and bit_names.get(bit):
            return sorted(bit_names[bit], key=lambda n: (n.startswith("$"), len(n)))[0]
    return "?"


def strip_index(name):
    return name.split("[")[0]


def describe(bit, bit_names, port_bits):
    if bit in port_bits:
        return "port " + port_bits[bit]
    names = bit_names.get(bit)
    if names:
        return strip_index(sorted(names, key=lambda n: (n.startswith("$"), len(n)))[0])
    return "bit %d" % bit


if __name__ == "__main__":
    sys.exit(main())
