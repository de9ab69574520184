#!/usr/bin/env python3
"""Compare two GDS files of the block layer by layer, and hold the layers that differ to an allowed list."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

PURPOSES = {"drawing": "", "pin": ".PIN", "label": ".LABEL", "net": ".NET", "blockage": ".BLOCKAGE"}


def default_technology():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    return os.path.join(platform, "KLayout", "asap7.lyt")


def layer_names(technology):
    """Name of each (layer, datatype): the DEF layer map of the technology first, then its layer properties."""
    root = ElementTree.parse(technology).getroot()
    names = {}
    mapping = root.findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'\s*([^':;]+?)\s*:\s*(\d+)/(\d+)\s*'", mapping):
        names.setdefault((int(layer), int(datatype)), name)
    properties = root.findtext("layer-properties_file")
    if not properties:
        raise ValueError(f"{technology} names no layer properties file")
    for entry in ElementTree.parse(Path(technology).parent / properties).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        words = re.sub(r"^\s*\d+\s*/\s*\d+", "", entry.findtext("name") or "").split()
        if not source or not words:
            continue
        if len(words) == 2 and words[1].lower() in PURPOSES:
            name = words[0] + PURPOSES[words[1].lower()]
        else:
            name = "_".join(words)
        names.setdefault((int(source.group(1)), int(source.group(2))), name)
    if not names:
        raise ValueError(f"{technology} maps no layers")
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def placements(layout, top):
    """How often each cell is placed in the flattened top cell."""
    times = {top.cell_index(): 1}
    for parent in layout.each_cell_top_down():
        if parent not in times:
            continue
        for instance in layout.cell(parent).each_inst():
            child = instance.cell_index
            times[child] = times.get(child, 0) + times[parent] * instance.size()
    return times


def shape_count(layout, index, times):
    return sum(layout.cell(cell).shapes(index).size() * count for cell, count in times.items())


def has_texts(cell, index):
    for _ in cell.shapes(index).each(db.Shapes.STexts):
        return True
    return False


def texts(layout, top, index, times):
    """Every text of a layer, flattened, as (string, x, y) in database units."""
    found = set()
    if not any(has_texts(layout.cell(cell), index) for cell in times):
        return found
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


def compare(before, before_top, after, after_top, names, allowed_names, threads):
    """(name, numbers, shapes before, shapes after, changed um2, changed texts, allowed) of every layer with
    shapes in either layout."""
    # The regions are deep, so that a cell placed many times is worked on once rather than at each placement.
    store = db.DeepShapeStore()
    store.threads = threads
    layers = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})
    times = [placements(before, before_top), placements(after, after_top)]
    rows = []
    for layer, datatype in layers:
        counts = []
        regions = []
        labels = []
        for layout, top, placed in ((before, before_top, times[0]), (after, after_top, times[1])):
            index = layout.find_layer(layer, datatype)
            counts.append(0 if index is None else shape_count(layout, index, placed))
            if not counts[-1]:
                regions.append(db.Region())
                labels.append(set())
                continue
            regions.append(db.Region(top.begin_shapes_rec(index), store))
            labels.append(texts(layout, top, index, placed))
        if not any(counts):
            continue
        changed = (regions[0] ^ regions[1]).area() * before.dbu ** 2
        moved = len(labels[0] ^ labels[1])
        name = names.get((layer, datatype), f"{layer}/{datatype}")
        allowed = (layer, datatype) in names and name in allowed_names
        rows.append((name, f"{layer}/{datatype}", counts[0], counts[1], changed, moved, allowed))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--allowed", nargs="+", required=True, help="names of the layers that may differ")
    parser.add_argument("--tech", default=default_technology(), help="the platform's .lyt")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report")
    args = parser.parse_args()

    started = time.monotonic()
    try:
        names = layer_names(args.tech)
        unknown = [name for name in args.allowed if name not in names.values()]
        if unknown:
            raise ValueError(f"the layer map has no layer {' '.join(unknown)}")
        before, before_top = read(args.before)
        after, after_top = read(args.after)
        if before_top.name != after_top.name:
            raise ValueError(f"the top cells differ, {before_top.name} before and {after_top.name} after")
        if abs(before.dbu - after.dbu) > 1e-12:
            raise ValueError(f"the database units differ, {before.dbu} and {after.dbu} um")
    except (OSError, RuntimeError, ValueError, ElementTree.ParseError) as error:
        print(f"mask compare: cannot run: {error}")
        print("mask compare: FAIL")
        return 1
    loaded = time.monotonic() - started

    try:
        rows = compare(before, before_top, after, after_top, names, args.allowed, args.threads)
    except RuntimeError as error:
        print(f"mask compare: cannot run: {error}")
        print("mask compare: FAIL")
        return 1

    differing = [row for row in rows if row[4] > 0 or row[5] > 0]
    held = [row[0] for row in differing if not row[6]]
    elapsed = time.monotonic() - started
    summary = [
        f"before {args.before}",
        f"after  {args.after}",
        f"top cell {before_top.name}, {len(rows)} layers with shapes, allowed to differ: {' '.join(args.allowed)}",
        f"compared in {elapsed:.1f} s ({loaded:.1f} s to read both files), {args.threads} threads",
        "",
    ]
    header = f"{'layer':14} {'gds':>7} {'shapes before':>14} {'shapes after':>13} {'changed um2':>12} " \
             f"{'changed texts':>14}  allowed"

    def line(row):
        name, numbers, count_before, count_after, changed, moved, allowed = row
        return (f"{name:14} {numbers:>7} {count_before:14d} {count_after:13d} {changed:12.4f} {moved:14d}  "
                + ("yes" if allowed else "no"))

    if differing:
        summary += ["layers that differ", header] + [line(row) for row in differing]
    else:
        summary.append("no layer differs")
    if held:
        summary += ["", f"fault: layers outside the allowed list differ: {' '.join(held)}"]
    table = ["", "every layer", header] + [line(row) for row in rows]

    verdict = "mask compare: " + ("FAIL" if held else "PASS")
    sys.stdout.write("\n".join(summary + [verdict]) + "\n")
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(summary + table + ["", verdict]) + "\n")
    return 1 if held else 0


if __name__ == "__main__":
    sys.exit(main())
