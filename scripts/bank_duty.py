#!/usr/bin/env python3
"""Measure the load-enable duty of every register bank of the block over the workload run."""

import argparse
import json
import os
import re
import sys

from cell_models import read_kit, read_macro_outputs, simulate, write_shim

# Each bank is a set of register variables that load together, with the condition under which they load,
# written in the scope of their unit. A row with {k} stands for one bank per index. Registers that reload
# their own value through a multiplexer (the snoop table and the capture queue) are given the condition under
# which that value can change. The AXI registers count AXI clock edges, all others core clock edges.
BANKS = [
    ("u_clocking", "core_reset_seen_n, axi_reset_seen_n", "1", None),
    ("u_clocking", "tick, axi_phase", "1", None),
    ("u_clocking", "axi_hold", "joint_reset || tick", None),
    ("u_clocking", "axi_rst_n", "tick || joint_reset", None),
    ("u_clocking", "core_rst_n", "1", None),

    ("u_axi_regs", "held_word", "address_taken", None),
    ("u_axi_regs", "held_data, held_strobe", "data_taken", None),
    ("u_axi_regs", "address_held, data_held, write_pending", "1", None),
    ("u_axi_regs", "ctrl_capture, ctrl_replay, ctrl_threshold",
     "!axi_rst_n || (lane0_write && write_word == CTRL_WORD)", None),
    ("u_axi_regs", "ctrl_epoch", "!axi_rst_n || (lane0_write && write_word == EPOCH_WORD)", None),
    ("u_axi_regs", "counter_clear", "1", None),
    ("u_axi_regs", "read_pending", "1", None),
    ("u_axi_regs", "read_data", "!axi_rst_n || read_taken", None),

    ("u_counters", "values[{k}]", "!rst_n || clear || events[{k}]", 13),

    ("u_lookup", "lookup_valid", "1", None),
    ("u_lookup", "lookup_addr", "fetch_req_valid", None),
    ("u_lookup", "l1_valid, l2_valid", "1", None),
    ("u_lookup", "l1_high, l1_tag, l1_bank, l1_offset", "lookup_valid", None),
    ("u_lookup", "l2_high, l2_tag, l2_bank, l2_offset", "l1_valid", None),
    ("u_lookup", "l3_valid, l3_btb_hit, l3_buffer_hit, l3_offset, l3_type, l3_target, l3_replayed", "1", None),
    ("u_lookup", "fetch_pred_valid, fetch_pred_hit, fetch_pred_offset, fetch_pred_type, fetch_pred_target, "
     "fetch_pred_replayed", "1", None),

    ("u_replay_buffer", "search_copy", "search_valid", None),
    ("u_replay_buffer", "candidate_valid, candidate_offset, candidate_type, candidate_target", "1", None),
    ("u_replay_buffer", "leaving", "1", None),
    ("u_replay_buffer", "held", "!rst_n || drain_release || drain_done || drain_take", None),
    ("u_replay_buffer", "write_pointer", "!rst_n || keep[0] || keep[1]", None),
    ("u_replay_buffer", "entry_valid", "1", None),
    ("u_replay_buffer", "entry_pc[{k}], entry_target[{k}], entry_type[{k}]", "write_zero[{k}] || write_one[{k}]", 32),

    ("u_btb", "init_busy, init_row", "!rst_n || init_busy", None),
    ("u_btb", "port_enable[{k}], port_read[{k}]", "1", 2),
    ("u_btb", "port_write[{k}], port_row[{k}]", "init_busy || lookup_here[{k}] || update_here[{k}]", 2),
    ("u_btb", "port_data[{k}]", "init_busy || (!lookup_here[{k}] && update_here[{k}])", 2),
    ("u_btb", "way_data[{k}]", "port_read[{k}]", 2),

    ("u_btb_update", "queue_pc[{k}], queue_target[{k}], queue_type[{k}], queue_far[{k}]",
     "resolve_push && queue_tail == {k}", 4),
    ("u_btb_update", "queue_head, queue_tail, queue_count", "1", None),
    ("u_btb_update", "state, operation_drain", "1", None),
    ("u_btb_update", "decided_way, decided_victim", "state == STATE_DECIDE", None),
    ("u_btb_update", "victim", "!rst_n || (state == STATE_WRITE && update_grant && decided_victim)", None),

    ("u_retire_queue", "accepted_count, consumed_count, space, ev_retire_stall", "1", None),
    ("u_retire_queue", "write_enable", "1", None),
    ("u_retire_queue", "write_record", "push", None),
    ("u_retire_queue", "read_enable, read_return, read_addr, credits", "1", None),
    ("u_retire_queue", "filled", "1", None),
    ("u_retire_queue", "buffer[0]", "(read_return && arrival_slot == 0) || (head_pop && 1 < filled)", None),
    ("u_retire_queue", "buffer[1]", "(read_return && arrival_slot == 1) || (head_pop && 2 < filled)", None),
    ("u_retire_queue", "buffer[2]", "(read_return && arrival_slot == 2) || (head_pop && 3 < filled)", None),
    ("u_retire_queue", "buffer[3]", "read_return && arrival_slot == 3", None),

    ("u_snoop", "entry_valid, entry_done", "1", None),
    ("u_snoop", "entry_region[{k}], entry_marker[{k}]", "append[{k}] || clear_grant", 4),

    ("u_capture", "epoch_hold", "1", None),
    ("u_capture", "epoch_marker", "epoch_change", None),
    ("u_capture", "queue_valid", "1", None),
    ("u_capture", "queue_close[0], queue_region[0], queue_slots[0]", "!keep[0]", None),
    ("u_capture", "queue_close[1], queue_region[1], queue_slots[1]", "!(keep[0] && keep[1])", None),
    ("u_capture", "open_valid", "!rst_n || epoch_change || start_open || open_snooped", None),
    ("u_capture", "open_region", "start_open", None),
    ("u_capture", "open_count", "start_open || add_slot", None),
    ("u_capture", "open_slots[{k}]", "start_open || (add_slot && open_count[2:0] == {k})", 8),
    ("u_capture", "ev_dropped", "1", None),
    ("u_capture", "filter_valid", "1", None),
    ("u_capture", "filter_pointer", "!rst_n || !epoch_change", None),
    ("u_capture", "filter_region[{k}]", "allocate[{k}]", 4),
    ("u_capture", "filter_offset[{k}], filter_used[{k}]", "refresh[{k}]", 4),
    ("u_capture", "resolve_valid", "1", None),
    ("u_capture", "resolve_pc, resolve_target, resolve_type", "resolve", None),

    ("u_fp_store", "epoch", "1", None),
    ("u_fp_store", "store_init_busy, init_row", "!rst_n || store_init_busy", None),
    ("u_fp_store", "sweep_busy, sweep_row", "!rst_n || epoch_change || (sweep_busy && !store_init_busy)", None),
    ("u_fp_store", "last_grant", "!rst_n || snoop_grant || replay_grant || op_grant", None),
    ("u_fp_store", "stage_read, stage_wait, stage_merge", "1", None),
    ("u_fp_store", "held_close, held_region, held_slots", "op_grant", None),
    ("u_fp_store", "tag_enable, slot_enable", "1", None),
    ("u_fp_store", "tag_write, tag_addr", "1", None),
    ("u_fp_store", "tag_wdata", "sweeping || write_now || snoop_grant", None),
    ("u_fp_store", "slot_write, slot_addr", "1", None),
    ("u_fp_store", "slot_wdata", "stage_merge && held_close", None),
    ("u_fp_store", "tag_select, slot_select", "1", None),
    ("u_fp_store", "tag_word", "1", None),
    ("u_fp_store", "read_slots", "1", None),
    ("u_fp_store", "result_close, result_written, result_cleared", "1", None),
    ("u_fp_store", "result_region, result_replaced", "stage_merge", None),
    ("u_fp_store", "clear_valid", "1", None),
    ("u_fp_store", "clear_region", "snoop_grant", None),

    ("u_replay", "seen_lookup, ev_region_entry", "1", None),
    ("u_replay", "last_region", "lookup_valid", None),
    ("u_replay", "recent_valid", "1", None),
    ("u_replay", "recent_region", "replay_grant", None),
    ("u_replay", "replay_request, reading", "1", None),
    ("u_replay", "replay_region", "start", None),
    ("u_replay", "unpacking, pair, ev_fp_replay", "1", None),
    ("u_replay", "frame", "tag_pass", None),
    ("u_replay", "insert_valid", "1", None),
    ("u_replay", "insert_region, insert_offset, insert_target, insert_type", "unpacking", None),
]

AXI_UNITS = {"u_axi_regs"}

# gating rule
# The energies are the typical-corner figures of the 1.1 sign-off run and the kit's Liberty, per core cycle in fJ
# (scripts/gate_rule.py): a stopped flop saves its clock pin, its share of the leaf net and its hold
# multiplexer, and the gate costs its own clock pin and output net, more when open. A gate pays where a bank's
# duty stays below the break-even. Banks narrower than MIN_WIDTH stay ungated, because the gate's area is that
# of three hold multiplexers.
FLOP_SAVED = 1.556
MULTIPLEXER_SAVED = 0.004
GATE_CLOSED = 1.504
GATE_OPEN = 2.62
MIN_WIDTH = 4

# banks that the rule would select but that are built otherwise, with the reason
KEPT_APART = {
    ("u_btb_update", "victim"): "the two 2-bit halves load under different enables (the half that operation_pc[5] "
                                "picks), so each is narrower than 4 bits",
}


def break_even(width):
    """Duty in % below which a gate on a bank of this width saves power."""
    return 100.0 * (width * (FLOP_SAVED + MULTIPLEXER_SAVED) - GATE_CLOSED) / \
        (width * FLOP_SAVED + GATE_OPEN - GATE_CLOSED)


def selection(bank, duty):
    """Whether the rule gates a bank, and the reason where it does not."""
    if bank.enable.strip() == "1":
        return "no", "loads every cycle"
    if bank.width < MIN_WIDTH:
        return "no", f"narrower than {MIN_WIDTH} bits"
    if (bank.unit, bank.variables) in KEPT_APART:
        return "no", KEPT_APART[(bank.unit, bank.variables)]
    if duty >= break_even(bank.width):
        return "no", f"duty {duty:.2f}% at or above the break-even {break_even(bank.width):.2f}% of {bank.width} bits"
    return "yes", ""

# macro clock pins and the enable that makes an edge on each an access, by instance path below the block
def macro_pins(slot_macros):
    return [
        *((f"u_fp_store.g_tag[{m}].u_tag", [("clk", "ce")]) for m in range(2)),
        *((f"u_fp_store.g_slot[{m}].u_slot", [("clk", "ce")]) for m in range(slot_macros)),
        *((f"u_btb.g_bank[{b}].g_way[{w}].u_way", [("clk", "ce")]) for b in range(2) for w in range(4)),
        ("u_retire_queue.u_low", [("rclk", "re"), ("wclk", "we")]),
        ("u_retire_queue.u_high", [("rclk", "re"), ("wclk", "we")]),
    ]


MACROS = macro_pins(8)

DUT = "bench.dut"
NUMBER = re.compile(r"\d+'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ]+|\d+|'[01xzXZ]")
TOKEN = re.compile(NUMBER.pattern + r"|([A-Za-z_]\w*)")


class Bank:
    def __init__(self, unit, variables, enable):
        self.unit = unit
        self.variables = variables
        self.enable = enable
        self.width = None
        self.loads = None
        self.unknown = None
        self.changes = None
        self.reset = None


def expand(table):
    banks = []
    for unit, variables, enable, count in table:
        for k in range(count or 1):
            banks.append(Bank(unit, variables.replace("{k}", str(k)), enable.replace("{k}", str(k))))
    return banks


def scoped(expression, unit):
    """Give every identifier of an expression the path of its unit."""
    def rename(match):
        if match.group(1) is None:
            return match.group(0)
        return f"{DUT}.{unit}.{match.group(1)}"
    return TOKEN.sub(rename, expression)


def base_name(variable):
    return variable.split("[")[0].strip()


# RTL registers
def always_ff_blocks(source):
    """Text of each always_ff block, from its first begin to the matching end."""
    blocks = []
    for start in re.finditer(r"\balways_ff\s*@\([^)]*\)\s*begin\b", source):
        depth = 1
        position = start.end()
        for word in re.finditer(r"\b(begin|end)\b", source[position:]):
            depth += 1 if word.group(1) == "begin" else -1
            if depth == 0:
                blocks.append(source[position:position + word.start()])
                break
    return blocks


def reset_branch(block):
    match = re.search(r"\bif\s*\(\s*!\s*(?:axi_)?rst_n\b[^)]*\)\s*begin\b", block)
    if not match:
        return ""
    depth = 1
    for word in re.finditer(r"\b(begin|end)\b", block[match.end():]):
        depth += 1 if word.group(1) == "begin" else -1
        if depth == 0:
            return block[match.end():match.end() + word.start()]
    return ""


def assigned(text):
    return set(re.findall(r"^\s*(\w+)(?:\[[^\]]*\])*\s*<=", text, flags=re.M))


def read_registers(design_files):
    """Registers and reset registers of each unit, by base name, from the RTL files of the design."""
    sources = {}
    for path in design_files:
        with open(path) as text:
            source = text.read()
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", source, flags=re.S):
            sources[name] = body
    top = sources.get("frp")
    if top is None:
        raise ValueError("the design has no module frp")
    units = {}
    for module, instance in re.findall(r"^\s*(frp_\w+)\s*(?:#\s*\([^;]*?\)\s*)?(u_\w+)\s*\(", top, flags=re.M):
        if module not in sources:
            raise ValueError(f"module {module} of {instance} is not in the design")
        registers = set()
        reset = set()
        for block in always_ff_blocks(sources[module]):
            registers |= assigned(block)
            reset |= assigned(reset_branch(block))
        units[instance] = (registers, reset)
    return units


def check_table(banks, units):
    """Every register of the RTL is in a bank, no variable is in two, and every bank names registers."""
    problems = []
    listed = {}
    seen = set()
    for bank in banks:
        if bank.unit not in units:
            problems.append(f"{bank.unit} is not a unit of the block")
            continue
        for variable in bank.variables.split(","):
            if (bank.unit, variable.strip()) in seen:
                problems.append(f"{bank.unit}.{variable.strip()} is in two banks")
            seen.add((bank.unit, variable.strip()))
            name = base_name(variable)
            listed.setdefault(bank.unit, set()).add(name)
            if name not in units[bank.unit][0]:
                problems.append(f"{bank.unit}.{name} is not a register")
    for unit, (registers, _) in units.items():
        for name in sorted(registers - listed.get(unit, set())):
            problems.append(f"{unit}.{name} is in no bank")
    return problems


# probe
def width(bank):
    return " + ".join(f"$bits({scoped(variable.strip(), bank.unit)})" for variable in bank.variables.split(","))


def value(bank):
    return "{" + ", ".join(scoped(variable.strip(), bank.unit) for variable in bank.variables.split(",")) + "}"


def write_probe(banks, path):
    lines = ["`timescale 1ns/1ps", "", "module frp_bank_probe;", "", "  frp_tb bench ();", ""]
    lines += [
        "  longint unsigned core_edges = 0;",
        "  longint unsigned core_cycles = 0;",
        "  longint unsigned axi_edges = 0;",
        "  longint unsigned axi_cycles = 0;",
        f"  longint unsigned loads [{len(banks)}];",
        f"  longint unsigned unknown [{len(banks)}];",
        f"  longint unsigned changes [{len(banks)}];",
        f"  longint unsigned access_all [{len(MACROS)}][2];",
        f"  longint unsigned access_run [{len(MACROS)}][2];",
        *(f"  logic [{width(bank)} - 1:0] last_{index};" for index, bank in enumerate(banks)),
        "",
    ]

    # Two-state counters start at zero. The enables are read at the edge, before the edge's own updates land,
    # as the registers read them.
    for clock, domain, running in ((f"{DUT}.clk", "core", f"{DUT}.core_rst_n"),
                                   (f"{DUT}.axi_clk", "axi", f"{DUT}.axi_rst_n")):
        lines += [f"  always @(posedge {clock}) begin", f"    {domain}_edges++;"]
        lines += [f"    if ({running} === 1'b1 && {domain}_cycles > 0) begin"]
        for index, bank in enumerate(banks):
            if (bank.unit in AXI_UNITS) == (domain == "axi"):
                lines.append(f"      if (({value(bank)}) !== last_{index}) changes[{index}]++;")
        lines += ["    end"]
        for index, bank in enumerate(banks):
            if (bank.unit in AXI_UNITS) == (domain == "axi"):
                lines.append(f"    last_{index} = {value(bank)};")
        if domain == "core":
            for index, (instance, pins) in enumerate(MACROS):
                terms = [f"{DUT}.{instance}.{enable} === 1'b1" for _, enable in pins]
                for slot, term in enumerate(terms):
                    lines.append(f"    if ({term}) access_all[{index}][{slot}]++;")
        lines += [f"    if ({running} === 1'b1) begin", f"      {domain}_cycles++;"]
        for index, bank in enumerate(banks):
            if (bank.unit in AXI_UNITS) != (domain == "axi"):
                continue
            enable = scoped(bank.enable, bank.unit)
            lines.append(f"      if (({enable}) === 1'b1) loads[{index}]++;")
            lines.append(f"      else if (({enable}) !== 1'b0) unknown[{index}]++;")
        if domain == "core":
            for index, (instance, pins) in enumerate(MACROS):
                terms = [f"{DUT}.{instance}.{enable} === 1'b1" for _, enable in pins]
                for slot, term in enumerate(terms):
                    lines.append(f"      if ({term}) access_run[{index}][{slot}]++;")
        lines += ["    end", "  end", ""]

    lines += ["  final begin",
              '    $display("PROBE cycles %0d %0d %0d %0d", core_edges, core_cycles, axi_edges, axi_cycles);']
    for index, bank in enumerate(banks):
        lines.append(f'    $display("PROBE bank {index} %0d %0d %0d %0d", {width(bank)}, loads[{index}], '
                     f"unknown[{index}], changes[{index}]);")
    for index, (instance, pins) in enumerate(MACROS):
        lines.append(f'    $display("PROBE macro {index} %0d %0d %0d %0d", access_all[{index}][0], '
                     f"access_all[{index}][1], access_run[{index}][0], access_run[{index}][1]);")
    lines += ["  end", "", "endmodule", ""]
    with open(path, "w") as probe:
        probe.write("\n".join(lines))


def read_results(log, banks):
    cycles = None
    macros = {}
    for line in log.splitlines():
        fields = line.split()
        if not fields or fields[0] != "PROBE":
            continue
        if fields[1] == "cycles":
            cycles = [int(field) for field in fields[2:6]]
        elif fields[1] == "bank":
            index, bits, loads, unknown, changes = (int(field) for field in fields[2:7])
            banks[index].width = bits
            banks[index].loads = loads
            banks[index].unknown = unknown
            banks[index].changes = changes
        elif fields[1] == "macro":
            macros[int(fields[2])] = [int(field) for field in fields[3:7]]
    if cycles is None or len(macros) != len(MACROS) or any(bank.loads is None for bank in banks):
        raise ValueError("the probe's counts are incomplete")
    return cycles, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json with the RTL and the bench")
    parser.add_argument("--run", default="+test=workload", help="plusargs of the workload run")
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--macros", nargs="+", required=True, help="macro models")
    parser.add_argument("--simulator", required=True, help="command template with {files} and {top}")
    parser.add_argument("--out", required=True, help="folder for the probe, its file list and log")
    parser.add_argument("--table", required=True, help="bank table to write (TSV)")
    parser.add_argument("--macro-table", help="macro access table to write (TSV)")
    parser.add_argument("--change-table", help="table of the share of cycles in which each bank changes (TSV)")
    parser.add_argument("--slot-macros", type=int, default=8, help="footprint slot macros in the design")
    args = parser.parse_args()
    MACROS[:] = macro_pins(args.slot_macros)

    os.makedirs(args.out, exist_ok=True)
    banks = expand(BANKS)
    try:
        with open(args.design) as file:
            design = json.load(file)
        bench = design["bench"]
        files = [*design["files"], *bench["files"]]
        missing = [path for path in files if not os.path.exists(path)]
        if missing:
            raise FileNotFoundError(f"{missing[0]} is missing")
        units = read_registers(design["files"])
        problems = check_table(banks, units)
        if problems:
            raise ValueError("the bank list does not match the RTL: " + "; ".join(problems))
        period = design["clocks"][0]["period_ns"]
        shim = os.path.join(args.out, "cells.v")
        write_shim({"ICGx1_ASAP7_75t_L"}, read_kit(args.kit), read_macro_outputs(args.macros), shim)
        probe = os.path.join(args.out, "frp_bank_probe.sv")
        write_probe(banks, probe)
    except (OSError, ValueError, KeyError) as error:
        print(f"bank duty: cannot run: {error}")
        return 1

    for bank in banks:
        _, reset = units[bank.unit]
        names = [base_name(variable) for variable in bank.variables.split(",")]
        bank.reset = "yes" if all(name in reset for name in names) else "no"

    log_path = os.path.join(args.out, "workload.log")
    plusargs = [*args.run.split(), f"+period_ns={period}", *(f"+incdir+{folder}" for folder in bench["inc"])]
    code, log = simulate(args.simulator, [shim, *files, *args.macros, probe], "frp_bank_probe", log_path,
                         extra=plusargs)
    lines = [line.strip() for line in log.splitlines() if line.strip()]
    if code != 0 or "BENCH PASS" not in lines:
        print(f"bank duty: the workload run failed, log {log_path}")
        return 1
    try:
        cycles, macros = read_results(log, banks)
    except (ValueError, IndexError) as error:
        print(f"bank duty: {error}, log {log_path}")
        return 1
    core_edges, core_cycles, axi_edges, axi_cycles = cycles

    # An enable that is unknown after reset would make its duty meaningless.
    unknown = [f"{bank.unit}.{bank.variables}" for bank in banks if bank.unknown]
    if unknown or core_cycles == 0 or axi_cycles == 0:
        print("bank duty: unknown enables after reset: " + "; ".join(unknown) if unknown else
              "bank duty: no cycles out of reset")
        return 1

    with open(args.table, "w") as table:
        table.write(f"# generated by scripts/bank_duty.py from {args.design}, run {args.run}: duty over "
                    f"{core_cycles} core cycles from the end of reset to the end of the run "
                    f"({axi_cycles} AXI clock edges for u_axi_regs)\n")
        table.write("unit\tbank\twidth\tenable\treset\tduty\tgated\treason\n")
        for bank in banks:
            total = axi_cycles if bank.unit in AXI_UNITS else core_cycles
            duty = 100.0 * bank.loads / total
            gated, reason = selection(bank, duty)
            table.write(f"{bank.unit}\t{bank.variables}\t{bank.width}\t{bank.enable}\t{bank.reset}\t"
                        f"{duty:.2f}\t{gated}\t{reason}\n")

    if args.macro_table:
        with open(args.macro_table, "w") as table:
            table.write(f"# generated by scripts/bank_duty.py from {args.design}, run {args.run}: cycles with an "
                        f"access on each macro clock pin, of {core_edges} core cycles in the run and {core_cycles} "
                        f"after reset\n")
            table.write("macro\tclock\tenable\taccess_run\taccess_after_reset\tduty_after_reset\n")
            for index, (instance, pins) in enumerate(MACROS):
                counts = macros[index]
                for slot, (clock, enable) in enumerate(pins):
                    run_count, after_reset = counts[slot], counts[2 + slot]
                    table.write(f"{instance}\t{clock}\t{enable}\t{run_count}\t{after_reset}\t"
                                f"{100.0 * after_reset / core_cycles:.2f}\n")

    if args.change_table:
        with open(args.change_table, "w") as table:
            table.write(f"# generated by scripts/bank_duty.py from {args.design}, run {args.run}: share of cycles "
                        f"after reset in which the bank's value changes, against its enable duty\n")
            table.write("unit\tbank\twidth\tduty\tchange\n")
            for bank in banks:
                total = axi_cycles if bank.unit in AXI_UNITS else core_cycles
                table.write(f"{bank.unit}\t{bank.variables}\t{bank.width}\t{100.0 * bank.loads / total:.2f}\t"
                            f"{100.0 * bank.changes / total:.2f}\n")

    print(f"bank duty: {len(banks)} banks, {sum(bank.width for bank in banks)} bits, {core_cycles} core cycles "
          f"after reset ({core_edges} in the run), table {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
