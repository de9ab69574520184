#!/usr/bin/env python3
"""Run the block from an unknown state through a joint reset and look for unknown control outputs."""

import argparse
import glob
import json
import os
import sys

from cell_models import output_pins, read_kit, read_macro_outputs, simulate, write_shim
from netlist import Netlist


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
            files = [shim, *design_files]
            label = "RTL"
        else:
            netlist = Netlist(args.netlist)
            write_shim(netlist.masters(), kit, macros, shim)
            files = [shim, *sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*_RVT_*.v"))), args.netlist]
            label = args.netlist
    except (OSError, ValueError, KeyError) as error:
        print(f"four-state: cannot run: {error}")
        print("four-state: FAIL")
        return 1

    code, log = simulate(args.simulator, [*files, *args.macros, args.bench], "frp_four_state_tb",
                         os.path.join(args.out, "four_state.log"), extra=args.plusargs)
    lines = [line for line in log.splitlines() if "FAIL" in line or line.startswith(("FOUR-STATE", "cycle"))
             or "cycles after reset" in line]
    print(f"four-state simulation of {label}" + "".join(f" {plusarg}" for plusarg in args.plusargs))
    print("\n".join(lines[:40]))
    passed = code == 0 and bool(lines) and lines[-1] == "FOUR-STATE PASS"
    if not passed:
        print(f"simulation exit code {code}, log {os.path.join(args.out, 'four_state.log')}")
    print("four-state: " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
