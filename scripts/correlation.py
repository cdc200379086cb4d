"""Correlation of the flow's endpoint slacks with sign-off's, on a finished design.

Usage:
  correlation.py endpoints SIGNOFF_DIR CORNER COUNT OUT
      writes the COUNT worst endpoints of sign-off's functional mode at CORNER (slow: setup,
      fast: hold) from SIGNOFF_DIR/timing/func/<corner folder>/sta.tsv, one pin a line
  correlation.py compare SIGNOFF_DIR CORNER FLOW_TSV WORST_PS EACH_PS
      prints the table of sign-off's and the flow's slack endpoint by endpoint, and fails if the
      difference at sign-off's worst endpoint exceeds WORST_PS or any difference exceeds EACH_PS

Sign-off's sta.tsv rows that matter start with "slack", then max or min, the check, a flag, the
slack in ns, the endpoint and the startpoint. A missing file, an unparsed row or an endpoint
without a flow slack fails the run.
"""
import glob
import os
import sys

CHECK = {"slow": ("max", "setup"), "fast": ("min", "hold")}


def fail(message):
    print(f"correlation.py: {message}", file=sys.stderr)
    sys.exit(1)


def signoff_slacks(signoff_dir, corner):
    folders = glob.glob(os.path.join(signoff_dir, "timing", "func", f"{corner}_*"))
    if len(folders) != 1:
        fail(f"{signoff_dir}: {len(folders)} functional-mode folders of the {corner} corner, not one")
    path = os.path.join(folders[0], "sta.tsv")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    side, check = CHECK[corner]
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                fail(f"{path}:{number}: {len(fields)} fields in a slack row, not 7")
            if fields[1] != side or fields[2] != check:
                continue
            try:
                slack = float(fields[4])
            except ValueError:
                fail(f"{path}:{number}: slack '{fields[4]}' is no number")
            endpoint = fields[5]
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        fail(f"{path}: no {check} slack of the {side} side")
    return path, slacks


def main():
    if len(sys.argv) < 2 or sys.argv[1] not in ("endpoints", "compare"):
        fail(__doc__)
    if sys.argv[1] == "endpoints":
        if len(sys.argv) != 6:
            fail(__doc__)
        signoff_dir, corner, count, out = sys.argv[2], sys.argv[3], int(sys.argv[4]), sys.argv[5]
        _, slacks = signoff_slacks(signoff_dir, corner)
        worst = sorted(slacks, key=lambda endpoint: slacks[endpoint])[:count]
        if len(worst) < count:
            fail(f"only {len(worst)} endpoints, not {count}")
        with open(out, "w") as handle:
            handle.write("\n".join(worst) + "\n")
        return
    if len(sys.argv) != 7:
        fail(__doc__)
    signoff_dir, corner, flow_tsv = sys.argv[2], sys.argv[3], sys.argv[4]
    worst_limit, each_limit = float(sys.argv[5]) / 1000, float(sys.argv[6]) / 1000
    path, slacks = signoff_slacks(signoff_dir, corner)
    flow = {}
    with open(flow_tsv) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                fail(f"{flow_tsv}:{number}: not an endpoint and a slack")
            flow[fields[0]] = float(fields[1])
    if not flow:
        fail(f"{flow_tsv}: no endpoint")
    rows = []
    for endpoint, slack in flow.items():
        if endpoint not in slacks:
            fail(f"{endpoint}: no sign-off slack in {path}")
        rows.append((slacks[endpoint], slack, endpoint))
    rows.sort()
    differences = [flow_slack - signoff_slack for signoff_slack, flow_slack, _ in rows]
    worst_difference = differences[0]
    largest = max(differences, key=abs)
    side, check = CHECK[corner]
    print(f"{check} at the {corner} corner, functional mode, {len(rows)} worst endpoints of sign-off ({path})")
    print(f"worst endpoint {rows[0][2]}: sign-off {rows[0][0]:.3f} ns, flow {rows[0][1]:.3f} ns, "
          f"difference {1000 * worst_difference:+.1f} ps (target {1000 * worst_limit:.0f} ps)")
    print(f"largest difference {1000 * largest:+.1f} ps (target {1000 * each_limit:.0f} ps on each); "
          f"mean {1000 * sum(differences) / len(differences):+.1f} ps; "
          f"{sum(abs(d) > each_limit for d in differences)} endpoints beyond {1000 * each_limit:.0f} ps")
    print()
    print(f"{'sign-off ns':>11} {'flow ns':>8} {'flow - sign-off ps':>18}  endpoint")
    for (signoff_slack, flow_slack, endpoint), difference in zip(rows, differences):
        print(f"{signoff_slack:11.3f} {flow_slack:8.3f} {1000 * difference:18.1f}  {endpoint}")
    verdict = abs(worst_difference) <= worst_limit and abs(largest) <= each_limit
    print()
    print(f"correlation {check} {corner}: {'PASS' if verdict else 'FAIL'}")
    sys.exit(0 if verdict else 1)


main()
