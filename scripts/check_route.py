#!/usr/bin/env python3
"""Routed-design gate of the integration run: router and antenna violations, and slack."""
import re
import sys
from pathlib import Path


def last_number(pattern, text, what):
    found = re.findall(pattern, text, re.MULTILINE)
    if not found:
        raise SystemExit(f"FAIL  {what}: no line matching '{pattern}' in the route log")
    return float(found[-1])


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: check_route.py ROUTE_LOG PENDING")
    log = Path(sys.argv[1])
    if not log.exists():
        raise SystemExit(f"FAIL  route log {log} is missing")
    text = log.read_text()
    listed = pending_keys(Path(sys.argv[2]))

    # Figures of the last pass
    figures = {
        "route_violations": last_number(r"Number of violations = (\d+)", text, "router violations"),
        "route_antennas": last_number(r"Found (\d+) net violations", text, "antenna violations"),
    }

    # Slack by corner where the stage reports it so, else the worst over the loaded corners
    corners = {}
    for corner, setup, hold in re.findall(
            r"^(\w+) corner: worst setup slack (-?[\d.]+) ns, worst hold slack (-?[\d.]+) ns", text, re.MULTILINE):
        corners[corner] = (float(setup), float(hold))
    if corners:
        figures["route_setup"] = min(setup for setup, hold in corners.values())
        figures["route_hold"] = min(hold for setup, hold in corners.values())
    else:
        figures["route_setup"] = last_number(r"^worst slack max (-?[\d.]+)", text, "setup slack")
        figures["route_hold"] = last_number(r"^worst slack min (-?[\d.]+)", text, "hold slack")

    failed = 0
    for key, value in figures.items():
        bad = value > 0 if key in ("route_violations", "route_antennas") else value < 0
        if not bad:
            state = "PASS"
        elif key in listed:
            state = "OPEN"
        else:
            state = "FAIL"
            failed += 1
        print(f"{state:5} {key:17} {value:g}")

    if failed:
        raise SystemExit(f"{failed} routed-design item(s) failed and are not listed in {sys.argv[2]}")


if __name__ == "__main__":
    main()
