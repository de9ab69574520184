#!/usr/bin/env python3
"""Maps the replay-threshold term of the close and the mend of the close filter onto spare cells of a routed
netlist.

The change gives the footprint store's tag check the valid bit valid & !(close & confidence < threshold). The
register outputs are found by name. The compare confidence >= threshold, which the replay unit already forms from
the same registers, and the loads of the valid bit that belong to the store's tag check are found by simulating
the netlist's logic on random register values. The term is then built on the nearest island that holds the
kinds it needs. The mend makes the capture unit's removing |(filter_hit & (removed | allocate)) and keeps the
close filter from skipping a close while the snoop unit requests a clear. It is found and built the same way on
islands of its own. The reset mend holds the registered core reset low in the first cycle of a joint reset as
well: the register's input becomes rst_core_n & !axi_hold & !joint_reset. All three are written as one plan for
the layout stage.
"""
import argparse
import gzip
import json
import random
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
from netlist import Netlist  # noqa: E402

WORDS = 4096


def read_liberty(paths):
    """Output functions and pin directions of every cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n  cell \(([^)]+)\)", text):
            name = match.group(1).strip('"')
            end = text.find("\n  cell (", match.end())
            block = text[match.end():end if end > 0 else len(text)]
            entry = {"functions": {}, "outputs": set(), "inputs": set(), "sequential": False}
            if re.search(r"\b(ff|latch|clock_gating_integrated_cell|statetable)\b\s*[\(:]", block):
                entry["sequential"] = True
            for pin in re.finditer(r"\n    pin \(([^)]+)\)\s*\{(.*?)\n    \}", block, re.S):
                pin_name = pin.group(1).strip('"')
                body = pin.group(2)
                direction = re.search(r"direction : (\w+)", body)
                if direction and direction.group(1) == "output":
                    entry["outputs"].add(pin_name)
                    function = re.search(r'\bfunction : "([^"]*)"', body)
                    if function:
                        entry["functions"][pin_name] = function.group(1)
                elif direction:
                    entry["inputs"].add(pin_name)
            cells[name] = entry
    return cells


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return compile(expression.strip(), "<function>", "eval")


def simulate(net, cells, sources, mask):
    """Values of every net, from random values on the register outputs, macro outputs and ports."""
    values = dict(sources)
    drivers = {}
    for instance in net.instances.values():
        cell = cells.get(instance.master)
        if cell is None or cell["sequential"] or not cell["functions"]:
            continue
        drivers[instance.name] = instance
    compiled = {}
    pending = list(drivers.values())
    while pending:
        progress = False
        rest = []
        for instance in pending:
            cell = cells[instance.master]
            inputs = {}
            ready = True
            for pin in cell["inputs"]:
                nets = instance.pins.get(pin)
                if not nets:
                    continue
                name = net.canonical(nets[0])
                if name not in values:
                    ready = False
                    break
                inputs[pin] = values[name]
            if not ready:
                rest.append(instance)
                continue
            for pin, function in cell["functions"].items():
                nets = instance.pins.get(pin)
                if not nets:
                    continue
                key = (instance.master, pin)
                if key not in compiled:
                    compiled[key] = compile_function(function)
                values[net.canonical(nets[0])] = eval(compiled[key], {}, {"v": inputs}) & mask
            progress = True
        if not progress:
            break
        pending = rest
    return values


def random_sources(net, cells, mask):
    """Random values on the register outputs, macro outputs and input ports, and the tie cells' constants."""
    sources = {}
    for instance in net.instances.values():
        cell = cells.get(instance.master)
        if cell is None:
            continue
        for pin in cell["outputs"]:
            nets = instance.pins.get(pin)
            if not nets:
                continue
            name = net.canonical(nets[0])
            if instance.master.startswith("TIELO"):
                sources[name] = 0
            elif instance.master.startswith("TIEHI"):
                sources[name] = mask
            elif cell["sequential"]:
                sources[name] = random.getrandbits(WORDS)
    for port, direction in net.ports.items():
        if direction == "input":
            sources[net.canonical(port)] = random.getrandbits(WORDS)
    return sources


def read_layout(path):
    """Places of the cells, and the pins and metal layers of each routed net."""
    components = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END "):
                section = None
                continue
            if section == "components" and text.startswith("- "):
                fields = text.split()
                place = re.search(r"\( (-?\d+) (-?\d+) \)", text)
                if place:
                    components[fields[1].replace("\\", "")] = (fields[2], int(place.group(1)), int(place.group(2)))
            elif section == "nets":
                if text.startswith("- "):
                    current = text.split()[1].replace("\\", "")
                    nets[current] = {"pins": [], "layers": set()}
                    text = text.split(None, 2)[2] if len(text.split(None, 2)) > 2 else ""
                if current is None:
                    continue
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", text):
                    if instance != "PIN" and not re.fullmatch(r"-?\d+|\*", instance):
                        nets[current]["pins"].append((instance.replace("\\", ""), pin))
                for layer in re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d+)", text):
                    nets[current]["layers"].add(layer)
                if text.endswith(";"):
                    current = None
    return {"components": components, "nets": nets}


def read_islands(components):
    """Spares by island number, each with its cells by kind and index and their places."""
    islands = {}
    for name, (master, x, y) in components.items():
        match = re.fullmatch(r"spare_(\d+)_([a-z0-9]+)_(\d+)", name)
        if match:
            island = islands.setdefault(int(match.group(1)), {"cells": {}, "x": [], "y": []})
            island["cells"][(match.group(2), int(match.group(3)))] = name
            island["x"].append(x)
            island["y"].append(y)
    return islands


TEMPLATE = [
    ("compare", "nand2", 0, {"A": "%below_a", "B": "%below_b"}, "Y", "confident"),
    ("compare", "inv", 0, {"A": "@confident"}, "Y", "below"),
    ("cut", "inv", 0, {"A": "%match"}, "Y", "match_n"),
    ("cut", "aoi21", 0, {"A1": "close", "A2": "@below", "B": "@match_n"}, "Y", "match"),
]
SPARE_INVERTER = ("cut", "inv", 1)


def build_plan(layout, allowed, candidates, fixed, cut, prefix="eco2"):
    """Connections of the template on the islands nearest each end of the term. The compare end sits by the
    replay unit's compare, whose small gates must not drive the way across, so a spare inverter drives it. The
    cut end sits by the tag check, where one AOI21 forms valid & !(close & below), the late below on its faster
    A2 pin. fixed names the nets that the template takes as they are, cut is the net
    whose loads move to the new term."""
    components = layout["components"]
    nets = layout["nets"]

    def on_allowed(name):
        entry = nets.get(name)
        return entry is not None and entry["layers"] <= allowed

    islands = read_islands(components)

    def centre(names):
        places = [components[i] for n in names for i, _ in nets[n]["pins"] if i in components]
        return sum(x for _, x, _ in places) // len(places), sum(y for _, _, y in places) // len(places)

    anchors = {"compare": centre([fixed["below_a"], fixed["below_b"]]), "cut": centre([cut])}
    chosen = {}
    for role, (anchor_x, anchor_y) in anchors.items():
        needed = {(kind, number) for r, kind, number, _, _, _ in TEMPLATE if r == role}
        if SPARE_INVERTER[0] == role:
            needed.add(SPARE_INVERTER[1:])
        usable = []
        for number, island in islands.items():
            if not needed <= set(island["cells"]) or not on_allowed("spare_%d_tie" % number):
                continue
            x = sum(island["x"]) // len(island["x"])
            y = sum(island["y"]) // len(island["y"])
            usable.append((abs(x - anchor_x) + abs(y - anchor_y), number, x, y))
        if not usable:
            raise SystemExit("eco map: no island for the %s end" % role)
        chosen[role] = min(usable)[1:]

    def distance(name, role):
        _, centre_x, centre_y = chosen[role]
        places = [components[i] for i, _ in nets[name]["pins"] if i in components]
        return min(abs(x - centre_x) + abs(y - centre_y) for _, x, y in places) if places else 10 ** 9

    gates = {}
    new_nets = []
    rerouted = {"spare_%d_tie" % chosen[role][0] for role in chosen}
    sources = {}
    spare_inverter = islands[chosen[SPARE_INVERTER[0]][0]]["cells"][SPARE_INVERTER[1:]]
    for role, kind, index, inputs, output, label in TEMPLATE:
        instance = islands[chosen[role][0]]["cells"][(kind, index)]
        pins = {}
        for pin, literal in inputs.items():
            if literal.startswith("@"):
                pins[pin] = sources[literal[1:]]
                continue
            if literal.startswith("%"):
                pins[pin] = fixed[literal[1:]]
                rerouted.add(fixed[literal[1:]])
                continue
            choices = sorted((distance(n, role), n) for n in candidates[literal] if on_allowed(n))
            if choices:
                pins[pin] = choices[0][1]
                rerouted.add(choices[0][1])
                continue
            opposite = literal[:-2] if literal.endswith("_n") else literal + "_n"
            choices = sorted((distance(n, role), n) for n in candidates[opposite] if on_allowed(n))
            if not choices or spare_inverter in gates:
                raise SystemExit("eco map: no net for %s on the allowed layers" % literal)
            inverted = "%s_%s" % (prefix, literal)
            gates[spare_inverter] = {"A": choices[0][1], "Y": inverted}
            new_nets.append(inverted)
            rerouted.add(choices[0][1])
            pins[pin] = inverted
        net_name = "%s_%s" % (prefix, label)
        pins[output] = net_name
        sources[label] = net_name
        new_nets.append(net_name)
        gates[instance] = pins
    rerouted |= set(new_nets) | {cut}
    for name in sorted(rerouted - set(new_nets)):
        if not on_allowed(name):
            raise SystemExit("eco map: net %s has wires above the allowed layers" % name)
    moves = [{"instance": i, "pin": p, "from": cut, "to": sources["match"]}
             for i, p in nets[cut]["pins"] if (i, p) != fixed["driver"]]
    return {
        "islands": {role: chosen[role][0] for role in chosen},
        "island_centres_um": {role: [chosen[role][1] / 1000.0, chosen[role][2] / 1000.0] for role in chosen},
        "gates": gates,
        "new_nets": new_nets,
        "moves": moves,
        "nets_rerouted": sorted(rerouted),
        "tie_nets": sorted("spare_%d_tie" % chosen[role][0] for role in chosen),
    }


# The mend ORs the term taken = |(filter_hit & allocate) into the net that already stops a skip besides
# removing, at its pin in the removing cone, so that the cone forms !(removing | taken). Within M5 filter_hit[3]
# has a copy in true form only, so entries 0 and 3 enter in true form and entries 1 and 2 in complement form,
# which one island's gates allow. The late allocate literals take the faster pins, and entry 3, whose hit copy
# is a small inverter, takes the stage nearest the cut. The clear request joins entry 3 in one AOI21, which adds
# no stage. The mend's island has no free AOI21 left, so that gate sits on the nearest island that has one.
MEND_TEMPLATE = [
    ("mend", "nor2", 0, {"A": "hit2_n", "B": "allocate2_n"}, "Y", "taken2"),
    ("mend", "aoi21", 0, {"A1": "hit0", "A2": "allocate0", "B": "@taken2"}, "Y", "free02"),
    ("mend", "oai21", 0, {"A1": "hit1_n", "A2": "allocate1_n", "B": "@free02"}, "Y", "taken012"),
    ("mend", "nor2", 1, {"A": "%cut", "B": "@taken012"}, "Y", "trusted012"),
    ("request", "aoi21", 0, {"A1": "hit3", "A2": "allocate3", "B": "request"}, "Y", "quiet3"),
    ("mend", "nand2", 1, {"A": "@quiet3", "B": "@trusted012"}, "Y", "untrusted"),
]
ENTRIES = range(4)


def gate_outputs(net, cells, instance_name):
    instance = net.instances[instance_name]
    cell = cells.get(instance.master)
    if cell is None or cell["sequential"]:
        return None
    return [net.canonical(instance.pins[pin][0]) for pin in sorted(cell["outputs"]) if pin in instance.pins]


def gate_inputs(net, cells, name):
    driver = net.drivers.get(name)
    if driver is None or gate_outputs(net, cells, driver[0]) is None:
        return []
    instance = net.instances[driver[0]]
    return [net.canonical(instance.pins[pin][0]) for pin in sorted(cells[instance.master]["inputs"])
            if instance.pins.get(pin)]


def evaluate(cells, master, pins, values, mask):
    """Outputs of one cell from the values of its input nets."""
    cell = cells[master]
    inputs = {pin: values[name] for pin, name in pins.items() if pin in cell["inputs"]}
    return {pins[pin]: eval(compile_function(function), {}, {"v": inputs}) & mask
            for pin, function in cell["functions"].items() if pin in pins}


def map_mend(net, cells, layout, allowed, used, mask, prefix="eco3"):
    """The close filter's mend, removing' = removing | taken, and the clear request as a fourth hazard, on the
    nearest island beside the cut and its neighbour. The filter and snoop registers are found by name, filter_hit,
    allocate, removed and the clear request by simulating the netlist on biased register values, and the net
    that gates skip with !removing by its value. used names the spares already taken."""
    flops = {}
    for instance in net.instances.values():
        if "QN" in instance.pins:
            flops.setdefault(instance.name.split("$")[0], []).append(net.canonical(instance.pins["QN"][0]))

    def register(name):
        if len(flops.get(name, [])) != 1:
            raise SystemExit("eco map: register %s found %d times" % (name, len(flops.get(name, []))))
        return flops[name][0]

    sources = random_sources(net, cells, mask)

    def true_value(name):
        return ~sources[register(name)] & mask

    def set_value(name, value):
        sources[register(name)] = ~value & mask

    def region_bits(pattern, count):
        return [true_value(pattern % bit) for bit in range(count)]

    def equal(first, second):
        value = mask
        for a, b in zip(first, second):
            value &= ~(a ^ b)
        return value & mask

    def one_of(entry, select):
        return (select[0] if entry & 1 else ~select[0]) & (select[1] if entry & 2 else ~select[1]) & mask

    # In a random part of the patterns, per entry, the entry holds the open region, and the result region and
    # the low bits of the clear region copy one entry's region, so that filter_hit, result_match and removed
    # are often true.
    entry_region = "u_capture.filter_region[%d]"
    open_region = region_bits("u_capture.open_region[%d]", 36)
    for e in ENTRIES:
        agree = random.getrandbits(WORDS)
        for bit in range(36):
            name = entry_region % (36 * e + bit)
            set_value(name, (true_value(name) & ~agree) | (open_region[bit] & agree))
    for pattern, count in (("u_fp_store.result_region[%d]", 36), ("u_fp_store.clear_region[%d]", 9)):
        agree = random.getrandbits(WORDS)
        select = (random.getrandbits(WORDS), random.getrandbits(WORDS))
        for bit in range(count):
            copied = 0
            for e in ENTRIES:
                copied |= one_of(e, select) & true_value(entry_region % (36 * e + bit))
            set_value(pattern % bit, (true_value(pattern % bit) & ~agree) | (copied & agree))

    # In a part of the patterns the snoop table's oldest entry is valid and its marker equals the consumed
    # count, and each queued or held operation has the open region's index or the whole open region, so that
    # the clear request and each hazard are often true.
    set_value("u_snoop.entry_valid[0]", random.getrandbits(WORDS) | random.getrandbits(WORDS))
    agree = random.getrandbits(WORDS)
    for bit in range(7):
        name = "u_snoop.entry_marker[%d]" % bit
        counted = true_value("u_retire_queue.consumed_count[%d]" % bit)
        set_value(name, (true_value(name) & ~agree) | (counted & agree))
    held = [("u_capture.queue_region[%d]", 36 * q) for q in range(2)] + [("u_fp_store.held_region[%d]", 0)]
    for pattern, base in held:
        index = random.getrandbits(WORDS)
        whole = index & random.getrandbits(WORDS)
        for bit in range(36):
            agree = index if bit < 9 else whole
            name = pattern % (base + bit)
            set_value(name, (true_value(name) & ~agree) | (open_region[bit] & agree))
    values = simulate(net, cells, sources, mask)

    # reference
    filter_region = [[true_value(entry_region % (36 * e + bit)) for bit in range(36)] for e in ENTRIES]
    filter_valid = [true_value("u_capture.filter_valid[%d]" % e) for e in ENTRIES]
    pointer = region_bits("u_capture.filter_pointer[%d]", 2)
    result_region = region_bits("u_fp_store.result_region[%d]", 36)
    clear_region = region_bits("u_fp_store.clear_region[%d]", 9)
    result_close = true_value("u_fp_store.result_close")
    result_replaced = true_value("u_fp_store.result_replaced")
    result_cleared = true_value("u_fp_store.result_cleared")
    clear_valid = true_value("u_fp_store.clear_valid")
    hit = [filter_valid[e] & equal(filter_region[e], open_region) for e in ENTRIES]
    match = [filter_valid[e] & equal(filter_region[e], result_region) for e in ENTRIES]
    any_match = match[0] | match[1] | match[2] | match[3]
    allocate = [result_close & ~any_match & one_of(e, pointer) & mask for e in ENTRIES]
    removing = 0
    taken = 0
    removed = []
    for e in ENTRIES:
        refresh = result_close & (match[e] | allocate[e])
        index = [(allocate[e] & result_region[bit]) | (~allocate[e] & filter_region[e][bit]) for bit in range(9)]
        removed.append((clear_valid & equal(index, clear_region))
                       | (result_cleared & equal(index, result_region[:9]))
                       | (result_close & result_replaced & ~refresh & equal(index, result_region[:9]) & mask))
        removing |= hit[e] & removed[e]
        taken |= hit[e] & allocate[e]
    marker = region_bits("u_snoop.entry_marker[%d]", 7)
    consumed = region_bits("u_retire_queue.consumed_count[%d]", 7)
    request = true_value("u_snoop.entry_valid[0]") & (true_value("u_snoop.entry_done[0]") | equal(marker, consumed))
    hazard = []
    for q in range(2):
        region = [true_value("u_capture.queue_region[%d]" % (36 * q + bit)) for bit in range(36)]
        hazard.append(true_value("u_capture.queue_valid[%d]" % q) & equal(region[:9], open_region[:9])
                      & ~(true_value("u_capture.queue_close[%d]" % q) & equal(region, open_region)) & mask)
    region = region_bits("u_fp_store.held_region[%d]", 36)
    stage = true_value("u_fp_store.stage_read") | true_value("u_fp_store.stage_wait") | true_value(
        "u_fp_store.stage_merge")
    hazard.append(stage & equal(region[:9], open_region[:9])
                  & ~(true_value("u_fp_store.held_close") & equal(region, open_region)) & mask)
    labels = [("filter_hit[%d]" % e, hit[e]) for e in ENTRIES] + [("hazard[%d]" % q, hazard[q]) for q in range(3)]
    labels += [("removing", removing), ("the mend", taken), ("the clear request", request)]
    for label, value in labels:
        if bin(value).count("1") < WORDS // 64:
            raise SystemExit("eco map: %s is true in too few patterns" % label)

    by_value = {}
    for name, value in values.items():
        by_value.setdefault(value, []).append(name)
    candidates = {}
    for e in ENTRIES:
        for literal, value in (("hit%d" % e, hit[e]), ("allocate%d" % e, allocate[e])):
            candidates[literal] = by_value.get(value, [])
            candidates[literal + "_n"] = by_value.get(~value & mask, [])

    # The region gate of each entry loads on allocate[e], which checks the reference by name.
    for e in ENTRIES:
        gates = [i for i in net.instances.values()
                 if i.name.startswith("u_capture.g_filter[%d].u_gate_filter_region." % e) and "ENA" in i.pins]
        if len(gates) != 1:
            raise SystemExit("eco map: region gate of filter entry %d found %d times" % (e, len(gates)))
        if values.get(net.canonical(gates[0].pins["ENA"][0])) != allocate[e]:
            raise SystemExit("eco map: the enable of %s is not allocate[%d]" % (gates[0].name, e))

    removed_nets = []
    for e in ENTRIES:
        if not by_value.get(removed[e]):
            raise SystemExit("eco map: no net carries removed[%d]" % e)
        removed_nets += by_value[removed[e]]

    # the net that gates skip with !removing, and its input that stops a skip besides removing
    after = set()
    frontier = list(removed_nets)
    for _ in range(6):
        frontier = [o for name in frontier for i, _ in net.loads.get(name, [])
                    for o in gate_outputs(net, cells, i) or []]
        after.update(frontier)
    found = []
    for name in sorted(after):
        value = values.get(name)
        if not value or value & removing:
            continue
        before = set()
        frontier = [name]
        for _ in range(3):
            frontier = [i for n in frontier for i in gate_inputs(net, cells, n)]
            before.update(frontier)
        for other in sorted(before - after):
            if values.get(other) and value == ~removing & ~values[other] & mask:
                found.append((name, other))
    if len(found) != 1:
        raise SystemExit("eco map: %d nets gate skip with !removing and one other net, expected one" % len(found))
    gating, cut = found[0]
    print("mend: %s = !removing & !%s" % (gating, cut))
    if values[cut] != (hazard[0] | hazard[1] | hazard[2] | ~(hit[0] | hit[1] | hit[2] | hit[3])) & mask:
        raise SystemExit("eco map: %s is not the OR of the three hazards and of no filter hit" % cut)
    print("mend: %s = hazard[0] | hazard[1] | hazard[2] | !(|filter_hit)" % cut)

    # Removing must reach the registers through the gating net alone, and removed[e] elsewhere only the
    # filter's valid bits.
    cone = set()
    frontier = [gating]
    while frontier:
        name = frontier.pop()
        if name not in cone:
            cone.add(name)
            frontier += gate_inputs(net, cells, name)
    between = (after & cone) - {gating}
    for name in sorted(between | set(removed_nets)):
        for instance_name, _ in net.loads.get(name, []):
            outputs = gate_outputs(net, cells, instance_name)
            if outputs and set(outputs) <= between | {gating}:
                continue
            if name in between:
                raise SystemExit("eco map: %s of the removing cone also reaches %s" % (name, instance_name))
            reached = set()
            stack = list(outputs or [])
            if outputs is None:
                reached.add(instance_name)
            while stack:
                following = stack.pop()
                for load, _ in net.loads.get(following, []):
                    load_outputs = gate_outputs(net, cells, load)
                    if load_outputs is None:
                        reached.add(load)
                    else:
                        stack += load_outputs
            if not all(r.startswith("u_capture.filter_valid[") for r in reached):
                raise SystemExit("eco map: removed net %s reaches %s" % (name, ", ".join(sorted(reached))))
    moves = [(i, p) for i, p in net.loads.get(cut, []) if set(gate_outputs(net, cells, i) or []) & cone]
    if not moves:
        raise SystemExit("eco map: %s has no load in the removing cone" % cut)

    # A net in the cut's fan-out would close a loop through the new gates.
    fanout = set()
    frontier = [cut]
    while frontier:
        name = frontier.pop()
        if name not in fanout:
            fanout.add(name)
            frontier += [o for i, _ in net.loads.get(name, []) for o in gate_outputs(net, cells, i) or []]
    candidates["request"] = [n for n in by_value.get(request, []) if n not in fanout]
    candidates["request_n"] = [n for n in by_value.get(~request & mask, []) if n not in fanout]

    # the term on the nearest island beside the cut, and the request's gate on the nearest island to that
    components = layout["components"]
    nets = layout["nets"]

    def on_allowed(name):
        entry = nets.get(name)
        return entry is not None and entry["layers"] <= allowed

    places = [components[i] for i, _ in nets[cut]["pins"] if i in components]
    anchor_x = sum(x for _, x, _ in places) // len(places)
    anchor_y = sum(y for _, _, y in places) // len(places)
    islands = read_islands(components)
    taken_cells = set(used)
    chosen = {}
    for role in ("mend", "request"):
        needed = {(kind, index) for r, kind, index, _, _, _ in MEND_TEMPLATE if r == role}
        usable = []
        for number, island in islands.items():
            cells_free = {key for key, name in island["cells"].items() if name not in taken_cells}
            if not needed <= cells_free or not on_allowed("spare_%d_tie" % number):
                continue
            x = sum(island["x"]) // len(island["x"])
            y = sum(island["y"]) // len(island["y"])
            usable.append((abs(x - anchor_x) + abs(y - anchor_y), number, x, y))
        if not usable:
            raise SystemExit("eco map: no island for the %s" % role)
        chosen[role] = min(usable)[1:]
        taken_cells |= {islands[chosen[role][0]]["cells"][key] for key in needed}
        anchor_x, anchor_y = chosen[role][1:]

    def distance(name, role):
        _, centre_x, centre_y = chosen[role]
        pins = [components[i] for i, _ in nets[name]["pins"] if i in components]
        return min(abs(x - centre_x) + abs(y - centre_y) for _, x, y in pins) if pins else 10 ** 9

    gates = {}
    labels = {}
    new_nets = []
    rerouted = {cut} | {"spare_%d_tie" % chosen[role][0] for role in chosen}
    for role, kind, index, inputs, output, label in MEND_TEMPLATE:
        pins = {}
        for pin, literal in inputs.items():
            if literal.startswith("@"):
                pins[pin] = labels[literal[1:]]
            elif literal == "%cut":
                pins[pin] = cut
            else:
                choices = sorted((distance(n, role), n) for n in candidates[literal] if on_allowed(n))
                if not choices:
                    raise SystemExit("eco map: no net for %s on the allowed layers" % literal)
                pins[pin] = choices[0][1]
                rerouted.add(choices[0][1])
        labels[label] = "%s_%s" % (prefix, label)
        pins[output] = labels[label]
        new_nets.append(labels[label])
        gates[islands[chosen[role][0]]["cells"][(kind, index)]] = pins
    for name in sorted(rerouted):
        if not on_allowed(name):
            raise SystemExit("eco map: net %s has wires above the allowed layers" % name)
    print("mend candidates: %s" % ", ".join("%s %d" % (k, len(v)) for k, v in sorted(candidates.items())))

    # Check the term by simulation. The plan's gates form cut | taken | request, so the gating net, which is
    # skip less the offset test of covered, becomes !(removing | taken | request) & !cut.
    computed = dict(values)
    for instance, pins in gates.items():
        computed.update(evaluate(cells, components[instance][0], pins, computed, mask))
    untrusted = labels["untrusted"]
    if computed[untrusted] != (values[cut] | taken | request) & mask:
        raise SystemExit("eco map: the mend's term does not match the change")
    moved = {move: untrusted for move in moves}
    inside = []
    frontier = [i for i, _ in moves]
    while frontier:
        instance_name = frontier.pop()
        if instance_name not in inside:
            inside.append(instance_name)
            for output in set(gate_outputs(net, cells, instance_name)) & cone - {gating}:
                frontier += [i for i, _ in net.loads.get(output, [])]
    for _ in range(len(inside)):
        for instance_name in inside:
            instance = net.instances[instance_name]
            pins = {pin: moved.get((instance_name, pin), net.canonical(nets_of[0]))
                    for pin, nets_of in instance.pins.items() if nets_of}
            computed.update(evaluate(cells, instance.master, pins, computed, mask))
    if computed[gating] != ~(removing | taken | request) & ~values[cut] & mask:
        raise SystemExit("eco map: %s does not become !(removing | taken | request) with the mend" % gating)

    return {
        "islands": {role: chosen[role][0] for role in chosen},
        "island_centres_um": {role: [chosen[role][1] / 1000.0, chosen[role][2] / 1000.0] for role in chosen},
        "gates": gates,
        "new_nets": new_nets,
        "moves": [{"instance": i, "pin": p, "from": cut, "to": untrusted} for i, p in moves],
        "nets_rerouted": sorted(rerouted | set(new_nets)),
        "tie_nets": sorted("spare_%d_tie" % chosen[role][0] for role in chosen),
    }


# The reset mend ANDs !joint_reset, which the clocking unit already forms from the two sampled reset inputs,
# into the net rst_core_n & !axi_hold that feeds the registered core reset through buffers and inverters. A
# NAND2 and an inverter of one island form the AND, and the net's loads move to the inverter's output.
RESET_TEMPLATE = [
    ("reset", "nand2", 0, {"A": "%held", "B": "running"}, "Y", "reset_n_n"),
    ("reset", "inv", 0, {"A": "@reset_n_n"}, "Y", "reset_n"),
]


def map_reset(net, cells, layout, allowed, used, mask, prefix="eco4"):
    """The mend of the registered core reset, on the free island nearest the loads of the net that it cuts. The
    clocking unit's registers and the reset port are found by name, the cut net in the register's input chain
    and the net !joint_reset by simulating the netlist on random register values. used names the spares already
    taken."""
    flops = {}
    for instance in net.instances.values():
        if "QN" in instance.pins and "D" in instance.pins:
            flops.setdefault(instance.name.split("$")[0], []).append(instance)

    def register(name):
        if len(flops.get(name, [])) != 1:
            raise SystemExit("eco map: register %s found %d times" % (name, len(flops.get(name, []))))
        return flops[name][0]

    sources = random_sources(net, cells, mask)
    values = simulate(net, cells, sources, mask)

    def true_value(name):
        return ~values[net.canonical(register(name).pins["QN"][0])] & mask

    if "rst_core_n" not in net.ports:
        raise SystemExit("eco map: no port rst_core_n")
    reset_input = values[net.canonical("rst_core_n")]
    held = reset_input & ~true_value("u_clocking.axi_hold") & mask
    running = (true_value("u_clocking.core_reset_seen_n") | true_value("u_clocking.axi_reset_seen_n")) & mask
    if bin(~running & mask).count("1") < WORDS // 8:
        raise SystemExit("eco map: a joint reset is true in too few patterns")

    # the register's input chain of buffers and inverters, back to the net that forms held
    flop = register("u_clocking.core_rst_n")
    chain = [net.canonical(flop.pins["D"][0])]
    while len(gate_inputs(net, cells, chain[-1])) == 1:
        chain.append(gate_inputs(net, cells, chain[-1])[0])
    if values.get(chain[0]) != held:
        raise SystemExit("eco map: the core reset register's input is not rst_core_n & !axi_hold")
    cut = chain[-1]
    if len(chain) < 2 or values[cut] != held:
        raise SystemExit("eco map: the chain before the core reset register starts at %s, which is not"
                         " rst_core_n & !axi_hold" % cut)
    print("reset mend: %s = rst_core_n & !axi_hold, %d stages before the register" % (cut, len(chain) - 1))

    # nets of !joint_reset outside the cut's fan-out, which would close a loop
    fanout = set()
    frontier = [cut]
    while frontier:
        name = frontier.pop()
        if name not in fanout:
            fanout.add(name)
            frontier += [o for i, _ in net.loads.get(name, []) for o in gate_outputs(net, cells, i) or []]
    candidates = {"running": sorted(n for n, v in values.items() if v == running and n not in fanout)}
    if not candidates["running"]:
        raise SystemExit("eco map: no net carries !joint_reset")
    moves = [(i, p) for i, p in net.loads.get(cut, []) if gate_outputs(net, cells, i) == [chain[-2]]]
    if len(moves) != 1:
        raise SystemExit("eco map: %s has %d loads in the register's input chain, expected one"
                         % (cut, len(moves)))

    components = layout["components"]
    nets = layout["nets"]

    def on_allowed(name):
        entry = nets.get(name)
        return entry is not None and entry["layers"] <= allowed

    places = [components[i] for i, _ in moves if i in components]
    anchor_x = sum(x for _, x, _ in places) // len(places)
    anchor_y = sum(y for _, _, y in places) // len(places)
    islands = read_islands(components)
    needed = {(kind, index) for _, kind, index, _, _, _ in RESET_TEMPLATE}
    usable = []
    for number, island in islands.items():
        free = {key for key, name in island["cells"].items() if name not in used}
        if not needed <= free or not on_allowed("spare_%d_tie" % number):
            continue
        x = sum(island["x"]) // len(island["x"])
        y = sum(island["y"]) // len(island["y"])
        usable.append((abs(x - anchor_x) + abs(y - anchor_y), number, x, y))
    if not usable:
        raise SystemExit("eco map: no island for the reset mend")
    number, centre_x, centre_y = min(usable)[1:]

    def distance(name):
        pins = [components[i] for i, _ in nets[name]["pins"] if i in components]
        return min(abs(x - centre_x) + abs(y - centre_y) for _, x, y in pins) if pins else 10 ** 9

    gates = {}
    labels = {}
    new_nets = []
    rerouted = {cut, "spare_%d_tie" % number}
    for _, kind, index, inputs, output, label in RESET_TEMPLATE:
        pins = {}
        for pin, literal in inputs.items():
            if literal.startswith("@"):
                pins[pin] = labels[literal[1:]]
            elif literal == "%held":
                pins[pin] = cut
            else:
                choices = sorted((distance(n), n) for n in candidates[literal] if on_allowed(n))
                if not choices:
                    raise SystemExit("eco map: no net for %s on the allowed layers" % literal)
                pins[pin] = choices[0][1]
                rerouted.add(choices[0][1])
        labels[label] = "%s_%s" % (prefix, label)
        pins[output] = labels[label]
        new_nets.append(labels[label])
        gates[islands[number]["cells"][(kind, index)]] = pins
    for name in sorted(rerouted):
        if not on_allowed(name):
            raise SystemExit("eco map: net %s has wires above the allowed layers" % name)

    # Check the term by simulation: the new net is held & !joint_reset, and the register's input follows it
    # through the chain.
    computed = dict(values)
    for instance, pins in gates.items():
        computed.update(evaluate(cells, components[instance][0], pins, computed, mask))
    if computed[labels["reset_n"]] != held & running:
        raise SystemExit("eco map: the reset mend's term does not match the change")
    moved = {move: labels["reset_n"] for move in moves}
    for name in reversed(chain[:-1]):
        instance = net.instances[net.drivers[name][0]]
        pins = {pin: moved.get((instance.name, pin), net.canonical(nets_of[0]))
                for pin, nets_of in instance.pins.items() if nets_of}
        computed.update(evaluate(cells, instance.master, pins, computed, mask))
    if computed[chain[0]] != held & running:
        raise SystemExit("eco map: the core reset register's input does not become rst_core_n & !axi_hold"
                         " & !joint_reset")
    print("reset mend: %s = rst_core_n & !axi_hold & !joint_reset" % chain[0])

    return {
        "islands": {"reset": number},
        "island_centres_um": {"reset": [centre_x / 1000.0, centre_y / 1000.0]},
        "gates": gates,
        "new_nets": new_nets,
        "moves": [{"instance": i, "pin": p, "from": cut, "to": labels["reset_n"]} for i, p in moves],
        "nets_rerouted": sorted(rerouted | set(new_nets)),
        "tie_nets": ["spare_%d_tie" % number],
    }


def net_lengths(layout, plan):
    """Half-perimeter of the cells on each net that the plan touches, before and after its connections, in um.
    A cell counts at its placed origin, as the island centres do."""
    components = layout["components"]
    pins = {name: list(layout["nets"][name]["pins"]) if name in layout["nets"] else []
            for name in plan["nets_rerouted"]}
    before = {name: list(entries) for name, entries in pins.items()}
    changes = [(instance, pin, net_name) for instance, connections in plan["gates"].items()
               for pin, net_name in connections.items()]
    changes += [(move["instance"], move["pin"], move["to"]) for move in plan["moves"]]
    for instance, pin, net_name in changes:
        for entries in pins.values():
            if (instance, pin) in entries:
                entries.remove((instance, pin))
        pins.setdefault(net_name, []).append((instance, pin))

    def half_perimeter(entries):
        places = [components[instance][1:] for instance, _ in entries if instance in components]
        if len(places) < 2:
            return 0.0
        xs = [x for x, _ in places]
        ys = [y for _, y in places]
        return (max(xs) - min(xs) + max(ys) - min(ys)) / 1000.0

    rows = []
    for name in plan["nets_rerouted"]:
        old = None if name in plan["new_nets"] else half_perimeter(before[name])
        rows.append((name, len(pins[name]), old, half_perimeter(pins[name])))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--layers", nargs="+", default=["M1", "M2", "M3"])
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    net = Netlist(args.netlist)
    net.connect(lambda master: cells[master]["outputs"] if master in cells else set())

    def register_output(name):
        matches = [i for i in net.instances.values() if i.name.startswith(name + "$") or i.name == name]
        if len(matches) != 1:
            raise SystemExit("eco map: register %s found %d times" % (name, len(matches)))
        return matches[0], net.canonical(matches[0].pins["QN"][0])

    valid_flop, valid_n = register_output("u_fp_store.tag_word[33]")
    _, conf1_n = register_output("u_fp_store.tag_word[32]")
    _, conf0_n = register_output("u_fp_store.tag_word[31]")
    _, close_n = register_output("u_fp_store.held_close")
    _, threshold1_n = register_output("u_axi_regs.ctrl_threshold[1]")
    _, threshold0_n = register_output("u_axi_regs.ctrl_threshold[0]")

    random.seed(args.seed)
    mask = (1 << WORDS) - 1
    sources = random_sources(net, cells, mask)

    # In half the patterns the stored tag and epoch equal the held region and the core epoch, so that the tag
    # check passes often enough to judge nets by their values where it does.
    agree = random.getrandbits(WORDS)
    pairs = [("u_fp_store.tag_word[%d]" % k, "u_fp_store.held_region[%d]" % (k + 9)) for k in range(27)]
    pairs += [("u_fp_store.tag_word[%d]" % (27 + k), "u_fp_store.epoch[%d]" % k) for k in range(4)]
    for stored, held in pairs:
        _, stored_n = register_output(stored)
        _, held_n = register_output(held)
        sources[stored_n] = (sources[stored_n] & ~agree) | (sources[held_n] & agree)
    values = simulate(net, cells, sources, mask)

    def true_value(net_name):
        return ~values[net_name] & mask

    literals = {
        "valid": true_value(valid_n),
        "confidence1": true_value(conf1_n),
        "confidence0": true_value(conf0_n),
        "close": true_value(close_n),
        "threshold1": true_value(threshold1_n),
        "threshold0": true_value(threshold0_n),
    }
    by_value = {}
    for name, value in values.items():
        by_value.setdefault(value, []).append(name)
    candidates = {}
    for literal, value in literals.items():
        candidates[literal] = by_value.get(value, [])
        candidates[literal + "_n"] = by_value.get(~value & mask, [])

    # loads of the valid bit in the store's tag check
    def registers_reached(start):
        reached = set()
        seen = set()
        stack = [start]
        while stack:
            name = stack.pop()
            if name in seen:
                continue
            seen.add(name)
            for instance_name, pin in net.loads.get(name, []):
                instance = net.instances[instance_name]
                cell = cells.get(instance.master)
                if cell is None or cell["sequential"]:
                    reached.add(instance_name.split(".")[0])
                    continue
                for output in cell["outputs"]:
                    if output in instance.pins:
                        stack.append(net.canonical(instance.pins[output][0]))
        return reached

    store_loads = []
    for instance_name, pin in net.loads.get(valid_n, []):
        instance = net.instances[instance_name]
        cell = cells[instance.master]
        if cell["sequential"]:
            continue
        output_pin = sorted(cell["outputs"])[0]
        output = net.canonical(instance.pins[output_pin][0])
        units = registers_reached(output)
        if "u_fp_store" in units or "u_capture" in units:
            store_loads.append((instance_name, output_pin, output))
    if len(store_loads) != 1:
        raise SystemExit("eco map: %d loads of the valid bit reach the store, expected one" % len(store_loads))
    gate, gate_pin, cut = store_loads[0]

    # The cut net must be the valid bit ANDed with the rest of the tag check, so that gating it equals gating
    # the valid bit at the gate's input.
    valid = literals["valid"]
    if values[cut] & ~valid & mask:
        raise SystemExit("eco map: %s is not AND-like in the valid bit" % cut)

    # the compare as two nets whose AND is confidence < threshold
    below = (literals["threshold1"] & ~literals["confidence1"]) | (
        ~(literals["threshold1"] ^ literals["confidence1"]) & literals["threshold0"] & ~literals["confidence0"])
    below &= mask
    layout = read_layout(args.def_path)
    allowed = set(args.layers)
    cone = set()
    for register in (conf1_n, conf0_n, threshold1_n, threshold0_n):
        frontier = [register]
        for _ in range(4):
            following = []
            for name in frontier:
                for instance_name, _ in net.loads.get(name, []):
                    instance = net.instances[instance_name]
                    cell = cells.get(instance.master)
                    if cell is None or cell["sequential"]:
                        continue
                    for output in cell["outputs"]:
                        if output in instance.pins:
                            following.append(net.canonical(instance.pins[output][0]))
            cone.update(following)
            frontier = following
    cone = sorted(n for n in cone if n in values and n in layout["nets"] and layout["nets"][n]["layers"] <= allowed)
    pairs = [(a, b) for i, a in enumerate(cone) for b in cone[i + 1:] if values[a] & values[b] == below]
    if not pairs:
        raise SystemExit("eco map: no pair of nets on the allowed layers forms confidence < threshold")
    print("compare pairs: %s" % pairs)

    # Nets that equal the close flag wherever the tag check passes serve for it, if they lie outside the cut's
    # fanout, which would close a loop.
    fanout = set()
    stack = [cut]
    while stack:
        name = stack.pop()
        if name in fanout:
            continue
        fanout.add(name)
        for instance_name, _ in net.loads.get(name, []):
            instance = net.instances[instance_name]
            cell = cells.get(instance.master)
            if cell is None or cell["sequential"]:
                continue
            for output in cell["outputs"]:
                if output in instance.pins:
                    stack.append(net.canonical(instance.pins[output][0]))
    passing = values[cut]
    if bin(passing).count("1") < WORDS // 16:
        raise SystemExit("eco map: the tag check passes in too few patterns")
    for literal, value in (("close", literals["close"]), ("close_n", ~literals["close"] & mask)):
        exact = [n for n in candidates[literal] if n not in fanout]
        agreeing = [n for n, v in values.items() if n not in fanout and not (v ^ value) & passing]
        candidates[literal] = exact + sorted(set(agreeing) - set(exact))
    print("close candidates: %d, complement %d" % (len(candidates["close"]), len(candidates["close_n"])))

    fixed = {"below_a": pairs[0][0], "below_b": pairs[0][1], "match": cut, "driver": (gate, gate_pin)}
    plan = build_plan(layout, allowed, candidates, fixed, cut)

    # check the term by simulation: the new match equals the gate fed with the new valid bit
    below_new = values[fixed["below_a"]] & values[fixed["below_b"]] & mask
    close_net = [pins["A1"] for pins in plan["gates"].values() if pins.get("A2") == "eco2_below"][0]
    close_value = values.get(close_net)
    if close_value is None:
        close_value = ~values[plan["gates"][[g for g in plan["gates"] if "_inv_1" in g][0]]["A"]] & mask
    close_below = close_value & below_new & mask
    if (values[cut] & ~close_below & mask) != (values[cut] & ~(literals["close"] & below) & mask):
        raise SystemExit("eco map: the term does not match the change")

    for mapper in (map_mend, map_reset):
        mend = mapper(net, cells, layout, allowed, set(plan["gates"]), mask)
        for key in ("islands", "island_centres_um", "gates"):
            plan[key].update(mend[key])
        plan["new_nets"] += mend["new_nets"]
        plan["moves"] += mend["moves"]
        for key in ("nets_rerouted", "tie_nets"):
            plan[key] = sorted(set(plan[key]) | set(mend[key]))

    with open(args.plan, "w") as handle:
        json.dump(plan, handle, indent=1, sort_keys=True)
    with open(args.tcl, "w") as handle:
        handle.write("set eco_islands {%s}\n" % " ".join(str(plan["islands"][r]) for r in sorted(plan["islands"])))
        handle.write("set eco_new_nets {%s}\n" % " ".join(plan["new_nets"]))
        handle.write("set eco_rerouted {%s}\n" % " ".join(plan["nets_rerouted"]))
        handle.write("set eco_gates {\n")
        for instance, pins in sorted(plan["gates"].items()):
            for pin, net_name in sorted(pins.items()):
                handle.write("  {%s %s %s}\n" % (instance, pin, net_name))
        handle.write("}\n")
        handle.write("set eco_moves {\n")
        for move in plan["moves"]:
            handle.write("  {%s %s %s}\n" % (move["instance"], move["pin"], move["to"]))
        handle.write("}\n")
    print("%-16s %5s %10s %10s" % ("net", "pins", "before um", "after um"))
    for name, count, old, length in net_lengths(layout, plan):
        print("%-16s %5d %10s %10.2f" % (name, count, "new" if old is None else "%.2f" % old, length))
    print("eco map: islands %s, %d spares, %d nets rerouted, %d loads moved"
          % (", ".join("%s %d at (%.1f, %.1f) um" % (r, plan["islands"][r], *plan["island_centres_um"][r])
                       for r in sorted(plan["islands"])), len(plan["gates"]), len(plan["nets_rerouted"]),
             len(plan["moves"])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
