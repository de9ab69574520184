#!/usr/bin/env python3
"""Hold a placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys

from layout import Layout, read_config, read_lefs

ORIENT_PINS_WEST = {"N": True, "FS": True, "S": False, "FN": False}


def inside_rect(box, rect, tolerance=0.0005):
    return (box[0] >= rect[0] - tolerance and box[1] >= rect[1] - tolerance
            and box[2] <= rect[2] + tolerance and box[3] <= rect[3] + tolerance)


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def check_utilization(floorplan, config, faults, notes):
    cells = sum(c.area for c in floorplan.components.values() if not c.is_macro and not c.is_physical)
    macros = sum(c.area for c in floorplan.components.values() if c.is_macro)
    utilization = (cells + macros) / floorplan.die_area
    target = float(config["UTILIZATION"])
    notes.append(f"utilization at the floorplan: {100 * utilization:.1f}% of {floorplan.die_area:.0f} um2 "
                 f"(cells {cells:.0f} um2, macros {macros:.0f} um2)")
    if abs(utilization - target) > 0.02:
        faults.append(f"utilization {100 * utilization:.1f}% is not within 2 points of {100 * target:.0f}%")


def check_layout_utilization(layout, floorplan, faults, notes):
    if layout.die_polygon != floorplan.die_polygon:
        faults.append("the outline is not the one of the floorplan")
    cells = sum(c.area for c in layout.components.values() if not c.is_macro and not c.is_physical)
    macros = sum(c.area for c in layout.components.values() if c.is_macro)
    taps = sum(c.area for c in layout.components.values() if c.is_physical and c.lef.kind == "CORE WELLTAP")
    share = 100 * (cells + macros) / layout.die_area
    with_taps = 100 * (cells + macros + taps) / layout.die_area
    notes.append(f"utilization of this layout over the L: {share:.1f}% (cells {cells:.0f} um2, "
                 f"macros {macros:.0f} um2), {with_taps:.1f}% with taps")


def check_outline(layout, config, faults, notes):
    notch = layout.notch
    if notch is None:
        faults.append("the outline has no notch at the north-west corner")
        return
    width = layout.die_box[2] - layout.die_box[0]
    height = layout.die_box[3] - layout.die_box[1]
    # The notch is a third of the box, unless the settings give its side.
    if config.get("NOTCH_SIDE"):
        side = float(config["NOTCH_SIDE"])
        if abs((notch[2] - notch[0]) - side) > 0.005 or abs((notch[3] - notch[1]) - side) > 0.005:
            faults.append(f"the notch is not {side:.2f} um in width and height")
    elif abs((notch[2] - notch[0]) - width / 3) > 0.5 or abs((notch[3] - notch[1]) - height / 3) > 0.5:
        faults.append("the notch is not a third of the box in width and height")
    notes.append(f"box {width:.2f} x {height:.2f} um, notch {notch[2] - notch[0]:.2f} x {notch[3] - notch[1]:.2f} um")
    blocked = any(inside_rect(notch, grow(box, 0.001)) for box in layout.placement_blockages)
    if not blocked:
        faults.append("the notch has no placement blockage")
    for layer in [f"M{level}" for level in range(1, 10)]:
        covered = [box for name, box in layout.obstructions if name == layer]
        if not any(box[2] - box[0] > 0.9 * (notch[2] - notch[0]) and box[3] - box[1] > 0.9 * (notch[3] - notch[1])
                   and overlaps(box, notch) for box in covered):
            faults.append(f"the notch has no routing obstruction on {layer}")
    for row in layout.rows:
        if overlaps(row, notch):
            faults.append(f"a row lies in the notch at {row[0]:.2f} {row[1]:.2f}")
            break


def check_placement(layout, config, faults, notes):
    halo = float(config["MACRO_HALO"])
    macros = [c for c in layout.components.values() if c.is_macro]
    unplaced = [c.name for c in layout.components.values() if not c.placed]
    if unplaced:
        faults.append(f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")
    in_notch = [c.name for c in layout.components.values() if c.placed and overlaps(c.box, layout.notch)]
    if in_notch:
        faults.append(f"{len(in_notch)} instances lie in the notch, such as {in_notch[0]}")
    outside = [c.name for c in layout.components.values() if c.placed and not inside_rect(c.box, layout.die_box)]
    if outside:
        faults.append(f"{len(outside)} instances lie outside the die, such as {outside[0]}")
    for macro in macros:
        keep_out = grow(macro.box, halo - 0.001)
        for cell in layout.components.values():
            if cell.is_macro or not cell.placed:
                continue
            if overlaps(cell.box, keep_out):
                faults.append(f"{cell.name} lies within the {halo} um halo of {macro.name}")
                break
    notes.append(f"{len(macros)} macros, {len(layout.components) - len(macros)} cells placed")


def check_macros(layout, config, faults):
    channel = float(config["CHANNEL"])
    flush = 0.27
    macros = [c for c in layout.components.values() if c.is_macro]
    die = layout.die_box
    for macro in macros:
        if macro.orient not in ORIENT_PINS_WEST:
            faults.append(f"{macro.name} is turned ({macro.orient}), so its pins leave their vertical edge")
            continue
        pins_west = ORIENT_PINS_WEST[macro.orient] == macro.pins_west_in_lef
        x0, y0, x1, y1 = macro.box
        lane = (x0 - channel, y0, x0, y1) if pins_west else (x1, y0, x1 + channel, y1)
        if lane[0] < die[0] - 0.001 or lane[2] > die[2] + 0.001:
            faults.append(f"{macro.name} has its pins against the outline")
        if overlaps(lane, layout.notch):
            faults.append(f"{macro.name} has its pins against the notch")
        for other in macros:
            if other is macro:
                continue
            if overlaps(other.box, macro.box):
                faults.append(f"{macro.name} overlaps {other.name}")
            elif overlaps(other.box, lane):
                faults.append(f"{macro.name} has its pins against {other.name}")
            if y0 < other.box[3] and y1 > other.box[1]:
                gap = max(other.box[0] - x1, x0 - other.box[2])
                if flush <= gap < channel:
                    faults.append(f"{macro.name} leaves a {gap:.2f} um gap to {other.name}")
        for gap, edge in ((x0 - die[0], "west"), (y0 - die[1], "south"), (die[2] - x1, "east"), (die[3] - y1, "north")):
            if edge == "west" and y0 >= layout.notch[1]:
                gap = x0 - layout.notch[2]
            if edge == "north" and x1 <= layout.notch[2]:
                gap = layout.notch[1] - y1
            if flush <= gap < channel:
                faults.append(f"{macro.name} leaves a {gap:.2f} um gap to the {edge} edge")


def edge_of(layout, x, y):
    die = layout.die_box
    notch = layout.notch
    tolerance = 0.5
    if abs(x - die[0]) < tolerance and y <= notch[1] + tolerance:
        return "west"
    if abs(x - die[2]) < tolerance:
        return "east"
    if abs(y - die[1]) < tolerance:
        return "south"
    if abs(y - die[3]) < tolerance and x >= notch[2] - tolerance:
        return "north"
    return "notch"


def check_pins(layout, config, faults, notes):
    sides = {edge: config.get(f"PINS_{edge.upper()}", "").split() for edge in ("west", "south", "east", "north")}
    counts = {}
    for name, (x, y, layer) in layout.pins.items():
        edge = edge_of(layout, x, y)
        wanted = [side for side, patterns in sides.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if not wanted:
            faults.append(f"port {name} belongs to no edge in the settings")
        elif edge != wanted[0]:
            faults.append(f"port {name} lies on the {edge} edge, not the {wanted[0]}")
        counts[edge] = counts.get(edge, 0) + 1
        level = int(layer[1:]) if re.fullmatch(r"M\d", layer) else 99
        if level > 7:
            faults.append(f"port {name} is on {layer}, above M7")
    notes.append("pins by edge: " + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))
    if "clk" in layout.pins:
        clock_y = layout.pins["clk"][1]
        middle = (layout.die_box[1] + layout.die_box[3]) / 2
        if abs(clock_y - middle) > 0.05 * (layout.die_box[3] - layout.die_box[1]):
            faults.append(f"clk enters at {clock_y:.1f} um, not near half the box height ({middle:.1f} um)")


def check_layers(layout, flow_scripts, faults):
    setting = None
    for path in flow_scripts:
        with open(path) as script:
            for line in script:
                match = re.match(r"\s*set_routing_layers\s+-signal\s+M(\d)-M(\d)", line)
                if match:
                    setting = (int(match.group(1)), int(match.group(2)))
    if setting is None:
        faults.append("the flow sets no signal routing layers")
    elif setting[0] < 1 or setting[1] > 7:
        faults.append(f"signals route on M{setting[0]} to M{setting[1]}, outside M1 to M7")
    for net, layer in layout.signal_wire_layers:
        if int(layer[1:]) > 7:
            faults.append(f"net {net} has wires on {layer}")
            break


def scan_successors(layout, net):
    """Scan inputs and ports that a net reaches through buffers and inverters alone."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        if net in layout.net_ports:
            found.append(("port", layout.net_ports[net]))
        for inst, pin in layout.net_pins.get(net, []):
            if pin == "SI":
                found.append(("flop", inst))
            elif pin == "A" and layout.components[inst].master.startswith(("BUF", "HB", "INV", "CKINV")):
                pending.append(layout.pin_nets.get((inst, "Y")))
    return found


def check_scan(layout, config, faults, notes):
    chains = int(config.get("SCAN_CHAINS", 16))
    flops = {c.name for c in layout.components.values() if c.master.startswith("SDF")}
    plain = [c.name for c in layout.components.values() if re.match(r"DFF[HL]Q", c.master)]
    if plain:
        faults.append(f"{len(plain)} flops have no scan, such as {plain[0]}")
    if not flops:
        faults.append("the layout has no scan flops")
        return
    lengths = []
    seen = set()
    for chain in range(chains):
        reached = scan_successors(layout, layout.port_nets.get(f"scan_in[{chain}]"))
        length = 0
        while True:
            flops_next = [name for kind, name in reached if kind == "flop"]
            if len(flops_next) != 1:
                if len(flops_next) > 1:
                    faults.append(f"scan chain {chain} forks after {length} flops")
                break
            flop = flops_next[0]
            if flop in seen:
                faults.append(f"scan chain {chain} runs into {flop} twice")
                break
            seen.add(flop)
            length += 1
            reached = scan_successors(layout, layout.pin_nets.get((flop, "QN")))
        if ("port", f"scan_out[{chain}]") not in reached:
            faults.append(f"scan chain {chain} does not end at scan_out[{chain}]")
        lengths.append(length)
    missing = flops - seen
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"scan chains are {min(lengths)} to {max(lengths)} flops long, not equal")
    notes.append(f"{chains} scan chains of {min(lengths)} to {max(lengths)} flops, {len(flops)} scan flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed layout")
    parser.add_argument("--floorplan", required=True, help="layout at the floorplan stage")
    parser.add_argument("--settings", help="NAME = value lines over the settings that make exports")
    parser.add_argument("--lef", nargs="*", default=None, help="LEF files; default: those of the settings")
    parser.add_argument("--flow", nargs="*", default=["flow/floorplan.tcl"], help="flow scripts with the layers")
    parser.add_argument("--report", help="also write the result here")
    args = parser.parse_args()

    config = read_config(args.settings)
    lefs = args.lef if args.lef is not None else (
        [config["TECH_LEF"]] + config["CELL_LEFS"].split() + config["MACRO_LEFS"].split())
    masters = read_lefs(lefs)
    placed = Layout(args.placed, masters)
    floorplan = Layout(args.floorplan, masters)

    faults = []
    notes = []
    check_outline(placed, config, faults, notes)
    if placed.notch is not None:
        check_utilization(floorplan, config, faults, notes)
        check_layout_utilization(placed, floorplan, faults, notes)
        check_placement(placed, config, faults, notes)
        check_macros(placed, config, faults)
        check_pins(placed, config, faults, notes)
    check_layers(placed, args.flow, faults)
    check_scan(placed, config, faults, notes)

    lines = notes + [f"FAIL {fault}" for fault in faults]
    lines.append("floorplan check: " + ("FAIL" if faults else "PASS"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
