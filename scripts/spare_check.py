#!/usr/bin/env python3
"""Distance from every logic cell of a layout to the nearest spare cell of each kind, and the nets on the
spares' inputs."""

import argparse
import fnmatch
import gzip
import re
import sys

import numpy

from layout import read_lefs, unescape

# master of each spare kind
KINDS = {
    "inv": r"INVx",
    "buf": r"BUFx",
    "nand2": r"NAND2x",
    "nor2": r"NOR2x",
    "aoi21": r"AOI21x",
    "oai21": r"OAI21x",
    "xor2": r"X(N)?OR2x",
    "hold": r"HB\dx",
    "flop": r"(SDF|DFF)",
}
NOT_LOGIC = re.compile(r"^(FILLER|TAPCELL|DECAP|TIE)")
MACRO = re.compile(r"^(fakeram|fakeregfile)")
SPARE = re.compile(r"^spare_(\d+)_([a-z][a-z0-9]*)_(\d+)$")
SPARE_TIE = re.compile(r"^spare_(\d+)_tie\d+$")
SPARE_GATE = re.compile(r"^spare_gate_\d+$")
ROTATED = {"E", "W", "FE", "FW"}
CHUNK = 4096
SUPPLY = {"POWER", "GROUND"}


def read_components(path):
    """(name, master, x, y, orient) of each component, with x and y in um, or None where not placed. The
    reading stops at the end of COMPONENTS, because a routed DEF is mostly wires."""
    scale = None
    declared = None
    components = []
    words = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if declared is None:
                fields = stripped.split()
                if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    scale = float(fields[3])
                elif fields[0] == "COMPONENTS":
                    if scale is None:
                        raise ValueError(f"{path} gives no UNITS DISTANCE MICRONS ahead of COMPONENTS")
                    declared = int(fields[1])
                continue
            if stripped.startswith("END COMPONENTS"):
                if words:
                    raise ValueError(f"{path} line {number}: the statement before END is not closed")
                break
            if not words:
                start = number
            words.extend(stripped.split())
            if not stripped.endswith(";"):
                continue
            components.append(component(path, start, words, scale))
            words = []
        else:
            raise ValueError(f"{path} has no complete COMPONENTS section")
    if len(components) != declared:
        raise ValueError(f"{path} declares {declared} components but holds {len(components)}")
    if not components:
        raise ValueError(f"{path} holds no components")
    return components


def component(path, number, words, scale):
    if words[0] != "-" or len(words) < 4:
        raise ValueError(f"{path} line {number}: cannot read '{' '.join(words)}'")
    name, master = unescape(words[1]), words[2]
    status = next((i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "FIRM", "COVER")), None)
    if status is None:
        return name, master, None, None, None
    location = words[status + 1:status + 6]
    if (len(location) < 5 or location[0] != "(" or location[3] != ")"
            or not all(re.fullmatch(r"-?\d+", value) for value in location[1:3])):
        raise ValueError(f"{path} line {number}: cannot read the location of {name}")
    return name, master, int(location[1]) / scale, int(location[2]) / scale, location[4]


def read_pins(paths):
    """Direction of every signal pin of each master, from the LEF files."""
    pins = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lef:
            master = None
            pin = None
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = pins.setdefault(words[1], {})
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "PIN":
                    pin = words[1]
                    master[pin] = ["", "SIGNAL"]
                elif pin and words[0] == "DIRECTION":
                    master[pin][0] = words[1]
                elif pin and words[0] == "USE":
                    master[pin][1] = words[1]
                elif pin and words[0] == "END" and words[1:2] == [pin]:
                    pin = None
    return {name: {pin: direction for pin, (direction, use) in entries.items() if use not in SUPPLY}
            for name, entries in pins.items()}


def read_nets(path):
    """(instance, pin) of every connection of each net, or None where the layout has no NETS section. Only the
    head of each statement is read, because the routing that follows holds no connection."""
    nets = {}
    declared = None
    name = None
    connecting = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            stripped = line.strip()
            if declared is None:
                if stripped.startswith("NETS "):
                    declared = int(stripped.split()[1])
                continue
            if name is None:
                if not stripped or stripped.startswith("#"):
                    continue
                if stripped.startswith("END NETS"):
                    break
                words = stripped.split()
                if words[0] != "-" or len(words) < 2:
                    raise ValueError(f"{path} line {number}: cannot read the net '{stripped}'")
                name = unescape(words[1])
                nets[name] = []
                words = words[2:]
                connecting = True
            else:
                words = stripped.split() if connecting else []
            index = 0
            while connecting and index < len(words):
                word = words[index]
                if word == "(":
                    close = words.index(")", index) if ")" in words[index:] else len(words)
                    if close - index < 3:
                        raise ValueError(f"{path} line {number}: cannot read a connection of {name}")
                    nets[name].append((unescape(words[index + 1]), words[index + 2]))
                    index = close
                elif word == "+" or word.endswith(";"):
                    connecting = False
                index += 1
            if stripped.endswith(";"):
                name = None
        else:
            if declared is not None:
                raise ValueError(f"{path} has no complete NETS section")
    if declared is None:
        return None
    if len(nets) != declared:
        raise ValueError(f"{path} declares {declared} nets but holds {len(nets)}")
    return nets


def centre(master, x, y, orient):
    width, height = master.width, master.height
    if orient in ROTATED:
        width, height = height, width
    return x + width / 2, y + height / 2


def nearest(cells, spares):
    """Manhattan distance from each cell to its nearest spare, and that spare's index."""
    distance = numpy.empty(len(cells))
    index = numpy.empty(len(cells), dtype=int)
    for first in range(0, len(cells), CHUNK):
        block = cells[first:first + CHUNK]
        apart = (numpy.abs(block[:, 0:1] - spares[:, 0])
                 + numpy.abs(block[:, 1:2] - spares[:, 1]))
        index[first:first + CHUNK] = numpy.argmin(apart, axis=1)
        distance[first:first + CHUNK] = apart[numpy.arange(len(block)), index[first:first + CHUNK]]
    return distance, index


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF of the block")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEFs")
    parser.add_argument("--limit-um", type=float, required=True)
    parser.add_argument("--kinds", nargs="+", default=list(KINDS), help="kinds that every island area must offer")
    parser.add_argument("--worst", type=int, default=20, help="cells beyond the limit to list")
    parser.add_argument("--skip", nargs="*", default=[],
                        help="instance name patterns that are no logic cells, such as the clock tree's buffers")
    parser.add_argument("--report")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        if not masters:
            raise ValueError("the LEF files hold no cells")
        pins = read_pins(args.lef)
        components = read_components(args.layout)
        nets = read_nets(args.layout)
    except (OSError, ValueError) as error:
        print(f"spare check: cannot run: {error}")
        print("spare check: FAIL")
        return 1

    # sort the components
    faults = []
    unknown_masters = set()
    unplaced = []
    logic = []
    spares = {}
    islands = {}
    area = {"logic": 0.0, "spare": 0.0}
    skipped = 0
    gates = 0
    for name, master_name, x, y, orient in components:
        if MACRO.match(master_name):
            continue
        tie = SPARE_TIE.match(name)
        if tie:
            islands.setdefault(int(tie.group(1)), {"cells": [], "kinds": {}})
            if not master_name.startswith("TIE"):
                faults.append(f"{name} is named as a tie cell but is a {master_name}")
            continue
        # The spare flops' clock gates belong to the spares but are no kind that a change takes.
        if SPARE_GATE.match(name):
            gates += 1
            if not master_name.startswith("ICG"):
                faults.append(f"{name} is named as a spare clock gate but is a {master_name}")
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.skip):
            skipped += 1
            continue
        if NOT_LOGIC.match(master_name) and not name.startswith("spare_"):
            continue
        master = masters.get(master_name)
        if master is None:
            unknown_masters.add(master_name)
            continue
        if master.kind.startswith("BLOCK"):
            continue
        if x is None:
            unplaced.append(name)
            continue
        point = centre(master, x, y, orient)
        if not name.startswith("spare_"):
            logic.append((name, master_name, point))
            area["logic"] += master.width * master.height
            continue
        spare = SPARE.match(name)
        if not spare:
            faults.append(f"{name} is not named spare_ISLAND_KIND_N")
            continue
        island, kind = int(spare.group(1)), spare.group(2)
        if kind not in KINDS:
            faults.append(f"{name} has the unknown kind {kind}")
            continue
        if not re.match(KINDS[kind], master_name):
            faults.append(f"{name} is a {master_name}, which is not of kind {kind}")
            continue
        spares.setdefault(kind, []).append((name, point))
        entry = islands.setdefault(island, {"cells": [], "kinds": {}})
        entry["cells"].append(point)
        entry["kinds"][kind] = entry["kinds"].get(kind, 0) + 1
        area["spare"] += master.width * master.height

    if unknown_masters:
        names = " ".join(sorted(unknown_masters)[:5])
        print(f"spare check: cannot run: no LEF for {len(unknown_masters)} masters, such as {names}")
        print("spare check: FAIL")
        return 1
    if unplaced:
        faults.append(f"{len(unplaced)} cells are not placed, such as {unplaced[0]}")
    if not logic:
        faults.append("the layout holds no logic cells")
    if not spares:
        faults.append("the layout holds no spare cells")
    for kind in args.kinds:
        if kind not in KINDS:
            faults.append(f"the kind {kind} is not known")
        elif logic and spares and kind not in spares:
            faults.append(f"no spare cell of kind {kind}")

    # nearest spare of each kind
    rows = []
    beyond = []
    points = numpy.array([point for _, _, point in logic]).reshape(-1, 2)
    for kind in KINDS:
        if kind not in spares or not logic:
            continue
        names = [name for name, _ in spares[kind]]
        distance, index = nearest(points, numpy.array([point for _, point in spares[kind]]))
        far = int(numpy.argmax(distance))
        rows.append((kind, len(names), distance[far], float(numpy.median(distance)), logic[far][0],
                     int((distance > args.limit_um).sum())))
        for cell in numpy.nonzero(distance > args.limit_um)[0]:
            beyond.append((distance[cell], logic[cell][0], logic[cell][1], kind, names[index[cell]]))
    for kind, count, largest, median, cell, over in rows:
        if over:
            cells = "1 logic cell lies" if over == 1 else f"{over} logic cells lie"
            faults.append(f"{cells} further than {args.limit_um:g} um from a spare of kind {kind}, "
                          f"the furthest {cell} at {largest:.1f} um")

    # spare inputs
    # An unused spare logic cell keeps every input on its island's tie net. A used one, and every spare flop and
    # spare clock gate, needs a driven net on each input, since stitching and the spare clock gates join the
    # flops' scan and clock pins.
    offenders = []
    checked = {"inputs": 0, "spares": 0, "used": 0}
    cells = {name: master_name for name, master_name, _, _, _ in components}
    checkable = []
    for name in cells:
        spare = SPARE.match(name)
        if spare and spare.group(2) in KINDS or SPARE_GATE.match(name):
            checkable.append(name)
    if nets is None:
        faults.append("the layout has no NETS section, so no spare input can be checked")
        checkable = []
    on_net = {}
    tie_island = {}
    for net_name, connections in (nets or {}).items():
        for instance, pin in connections:
            on_net[(instance, pin)] = net_name
            tie = SPARE_TIE.match(instance)
            if tie and pins.get(cells.get(instance), {}).get(pin) == "OUTPUT":
                tie_island[net_name] = int(tie.group(1))

    def driven(net_name):
        return any(instance == "PIN" or pins.get(cells.get(instance), {}).get(pin) in ("OUTPUT", "INOUT")
                   for instance, pin in nets[net_name])

    no_pins = set()
    for name in checkable:
        master_pins = pins.get(cells[name], {})
        input_pins = sorted(pin for pin, direction in master_pins.items() if direction == "INPUT")
        if not input_pins:
            no_pins.add(cells[name])
            continue
        spare = SPARE.match(name)
        island = int(spare.group(1)) if spare else None
        used = any(len(nets[on_net[(name, pin)]]) > 1 for pin, direction in master_pins.items()
                   if direction == "OUTPUT" and (name, pin) in on_net)
        checked["spares"] += 1
        checked["used"] += bool(spare and spare.group(2) != "flop" and used)
        for pin in input_pins:
            checked["inputs"] += 1
            net_name = on_net.get((name, pin))
            if net_name is None:
                offenders.append(f"{name} {pin} is on no net")
            elif not driven(net_name):
                offenders.append(f"{name} {pin} is on {net_name}, which no cell output or port drives")
            elif net_name in tie_island and tie_island[net_name] != island:
                offenders.append(f"{name} {pin} is on {net_name}, the tie net of island {tie_island[net_name]}")
            elif spare and spare.group(2) != "flop" and not used and net_name not in tie_island:
                offenders.append(f"{name} {pin} is on {net_name} while its output drives nothing")
    for master_name in sorted(no_pins):
        faults.append(f"the LEF gives no input pin of {master_name}, so its spares' inputs are not checked")
    if offenders:
        count = "1 spare input is" if len(offenders) == 1 else f"{len(offenders)} spare inputs are"
        faults.append(f"{count} open or off their island's tie net")

    # report
    spare_count = sum(len(entries) for entries in spares.values())
    summary = [
        f"layout {args.layout}",
        f"limit {args.limit_um:g} um, Manhattan, from the centre of every logic cell to the centre of the nearest "
        f"spare of each kind",
        f"logic cells {len(logic)}, spare cells {spare_count} in {len(islands)} islands, "
        f"{skipped} cells left out by name ({' '.join(args.skip) or 'none'})",
        f"spare clock gates {gates}",
        f"spare inputs {checked['inputs']} on {checked['spares']} spare cells and clock gates, "
        f"{checked['used']} spare cells in use, {len(offenders)} open or off their island's tie net",
    ]
    if spare_count:
        summary.append(f"spares are {100 * spare_count / (len(logic) + spare_count):.2f}% of the placed logic and spare cells, "
                       f"{100 * area['spare'] / (area['logic'] + area['spare']):.2f}% of their area")
    if rows:
        summary += ["", f"{'kind':8} {'spares':>7} {'largest um':>11} {'median um':>10} {'beyond':>7}  furthest cell"]
    for kind, count, largest, median, cell, over in rows:
        summary.append(f"{kind:8} {count:7d} {largest:11.2f} {median:10.2f} {over:7d}  {cell}")

    kinds = [kind for kind in KINDS if any(kind in entry["kinds"] for entry in islands.values())]
    table = ["", f"{'island':>6} {'x um':>8} {'y um':>8} " + " ".join(f"{kind:>5}" for kind in kinds)
             + f" {'total':>5}"]
    for island in sorted(islands):
        entry = islands[island]
        cells = entry["cells"] or [(float("nan"), float("nan"))]
        x = sum(point[0] for point in cells) / len(cells)
        y = sum(point[1] for point in cells) / len(cells)
        counts = " ".join(f"{entry['kinds'].get(kind, 0):5d}" for kind in kinds)
        table.append(f"{island:6d} {x:8.2f} {y:8.2f} {counts} {sum(entry['kinds'].values()):5d}")

    misses = []
    if beyond:
        beyond.sort(key=lambda entry: -entry[0])
        misses += ["", f"cells beyond the limit, worst {min(args.worst, len(beyond))} of {len(beyond)}",
                   f"{'um':>8}  {'kind':8} {'nearest spare':24} cell"]
        for distance, cell, master, kind, spare in beyond[:args.worst]:
            misses.append(f"{distance:8.2f}  {kind:8} {spare:24} {cell} ({master})")
    shown = []
    listed = []
    if offenders:
        shown = ["", f"spare inputs open or off their island's tie net, {min(args.worst, len(offenders))} of "
                 f"{len(offenders)}"] + offenders[:args.worst]
        listed = ["", f"spare inputs open or off their island's tie net, {len(offenders)}"] + offenders
    faults_text = [""] + [f"fault: {fault}" for fault in faults] if faults else []

    verdict = "spare check: " + ("FAIL" if faults else "PASS")
    sys.stdout.write("\n".join(summary + misses + shown + faults_text + [verdict]) + "\n")
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(summary + table + misses + listed + faults_text + ["", verdict]) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
