#!/usr/bin/env python3
"""Copy RTL files for a proof, with each clock-gated register bank turned into a register with an enable."""

import argparse
import re
import sys
from pathlib import Path

GATE = re.compile(r"\bfrp_clock_gate\s+(\w+)\s*\((.*?)\);", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


class CopyError(Exception):
    pass


def gates(text, name):
    found = {}
    if len(GATE.findall(text)) != len(re.findall(r"\bfrp_clock_gate\b", text)):
        raise CopyError(f"{name}: a clock gate instance is not in the form that this script reads")
    for match in GATE.finditer(text):
        ports = dict(CONNECTION.findall(match.group(2)))
        if set(ports) != {"clk", "enable", "test_enable", "gated_clk"}:
            raise CopyError(f"{name}: gate {match.group(1)} does not connect clk, enable, test_enable and gated_clk")
        gated = ports["gated_clk"]
        if not gated.startswith("clk_"):
            raise CopyError(f"{name}: gate {match.group(1)} drives {gated}, not a clk_NAME net")
        load = gated[len("clk_"):] + "_load"
        if ports["enable"] != load:
            raise CopyError(f"{name}: gate {match.group(1)} drives {gated} from {ports['enable']}, not from {load}")
        gate = (ports["clk"], load, ports["test_enable"])
        if found.setdefault(gated, gate) != gate:
            raise CopyError(f"{name}: gates driving {gated} differ in clock, enable or test enable")
    return found


# The gate's latch holds the enable through the high phase, so a register behind it loads exactly at the
# edges where enable or test enable was high before the edge.
def enables(text, name):
    found = gates(text, name)
    for gated, (clock, load, test_enable) in found.items():
        register = re.compile(r"\balways_ff\s*@\(\s*posedge\s+" + gated + r"\s*\)")
        text, count = register.subn(f"always_ff @(posedge {clock}) if ({load} || {test_enable})", text)
        if count == 0:
            raise CopyError(f"{name}: no always_ff on {gated}")
        body = GATE.sub("", text)
        left = re.findall(r"^.*\b" + gated + r"\b.*$", body, re.M)
        if any(not re.fullmatch(r"\s*logic\s+" + gated + r"\s*;", line) for line in left):
            raise CopyError(f"{name}: {gated} is used other than as a register clock")
    clocks = {clock for clock, _, _ in found.values()} or {"clk"}
    others = sorted(set(re.findall(r"\bposedge\s+(\w+)", text)) - clocks)
    if others:
        raise CopyError(f"{name}: registers on {' '.join(others)}, not on {' or '.join(sorted(clocks))}")
    return text, len(found)


def mutant(text, name, old, new):
    if text.count(old) != 1:
        raise CopyError(f"{name}: '{old}' is found {text.count(old)} times, not once")
    header = re.compile(r"^module\s+(\w+)\b", re.M)
    modules = header.findall(text)
    if len(modules) != 1:
        raise CopyError(f"{name}: {len(modules)} module headers, not one")
    return header.sub(r"module \1_mutant", text.replace(old, new)), f"{modules[0]}_mutant"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--mutant", nargs=3, metavar=("FILE", "OLD", "NEW"),
                        help="also write FILE with OLD replaced by NEW, as module NAME_mutant in NAME_mutant.sv")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    try:
        sources = {}
        for name in args.files:
            path = args.rtl / name
            if not path.is_file():
                raise CopyError(f"{path} is missing")
            sources[name] = path.read_text()
        if args.mutant:
            name, old, new = args.mutant
            if name not in sources:
                raise CopyError(f"{name} is not among the files copied")
            text, module = mutant(sources[name], name, old, new)
            sources[f"{module}.sv"] = text

        args.out.mkdir(parents=True, exist_ok=True)
        for name, text in sources.items():
            text, count = enables(text, name)
            (args.out / name).write_text(text)
            print(f"{name}: registers of {count} gated clocks on enables")
    except CopyError as error:
        print(f"formal copy: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
