#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' own layouts, using the platform's KLayout technology."""

import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--tech", required=True, help="the platform's .lyt")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", nargs="*", default=[], help="cells that have no layout, as patterns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The technology names its LEF relative to a flow folder, so every LEF is given by its full path.
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layout_files = args.gds

    layout = db.Layout()
    layout.read(args.layout, options)
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"gds: expected one top cell, found {len(top)}")
    top = top[0]

    # Every placed cell needs a layout, except the macros that the kit ships without one.
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds: {len(empty)} cells without a layout: {' '.join(sorted(empty)[:20])}")

    # Without time stamps the same layout streams to the same file.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds: {args.out}, top {top.name}, {len(top.called_cells())} cells")


if __name__ == "__main__":
    main()
