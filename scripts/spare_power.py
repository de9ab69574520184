#!/usr/bin/env python3
"""Expected power of the spare islands, from the typical Liberty and a placed layout without spares."""
import argparse
import gzip
import re
import statistics
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_block(text, name):
    start = text.find("cell (%s)" % name)
    if start < 0:
        return None
    end = text.find("\n  cell (", start + 10)
    return text[start:end if end > 0 else len(text)]


def leakage_nw(block):
    # the mean over the states that the library lists, in nW from pW
    values = [float(v) for v in re.findall(r"leakage_power \(\) \{[^}]*?value : ([0-9.eE+-]+)", block)]
    if not values:
        raise ValueError("no leakage values")
    return statistics.mean(values) / 1000.0


def clock_energy_fj(block, slew_index=2):
    # mean internal energy of one rising and one falling clock edge, at the third slew of the table
    start = block.find("pin (CLK)")
    if start < 0:
        raise ValueError("no CLK pin")
    end = block.find("\n    pin (", start + 10)
    pin = block[start:end if end > 0 else len(block)]
    energies = {"rise_power": [], "fall_power": []}
    for kind in energies:
        for table in re.findall(kind + r" \(passive_power_template_7x1\) \{.*?values \( \\?\s*\"([^\"]*)\"", pin, re.S):
            energies[kind].append(float(table.split(",")[slew_index]))
    if not energies["rise_power"] or not energies["fall_power"]:
        raise ValueError("no clock pin energy")
    capacitance = float(re.search(r"capacitance : ([0-9.]+)", pin).group(1))
    # the tables give VDD and VSS shares of each condition, so the mean of each edge is taken over conditions
    rise = sum(energies["rise_power"]) / (len(energies["rise_power"]) / 2)
    fall = sum(energies["fall_power"]) / (len(energies["fall_power"]) / 2)
    return rise + fall, capacitance


def placed_cells(def_path, macros, tap):
    cells = []
    with open(def_path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if inside and line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                fields = line.split()
                master = fields[2]
                match = re.search(r"\( (-?\d+) (-?\d+) \)", line)
                if match is None:
                    continue
                if any(master.startswith(m) for m in macros) or master == tap or master.startswith("FILLER"):
                    continue
                cells.append((int(match.group(1)), int(match.group(2))))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--cells", required=True, help="kind:cell:count ...")
    parser.add_argument("--tie", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--dense", type=float, required=True)
    parser.add_argument("--macros", nargs="+", default=["fakeram", "fakeregfile"])
    parser.add_argument("--tap", default="TAPCELL_ASAP7_75t_L")
    parser.add_argument("--clock-mw", type=float, required=True, help="clock network power of the layout")
    parser.add_argument("--sinks", type=int, required=True, help="clock sinks of the layout")
    parser.add_argument("--frequency-mhz", type=float, default=800.0)
    parser.add_argument("--vdd", type=float, default=0.7)
    args = parser.parse_args()

    text = "".join(read_text(path) for path in args.liberty)
    cells = placed_cells(args.def_path, args.macros, args.tap)
    if not cells:
        print("spare power: no placed cells in %s" % args.def_path)
        return 1

    # islands by the tile rule
    pitch = args.pitch * args.dbu
    tiles = {}
    for x, y in cells:
        key = (int(x // pitch), int(y // pitch))
        tiles[key] = tiles.get(key, 0) + 1
    median = sorted(tiles.values())[len(tiles) // 2]
    islands = sum(2 if count > args.dense * median else 1 for count in tiles.values())

    entries = [entry.split(":") for entry in args.cells.split()]
    rows = []
    leakage_total = 0.0
    flops = 0
    clock_uw = 0.0
    for kind, name, count in entries + [["tie", args.tie, "1"]]:
        block = cell_block(text, name)
        if block is None:
            print("spare power: %s not in the Liberty" % name)
            return 1
        count = int(count) * islands
        leak = leakage_nw(block)
        leakage_total += leak * count
        row = [kind, name, count, leak * count / 1000.0, 0.0]
        if kind == "flop":
            energy, capacitance = clock_energy_fj(block)
            per_flop = energy * args.frequency_mhz * 1e-3 + capacitance * args.vdd ** 2 * args.frequency_mhz * 1e-3
            row[4] = per_flop * count
            clock_uw += per_flop * count
            flops += count
        rows.append(row)

    tree_uw = args.clock_mw * 1000.0 / args.sinks * flops
    print("tiles with logic %d, median cells a tile %d, islands %d" % (len(tiles), median, islands))
    print("%-6s %-24s %6s %12s %12s" % ("kind", "cell", "count", "leakage uW", "clock uW"))
    for kind, name, count, leak, clock in rows:
        print("%-6s %-24s %6d %12.2f %12.2f" % (kind, name, count, leak, clock))
    print("flops' share of the clock tree, at %.3f uW a sink: %.1f uW" % (args.clock_mw * 1000.0 / args.sinks, tree_uw))
    total = leakage_total / 1000.0 + clock_uw + tree_uw
    print("spare power %.1f uW (%.3f mW)" % (total, total / 1000.0))
    return 0


if __name__ == "__main__":
    sys.exit(main())
