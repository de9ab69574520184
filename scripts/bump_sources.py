#!/usr/bin/env python3
"""Print the [power] feed points of a layout: one on every M9 strap of a net under each of its bumps.

Each rail's bumps are 16 um pads on a 50 um grid, VDD from (12.5, 12.5) um and VSS 25 um on in x and y.
"""

import argparse
import re

PAD = 16.0
PITCH = 50.0
FIRST = {"VDD": 12.5, "VSS": 37.5}


def straps(path, layer):
    found = {}
    net = None
    scale = 1000.0
    in_special = False
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "SPECIALNETS":
                in_special = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                break
            elif in_special and words[0] == "-":
                net = words[1]
            elif in_special and layer in words and "STRIPE" in words:
                numbers = [float(n) / scale for n in re.findall(r"-?\d+", line.split("STRIPE")[1])]
                if len(numbers) >= 4 and numbers[0] == numbers[2]:
                    found.setdefault(net, []).append((numbers[0], min(numbers[1], numbers[3]), max(numbers[1], numbers[3])))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF with the power grid")
    parser.add_argument("--layer", default="M9")
    args = parser.parse_args()
    found = straps(args.layout, args.layer)
    for net, first in FIRST.items():
        points = []
        for x, low, high in sorted(found.get(net, [])):
            pad_x = first + round((x - first) / PITCH) * PITCH
            if abs(x - pad_x) > PAD / 2:
                continue
            y = first
            while y <= high:
                if y >= low:
                    points.append(f'["{args.layer}", {x:.3f}, {y:.3f}]')
                y += PITCH
        print(f"sources.{net} = [{', '.join(points)}]")


if __name__ == "__main__":
    main()
