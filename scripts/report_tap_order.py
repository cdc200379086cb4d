"""Order of each FIR pair's taps in a layout: the distance between the sum registers of
consecutive taps.

Tap k adds its product to the sum of tap k+1, so the wire of the S3 add runs from tap k+1's sum
register to tap k's. For each pair and each DEF given, the script prints the centre of every
tap's sum register bits, the mean and longest hop from tap k+1 to tap k, and the length of the
whole chain from the last tap to tap 0. It fails where a DEF holds no sum register of some tap.
Usage: report_tap_order.py DEF [DEF ...]
"""
import math
import re
import sys

PAIRS = 4
COMPONENT = re.compile(r"^\s*- (u_fir(\d)\.tap\\?\[(\d+)\\?\]\.sum_q\S*) \S+ .*?\( (-?\d+) (-?\d+) \)")


def read_sum_registers(path):
    """Centre of the sum register bits of each (pair, tap), in um."""
    units = 1000.0
    places = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = COMPONENT.match(line)
            if match:
                key = (int(match.group(2)), int(match.group(3)))
                places.setdefault(key, []).append((int(match.group(4)) / units, int(match.group(5)) / units))
    centres = {}
    for key, points in places.items():
        centres[key] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    return centres


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: report_tap_order.py DEF [DEF ...]")
    for path in sys.argv[1:]:
        centres = read_sum_registers(path)
        if not centres:
            raise SystemExit("report_tap_order.py: no sum registers in %s" % path)
        taps = max(tap for _, tap in centres) + 1
        print("Tap order in %s: %d taps a pair, centres of the sum registers in um" % (path, taps))
        for pair in range(PAIRS):
            missing = [tap for tap in range(taps) if (pair, tap) not in centres]
            if missing:
                raise SystemExit("report_tap_order.py: pair %d has no sum register of taps %s in %s" % (pair, missing, path))
            points = [centres[(pair, tap)] for tap in range(taps)]
            hops = [math.dist(points[tap + 1], points[tap]) for tap in range(taps - 1)]
            longest = max(range(taps - 1), key=lambda tap: hops[tap])
            print("pair %d: mean hop %.0f um, longest %.0f um (tap %d to tap %d), chain %.0f um, tap %d at (%.0f, %.0f), tap 0 at (%.0f, %.0f)" % (
                pair, sum(hops) / len(hops), hops[longest], longest + 1, longest, sum(hops),
                taps - 1, points[-1][0], points[-1][1], points[0][0], points[0][1]))
        print("")


if __name__ == "__main__":
    main()
