#!/usr/bin/env python3
"""Energy of a flop's clock pin, of a clock gate and of a hold multiplexer, and the gating rule that follows."""

import argparse
import gzip
import math
import re
import statistics
import sys

from cell_models import output_pins, read_kit, read_macro_outputs
from netlist import Netlist

FLOP = re.compile(r"^(SDFH|DFFH)")
GATE = "ICGx1_ASAP7_75t_L"
WIDTHS = [4, 8, 32, 99]
SIGNOFF_VOLTS = 0.7


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind, argument=None):
        return [group for group in self.groups
                if group.kind == kind and (argument is None or group.arguments[:1] == [argument])]


def parse_group(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;]*);|(\w+)\s*\(([^)]*)\)\s*;)')
    root = Group("root", [])
    stack = [root]
    position = 0
    while True:
        match = token.match(text, position)
        if not match:
            break
        position = match.end()
        if match.group(1):
            group = Group(match.group(1), [part.strip().strip('"') for part in match.group(2).split(",")])
            stack[-1].groups.append(group)
            stack.append(group)
        elif match.group(3):
            stack.pop()
        elif match.group(4):
            stack[-1].attributes[match.group(4)] = match.group(5).strip().strip('"')
        else:
            stack[-1].attributes[match.group(6)] = match.group(7).strip()
    return root


def read_cell(paths, name):
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        start = text.find(f"cell ({name})")
        if start < 0:
            continue
        depth = 0
        for end in range(text.index("{", start), len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                return parse_group(text[start:end + 1]).groups[0]
    raise LibertyError(f"no cell {name} in {' '.join(paths)}")


def lookup(group, slew, load=None):
    """Value of a one- or two-dimensional table, interpolated in slew and load."""
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', group.attributes["values"])]
    slews = [float(value) for value in re.findall(r"[-\d.e]+", group.attributes.get("index_1", ""))]
    loads = [float(value) for value in re.findall(r"[-\d.e]+", group.attributes.get("index_2", ""))]
    if not slews:
        return rows[0][0]

    def along(points, values, at):
        at = min(max(at, points[0]), points[-1])
        for index in range(len(points) - 1):
            if at <= points[index + 1]:
                share = (at - points[index]) / (points[index + 1] - points[index])
                return values[index] + share * (values[index + 1] - values[index])
        return values[-1]

    if not loads:
        return along(slews, rows[0], slew)
    return along(slews, [along(loads, row, load) for row in rows], slew)


def holds(when, state):
    """Whether a Liberty condition (!, * and +) holds for pin values given as a dictionary."""
    expression = re.sub(r"\w+", lambda match: str(state[match.group(0)]), when)
    expression = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return eval(expression, {"__builtins__": {}})


def pin_energy(cell, pin, state, slew, load=None):
    """Energy of one rise and one fall, in fJ, in the given state of the other pins. Every supply pin's row is
    added, as the sign-off's power analysis adds them."""
    total = 0.0
    for power in cell.find("pin", pin)[0].find("internal_power"):
        if not holds(power.attributes.get("when", "1"), state):
            continue
        total += lookup(power.find("rise_power")[0], slew, load) + lookup(power.find("fall_power")[0], slew, load)
    return total


def pin_capacitance(cell, pin):
    return float(cell.find("pin", pin)[0].attributes["capacitance"])


def read_instances(path):
    powers = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header[:3] != ["instance", "cell", "internal_w"]:
            raise ValueError(f"{path} has no instance power header")
        for line in file:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            powers[name] = (cell, float(internal), float(switching), float(leakage), float(total))
    return powers


def hold_multiplexers(netlist):
    """Driver of each flop's D pin that takes the flop's own QN back, directly or through one inverter."""
    found = {}
    for flop in netlist.instances.values():
        if not FLOP.match(flop.master) or "QN" not in flop.pins:
            continue
        output = netlist.canonical(flop.pins["QN"][0])
        driver = netlist.drivers.get(netlist.canonical(flop.pins["D"][0]))
        if driver is None:
            continue
        cell = netlist.instances[driver[0]]
        inputs = [netlist.canonical(net) for pin, nets in cell.pins.items() if pin != driver[1] for net in nets]
        feedback = output in inputs
        for net in inputs:
            source = netlist.drivers.get(net)
            if source and netlist.instances[source[0]].master.startswith("INV") \
                    and netlist.canonical(netlist.instances[source[0]].pins["A"][0]) == output:
                feedback = True
        if feedback:
            found[flop.name] = cell.name
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the sign-off run")
    parser.add_argument("--netlist", required=True, help="final netlist of the same run")
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--macros", nargs="+", required=True, help="macro models")
    parser.add_argument("--liberty", nargs="+", required=True, help="sequential Liberty of each corner, LVT")
    parser.add_argument("--idle", default=r"^u_replay_buffer\.entry_(pc|target|type)\[",
                        help="flops whose bank almost never loads")
    parser.add_argument("--period-ns", type=float, default=1.25)
    parser.add_argument("--slew-ps", type=float, default=20.0, help="clock slew at the pins")
    args = parser.parse_args()

    try:
        powers = read_instances(args.instances)
        netlist = Netlist(args.netlist)
        netlist.connect(output_pins(read_kit(args.kit), read_macro_outputs(args.macros)))
    except (OSError, ValueError) as error:
        print(f"gate rule: cannot run: {error}")
        return 1
    period = args.period_ns * 1e-9
    femto = 1e15

    # sign-off's own figures, typical corner
    idle = [power for name, power in powers.items()
            if re.match(args.idle, name) and power[0] == "SDFHx1_ASAP7_75t_L"]
    flops = [power for power in powers.values() if FLOP.match(power[0])]
    if not idle:
        print("gate rule: cannot run: no idle flops match --idle")
        return 1
    flop_clock = statistics.mean(power[1] for power in idle) * period * femto
    flop_all = statistics.mean(power[1] for power in flops) * period * femto

    leaf_names = [name for name in powers if name.startswith("clkbuf_leaf_")]
    sinks = 0
    for name in leaf_names:
        for pin, nets in netlist.instances[name].pins.items():
            if pin == "Y":
                sinks += sum(len(netlist.loads.get(netlist.canonical(net), [])) for net in nets)
    leaf_switching = sum(powers[name][2] for name in leaf_names) * period * femto / sinks
    leaf_internal = sum(powers[name][1] for name in leaf_names) * period * femto / sinks
    tree_all = sum(power[4] for name, power in powers.items() if re.match(r"(clkbuf_|macro_clock_buffer_)", name))

    multiplexers = hold_multiplexers(netlist)
    idle_multiplexers = [powers[cell][4] for flop, cell in multiplexers.items() if re.match(args.idle, flop)]
    all_multiplexers = [powers[cell][4] for cell in set(multiplexers.values())]
    multiplexer_idle = statistics.mean(idle_multiplexers) * period * femto
    multiplexer_all = statistics.mean(all_multiplexers) * period * femto
    multiplexer_cells = {}
    for cell in set(multiplexers.values()):
        multiplexer_cells[powers[cell][0]] = multiplexer_cells.get(powers[cell][0], 0) + 1

    print(f"sign-off run, typical corner, {args.period_ns} ns cycle")
    print(f"  idle SDFHx1 flops ({len(idle)}): internal {flop_clock:.3f} fJ per cycle")
    print(f"  all flops ({len(flops)}): internal {flop_all:.3f} fJ per cycle")
    print(f"  leaf clock buffers ({len(leaf_names)}, {sinks} sinks): switching {leaf_switching:.3f} fJ and internal "
          f"{leaf_internal:.3f} fJ per sink and cycle; whole tree {tree_all * 1e3:.2f} mW")
    common = sorted(multiplexer_cells.items(), key=lambda item: -item[1])[:4]
    print(f"  hold multiplexers: {len(multiplexers)} flops, {len(all_multiplexers)} cells "
          f"({', '.join(f'{cell} {count}' for cell, count in common)})")
    print(f"  hold multiplexer energy: {multiplexer_idle:.3f} fJ per cycle on idle flops ({len(idle_multiplexers)}), "
          f"{multiplexer_all:.3f} fJ on all")

    for path in args.liberty:
        try:
            flop = read_cell([path], "SDFHx1_ASAP7_75t_L")
            plain = read_cell([path], "DFFHQNx1_ASAP7_75t_L")
            gate = read_cell([path], GATE)
        except LibertyError as error:
            print(f"gate rule: cannot run: {error}")
            return 1
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            volts = float(re.search(r"nom_voltage\s*:\s*([\d.]+)", file.read()).group(1))
        slew = args.slew_ps
        # a flop that holds its value has QN opposite to D
        held = [pin_energy(flop, "CLK", {"D": data, "QN": 1 - data, "SE": 0, "SI": scan, "CLK": 0}, slew)
                for data in (0, 1) for scan in (0, 1)]
        liberty_flop = statistics.mean(held)
        liberty_plain = statistics.mean(pin_energy(plain, "CLK", {"D": data, "QN": 1 - data, "CLK": 0}, slew)
                                        for data in (0, 1))
        gate_pin = pin_capacitance(gate, "CLK") * volts ** 2
        closed = pin_energy(gate, "CLK", {"ENA": 0, "SE": 0, "GCLK": 0, "CLK": 0}, slew) + gate_pin
        flop_pin = pin_capacitance(flop, "CLK")
        print(f"{path.split('/')[-1]}, {volts} V, clock slew {slew:.0f} ps")
        print(f"  SDFHx1 clock pin, holding: {liberty_flop:.3f} fJ per cycle, pin {flop_pin:.3f} fF "
              f"({flop_pin * volts ** 2:.3f} fJ per cycle on its net)")
        print(f"  DFFHQNx1 clock pin, holding: {liberty_plain:.3f} fJ per cycle")
        print(f"  {GATE} closed: clock pin {closed - gate_pin:.3f} fJ + its net {gate_pin:.3f} fJ = {closed:.3f} fJ")
        opened = {}
        for width in WIDTHS:
            load = width * flop_pin
            state = {"ENA": 1, "SE": 0, "GCLK": 0, "CLK": 0}
            opened[width] = pin_energy(gate, "CLK", state, slew) + pin_energy(gate, "GCLK", state, slew, load) \
                + gate_pin
            print(f"  {GATE} open, {width} flops ({load:.1f} fF): {opened[width]:.3f} fJ per cycle")
        print(f"  area: {GATE} {float(gate.attributes['area']):.4f} um2, SDFHx1 {float(flop.attributes['area']):.4f} "
              f"um2, DFFHQNx1 {float(plain.attributes['area']):.4f} um2")

        # The typical corner is the sign-off's own, so its flop figure is the run's. The leaf net's share scales
        # with the square of the supply.
        typical = "_TT_" in path
        flop_energy = (flop_clock if typical else liberty_flop) + leaf_switching * (volts / SIGNOFF_VOLTS) ** 2
        saved = flop_energy + multiplexer_all
        smallest = math.floor(closed / saved) + 1
        print(f"  rule: each flop saves {flop_energy:.3f} fJ of clock and {multiplexer_all:.3f} fJ of hold "
              f"multiplexer per closed cycle; a gate that never opens costs {closed:.3f} fJ")
        print(f"  rule: a gate that never opens gains from W > {closed:.3f} / {saved:.3f} = {closed / saved:.2f}, "
              f"so from {smallest} bit{'s' if smallest > 1 else ''}")
        for width in WIDTHS:
            duty = (width * saved - closed) / (width * flop_energy + opened[width] - closed)
            print(f"  rule: W = {width}: gains below a duty of ({width} x {saved:.3f} - {closed:.3f}) / "
                  f"({width} x {flop_energy:.3f} + {opened[width]:.3f} - {closed:.3f}) = {100 * duty:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
