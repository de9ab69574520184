#!/usr/bin/env python3
"""Write a copy of a flat Verilog netlist in which the named ports become plain wires."""

import argparse
import re
import sys


def drop_ports(text, ports):
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("no module header found")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"ports not in the netlist: {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)(input|output|inout)(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(3)}{port};", text)
        if count != 1:
            sys.exit(f"port {port} is declared {count} times")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port", dest="ports", action="append", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()
    with open(args.netlist) as source:
        sys.stdout.write(drop_ports(source.read(), args.ports))


if __name__ == "__main__":
    main()
