#!/usr/bin/env python3
"""Short excerpt of a sign-off report.json for runs/: verdict, each check's state, the items
that failed, the worst timing path of each kind, mode and corner, and the main figures.

    python3 scripts/report_excerpt.py build/signoff/ffe/report.json > runs/NAME.txt

The output says that this script wrote it and from which report. An unreadable report or one
without checks or figures stops the script with an error."""
import json
import sys

FIGURES = ["synth_cells", "placed_cells", "cell_area_um2", "macro_area_um2", "die_width_um",
           "die_height_um", "die_area_um2", "core_area_um2", "utilisation_pct", "setup_slack_ns",
           "hold_slack_ns", "clock_latency_ns", "clock_skew_ns", "power_mw", "ir_drop_pct",
           "drc_violations", "router_violations", "wire_length_um", "lines_percent",
           "branches_percent", "mutants_percent", "control_mutants_percent",
           "bench_latency_cycles", "bench_fir_outputs_per_valid", "bench_lms_pass_cycles",
           "bench_taps", "lms_pass_ratio"]
# Figures of a change against its frozen start, printed where the report has a [frozen] check
FROZEN_FIGURES = ["cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"]


def main(path):
    with open(path) as handle:
        report = json.load(handle)
    checks = report["checks"]
    figures = report["figures"]
    if not checks or not figures:
        raise SystemExit(f"{path}: no checks or no figures")
    print(f"# Excerpt of {path}, written by scripts/report_excerpt.py")
    print(f"signoff {report['version']}, {report['name']}: verdict {report['verdict']}")
    print()
    print("## Checks")
    for name, check in checks.items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item["status"] == "pass")
        print(f"{check['status'].upper():6} {name:12} {passed} of {len(items)} items passed")
        for item in items:
            if item["status"] not in ("pass", "n/a"):
                print(f"       {item['status']} {item['name']}: {item['text'][:300]}")
    print()
    print("## Worst path of each kind, mode and corner (slack check)")
    for item in checks.get("slack", {}).get("items", []):
        print(f"{item['name']:40} {item['text'][:220]}")
    print()
    print("## Main figures")
    for name in FIGURES:
        if name not in figures:
            raise SystemExit(f"{path}: figure {name} missing")
        print(f"{name:30} {figures[name]:.6g}")
    if checks.get("frozen", {}).get("items"):
        print()
        print("## Change against the frozen start")
        for item in checks["frozen"]["items"]:
            print(f"{item['status'].upper():6} {item['name']:14} {item['text'][:220]}")
        for name in FROZEN_FIGURES:
            if name not in figures:
                raise SystemExit(f"{path}: figure {name} missing")
            print(f"{name:30} {figures[name]:.6g}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit("usage: report_excerpt.py REPORT_JSON")
    main(sys.argv[1])
