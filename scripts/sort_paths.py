#!/usr/bin/env python3
"""Sort the worst paths of a layout by cause.

Reads the table that flow/paths.tcl writes (one row for each endpoint's worst path at the slow corner) and
gives each path one cause, the first of these that applies:

  port budget     the path starts or ends at a port, so the external delay takes most of the cycle
  macro access    it starts at a macro output or ends at a macro input
  wire and detour wire and buffer delay are more than WIRE_SHARE of the data delay
  logic depth     the shortfall is more than VT_GAIN of the gate delay, more than a faster flavour can give
  Vt              the rest: the gates are there, and a faster flavour on them closes the path

Prints a summary by cause and clock, then the worst paths of each cause. Exits non-zero on an empty or
unreadable table, so that a missing report is never read as a clean one.
"""
import argparse
import collections
import sys

WIRE_SHARE = 0.35
VT_GAIN = 0.15
COLUMNS = ["slack_ps", "group", "start_kind", "end_kind", "data_ps", "wire_ps", "buffer_ps", "macro_ps",
           "gate_ps", "gates", "lvt", "rvt", "slvt", "distance_um", "startpoint", "endpoint"]
CAUSES = ["port budget", "macro access", "wire and detour", "logic depth", "Vt"]


def cause(row):
    if "port" in (row["start_kind"], row["end_kind"]):
        return "port budget"
    if "macro" in (row["start_kind"], row["end_kind"]):
        return "macro access"
    data = row["data_ps"]
    if data > 0 and (row["wire_ps"] + row["buffer_ps"]) > WIRE_SHARE * data:
        return "wire and detour"
    if -row["slack_ps"] > VT_GAIN * row["gate_ps"]:
        return "logic depth"
    return "Vt"


def read(path):
    rows = []
    header = None
    title = ""
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                title = line[1:].strip()
                continue
            fields = line.split("\t")
            if header is None:
                if fields != COLUMNS:
                    sys.exit(f"{path}:{number}: unexpected header {fields}")
                header = fields
                continue
            if len(fields) != len(COLUMNS):
                sys.exit(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            try:
                for key in COLUMNS[4:9] + ["slack_ps", "distance_um"]:
                    row[key] = float(row[key])
                for key in ("gates", "lvt", "rvt", "slvt"):
                    row[key] = int(row[key])
            except ValueError as error:
                sys.exit(f"{path}:{number}: {error}")
            rows.append(row)
    if header is None or not rows:
        sys.exit(f"{path}: no paths")
    return title, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("table")
    parser.add_argument("--period", type=float, required=True, help="core clock period in ps")
    parser.add_argument("--show", type=int, default=5, help="worst paths listed for each cause")
    args = parser.parse_args()
    title, rows = read(args.table)
    failing = [row for row in rows if row["slack_ps"] < 0]
    judged = failing or rows
    print(title)
    print(f"core clock {args.period:.0f} ps; {len(failing)} failing endpoints; "
          f"worst slack {min(row['slack_ps'] for row in rows):.1f} ps; "
          f"causes judged on {'the failing endpoints' if failing else 'the listed endpoints, none failing'}")
    print()
    by_cause = collections.defaultdict(list)
    for row in judged:
        row["cause"] = cause(row)
        by_cause[row["cause"]].append(row)
    print(f"{'cause':16} {'paths':>6} {'worst ps':>9} {'core_clk':>9} {'axi_clk':>8} "
          f"{'gates':>6} {'wire %':>7} {'RVT %':>6} {'dist um':>8}")
    for name in CAUSES:
        group = by_cause.get(name, [])
        if not group:
            print(f"{name:16} {0:6d}")
            continue
        clocks = collections.Counter(row["group"] for row in group)
        data = sum(row["data_ps"] for row in group)
        wire = sum(row["wire_ps"] + row["buffer_ps"] for row in group)
        cells = sum(row["lvt"] + row["rvt"] + row["slvt"] for row in group)
        rvt = sum(row["rvt"] for row in group)
        print(f"{name:16} {len(group):6d} {min(row['slack_ps'] for row in group):9.1f} "
              f"{clocks.get('core_clk', 0):9d} {clocks.get('axi_clk', 0):8d} "
              f"{sum(row['gates'] for row in group) / len(group):6.1f} "
              f"{100.0 * wire / data if data else 0.0:7.1f} {100.0 * rvt / cells if cells else 0.0:6.1f} "
              f"{sum(row['distance_um'] for row in group) / len(group):8.1f}")
    for name in CAUSES:
        group = sorted(by_cause.get(name, []), key=lambda row: row["slack_ps"])[:args.show]
        if not group:
            continue
        print()
        print(f"{name}: worst {len(group)}")
        for row in group:
            print(f"  {row['slack_ps']:7.1f} ps  data {row['data_ps']:6.1f} = wire {row['wire_ps']:5.1f} "
                  f"+ buffers {row['buffer_ps']:5.1f} + macro {row['macro_ps']:5.1f} + {row['gates']:2d} gates "
                  f"{row['gate_ps']:6.1f}  L/R/SL {row['lvt']}/{row['rvt']}/{row['slvt']}  "
                  f"{row['distance_um']:5.1f} um  {row['startpoint']} -> {row['endpoint']}")


if __name__ == "__main__":
    main()
