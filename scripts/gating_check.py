#!/usr/bin/env python3
"""Hold the clock gates of a layout's netlist to the register banks that the gating table selects."""

import argparse
import fnmatch
import json
import re
import sys

from cell_models import output_pins, read_kit, read_macro_outputs
from netlist import Netlist

BUFFER = re.compile(r"^(BUF|HB\dxp67|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
GATE = re.compile(r"^ICG")
FLAVOUR = re.compile(r"^(\w+_ASAP7_75t_)(L|SL|R)$")
COLUMNS = ["unit", "bank", "width", "enable", "reset", "duty", "gated", "reason"]
REFERENCE = re.compile(r"^([\w.*]+(?:\[\d+\]\.[\w.*]+)*)(?:\[(\d+)(?::(\d+))?\])?$")


def unit_key(name):
    return re.sub(r"^(u_|frp_)", "", name)


def split_flop(name):
    """(unit, register, bit) of a flop instance name, such as u_btb.way_data[17]$_DFFE_PP_."""
    name = name.split("$", 1)[0]
    unit, _, rest = name.partition(".")
    if not rest:
        unit, rest = "", unit
    match = re.match(r"^(.*)\[(\d+)\]$", rest)
    if match:
        return unit, match.group(1), int(match.group(2))
    return unit, rest, None


# banks
def read_banks(path):
    banks = []
    columns = COLUMNS
    with open(path) as text:
        lines = text.read().splitlines()
    if not lines or not lines[0].startswith("#"):
        raise ValueError(f"{path} does not open with a comment line")
    for number, line in enumerate(lines, 1):
        fields = [field.strip() for field in line.split("\t")]
        if line.startswith("#"):
            named = [field.lstrip("# ").lower() for field in fields]
            if "unit" in named and "bank" in named and "gated" in named:
                columns = named
            continue
        if not line.strip():
            continue
        if [field.lower() for field in fields[:2]] == ["unit", "bank"]:
            columns = [field.lower() for field in fields]
            continue
        row = dict(zip(columns, fields + [""] * (len(columns) - len(fields))))
        missing = [column for column in ("unit", "bank") if not row.get(column)]
        if missing:
            raise ValueError(f"{path} line {number} has no {missing[0]}")
        row["line"] = number
        row["references"] = [reference.strip() for reference in row["bank"].split(",") if reference.strip()]
        banks.append(row)
    if not banks:
        raise ValueError(f"{path} lists no bank")
    return banks


# packed widths from the RTL
def rtl_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as text:
            source = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", source, flags=re.S):
            modules[match.group(1)] = match.group(2)
    return modules


def evaluate(expression, parameters):
    expression = re.sub(r"\$clog2\s*\(", "clog2(", expression)
    names = set(re.findall(r"[A-Za-z_]\w*", expression)) - {"clog2"}
    if names - set(parameters):
        raise ValueError(f"cannot size {expression}")
    values = {name: parameters[name] for name in names}
    values["clog2"] = lambda value: max(int(value) - 1, 0).bit_length()
    return int(eval(expression, {"__builtins__": {}}, values))


class Widths:
    """Element width of a packed register: the product of its packed dimensions after the first."""

    def __init__(self, design):
        self.modules = {}
        self.instances = {}
        self.known = {}
        if design:
            with open(design) as text:
                described = json.load(text)
            self.modules = rtl_modules(described["files"])
            top = self.modules.get(described.get("top", "frp"), "")
            for module, instance in re.findall(r"^\s*(\w+)\s*(?:#\s*\(.*?\)\s*)?(u_\w+)\s*\(", top, flags=re.S | re.M):
                self.instances[instance] = module

    def element(self, unit, register):
        if (unit, register) not in self.known:
            self.known[(unit, register)] = self._element(unit, register)
        return self.known[(unit, register)]

    def _element(self, unit, register):
        module = self.instances.get(unit) or ("frp_" + unit_key(unit))
        body = self.modules.get(module)
        if body is None:
            raise ValueError(f"no RTL of {unit} to size {register}")
        parameters = {}
        for name, value in re.findall(r"\b(?:parameter|localparam)\s+(?:int\s+|integer\s+)?(\w+)\s*=\s*([^,;)]+)", body):
            try:
                parameters[name] = evaluate(value, parameters)
            except (ValueError, SyntaxError, NameError):
                pass
        declaration = re.search(rf"\b(?:logic|reg|bit)\s+((?:\[[^\]]+\]\s*)+)(?:\w+\s*,\s*)*{re.escape(register)}\b", body)
        if not declaration:
            raise ValueError(f"no packed declaration of {unit}.{register} in {module}")
        width = 1
        for high, low in re.findall(r"\[([^:\]]+):([^\]]+)\]", declaration.group(1))[1:]:
            width *= abs(evaluate(high, parameters) - evaluate(low, parameters)) + 1
        return width


def matches(reference, unit, register, bit, widths):
    """Whether a bank reference takes a flop: NAME for every bit of a register, NAME[i] for element i of its
    first dimension, NAME[i:j] for elements i to j."""
    match = REFERENCE.match(reference)
    if not match:
        raise ValueError(f"cannot read the bank reference {reference}")
    name, first, last = match.groups()
    pattern = re.escape(name).replace(r"\*", r"[^.\[\]]*")
    if first is None:
        return bool(re.match(rf"^{pattern}(\[\d+\])*(\..*)?$", register))
    low, high = sorted((int(first), int(last if last is not None else first)))
    element = re.match(rf"^{pattern}\[(\d+)\]", register)
    if element:
        return low <= int(element.group(1)) <= high
    if not re.match(rf"^{pattern}$", register) or bit is None:
        return False
    width = widths.element(unit, register)
    return low * width <= bit < (high + 1) * width


# clock and test enable sources
class Tracer:
    def __init__(self, netlist, clock, scan_enable):
        self.netlist = netlist
        self.clock = netlist.canonical(clock)
        self.scan_enable = netlist.canonical(scan_enable)
        self.sources = {}

    def clock_source(self, net):
        """The gates between a clock net and the clock port, nearest first, or None when it comes from elsewhere."""
        net = self.netlist.canonical(net)
        path = []
        while net not in self.sources:
            path.append(net)
            driver = self.netlist.drivers.get(net)
            if net == self.clock:
                self.sources[net] = ()
                break
            if driver is None:
                self.sources[net] = None
                break
            name, pin = driver
            instance = self.netlist.instances[name]
            if GATE.match(instance.master) and pin == "GCLK":
                upstream = self.clock_source(instance.pins.get("CLK", [""])[0])
                self.sources[net] = None if upstream is None else (name, *upstream)
                break
            if (BUFFER.match(instance.master) or INVERTER.match(instance.master)) and instance.pins.get("A"):
                net = self.netlist.canonical(instance.pins["A"][0])
                continue
            self.sources[net] = None
            break
        for visited in path:
            self.sources[visited] = self.sources[net]
        return self.sources[net]

    def driven_from(self, net, source):
        """Whether a net is driven from the source net through buffers and an even number of inverters."""
        inversions = 0
        net = self.netlist.canonical(net)
        source = self.netlist.canonical(source)
        for _ in range(1000):
            if net == source:
                return inversions % 2 == 0
            driver = self.netlist.drivers.get(net)
            if driver is None:
                return False
            instance = self.netlist.instances[driver[0]]
            if not (BUFFER.match(instance.master) or INVERTER.match(instance.master)) or not instance.pins.get("A"):
                return False
            inversions += bool(INVERTER.match(instance.master))
            net = self.netlist.canonical(instance.pins["A"][0])
        return False

    def driven_by_scan_enable(self, net):
        inversions = 0
        net = self.netlist.canonical(net)
        for _ in range(1000):
            if net == self.scan_enable:
                return inversions % 2 == 0
            driver = self.netlist.drivers.get(net)
            if driver is None:
                return False
            instance = self.netlist.instances[driver[0]]
            if not (BUFFER.match(instance.master) or INVERTER.match(instance.master)) or not instance.pins.get("A"):
                return False
            inversions += bool(INVERTER.match(instance.master))
            net = self.netlist.canonical(instance.pins["A"][0])
        return False


def placements(path):
    """Location in um of every placed component of a DEF, by its name without escapes."""
    locations = {}
    units = None
    with open(path) as text:
        for line in text:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            match = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                locations[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    if units is None or not locations:
        raise ValueError(f"{path} holds no units or no placed component")
    return locations


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--banks", required=True, help="the gating table, tab separated")
    parser.add_argument("--design", help="design.json, whose RTL sizes the elements of packed registers")
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--macros", nargs="+", required=True, help="simulation models of the macros")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--divider-gate", default="u_clocking.u_axi_gate.u_icg",
                        help="the gate that divides the AXI clock, which is not a bank gate")
    parser.add_argument("--layout", help="placed DEF of the same netlist, for the distance of each gate to its bank")
    parser.add_argument("--spare-flops", help="name pattern of spare flops, which are held to the spare gates "
                        "and belong to no bank")
    parser.add_argument("--spare-gates", help="name pattern of the spare flops' clock gates")
    parser.add_argument("--spare-enable", help="INSTANCE/PIN whose net, through buffers, enables every spare gate; "
                        "the instance may be a pattern that matches one cell")
    parser.add_argument("--report")
    args = parser.parse_args()

    faults = []
    try:
        kit = read_kit(args.kit)
        macros = read_macro_outputs(args.macros)
        netlist = Netlist(args.netlist)
        netlist.connect(output_pins(kit, macros))
        banks = read_banks(args.banks)
        widths = Widths(args.design)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"gating check: cannot run: {error}")
        print("gating check: FAIL")
        return 1

    def sequential(master):
        match = FLAVOUR.match(master)
        model = kit.get(match.group(1) + "R") if match else None
        return model is not None and model.sequential

    tracer = Tracer(netlist, args.clock, args.scan_enable)
    gates = sorted(name for name, instance in netlist.instances.items() if GATE.match(instance.master))
    if bool(args.spare_flops) != bool(args.spare_gates) or (args.spare_gates and not args.spare_enable):
        print("gating check: cannot run: --spare-flops, --spare-gates and --spare-enable go together")
        print("gating check: FAIL")
        return 1
    spare_gates = [gate for gate in gates if args.spare_gates and fnmatch.fnmatchcase(gate, args.spare_gates)]
    bank_gates = [gate for gate in gates if gate not in spare_gates]
    if args.divider_gate not in gates:
        faults.append(f"the divider gate {args.divider_gate} is not in the netlist")

    # gates
    for gate in gates:
        instance = netlist.instances[gate]
        if not tracer.driven_by_scan_enable(instance.pins.get("SE", [""])[0]):
            faults.append(f"test enable of {gate} is not driven by {args.scan_enable}")
        if tracer.clock_source(instance.pins.get("CLK", [""])[0]) is None:
            faults.append(f"clock of {gate} comes from neither {args.clock} nor a gate")

    # flops
    flops = {}
    spares = {}
    gated_macro_pins = []
    unclocked = []
    for name, instance in netlist.instances.items():
        if instance.master in macros:
            for pin, nets in instance.pins.items():
                if pin.endswith("clk") and nets:
                    source = tracer.clock_source(nets[0])
                    if source and any(gate != args.divider_gate for gate in source):
                        gated_macro_pins.append(f"{name}/{pin}")
            continue
        if GATE.match(instance.master) or not sequential(instance.master):
            continue
        source = tracer.clock_source(instance.pins.get("CLK", [""])[0])
        if source is None:
            unclocked.append(name)
            continue
        if args.spare_flops and fnmatch.fnmatchcase(name, args.spare_flops):
            spares[name] = source
            continue
        flops[name] = source
    if unclocked:
        faults.append(f"{len(unclocked)} flops are clocked from neither {args.clock} nor a gate, such as {unclocked[0]}")

    # spare flops and their gates
    # Each spare flop hangs on a spare gate and each spare gate clocks spare flops alone, enabled by the named
    # pin's net through buffers and inverter pairs, so that the spares clear in reset and are stopped otherwise.
    spare_lines = []
    if args.spare_gates:
        enable_name, _, enable_pin = args.spare_enable.rpartition("/")
        found = [name for name in netlist.instances if fnmatch.fnmatchcase(name, enable_name)]
        enable_net = None
        if len(found) != 1:
            faults.append(f"spare enable {args.spare_enable} matches {len(found)} cells, not one")
        elif not netlist.instances[found[0]].pins.get(enable_pin):
            faults.append(f"spare enable {args.spare_enable} has no net")
        else:
            enable_net = netlist.canonical(netlist.instances[found[0]].pins[enable_pin][0])
        if not spares:
            faults.append(f"no flop matches the spare pattern {args.spare_flops}")
        if not spare_gates:
            faults.append(f"no gate matches the spare gate pattern {args.spare_gates}")
        loose = sorted(name for name, source in spares.items() if not source or source[0] not in spare_gates)
        if loose:
            faults.append(f"{len(loose)} spare flops hang on no spare gate, such as {loose[0]}")
        taken = sorted(name for name, source in flops.items() if source and source[0] in spare_gates)
        if taken:
            faults.append(f"{len(taken)} flops that are not spares hang on a spare gate, such as {taken[0]}")
        for gate in spare_gates:
            enable = netlist.instances[gate].pins.get("ENA", [""])[0]
            if enable_net is not None and not tracer.driven_from(enable, enable_net):
                faults.append(f"enable of spare gate {gate} is not driven by {args.spare_enable}")
        counts = [sum(1 for source in spares.values() if source and source[0] == gate) for gate in spare_gates]
        spare_lines.append(f"spare flops: {len(spares)} on {len(spare_gates)} spare gates, "
                           f"{min(counts, default=0)} to {max(counts, default=0)} a gate, "
                           f"{len(loose)} elsewhere; spare gates enabled by {args.spare_enable}")

    # flops by unit
    lines = [f"netlist {args.netlist}", f"banks {args.banks}"]
    units = {}
    for name, source in flops.items():
        unit = split_flop(name)[0] or "(top)"
        counts = units.setdefault(unit, [0, 0, 0, 0])
        counts[0] += 1
        counts[1] += any(gate != args.divider_gate for gate in source)
        counts[2] += args.divider_gate in source
    for gate in bank_gates:
        unit = gate.partition(".")[0] if "." in gate else "(top)"
        units.setdefault(unit, [0, 0, 0, 0])[3] += 1
    lines.append(f"{'unit':22}{'flops':>7}{'behind bank gates':>19}{'AXI domain':>12}{'gates':>7}")
    for unit in sorted(units):
        lines.append(f"{unit:22}{units[unit][0]:7}{units[unit][1]:19}{units[unit][2]:12}{units[unit][3]:7}")
    totals = [sum(counts[index] for counts in units.values()) for index in range(4)]
    lines.append(f"{'total':22}{totals[0]:7}{totals[1]:19}{totals[2]:12}{totals[3]:7}")
    if gated_macro_pins:
        lines.append(f"macro clock pins behind bank gates: {len(gated_macro_pins)}, such as {gated_macro_pins[0]}")

    # gates beside their banks
    # Each bank gate is set against the mean location of the flops that it clocks directly or through buffers.
    if args.layout:
        try:
            locations = placements(args.layout)
            distances = []
            for gate in bank_gates:
                if gate == args.divider_gate:
                    continue
                members = [locations[name] for name, source in flops.items() if source and source[0] == gate]
                if not members:
                    faults.append(f"gate {gate} clocks no flop")
                    continue
                x = sum(point[0] for point in members) / len(members)
                y = sum(point[1] for point in members) / len(members)
                gate_x, gate_y = locations[gate]
                spread = max(abs(point[0] - x) + abs(point[1] - y) for point in members)
                distances.append((abs(gate_x - x) + abs(gate_y - y), spread, gate, len(members)))
        except (OSError, ValueError, KeyError) as error:
            print("\n".join(lines))
            print(f"gating check: cannot run: no location in {args.layout} for {error}")
            print("gating check: FAIL")
            return 1
        if distances:
            distances.sort()
            middle = distances[len(distances) // 2]
            worst = distances[-1]
            lines.append(f"gates to the centre of their flops, Manhattan: median {middle[0]:.1f} um, largest "
                         f"{worst[0]:.1f} um ({worst[2]}, {worst[3]} flops spread over {worst[1]:.1f} um)")
            lines.append(f"gates nearer their centre than their farthest flop: "
                         f"{sum(distance <= spread for distance, spread, _, _ in distances)} of {len(distances)}")

    # banks
    owner = {}
    listed = set()
    by_unit = {}
    for name in flops:
        unit, register, bit = split_flop(name)
        by_unit.setdefault(unit_key(unit), []).append((name, unit, register, bit))
    lines.append(f"{'unit':18}{'bank':40}{'width':>6}{'flops':>7}{'behind bank gates':>19}  marked, reason")
    try:
        for bank in banks:
            taken = []
            key = unit_key(bank["unit"])
            for name, unit, register, bit in by_unit.get(key, []):
                for reference in bank["references"]:
                    reference = reference.split(".", 1)[1] if unit_key(reference.split(".")[0]) == key else reference
                    if matches(reference, unit, register, bit, widths):
                        taken.append(name)
                        break
            listed.update(taken)
            behind = [name for name in taken if any(gate != args.divider_gate for gate in flops[name])]
            marked = bank.get("gated", "").lower()
            label = f"{bank['unit']} {bank['bank']}"
            lines.append(f"{bank['unit']:18}{bank['bank'][:39]:40}{bank.get('width', ''):>6}{len(taken):7}"
                         f"{len(behind):19}  {marked}{', ' + bank['reason'] if bank.get('reason') else ''}")
            if marked == "yes":
                for name in taken:
                    owner[name] = label
                if not taken:
                    faults.append(f"bank {label} is marked gated but matches no flop")
                elif len(behind) < len(taken):
                    loose = sorted(set(taken) - set(behind))
                    faults.append(f"bank {label} is marked gated but {len(loose)} of its {len(taken)} flops are "
                                  f"behind no bank gate, such as {loose[0]}")
                if bank.get("width", "").isdigit() and int(bank["width"]) != len(taken):
                    lines.append(f"note: bank {label} has width {bank['width']} but matches {len(taken)} flops")
            elif marked == "no":
                if not bank.get("reason"):
                    faults.append(f"bank {label} (line {bank['line']}) is not gated and gives no reason")
            else:
                faults.append(f"bank {label} (line {bank['line']}) is marked gated '{marked}', not yes or no")
    except ValueError as error:
        print("\n".join(lines))
        print(f"gating check: cannot run: {error}")
        print("gating check: FAIL")
        return 1

    lines.append(f"flops in no row of the table: {len(flops) - len(listed)}")
    lines += spare_lines

    # gated flops outside the gated banks
    strays = sorted(name for name, source in flops.items()
                    if any(gate != args.divider_gate for gate in source) and name not in owner)
    if strays:
        faults.append(f"{len(strays)} flops behind a bank gate belong to no bank marked gated, such as {strays[0]}")

    lines += [f"FAIL {fault}" for fault in faults]
    lines.append("gating check: " + ("FAIL" if faults else "PASS"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
