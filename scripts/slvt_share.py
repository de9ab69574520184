#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells."""

import argparse
import sys

from cells import lefs_of_settings, standard_cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="*", help="LEF files; default: those of the settings")
    parser.add_argument("--limit", type=float, default=35.0, help="share of cells in percent, at most")
    parser.add_argument("--report")
    args = parser.parse_args()

    try:
        cells = standard_cells(args.layout, args.lef or lefs_of_settings())
    except (OSError, ValueError, KeyError) as error:
        print(f"SLVT share: cannot run: {error}")
        print("SLVT share: FAIL")
        return 1

    flavours = {}
    for _, master, area in cells:
        flavour = master.rsplit("_", 1)[-1]
        count, total = flavours.get(flavour, (0, 0.0))
        flavours[flavour] = (count + 1, total + area)
    slvt = flavours.get("SL", (0, 0.0))[0]
    share = 100.0 * slvt / len(cells)
    passed = share <= args.limit
    lines = [f"layout {args.layout}",
             f"standard cells {len(cells)}, counting ties and logic, leaving out macros, taps, fill and decaps"]
    for flavour, (count, area) in sorted(flavours.items()):
        lines.append(f"  {flavour:3} {count:7} cells {100.0 * count / len(cells):5.1f}%  {area:9.1f} um2")
    lines.append(f"SLVT share {share:.1f}% of cells, limit {args.limit:.0f}%")
    lines.append("SLVT share: " + ("PASS" if passed else "FAIL"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
