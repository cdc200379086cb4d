#!/usr/bin/env python3
"""Other-logic power of two sign-off runs by unit, and of the FIR units by function.

Usage: power_by_unit.py NAME=RUN_FOLDER NAME=RUN_FOLDER

Synthesis flattens the design, so a combinational cell is given the unit of the registers, clock
gates, SRAMs and output ports that its output reaches through other combinational cells. Only
their data pins count; a cell that reaches only scan or reset pins is listed as such. Repair
buffers keep the names that layout gave them and are listed by name.
"""

import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
TOLERANCE_MW = 0.005
REPAIR = re.compile(r"^(rebuffer|fanout|hold|max_cap|load_slew|input|output|remap|split|wire|clone)\d+$")
SPARE = re.compile(r"^spare_\d+_")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")
SEQUENTIAL_PIN_KIND = {"D": "data", "GATE": "data", "SCD": "scan", "SCE": "scan", "RESET_B": "reset", "CLK": "clock"}

FIR_UNIT = re.compile(r"^u_fir\d+$")
FIR_FUNCTIONS = [
    ("multiplier, one tap's partial products and their sum", None),
    ("sample fanout from S1 to several taps", None),
    ("sample broadcast into the S1 registers", re.compile(r"^(copy|group)\[\]\.(sample|valid)_s1_q$")),
    ("sum adders", re.compile(r"^tap\[\]\.sum_q$")),
    ("output register", re.compile(r"^out_(data|valid)_q$")),
    ("clock-gate enables and prune", re.compile(r"^(tap\[\]\.(u_cg\w*\.u_cell|prune_\w+)|group\[\]\.(prune_q|valid_s2_q))$")),
    ("coefficient load", re.compile(r"^(tap\[\]\.(coef_q|digits_q|shadow_q)|word\[\]\.u_cg_\w+\.u_cell|group\[\]\.load_\w+)$")),
    ("other FIR logic", None),
]


class InputError(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path):
        raise InputError("%s is missing" % path)
    return path


# Liberty pin directions

def liberty_directions(paths):
    directions = {}
    for path in paths:
        stack = []
        cell = None
        with open(need_file(path), errors="replace") as handle:
            for line in handle:
                text = line.strip()
                group = re.match(r'(cell|pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)
                if group:
                    stack.append(group.groups())
                    if group.group(1) == "cell":
                        cell = group.group(2)
                        directions.setdefault(cell, {})
                elif text.endswith("{"):
                    stack.append(("other", None))
                else:
                    direction = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                    if direction and cell and stack and stack[-1][0] in ("pin", "bus") and "[" not in stack[-1][1]:
                        directions[cell].setdefault(stack[-1][1], direction.group(1))
                for _ in range(text.count("}")):
                    if stack:
                        stack.pop()
    return directions


# Flat netlist

def read_netlist(path):
    text = open(need_file(path)).read()
    if re.search(r"^\s*assign\s", text, re.M):
        raise InputError("%s holds assign statements, which this reading does not follow" % path)
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", text, re.M):
        ports[match.group(2)] = match.group(1)
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\((\{.*?\}|[^()]*?)\)\s*(?:,|$)", re.S)
    for match in statement.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire"):
            continue
        pins = {}
        for pin in connection.finditer(body):
            nets = [net.strip().lstrip("\\").strip() for net in pin.group(2).strip("{} \n").split(",")]
            pins[pin.group(1)] = [net for net in nets if net]
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        raise InputError("%s holds no cell instances" % path)
    return instances, ports


# Sign-off run folder

def read_run(folder):
    report_path = need_file(os.path.join(folder, "report.json"))
    figures = json.load(open(report_path)).get("figures", {})
    if "combinational_power_mw" not in figures:
        raise InputError("%s has no figure combinational_power_mw" % report_path)

    groups = {}
    with open(need_file(os.path.join(folder, "power", "clocks.log"))) as handle:
        for line in handle:
            if line.startswith("GROUP "):
                _, group, name = line.split()
                groups[name] = group
    if "sequential" not in groups.values():
        raise InputError("%s names no sequential cell" % os.path.join(folder, "power", "clocks.log"))

    script = open(need_file(os.path.join(folder, "power", "power.tcl"))).read()
    libraries = re.search(r"set ::so::libs \[list (.*)\]", script)
    if not libraries:
        raise InputError("%s names no Liberty files" % os.path.join(folder, "power", "power.tcl"))
    directions = liberty_directions(re.findall(r'"([^"]+)"', libraries.group(1)))

    power = {}
    table_path = need_file(os.path.join(folder, "power", "instances.tsv"))
    with open(table_path) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        missing = [column for column in COLUMNS if column not in (rows.fieldnames or [])]
        if missing:
            raise InputError("%s has no column %s" % (table_path, ", ".join(missing)))
        for row in rows:
            try:
                power[row["instance"]] = (row["cell"], float(row["internal_w"]) + float(row["switching_w"]),
                                          float(row["leakage_w"]), float(row["total_w"]))
            except (TypeError, ValueError):
                raise InputError("unparsed line in %s: %s" % (table_path, row))

    activity = {}
    activity_path = need_file(os.path.join(folder, "activity", "activity.tcl"))
    setting = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(activity_path) as handle:
        for line in handle:
            match = setting.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not activity.get("clk"):
        raise InputError("%s gives no activity for the port clk" % activity_path)

    instances, ports = read_netlist(os.path.join(folder, "layout", "final.v"))
    for name, (cell, _) in instances.items():
        if cell not in directions:
            raise InputError("no Liberty file of %s describes %s (%s)" % (folder, cell, name))
    return {"figures": figures, "groups": groups, "directions": directions, "power": power,
            "activity": activity, "instances": instances, "ports": ports,
            "clock_hz": activity["clk"] / 2.0}


def group_of(run, name, cell):
    if cell.startswith("RM_"):
        return "macro"
    return run["groups"].get(name, "combinational")


def bank_of(name):
    return re.sub(r"\[\d+\]$", "", re.sub(r"\$.*$", "", name))


# Endpoints that each combinational cell reaches

def endpoints(run):
    instances, directions, ports = run["instances"], run["directions"], run["ports"]
    outputs = {name: [net for pin, nets in pins.items() if directions[cell].get(pin) == "output" for net in nets]
               for name, (cell, pins) in instances.items()}
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if directions[cell].get(pin) == "input":
                for net in nets:
                    loads[net].append((name, pin))

    logic = {name for name, (cell, _) in instances.items() if group_of(run, name, cell) == "combinational"}
    successors = {name: {load for net in outputs[name] for load, _ in loads[net] if load in logic} for name in logic}
    waiting = {name: 0 for name in logic}
    for name in logic:
        for successor in successors[name]:
            waiting[successor] += 1
    order = [name for name in logic if not waiting[name]]
    for name in order:
        for successor in successors[name]:
            waiting[successor] -= 1
            if not waiting[successor]:
                order.append(successor)
    if len(order) != len(logic):
        raise InputError("the netlist has a combinational loop through %d cells" % (len(logic) - len(order)))

    reached = {}
    for name in reversed(order):
        found = set()
        for net in outputs[name]:
            if ports.get(re.sub(r"\[\d+\]$", "", net)) == "output":
                found.add(("data", "port " + re.sub(r"\[\d+\]$", "", net)))
            for load, pin in loads[net]:
                if load in logic:
                    found |= reached[load]
                    continue
                cell = instances[load][0]
                if cell.startswith("RM_"):
                    kind = "data"
                else:
                    kind = SEQUENTIAL_PIN_KIND.get(pin, "clock" if group_of(run, load, cell) == "clock" else "data")
                found.add((kind, bank_of(load)))
        reached[name] = frozenset(found)
    return reached


def unit_of_bank(bank):
    if bank.startswith("port "):
        return "output ports"
    if SPARE.match(bank):
        return "spares"
    first = bank.split(".")[0]
    return first if first.startswith("u_") else "top-level registers"


def fir_function(banks):
    roles = {re.sub(r"\[\d+\]", "[]", bank.split(".", 1)[1]) if "." in bank else bank for bank in banks}
    taps = {re.search(r"\.tap\[(\d+)\]", bank).group(1) for bank in banks if re.search(r"\.tap\[\d+\]", bank)}
    if roles == {"tap[].product_q"}:
        return FIR_FUNCTIONS[0][0] if len(taps) == 1 else FIR_FUNCTIONS[1][0]
    if "tap[].product_q" in roles and roles <= {"tap[].product_q", "copy[].sample_s1_q", "group[].sample_s1_q"}:
        return FIR_FUNCTIONS[1][0]
    for label, pattern in FIR_FUNCTIONS[2:-1]:
        if all(pattern.match(role) for role in roles):
            return label
    return FIR_FUNCTIONS[-1][0]


# Sums by unit, FIR function and tap

def classify(run):
    reached = endpoints(run)
    period_s = 1.0 / run["clock_hz"]
    units = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    functions = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    taps = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (cell, dynamic, leakage, total) in run["power"].items():
        if group_of(run, name, cell) != "combinational":
            continue
        toggles = 0.0
        if name in run["instances"]:
            pins = [pin for pin, nets in run["instances"][name][1].items() if run["directions"][cell].get(pin) == "output"]
            toggles = sum(run["activity"].get("%s.%s" % (name, pin), 0.0) for pin in pins) * period_s
        figures = (1, dynamic * 1e3, leakage * 1e3, toggles)

        if name not in run["instances"] or PHYSICAL.match(cell):
            unit = "fill and antenna cells"
        elif SPARE.match(name):
            unit = "spares"
        elif REPAIR.match(name):
            unit = "repair buffers: %s" % REPAIR.match(name).group(1)
        else:
            unit = None
        found = reached.get(name, frozenset())
        data = {bank for kind, bank in found if kind == "data"}
        owners = {unit_of_bank(bank) for bank in data}
        if unit is None:
            if len(owners) == 1:
                unit = owners.pop()
            elif owners:
                unit = "shared by several units"
            elif found:
                unit = "%s pins only" % " and ".join(sorted({kind for kind, _ in found}))
            else:
                unit = "no load"
        add(units[unit], figures)

        if data and all(FIR_UNIT.match(bank.split(".")[0]) for bank in data) and len({bank.split(".")[0] for bank in data}) == 1:
            label = fir_function(data)
            if REPAIR.match(name):
                label = "repair buffers: " + label
            add(functions[label], figures)
            tap = {re.search(r"\.tap\[(\d+)\]", bank).group(1) for bank in data if ".tap[" in bank}
            if label == FIR_FUNCTIONS[0][0] and len(tap) == 1:
                add(taps[int(tap.pop())], figures)
    return units, functions, taps


def add(total, figures):
    for index, value in enumerate(figures):
        total[index] += value


# reStructuredText output

def table(title, header, rows):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        lines.extend("     - %s" % cell for cell in row[1:])
    return "\n".join(lines) + "\n"


def milliwatts(entry):
    return entry[1] + entry[2]


def compare(title, label, keys, first, second, scale, names, toggles):
    header = [label]
    for name in names:
        header += ["%s cells" % name, "%s mW" % name] + (["%s toggles a cycle" % name] if toggles else [])
    header += ["change mW", "change, %s at %s's clock, mW" % names]
    rows = []
    for key in keys:
        a, b = first.get(key, [0, 0.0, 0.0, 0.0]), second.get(key, [0, 0.0, 0.0, 0.0])
        row = [key]
        for entry in (a, b):
            row += ["{:,}".format(entry[0]), "%.3f" % milliwatts(entry)] + (["%.1f" % entry[3]] if toggles else [])
        row += ["%+.3f" % (milliwatts(b) - milliwatts(a)), "%+.3f" % (milliwatts(b) - a[1] * scale - a[2])]
        rows.append(row)
    return table(title, header, rows)


def unit_order(keys):
    def rank(key):
        named = re.match(r"^u_([a-z_]+?)(\d*)$", key)
        if named:
            return (0 if named.group(1) == "fir" else 1, named.group(1), int(named.group(2) or 0))
        if key.startswith("repair buffers"):
            return (3, key, 0)
        return (2, key, 0)
    return sorted(keys, key=rank)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs=2, metavar="NAME=RUN_FOLDER")
    arguments = parser.parse_args()
    runs = []
    try:
        for argument in arguments.runs:
            name, _, folder = argument.partition("=")
            if not name or not folder:
                raise InputError("each run is given as NAME=RUN_FOLDER, not %s" % argument)
            run = read_run(folder)
            run["name"] = name
            run["sums"] = classify(run)
            runs.append(run)
    except InputError as error:
        sys.exit("power_by_unit.py: %s" % error)

    # The sums must give back sign-off's own figure.
    for run in runs:
        summed = sum(milliwatts(entry) for entry in run["sums"][0].values())
        stated = run["figures"]["combinational_power_mw"]
        if abs(summed - stated) > TOLERANCE_MW:
            sys.exit("power_by_unit.py: %s sums to %.4f mW of other logic, and sign-off states %.4f mW" % (run["name"], summed, stated))

    first, second = runs
    names = (first["name"], second["name"])
    scale = second["clock_hz"] / first["clock_hz"]
    print("Core clock in the workload: %s %.2f MHz, %s %.2f MHz; the last column scales the first run's "
          "dynamic power by %.4f.\n" % (names[0], first["clock_hz"] / 1e6, names[1], second["clock_hz"] / 1e6, scale))

    tables = []
    for run in runs:
        entry = [0, 0.0, 0.0, 0.0]
        for value in run["sums"][0].values():
            add(entry, value)
        tables.append(dict(run["sums"][0], total=entry))
    keys = unit_order(set(first["sums"][0]) | set(second["sums"][0])) + ["total"]
    print(compare("Other logic by unit", "unit", keys, tables[0], tables[1], scale, names, False))
    for run in runs:
        clock = [total for name, (cell, _, _, total) in run["power"].items() if group_of(run, name, cell) == "clock"]
        print("%s: the clock tree and clock gates are sign-off's clock power, %d cells and %.3f mW, and are not in "
              "this table.\n" % (run["name"], len(clock), sum(clock) * 1e3))

    labels = [label for label, _ in FIR_FUNCTIONS]
    labels += ["repair buffers: " + label for label in labels]
    present = [label for label in labels if label in first["sums"][1] or label in second["sums"][1]]
    fir = {}
    for run in runs:
        entry = [0, 0.0, 0.0, 0.0]
        for value in run["sums"][1].values():
            add(entry, value)
        fir[run["name"]] = dict(run["sums"][1], **{"all FIR logic": entry})
    print(compare("Other logic of the FIR units by function", "function", present + ["all FIR logic"],
                  fir[names[0]], fir[names[1]], scale, names, True))

    taps = sorted(set(first["sums"][2]) | set(second["sums"][2]))
    print(compare("Multiplier logic by tap, four pairs together", "tap", taps,
                  first["sums"][2], second["sums"][2], scale, names, True))


if __name__ == "__main__":
    main()
