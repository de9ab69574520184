#!/usr/bin/env python3
"""Judge clock skew and insertion delay from per-corner sink arrivals, and write the macro clock arrivals."""

import argparse
import re
import sys

UNBUILT_FANOUT = 100


class Corner:
    def __init__(self, path):
        self.path = path
        self.layout = ""
        self.name = ""
        self.parasitics = ""
        self.clocks = []
        self.sinks = []
        self.unclocked = []
        self.gated = set()
        self.fanout = None
        self.inventory = {}
        complete = False
        with open(path) as text:
            for line in text:
                fields = line.rstrip("\n").split("\t")
                key = fields[0]
                if key == "layout":
                    self.layout = fields[1]
                elif key == "corner":
                    self.name = fields[1]
                elif key == "parasitics":
                    self.parasitics = fields[1]
                elif key == "clock":
                    self.clocks.append(fields[1])
                elif key == "sink":
                    clock, kind, pin, master, arrival = fields[1:6]
                    self.sinks.append((clock, kind, pin, master, float(arrival)))
                    if len(fields) > 6 and fields[6] != "-":
                        self.gated.add((clock, pin))
                elif key == "unclocked":
                    self.unclocked.append(fields[1])
                elif key == "inventory":
                    self.inventory[fields[1]] = int(fields[2])
                elif key == "fanout":
                    self.fanout = (int(fields[1]), fields[2])
                elif key == "end":
                    complete = True
        if not complete or not self.name or not self.sinks:
            raise ValueError(f"{path} is incomplete")


def liberty_groups(text, kind):
    """(name, body) of each group of a kind, found by brace matching."""
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([\w\[\]]*)\"?\s*\)\s*\{{", text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield match.group(1), text[match.end():index - 1]


def internal_delays(paths):
    """{(cell, pin): ps} of the clock-tree-path arcs that each Liberty states for its clock pins."""
    found = {}
    cells = set()
    for path in paths:
        with open(path) as library:
            text = re.sub(r"/\*.*?\*/", "", library.read(), flags=re.S)
        unit = re.search(r"time_unit\s*:\s*\"1(\w+)\"", text)
        scale = {"ns": 1000.0, "ps": 1.0}[unit.group(1) if unit else "ns"]
        for cell, body in liberty_groups(text, "cell"):
            cells.add(cell)
            for pin, pin_body in liberty_groups(body, "pin"):
                values = []
                for _, arc in liberty_groups(pin_body, "timing"):
                    if re.search(r"timing_type\s*:\s*\"?(min|max)_clock_tree_path", arc):
                        table = re.search(r"cell_rise\s*\([^)]*\)\s*\{.*?values\s*\(\s*\"([^\"]+)\"", arc, flags=re.S)
                        if table:
                            numbers = [float(value) for value in table.group(1).replace(",", " ").split()]
                            values.append(sum(numbers) / len(numbers) * scale)
                if values:
                    found[(cell, pin)] = sum(values) / len(values)
    return found, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--arrivals", nargs="+", required=True, help="one file of sink arrivals for each corner")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the macros")
    parser.add_argument("--skew", type=float, default=80.0, help="skew limit within a clock, ps")
    parser.add_argument("--insertion", nargs="+", default=["core_clk=350", "axi_clk=420"],
                        help="CLOCK=ps, judged at the insertion corner")
    parser.add_argument("--insertion-corner", default="slow")
    parser.add_argument("--handoff", help="write the macro clock arrivals here")
    parser.add_argument("--report", help="also write the result here")
    args = parser.parse_args()

    lines = []
    faults = []
    try:
        corners = [Corner(path) for path in args.arrivals]
        delays, cells = internal_delays(args.liberty)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"clock report: cannot run: {error}")
        print("clock report: FAIL")
        return 1

    lines.append(f"layout {corners[0].layout}")
    for corner in corners:
        lines.append(f"{corner.name}: parasitics {corner.parasitics}")
        if corner.layout != corners[0].layout:
            faults.append(f"{corner.path} is of another layout, {corner.layout}")

    # macro internal delay
    macro_pins = sorted({(master, pin.split("/")[-1]) for corner in corners
                         for _, kind, pin, master, _ in corner.sinks if kind == "macro"})
    for master, pin in macro_pins:
        if master not in cells:
            faults.append(f"no Liberty of {master} was given")
        elif (master, pin) in delays:
            lines.append(f"internal clock delay of {master}/{pin}: {delays[(master, pin)]:.1f} ps from its Liberty")
        else:
            lines.append(f"internal clock delay of {master}/{pin}: its Liberty states none, counted as 0 ps")

    # tree
    for corner in corners:
        if corner.fanout is None or corner.fanout[0] > UNBUILT_FANOUT:
            widest = corner.fanout or (0, "")
            faults.append(f"{corner.name}: no clock tree is built, {widest[1]} drives {widest[0]} sinks")
        if corner.unclocked:
            faults.append(f"{corner.name}: {len(corner.unclocked)} clock pins see no clock, such as {corner.unclocked[0]}")

    # every sink timed
    for corner in corners:
        if "flop" not in corner.inventory or "macro" not in corner.inventory:
            faults.append(f"{corner.name}: the arrivals hold no count of the layout's flops and macro clock pins")
            continue
        timed = {pin for _, _, pin, _, _ in corner.sinks}
        present = corner.inventory["flop"] + corner.inventory["macro"]
        lines.append(f"{corner.name}: {len(timed)} clock pins timed, the layout has {corner.inventory['flop']} flops, "
                     f"{corner.inventory['macro']} macro clock pins and {corner.inventory.get('gate', 0)} clock gates")
        if len(timed) != present:
            faults.append(f"{corner.name}: {len(timed)} clock pins timed, but the layout has {present} flops and "
                          f"macro clock pins")

    # skew
    lines.append(f"{'corner':8}{'clock':10}{'flops':>7}{'macro pins':>12}{'behind gates':>14}{'earliest':>10}"
                 f"{'latest':>9}{'skew':>8}")
    latest = {}
    macro_arrivals = {}
    for corner in corners:
        for clock in corner.clocks:
            sinks = [(kind, pin, master, arrival) for name, kind, pin, master, arrival in corner.sinks if name == clock]
            if not sinks:
                faults.append(f"{corner.name}: {clock} reaches no sink")
                continue
            counted = [arrival + delays.get((master, pin.split("/")[-1]), 0.0) if kind == "macro" else arrival
                       for kind, pin, master, arrival in sinks]
            skew = max(counted) - min(counted)
            flops = sum(1 for kind, *_ in sinks if kind == "flop")
            gated = sum(1 for _, pin, _, _ in sinks if (clock, pin) in corner.gated)
            lines.append(f"{corner.name:8}{clock:10}{flops:7}{len(sinks) - flops:12}{gated:14}{min(counted):10.1f}"
                         f"{max(counted):9.1f}{skew:8.1f}")
            if skew > args.skew:
                faults.append(f"{corner.name}: skew of {clock} is {skew:.1f} ps, over {args.skew:.0f} ps")
            latest[(corner.name, clock)] = max(arrival for *_, arrival in sinks)
            for kind, pin, master, arrival in sinks:
                if kind == "macro":
                    entry = macro_arrivals.setdefault(pin, {"master": master, "clock": clock})
                    entry[corner.name] = arrival

    # insertion delay
    for limit in args.insertion:
        clock, value = limit.split("=")
        key = (args.insertion_corner, clock)
        if key not in latest:
            faults.append(f"no insertion delay of {clock} at the {args.insertion_corner} corner")
            continue
        lines.append(f"insertion delay of {clock} at {args.insertion_corner}: {latest[key]:.1f} ps, limit {value} ps")
        if latest[key] > float(value):
            faults.append(f"insertion delay of {clock} is {latest[key]:.1f} ps, over {value} ps")

    # hand-off
    if args.handoff:
        names = [corner.name for corner in corners]
        with open(args.handoff, "w") as handoff:
            handoff.write("\t".join(["instance", "pin", "macro", "clock", *[f"{name}_ps" for name in names]]) + "\n")
            for name in sorted(macro_arrivals):
                entry = macro_arrivals[name]
                instance, pin = name.rsplit("/", 1)
                times = [f"{entry[name]:.1f}" if name in entry else "-" for name in names]
                handoff.write("\t".join([instance, pin, entry["master"], entry["clock"], *times]) + "\n")
        lines.append(f"macro clock arrivals written to {args.handoff}")

    lines += [f"FAIL {fault}" for fault in faults]
    lines.append("clock report: " + ("FAIL" if faults else "PASS"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
