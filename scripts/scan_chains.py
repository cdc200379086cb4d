#!/usr/bin/env python3
"""Trace the scan chains of a gate-level netlist and write their lengths as plusargs."""

import argparse
import re
import sys
from collections import defaultdict, deque

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")

# Cells that pass the chain through unchanged or inverted, by input and output pin
BUFFERS = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")
LOCKUP_LATCH = re.compile(r"sg13g2_dllrq_\d+$")


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    cells = {}
    loads = defaultdict(list)
    for cell, name, body in INSTANCE.findall(text):
        pins = dict(CONNECTION.findall(body))
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin not in ("Q", "X", "Y", "GCLK", "L_HI", "L_LO"):
                loads[net].append((name, pin))
    return cells, loads


def output_of(cell, pins):
    """Output net and inversion of a cell that the chain may pass through."""
    if BUFFERS.match(cell):
        return pins.get("X"), 0
    if INVERTERS.match(cell):
        return pins.get("Y"), 1
    return None, 0


def next_stops(net, cells, loads, chain_count):
    """Scan data inputs, lockup latches and scan outputs reached from a net through buffers and inverters."""
    stops = []
    seen = {net}
    queue = deque([(net, 0)])
    while queue:
        current, inverted = queue.popleft()
        port = re.fullmatch(r"scan_out\[(\d+)\]", current)
        if port and int(port.group(1)) < chain_count:
            stops.append(("port", int(port.group(1)), inverted))
        for name, pin in loads.get(current, []):
            cell, pins = cells[name]
            if pin == "SCD":
                stops.append(("flop", name, inverted))
            elif pin == "D" and LOCKUP_LATCH.match(cell):
                stops.append(("latch", name, inverted))
            elif pin == "A":
                output, inversion = output_of(cell, pins)
                if output is not None and output not in seen:
                    seen.add(output)
                    queue.append((output, inverted ^ inversion))
    return stops


def trace_chain(chain, cells, loads, chain_count, in_chain):
    net = f"scan_in[{chain}]"
    flops = []
    latches = 0
    inverted = 0
    while True:
        stops = next_stops(net, cells, loads, chain_count)
        if len(stops) != 1:
            after = flops[-1] if flops else f"scan_in[{chain}]"
            found = ", ".join(str(stop[1]) for stop in stops) or "nothing"
            raise ValueError(f"chain {chain} after {after} reaches {found}, not exactly one scan cell or scan_out")
        kind, target, inversion = stops[0]
        inverted ^= inversion
        if kind == "port":
            if target != chain:
                raise ValueError(f"chain {chain} ends at scan_out[{target}]")
            if not flops:
                raise ValueError(f"chain {chain} holds no flop")
            return flops, latches, inverted
        if target in in_chain:
            raise ValueError(f"chain {chain} reaches {target} a second time, which chain {in_chain[target]} holds")
        in_chain[target] = chain
        if kind == "flop":
            flops.append(target)
        else:
            latches += 1
        net = cells[target][1].get("Q")
        if net is None:
            raise ValueError(f"chain {chain} stops at {target}, whose Q is open")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("plusargs", help="file of plusargs for the shift testbench")
    parser.add_argument("--chains", type=int, default=8)
    args = parser.parse_args()

    cells, loads = read_netlist(args.netlist)
    in_chain = {}
    lines = []
    errors = []
    latch_count = 0
    for chain in range(args.chains):
        try:
            flops, latches, inverted = trace_chain(chain, cells, loads, args.chains, in_chain)
        except ValueError as error:
            errors.append(str(error))
            continue
        latch_count += latches
        print(f"chain {chain}: {len(flops)} flops, {latches} lockup latches, "
              f"{'inverting' if inverted else 'not inverting'}, {flops[0]} to {flops[-1]}")
        lines.append(f"+scan_length_{chain}={len(flops)}")
        lines.append(f"+scan_invert_{chain}={inverted}")

    # Every flop in a chain
    flops = [name for name, (cell, pins) in cells.items() if "CLK" in pins and "D" in pins]
    outside = [name for name in flops if name not in in_chain]
    if not errors and outside:
        errors.append(f"{len(outside)} flops are in no chain, such as {outside[0]}")

    for error in errors:
        print(f"scan chains: {error}", file=sys.stderr)
    if errors:
        return 1
    print(f"{len(flops)} flops and {latch_count} lockup latches in {args.chains} chains")
    with open(args.plusargs, "w") as output:
        output.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
