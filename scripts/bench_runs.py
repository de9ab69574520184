#!/usr/bin/env python3
"""Run testbench runs of a design file in the simulator, each to BENCH PASS."""

import argparse
import json
import os
import sys

from cell_models import read_kit, read_macro_outputs, simulate, write_shim


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json with the RTL and the bench")
    parser.add_argument("--run", action="extend", nargs="+", required=True,
                        help="plusargs of each run, one argument a run, as in design.json")
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--macros", nargs="*", default=[], help="macro models")
    parser.add_argument("--simulator", required=True, help="command template with {files} and {top}")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    shim = os.path.join(args.out, "cells.v")
    try:
        with open(args.design) as file:
            design = json.load(file)
        bench = design["bench"]
        files = [*design["files"], *bench["files"]]
        missing = [path for path in files if not os.path.exists(path)]
        if missing:
            raise FileNotFoundError(f"{missing[0]} is missing")
        period = design["clocks"][0]["period_ns"]
        # the RTL instantiates the clock gate cell, which gets its own model
        write_shim({"ICGx1_ASAP7_75t_L"}, read_kit(args.kit), read_macro_outputs(args.macros), shim)
    except (OSError, ValueError, KeyError) as error:
        print(f"bench runs: cannot run: {error}")
        print("bench runs: FAIL")
        return 1

    failed = []
    for run in args.run:
        name = run.replace("+", "").replace(" ", ",")
        log_path = os.path.join(args.out, f"{name}.log")
        plusargs = [*run.split(), f"+period_ns={period}", *(f"+incdir+{folder}" for folder in bench["inc"])]
        code, log = simulate(args.simulator, [shim, *files, *args.macros], bench["top"], log_path, extra=plusargs)
        lines = [line for line in log.splitlines() if line.strip()]
        passed = code == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS" \
            and not any("BENCH FAIL" in line for line in lines)
        print(f"run {run}: {'PASS' if passed else 'FAIL'}" + ("" if passed else f", log {log_path}"))
        if not passed:
            failed.append(run)
            print("\n".join(line for line in lines if "FAIL" in line or "rror" in line)[:2000])
    print("bench runs: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
