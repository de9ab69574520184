#!/usr/bin/env python3
"""Area of the cells that hold repair inserted, as a share of the standard-cell area."""

import argparse
import re
import sys

from cells import lefs_of_settings, standard_cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="*", help="LEF files; default: those of the settings")
    parser.add_argument("--masters", default=r"^HB\dxp67_", help="pattern of the hold delay cells")
    parser.add_argument("--names", default=r"^hold\d+$", help="pattern of the buffers that hold repair names")
    parser.add_argument("--limit", type=float, default=10.0, help="share in percent, to stay under")
    parser.add_argument("--report")
    args = parser.parse_args()

    try:
        cells = standard_cells(args.layout, args.lef or lefs_of_settings())
    except (OSError, ValueError, KeyError) as error:
        print(f"hold-buffer area: cannot run: {error}")
        print("hold-buffer area: FAIL")
        return 1

    total = sum(area for _, _, area in cells)
    delay_cells = [area for name, master, area in cells if re.match(args.masters, master)]
    buffers = [area for name, master, area in cells
               if re.match(args.names, name) and not re.match(args.masters, master)]
    hold = sum(delay_cells) + sum(buffers)
    share = 100.0 * hold / total
    passed = share < args.limit
    lines = [
        f"layout {args.layout}",
        f"standard cells {len(cells)}, {total:.1f} um2 (macros, taps, fill and decaps left out)",
        f"hold delay cells {len(delay_cells)}, {sum(delay_cells):.1f} um2",
        f"buffers named by hold repair {len(buffers)}, {sum(buffers):.1f} um2",
        f"hold-buffer area {share:.2f}% of cell area, limit under {args.limit:.0f}%",
        "hold-buffer area: " + ("PASS" if passed else "FAIL"),
    ]
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
