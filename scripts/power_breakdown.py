#!/usr/bin/env python3
"""Power of a sign-off run taken apart by group and by unit, as reStructuredText tables."""

import argparse
import json
import re
import sys
import tomllib

FIGURES = [
    ("power_mw", "total"),
    ("clock_power_mw", "clock network"),
    ("sequential_power_mw", "registers"),
    ("combinational_power_mw", "combinational logic"),
    ("macro_power_mw", "SRAM macros"),
    ("internal_power_mw", "internal"),
    ("switching_power_mw", "switching"),
    ("leakage_power_mw", "leakage"),
]

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Instances without a unit in their name, by the prefix that the layout flow gives them. The first match wins.
KINDS = [
    ("fill and tap cells", lambda name, cell: re.match(r"(TAPCELL|FILLER|FILLCELL|DECAP)", cell)
     or re.match(r"(PHY_|TAP_|FILLER_)", name)),
    ("clock tree buffers", lambda name, cell: re.match(r"(clkbuf_|clkload|macro_clock_buffer_)", name)),
    ("hold buffers", lambda name, cell: name.startswith("hold")),
    ("port and scan enable buffers", lambda name, cell: re.match(r"(input|output|scan_en_buffer)\d", name)),
    ("repair buffers and remapped cells", lambda name, cell: re.match(r"(rebuffer|load_slew|remap|split)\d", name)),
    ("engineering change cells", lambda name, cell: re.match(r"eco\d", name)),
    ("logic without a unit in its name", lambda name, cell: re.fullmatch(r"_\d+_", name)),
]


class BreakdownError(Exception):
    pass


def find_figures(report):
    """The figures of a report, wherever the run put its dictionary of them."""
    if isinstance(report, dict):
        if "power_mw" in report:
            return report
        if isinstance(report.get("figures"), dict):
            return report["figures"]
        for value in report.values():
            found = find_figures(value)
            if found is not None:
                return found
    elif isinstance(report, list):
        for value in report:
            found = find_figures(value)
            if found is not None:
                return found
    return None


def read_figures(path):
    try:
        with open(path) as file:
            report = json.load(file)
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise BreakdownError(f"{path} is not JSON: {error}")
    figures = find_figures(report) or {}
    values = {}
    for key, _ in FIGURES:
        value = figures.get(key)
        if isinstance(value, dict):
            value = value.get("value")
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise BreakdownError(f"{path} has no figure {key}")
        values[key] = float(value)
    return values


def read_instances(path):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != COLUMNS:
        raise BreakdownError(f"{path}:1: the header is not {' '.join(COLUMNS)}")
    instances = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
            raise BreakdownError(f"{path}:{number}: cannot parse '{line[:120]}'")
        try:
            powers = [float(field) for field in fields[2:]]
        except ValueError:
            raise BreakdownError(f"{path}:{number}: cannot parse '{line[:120]}'")
        instances.append((fields[0], fields[1], *powers))
    if not instances:
        raise BreakdownError(f"{path} lists no instance")
    return instances


def row_of(name, cell):
    if cell.startswith("fake"):
        return f"macros {cell}"
    for label, test in KINDS:
        if test(name, cell):
            return label
    match = re.match(r"(u_\w+)\.", name)
    if match:
        return match.group(1)
    return "other cells"


def read_macro_estimates(path):
    """Power that the configuration adds to each instance of a macro, in mW, by macro."""
    try:
        with open(path, "rb") as file:
            settings = tomllib.load(file)
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise BreakdownError(f"{path} is not TOML: {error}")
    estimates = settings.get("power", {}).get("macro_mw", {})
    if not all(isinstance(value, (int, float)) for value in estimates.values()):
        raise BreakdownError(f"{path} has a power.macro_mw entry that is not a number")
    return {macro: float(value) for macro, value in estimates.items()}


def breakdown(instances, estimates=None):
    rows = {}
    for name, cell, internal, switching, leakage, total in instances:
        row = rows.setdefault(row_of(name, cell), [0, 0.0, 0.0, 0.0, 0.0])
        row[0] += 1
        row[1] += internal * 1e3
        row[2] += switching * 1e3
        row[3] += leakage * 1e3
        row[4] += total * 1e3
        if estimates and cell in estimates:
            added = rows.setdefault("macro power added by the configuration", [0, 0.0, 0.0, 0.0, 0.0])
            added[0] += 1
            added[4] += estimates[cell]
    return rows


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    text = [f".. table:: {title}", "", "   " + rule, "   " + line(header), "   " + rule]
    text += ["   " + line(row) for row in rows]
    text += ["   " + rule, ""]
    return "\n".join(text)


def render(figures, rows):
    total = figures["power_mw"]

    def share(value):
        return f"{100.0 * value / total:.1f}"

    groups = [[label, f"{figures[key]:.2f}", share(figures[key])] for key, label in FIGURES]

    # Power that the configuration adds to each macro is in the total but in none of the kinds of power.
    added = total - figures["internal_power_mw"] - figures["switching_power_mw"] - figures["leakage_power_mw"]
    if abs(added) >= 0.005:
        groups.append(["macro power added by the configuration", f"{added:.2f}", share(added)])
    units = sorted((name for name in rows if name.startswith("u_")), key=lambda name: -rows[name][4])
    others = sorted((name for name in rows if not name.startswith("u_")), key=lambda name: -rows[name][4])
    unit_rows = []
    for name in units + others:
        cells, internal, switching, leakage, power = rows[name]
        unit_rows.append([name, cells, f"{internal:.2f}", f"{switching:.2f}", f"{leakage:.3f}", f"{power:.2f}",
                          share(power)])
    listed = sum(row[4] for row in rows.values())
    unit_rows.append(["all instances", sum(row[0] for row in rows.values()),
                      f"{sum(row[1] for row in rows.values()):.2f}", f"{sum(row[2] for row in rows.values()):.2f}",
                      f"{sum(row[3] for row in rows.values()):.3f}", f"{listed:.2f}", share(listed)])
    return "\n".join([
        table("Power by group", ["group", "mW", "% of total"], groups),
        table("Power by unit", ["unit or kind", "cells", "internal mW", "switching mW", "leakage mW", "total mW",
                                "% of total"], unit_rows),
    ])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of a sign-off run")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the same run")
    parser.add_argument("--limits", help="sign-off configuration with power.macro_mw, the power that the run adds "
                                         "to each macro")
    parser.add_argument("--out", help="reStructuredText fragment to write, else standard output")
    args = parser.parse_args()

    try:
        figures = read_figures(args.report)
        estimates = read_macro_estimates(args.limits) if args.limits else None
        rows = breakdown(read_instances(args.instances), estimates)
    except BreakdownError as error:
        print(f"power breakdown: {error}", file=sys.stderr)
        return 1

    # The instances and the added macro power must make up the run's own total, or some were not read.
    listed = sum(row[4] for row in rows.values())
    if abs(listed - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        hint = "" if args.limits else " (a configuration that adds macro power needs --limits)"
        print(f"power breakdown: the instances add up to {listed:.2f} mW against {figures['power_mw']:.2f} mW"
              f"{hint}", file=sys.stderr)
        return 1

    text = render(figures, rows)
    if args.out:
        with open(args.out, "w") as file:
            file.write(text)
    else:
        print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
