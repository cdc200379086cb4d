#!/usr/bin/env python3
"""Copy a LEF abstract with one signal pin moved along its edge."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a LEF abstract with one signal pin moved.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", default="afe_data[0]")
    parser.add_argument("--distance", type=float, default=10.08)
    arguments = parser.parse_args()

    with open(arguments.source, encoding="ascii") as lef:
        lines = lef.readlines()

    in_pin = False
    signal = False
    moved = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", arguments.pin]:
            in_pin = True
        elif in_pin and words[:2] == ["END", arguments.pin]:
            in_pin = False
        elif in_pin and words[:2] == ["USE", "SIGNAL"]:
            signal = True
        elif in_pin and words and words[0] == "RECT":
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            # A pin stub is longer across its edge than along it.
            if x2 - x1 > y2 - y1:
                y1 += arguments.distance
                y2 += arguments.distance
            else:
                x1 += arguments.distance
                x2 += arguments.distance
            indent = re.match(r"\s*", line).group(0)
            lines[index] = f"{indent}RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;\n"
            moved += 1

    if not signal or moved == 0:
        print(f"FAIL no signal pin {arguments.pin} with shapes in {arguments.source}")
        return 1

    with open(arguments.target, "w", encoding="ascii") as lef:
        lef.writelines(lines)
    print(f"{arguments.target}: pin {arguments.pin} moved {arguments.distance:g} um along its edge ({moved} shapes)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
