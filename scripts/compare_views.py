#!/usr/bin/env python3
"""Hand-off views of each revision against a release's manifest of them.

'manifest' writes, for each revision and view file, a hash of the file's content with its dates
left out, its size and a few key figures. 'compare' states for each view of each revision whether
it changed against the manifest, with the figures before and after, and fails when a view is
missing or when a revision that keeps its layout has a new GDS, abstract or netlist.
"""

import argparse
import hashlib
import os
import re
import struct
import sys

VIEW_FILES = [
    "ffe.gds", "ffe.lef", "ffe.v", "ffe_pg.v",
    "ffe_slow.lib", "ffe_typ.lib", "ffe_fast.lib",
    "ffe_slow.spef", "ffe_typ.spef", "ffe_fast.spef",
    "ffe_func.sdc", "ffe_shift.sdc", "ffe_capture.sdc",
]
LAYOUT_FILES = ["ffe.gds", "ffe.lef", "ffe.v", "ffe_pg.v"]
CHUNK = 1 << 22


# GDS: the library's and each structure's dates (BGNLIB, BGNSTR) are left out
def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    copied = 0
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4:
            raise ValueError(f"{path}: GDS record of {length} bytes at {position}")
        if record in (0x01, 0x05):
            digest.update(data[copied:position + 4])
            copied = position + length
        position += length
        if record == 0x04:
            break
    digest.update(data[copied:])
    return digest.hexdigest(), {}


# SPEF: the *DATE line is left out; figures are the nets and their total capacitance
def spef_digest(path):
    digest = hashlib.sha256()
    nets = 0
    capacitance = 0.0
    unit = None
    with open(path, "rb") as stream:
        for line in stream:
            if line.startswith(b"*DATE "):
                continue
            digest.update(line)
            if line.startswith(b"*D_NET "):
                nets += 1
                capacitance += float(line.split()[2])
            elif line.startswith(b"*C_UNIT "):
                value, name = line.split()[1:3]
                unit = float(value) * {b"PF": 1.0, b"FF": 1e-3}[name.upper()]
    if unit is None:
        raise ValueError(f"{path}: no *C_UNIT line")
    figures = {"nets": str(nets), "total_cap_pf": f"{capacitance * unit:.2f}", "c_unit_pf": f"{unit:g}"}
    return digest.hexdigest(), figures


# Liberty: the largest setup, hold and clock-to-output value at the first point of each table
def liberty_digest(path):
    digest = file_digest(path)
    worst = {"setup_ns": None, "hold_ns": None, "clock_to_output_ns": None}
    timing_type = None
    table = None
    kinds = {
        "setup_rising": ("setup_ns", ("rise_constraint", "fall_constraint")),
        "hold_rising": ("hold_ns", ("rise_constraint", "fall_constraint")),
        "rising_edge": ("clock_to_output_ns", ("cell_rise", "cell_fall")),
    }
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
            if match:
                timing_type = match.group(1)
                continue
            match = re.match(r"\s*(\w+)\s*\(\s*[\w.]+\s*\)\s*\{", line)
            if match:
                table = match.group(1)
                continue
            match = re.match(r'\s*values\s*\(\s*"\s*([-0-9.eE+]+)', line)
            if match and timing_type in kinds:
                key, tables = kinds[timing_type]
                if table in tables:
                    value = float(match.group(1))
                    if worst[key] is None or value > worst[key]:
                        worst[key] = value
    return digest, {key: f"{value:.3f}" for key, value in worst.items() if value is not None}


# SDC: the reference pin of each clock's port delays
def sdc_digest(path):
    pins = {}
    with open(path) as stream:
        for line in stream:
            match = re.search(r"-clock \[get_clocks \{(\S+?)\}\].*-reference_pin \[get_pins \{(\S+?)\}\]", line)
            if match:
                pins.setdefault(match.group(1), set()).add(match.group(2))
    figures = {f"reference_pin:{clock}": ",".join(sorted(names)) for clock, names in sorted(pins.items())}
    return file_digest(path), figures


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(CHUNK), b""):
            digest.update(chunk)
    return digest.hexdigest()


def view_entry(path):
    name = os.path.basename(path)
    if name.endswith(".gds"):
        digest, figures = gds_digest(path)
    elif name.endswith(".spef"):
        digest, figures = spef_digest(path)
    elif name.endswith(".lib"):
        digest, figures = liberty_digest(path)
    elif name.endswith(".sdc"):
        digest, figures = sdc_digest(path)
    else:
        digest, figures = file_digest(path), {}
    return {"sha256": digest, "bytes": os.path.getsize(path), "figures": figures}


def revision_folders(pairs):
    folders = []
    for pair in pairs:
        revision, separator, folder = pair.partition("=")
        if not separator or not revision or not folder:
            sys.exit(f"expected REVISION=FOLDER, got {pair}")
        folders.append((revision, folder))
    return folders


def write_manifest(arguments):
    lines = [
        f"# Hand-off views of release {arguments.release}: one line a revision and view file, with the",
        "# SHA-256 of the file's content less its dates (the SPEF *DATE line, the GDS library's and",
        "# structures' dates), its size in bytes and its key figures. Generated from that release's",
        "# views by 'scripts/compare_views.py manifest' ('make views-manifest'); not edited by hand.",
        "revision\tfile\tsha256\tbytes\tfigures",
    ]
    for revision, folder in revision_folders(arguments.views):
        for name in VIEW_FILES:
            path = os.path.join(folder, name)
            if not os.path.isfile(path):
                sys.exit(f"{path}: missing, so no manifest is written")
            entry = view_entry(path)
            figures = " ".join(f"{key}={value}" for key, value in entry["figures"].items()) or "-"
            lines.append(f"{revision}\t{name}\t{entry['sha256']}\t{entry['bytes']}\t{figures}")
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def read_manifest(path):
    entries = {}
    with open(path) as stream:
        rows = [line.rstrip("\n") for line in stream if not line.startswith("#")]
    if not rows or rows[0] != "revision\tfile\tsha256\tbytes\tfigures":
        sys.exit(f"{path}: not a view manifest")
    for row in rows[1:]:
        revision, name, digest, size, figures = row.split("\t")
        pairs = [] if figures == "-" else [item.split("=", 1) for item in figures.split(" ")]
        entries[(revision, name)] = {"sha256": digest, "bytes": int(size), "figures": dict(pairs)}
    return entries


# The figures shown for a view, before or after
def shown(name, figures):
    if name.endswith(".spef"):
        return f"{figures.get('total_cap_pf', '?')} pF" if figures else ""
    if name.endswith(".lib"):
        if not figures:
            return ""
        return f"setup {figures.get('setup_ns', '?')}, clk-to-out {figures.get('clock_to_output_ns', '?')} ns"
    if name.endswith(".sdc"):
        return "; ".join(f"{key.split(':', 1)[1]} {value}" for key, value in figures.items())
    return ""


def compare(arguments):
    manifest = read_manifest(arguments.manifest)
    arguments.kept = [revision for revision in arguments.kept.split(",") if revision]
    rows = []
    failures = []
    for revision, folder in revision_folders(arguments.views):
        for name in VIEW_FILES:
            before = manifest.get((revision, name))
            path = os.path.join(folder, name)
            after = view_entry(path) if os.path.isfile(path) else None
            if before is None:
                state = "not in the manifest"
                failures.append(f"{revision} {name}: not in the manifest")
            elif after is None:
                state = "missing"
                failures.append(f"{revision} {name}: missing from {folder}")
            elif after["sha256"] == before["sha256"]:
                state = "same"
            else:
                state = "changed"
                if revision in arguments.kept and name in LAYOUT_FILES:
                    failures.append(f"{revision} {name}: changed, and {revision} keeps its layout")
            # Figures are shown where a view changed, and the reference pins always
            figures = state != "same" or name.endswith(".sdc")
            rows.append((revision, name, state,
                         shown(name, before["figures"]) if before and figures else "",
                         shown(name, after["figures"]) if after and figures else ""))

    header = ("revision", "view", "state", f"release {arguments.release}", "this build")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    for failure in failures:
        print(f"FAIL {failure}")
    kept = ", ".join(arguments.kept) or "none"
    print(f"views-compare: {'FAIL' if failures else 'PASS'}, {len(rows)} views, "
          f"{sum(row[2] == 'changed' for row in rows)} changed; layouts kept: {kept}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    manifest = commands.add_parser("manifest", help="write the manifest of a release's views")
    manifest.add_argument("--release", required=True)
    manifest.add_argument("--output", required=True)
    manifest.add_argument("views", nargs="+", metavar="REVISION=FOLDER")
    comparison = commands.add_parser("compare", help="compare views with a manifest")
    comparison.add_argument("--release", required=True)
    comparison.add_argument("--kept", default="", metavar="REVISION,...",
                            help="revisions whose GDS, abstract and netlists must not change")
    comparison.add_argument("manifest")
    comparison.add_argument("views", nargs="+", metavar="REVISION=FOLDER")
    arguments = parser.parse_args()
    if arguments.command == "manifest":
        write_manifest(arguments)
        return 0
    return compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
