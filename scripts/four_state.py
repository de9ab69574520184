#!/usr/bin/env python3
"""Run the block from an unknown state through a joint reset and look for unknown control outputs, gated
clocks and gate latches."""

import argparse
import glob
import json
import os
import re
import sys

from cell_models import output_pins, read_kit, read_macro_outputs, simulate, write_shim
from netlist import Netlist

BENCH = "frp_four_state_tb"

# Every clock gate gets a watch, bound to its model, that samples the latch and GCLK just after each core
# clock edge from the release of the joint reset on. It samples on the bench's clock, so that a gate whose own
# clock input never toggles is still checked.
GATE_WATCH = """`timescale 1ns/1ps

module frp_gate_watch (
  input logic gated,
  input logic latch
);

  int checked = 0;
  int unknown = 0;
  bit reset_seen = 1'b0;

  always @({bench}.clk) begin
    #0.1;
    if ({bench}.rst_core_n === 1'b0 && {bench}.rst_axi_n === 1'b0) begin
      reset_seen = 1'b1;
    end else if (reset_seen && {bench}.rst_core_n === 1'b1 && {bench}.rst_axi_n === 1'b1) begin
      checked++;
      if ($isunknown({{gated, latch}})) begin
        unknown++;
        if (unknown == 1) begin
          $display("gate %m: FAIL at %0t ps, GCLK %b, latch %b", $time, gated, latch);
        end
      end
    end
  end

  final $display("gate %m: %0d samples after reset, %0d unknown", checked, unknown);

endmodule

"""


def write_gate_watch(masters, path):
    lines = [GATE_WATCH.format(bench=BENCH)]
    for master in sorted(masters):
        lines.append(f"bind {master} frp_gate_watch u_watch (.gated(GCLK), .latch(enabled));")
    with open(path, "w") as watch:
        watch.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--design", help="design.json, whose RTL files are simulated")
    source.add_argument("--netlist", help="a gate-level netlist of the block")
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--macros", nargs="+", required=True, help="simulation models of the macros")
    parser.add_argument("--bench", required=True, help="the four-state testbench")
    parser.add_argument("--simulator", required=True, help="command template with {files} and {top}")
    parser.add_argument("--plusargs", nargs="*", default=[], help="plusargs of the bench, such as +resets_high_first")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    shim = os.path.join(args.out, "cells.v")
    watch = os.path.join(args.out, "gate_watch.sv")
    try:
        kit = read_kit(args.kit)
        macros = read_macro_outputs(args.macros)
        if args.design:
            with open(args.design) as design:
                design_files = json.load(design)["files"]
            missing = [path for path in design_files if not os.path.exists(path)]
            if missing:
                raise FileNotFoundError(f"{missing[0]} is missing")
            # The RTL instantiates the clock gate cell, which gets its own model.
            write_shim({"ICGx1_ASAP7_75t_L"}, kit, macros, shim)
            write_gate_watch({"ICGx1_ASAP7_75t_L"}, watch)
            files = [shim, *design_files]
            label = "RTL"
            gates = None
        else:
            netlist = Netlist(args.netlist)
            write_shim(netlist.masters(), kit, macros, shim)
            write_gate_watch({master for master in netlist.masters() if master.startswith("ICG")}, watch)
            files = [shim, *sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*_RVT_*.v"))), args.netlist]
            label = args.netlist
            gates = sum(1 for instance in netlist.instances.values() if instance.master.startswith("ICG"))
    except (OSError, ValueError, KeyError) as error:
        print(f"four-state: cannot run: {error}")
        print("four-state: FAIL")
        return 1

    code, log = simulate(args.simulator, [*files, *args.macros, watch, args.bench], BENCH,
                         os.path.join(args.out, "four_state.log"), extra=args.plusargs)
    gate_lines = [line for line in log.splitlines() if line.startswith("gate ")]
    gate_lines = [line.replace(f" {BENCH}.dut.", " ").replace(".u_watch:", ":") for line in gate_lines]
    lines = [line for line in log.splitlines() if not line.startswith("gate ") and
             ("FAIL" in line or line.startswith(("FOUR-STATE", "cycle")) or "cycles after reset" in line)]
    print(f"four-state simulation of {label}" + "".join(f" {plusarg}" for plusarg in args.plusargs))
    print("\n".join(lines[:40]))
    passed = code == 0 and bool(lines) and lines[-1] == "FOUR-STATE PASS"

    # clock gates
    summaries = [re.match(r"gate (\S+): (\d+) samples after reset, (\d+) unknown", line) for line in gate_lines]
    summaries = [match for match in summaries if match]
    failed = [line for line in gate_lines if "FAIL" in line]
    blind = [match.group(1) for match in summaries if int(match.group(2)) == 0]
    print(f"{len(summaries)} clock gates watched, {len(failed)} with an unknown latch or GCLK after reset")
    for line in failed[:10]:
        print(line)
    if not summaries or (gates is not None and len(summaries) != gates):
        print(f"FAIL {len(summaries)} clock gates were watched" + (f" of {gates} in the netlist" if gates else ""))
        passed = False
    if blind:
        print(f"FAIL {len(blind)} clock gates were never sampled after reset, such as {blind[0]}")
        passed = False
    passed = passed and not failed
    if not passed:
        print(f"simulation exit code {code}, log {os.path.join(args.out, 'four_state.log')}")
    print("four-state: " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
