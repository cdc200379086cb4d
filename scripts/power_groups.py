"""Power of two revisions by register group and by kind, from sign-off power reports.

Each argument is a sign-off run folder (report.json and power/instances.tsv). The flops are
grouped by instance name; the kinds are the run's own figures. Prints reStructuredText tables.
Usage: power_groups.py NAME=RUN_FOLDER NAME=RUN_FOLDER
"""
import csv
import json
import os
import re
import sys

FLOP_CELLS = re.compile(r"^sg13g2_(sdf|df|dl)")
GATE_CELL = "sg13g2_slgcp_1"
GROUPS = [
    ("tap sum registers", r"^u_fir\d\.tap\[\d+\]\.sum_q\["),
    ("tap coefficient and shadow registers", r"^u_fir\d\.tap\[\d+\]\.(coef_q|digits_q|shadow_q)\["),
    ("sample broadcast registers", r"^u_fir\d\.(group|copy)\[\d+\]\.sample_s1_q\["),
    ("pairing delay line", r"^u_in\.pair\[\d+\]\.(line_q|entry\[\d+\]\.(low_q|high_q)|write_q|base_q)\["),
    ("tap product registers", r"^u_fir\d\.tap\[\d+\]\.product_q\["),
    ("LMS lanes and sample line", r"^u_lms\.(lane\[\d+\]\.|line\[|decision_line\[|decision_hold\[)"),
    ("spare flops", r"^spare_\d+_flop_\d+$"),
    ("prune energies, masks and restored taps", r"^u_prune\.(energy|low_energy|mask|restored)\["),
]
KINDS = [
    ("flops (sequential)", "sequential_power_mw"),
    ("clock network", "clock_power_mw"),
    ("other logic", "combinational_power_mw"),
    ("SRAMs", "macro_power_mw"),
    ("leakage", "leakage_power_mw"),
    ("total", "power_mw"),
]


def read_run(folder):
    report_path = os.path.join(folder, "report.json")
    table_path = os.path.join(folder, "power", "instances.tsv")
    for path in (report_path, table_path):
        if not os.path.isfile(path):
            raise SystemExit("power_groups.py: %s is missing" % path)
    figures = json.load(open(report_path)).get("figures", {})
    for _, key in KINDS:
        if key not in figures:
            raise SystemExit("power_groups.py: %s has no figure %s" % (report_path, key))
    groups = {name: [0, 0.0] for name, _ in GROUPS}
    groups["all other flops"] = [0, 0.0]
    groups["clock gates"] = [0, 0.0]
    with open(table_path) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        for row in rows:
            try:
                name, cell, total = row["instance"], row["cell"], float(row["total_w"])
            except (KeyError, TypeError, ValueError):
                raise SystemExit("power_groups.py: unparsed line in %s: %s" % (table_path, row))
            if cell == GATE_CELL:
                key = "clock gates"
            elif FLOP_CELLS.match(cell):
                plain = name.replace("\\", "")
                key = next((group for group, pattern in GROUPS if re.match(pattern, plain)), "all other flops")
            else:
                continue
            groups[key][0] += 1
            groups[key][1] += total * 1000.0
    return figures, groups


def table(title, header, rows):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        lines.extend("     - %s" % cell for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    runs = []
    for argument in sys.argv[1:]:
        name, _, folder = argument.partition("=")
        if not folder:
            raise SystemExit("usage: power_groups.py NAME=RUN_FOLDER NAME=RUN_FOLDER")
        runs.append((name, read_run(folder)))
    if len(runs) != 2:
        raise SystemExit("usage: power_groups.py NAME=RUN_FOLDER NAME=RUN_FOLDER")
    (first, (first_figures, first_groups)), (second, (second_figures, second_groups)) = runs
    header = ["group", "%s flops" % first, "%s mW" % first, "%s flops" % second, "%s mW" % second, "change mW"]
    rows = []
    for name in [group for group, _ in GROUPS] + ["all other flops", "clock gates"]:
        a, b = first_groups[name], second_groups[name]
        rows.append([name, "{:,}".format(a[0]), "%.2f" % a[1], "{:,}".format(b[0]), "%.2f" % b[1], "%+.2f" % (b[1] - a[1])])
    print(table("Flops and clock gates by group, each cell's own power", header, rows))
    header = ["kind", "%s mW" % first, "%s mW" % second, "change mW"]
    rows = [[label, "%.2f" % first_figures[key], "%.2f" % second_figures[key],
             "%+.2f" % (second_figures[key] - first_figures[key])] for label, key in KINDS]
    print(table("Power by kind, sign-off's figures", header, rows))


if __name__ == "__main__":
    main()
