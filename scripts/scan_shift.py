#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a netlist in simulation."""

import argparse
import glob
import os
import re
import sys

from cell_models import output_pins, read_kit, read_macro_outputs, simulate, write_shim
from netlist import Netlist

BUFFER = re.compile(r"^(BUF|HB\dxp67|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


def successors(netlist, net, output_ports):
    """Scan inputs and ports that a net reaches through buffers and inverters, with the inversions on the way."""
    found = []
    pending = [(netlist.canonical(net), 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in output_ports.get(net, []):
            found.append(("port", port, inversions))
        for name, pin in netlist.loads.get(net, []):
            master = netlist.instances[name].master
            if pin == "SI" and master.startswith("SDF"):
                found.append(("flop", name, inversions))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                for output in netlist.instances[name].pins.get("Y", []):
                    pending.append((netlist.canonical(output), inversions + bool(INVERTER.match(master))))
    return found


def trace(netlist, chains):
    """Each chain's flops in shift order and the inversions from scan_in to scan_out."""
    result = []
    faults = []
    on_chain = set()
    output_ports = {}
    for port, direction in netlist.ports.items():
        if direction == "output":
            output_ports.setdefault(netlist.canonical(port), []).append(port)
    for chain in range(chains):
        flops = []
        inversions = 0
        reached = successors(netlist, f"scan_in[{chain}]", output_ports)
        while True:
            flops_next = [(name, count) for kind, name, count in reached if kind == "flop"]
            ports = [(name, count) for kind, name, count in reached if kind == "port" and name == f"scan_out[{chain}]"]
            if ports and not flops_next:
                inversions += ports[0][1]
                break
            if len(flops_next) != 1:
                faults.append(f"chain {chain} " + ("forks" if flops_next else "ends") + f" after {len(flops)} flops")
                break
            name, count = flops_next[0]
            if name in on_chain:
                faults.append(f"chain {chain} runs into {name} a second time")
                break
            on_chain.add(name)
            flops.append(name)
            instance = netlist.instances[name]
            output = "QN" if "QN" in instance.pins else "Q"
            if not instance.pins.get(output):
                faults.append(f"chain {chain} stops at {name}, whose output is open")
                break
            inversions += count + (output == "QN")
            reached = successors(netlist, instance.pins[output][0], output_ports)
        result.append((flops, inversions % 2))
    scan_flops = {name for name, instance in netlist.instances.items() if instance.master.startswith("SDF")}
    if scan_flops - on_chain:
        faults.append(f"{len(scan_flops - on_chain)} scan flops are on no chain, such as {sorted(scan_flops - on_chain)[0]}")
    return result, faults


def write_chains(chains, path):
    lengths = ", ".join(str(len(flops)) for flops, _ in chains)
    inverts = ", ".join(str(inverted) for _, inverted in chains)
    with open(path, "w") as out:
        out.write(f"localparam int CHAINS = {len(chains)};\n")
        out.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        out.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{inverts}}};\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--macros", nargs="+", required=True, help="simulation models of the macros")
    parser.add_argument("--bench", required=True, help="the scan testbench")
    parser.add_argument("--simulator", required=True, help="command template with {files} and {top}")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    try:
        kit = read_kit(args.kit)
        macros = read_macro_outputs(args.macros)
        netlist = Netlist(args.netlist)
        netlist.connect(output_pins(kit, macros))
        chains, faults = trace(netlist, args.chains)
        # Gates open in the shift by their test enable alone, as they are after reset.
        write_shim(netlist.masters(), kit, macros, os.path.join(args.out, "cells.v"), gate_enable_low=True)
        gates = sum(1 for instance in netlist.instances.values() if instance.master.startswith("ICG"))
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"scan shift: cannot run: {error!r}")
        print("scan shift: FAIL")
        return 1

    print(f"netlist {args.netlist}: {sum(len(flops) for flops, _ in chains)} flops on {len(chains)} chains")
    print(f"{gates} clock gates, each with its functional enable forced low")
    for chain, (flops, inverted) in enumerate(chains):
        print(f"chain {chain:2}: {len(flops)} flops, {'inverting' if inverted else 'not inverting'}")
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        print("scan shift: FAIL")
        return 1

    write_chains(chains, os.path.join(args.out, "chains.svh"))
    files = [os.path.join(args.out, "cells.v"), *glob.glob(os.path.join(args.kit, "asap7sc7p5t_*_RVT_*.v")),
             *args.macros, args.netlist, args.bench]
    code, log = simulate(args.simulator, files, "frp_scan_tb", os.path.join(args.out, "scan_shift.log"),
                         extra=[f"+incdir+{args.out}"])
    lines = [line for line in log.splitlines() if line.startswith(("chain", "SCAN"))]
    print("\n".join(line for line in lines if not line.startswith("chain") or "FAIL" in line))
    passed = code == 0 and lines and lines[-1] == "SCAN SHIFT PASS" and not any("FAIL" in line for line in lines)
    if not passed:
        print(f"simulation exit code {code}, log {os.path.join(args.out, 'scan_shift.log')}")
    print("scan shift: " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
