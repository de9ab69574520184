#!/usr/bin/env python3
"""DEF steps of a metal-only change.

hold:   every net outside the change becomes a special net whose wires are special shapes, so that a router
        session routes only the change's nets and leaves every other wire where it is.
splice: the change's nets as routed in that session replace their unrouted entries in the edited layout, and
        the vias that the session defined join the layout's own.
"""
import argparse
import json
import re
import sys


def read_sections(text):
    """Start and end offsets of each top-level section that has an END line."""
    sections = {}
    for match in re.finditer(r"^(VIAS|NONDEFAULTRULES|SPECIALNETS|NETS) (\d+) ;\s*$", text, re.M):
        name = match.group(1)
        end = re.compile(r"^END %s\s*$" % name, re.M).search(text, match.end())
        if end is None:
            raise ValueError("section %s has no END" % name)
        sections[name] = (match.start(), match.end(), end.start(), end.end())
    return sections


def entries(body):
    """Statements of a section body, each from its '-' to its ';'."""
    found = []
    for match in re.finditer(r"^\s*- .*?;\s*$", body, re.M | re.S):
        found.append(match.group(0))
    return found


def entry_name(entry):
    return entry.split()[1]


def read_widths(lef_path):
    widths = {}
    with open(lef_path) as handle:
        text = handle.read()
    units = re.search(r"DATABASE MICRONS (\d+)", text)
    scale = int(units.group(1)) if units else 1000
    for match in re.finditer(r"^LAYER (\S+)(.*?)^END \1", text, re.M | re.S):
        body = match.group(2)
        if re.search(r"TYPE ROUTING", body):
            width = re.search(r"^\s*WIDTH ([0-9.]+)", body, re.M)
            if width:
                widths[match.group(1)] = round(float(width.group(1)) * scale)
    return widths


def read_rules(body):
    rules = {}
    for entry in entries(body):
        name = entry_name(entry)
        rules[name] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", entry)}
    return rules


def read_via_layers(body, known):
    layers = dict(known)
    for entry in entries(body):
        found = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", entry)
        if found:
            layers[entry_name(entry)] = (found.group(1), found.group(2))
    return layers


def via_layers(name, layers):
    if name in layers:
        return layers[name]
    match = re.match(r"VIA(\d)(\d)", name)
    if match:
        return ("M" + match.group(1), "M" + match.group(2))
    raise ValueError("unknown via %s" % name)


def shapes_of(entry, widths, rules, vias):
    """Rectangles and vias of a regular net's wiring."""
    tokens = entry.replace(";", " ; ").split()
    rule = None
    if "NONDEFAULTRULE" in tokens:
        rule = rules.get(tokens[tokens.index("NONDEFAULTRULE") + 1], {})
    rects = []
    placed = []
    index = tokens.index("ROUTED") if "ROUTED" in tokens else None
    if index is None:
        for keyword in ("FIXED", "COVER"):
            if keyword in tokens:
                index = tokens.index(keyword)
        if index is None:
            return rects, placed
    layer = None
    last = None
    last_ext = None
    index += 1
    while index < len(tokens):
        token = tokens[index]
        if token in (";",):
            break
        if token == "NEW":
            layer = None
            last = None
            index += 1
            continue
        if layer is None:
            layer = token
            last = None
            index += 1
            while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
                index += 2 if tokens[index] != "TAPER" else 1
            continue
        if token == "MASK":
            index += 2
            continue
        if token == "VIRTUAL":
            x, y = tokens[index + 2], tokens[index + 3]
            last = (int(x) if x != "*" else last[0], int(y) if y != "*" else last[1])
            last_ext = None
            index += 5
            continue
        if token == "RECT":
            dx1, dy1, dx2, dy2 = (int(v) for v in tokens[index + 2:index + 6])
            rects.append((layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
            index += 7
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = int(values[0]) if values[0] != "*" else last[0]
            y = int(values[1]) if values[1] != "*" else last[1]
            width = (rule or {}).get(layer, widths.get(layer))
            if width is None:
                raise ValueError("no width for layer %s" % layer)
            ext = int(values[2]) if len(values) > 2 else width // 2
            if last is not None:
                start_ext = last_ext if last_ext is not None else width // 2
                x0, y0 = last
                if y0 == y:
                    low, high = (x0, x) if x0 <= x else (x, x0)
                    start, end = (start_ext, ext) if x0 <= x else (ext, start_ext)
                    rects.append((layer, low - start, y - width // 2, high + end, y + width // 2))
                elif x0 == x:
                    low, high = (y0, y) if y0 <= y else (y, y0)
                    start, end = (start_ext, ext) if y0 <= y else (ext, start_ext)
                    rects.append((layer, x - width // 2, low - start, x + width // 2, high + end))
                else:
                    raise ValueError("diagonal wire in %s" % entry_name(entry))
            last = (x, y)
            last_ext = ext
            index = close + 1
            continue
        # a via at the last point, after which the path goes on in its other layer
        bottom, top = via_layers(token, vias)
        placed.append((token, last[0], last[1]))
        layer = top if layer == bottom else bottom
        index += 1
    return rects, placed


def special_entry(entry, widths, rules, vias):
    head = entry.split("+", 1)[0].rstrip()
    use = re.search(r"\+ USE (\w+)", entry)
    rects, placed = shapes_of(entry, widths, rules, vias)
    lines = [head.rstrip()]
    if use:
        lines[0] += " + USE %s" % use.group(1)
    first = True
    for layer, x1, y1, x2, y2 in rects:
        if x2 <= x1 or y2 <= y1:
            continue
        # a special wire's width must be even, so an odd side grows by one unit
        if x2 - x1 >= y2 - y1:
            width = (y2 - y1 + 1) // 2 * 2
            path = "%s %d ( %d %d ) ( %d %d )" % (layer, width, x1, (y1 + y2) // 2, x2, (y1 + y2) // 2)
        else:
            width = (x2 - x1 + 1) // 2 * 2
            path = "%s %d ( %d %d ) ( %d %d )" % (layer, width, (x1 + x2) // 2, y1, (x1 + x2) // 2, y2)
        lines.append(("      + ROUTED " if first else "      NEW ") + path)
        first = False
    for name, x, y in placed:
        bottom, _ = via_layers(name, vias)
        lines.append(("      + ROUTED " if first else "      NEW ") + "%s 0 ( %d %d ) %s" % (bottom, x, y, name))
        first = False
    return "\n".join(lines) + " ;\n"


def hold(args):
    with open(args.def_path) as handle:
        text = handle.read()
    with open(args.nets) as handle:
        rerouted = set(json.load(handle)["nets_rerouted"])
    sections = read_sections(text)
    widths = read_widths(args.lef)
    rules = read_rules(text[sections["NONDEFAULTRULES"][1]:sections["NONDEFAULTRULES"][2]]) \
        if "NONDEFAULTRULES" in sections else {}
    vias = read_via_layers(text[sections["VIAS"][1]:sections["VIAS"][2]], {}) if "VIAS" in sections else {}

    nets_start, nets_body, nets_end, nets_close = sections["NETS"]
    kept = []
    held = []
    found = set()
    for entry in entries(text[nets_body:nets_end]):
        name = entry_name(entry).replace("\\", "")
        if name in rerouted:
            kept.append(entry.strip("\n") + "\n")
            found.add(name)
        else:
            held.append(special_entry(entry.strip(), widths, rules, vias))
    missing = rerouted - found
    if missing:
        raise SystemExit("eco def: nets not in the layout: %s" % " ".join(sorted(missing)))

    special_start, special_body, special_end, special_close = sections["SPECIALNETS"]
    specials = entries(text[special_body:special_end])
    out = []
    out.append(text[:special_start])
    out.append("SPECIALNETS %d ;\n" % (len(specials) + len(held)))
    out.append(text[special_body:special_end].rstrip("\n") + "\n")
    out.extend(held)
    out.append("END SPECIALNETS\n")
    out.append(text[special_close:nets_start])
    out.append("NETS %d ;\n" % len(kept))
    out.extend(kept)
    out.append("END NETS")
    out.append(text[nets_close:])
    with open(args.out, "w") as handle:
        handle.write("".join(out))
    print("eco def: %d nets held as special, %d left to route" % (len(held), len(kept)))
    return 0


def splice(args):
    with open(args.def_path) as handle:
        text = handle.read()
    with open(args.routed) as handle:
        routed = handle.read()
    with open(args.nets) as handle:
        rerouted = set(json.load(handle)["nets_rerouted"])
    sections = read_sections(text)
    routed_sections = read_sections(routed)

    routed_nets = {}
    start, body, end, _ = routed_sections["NETS"]
    for entry in entries(routed[body:end]):
        routed_nets[entry_name(entry).replace("\\", "")] = entry.strip("\n") + "\n"
    missing = rerouted - set(routed_nets)
    if missing:
        raise SystemExit("eco def: nets not routed: %s" % " ".join(sorted(missing)))
    for name in rerouted:
        if "ROUTED" not in routed_nets[name]:
            raise SystemExit("eco def: net %s has no wires" % name)

    # vias that the session defined
    known = set()
    via_start, via_body, via_end, via_close = sections["VIAS"]
    for entry in entries(text[via_body:via_end]):
        known.add(entry_name(entry))
    added = []
    start, body, end, _ = routed_sections["VIAS"]
    for entry in entries(routed[body:end]):
        if entry_name(entry) not in known:
            added.append(entry.strip("\n") + "\n")

    nets_start, nets_body, nets_end, nets_close = sections["NETS"]
    merged = []
    for entry in entries(text[nets_body:nets_end]):
        name = entry_name(entry).replace("\\", "")
        merged.append(routed_nets[name] if name in rerouted else entry.strip("\n") + "\n")

    out = [text[:via_start]]
    out.append("VIAS %d ;\n" % (len(known) + len(added)))
    out.append(text[via_body:via_end].rstrip("\n") + "\n")
    out.extend(added)
    out.append("END VIAS")
    out.append(text[via_close:nets_start])
    out.append("NETS %d ;\n" % len(merged))
    out.extend(merged)
    out.append("END NETS")
    out.append(text[nets_close:])
    with open(args.out, "w") as handle:
        handle.write("".join(out))
    print("eco def: %d nets spliced, %d vias added" % (len(rerouted), len(added)))
    return 0


def lines(args):
    """Drawing commands for the change's wires over a picture of the whole die, in image pixels."""
    with open(args.def_path) as handle:
        text = handle.read()
    with open(args.nets) as handle:
        rerouted = set(json.load(handle)["nets_rerouted"])
    die = re.search(r"^DIEAREA (.*);", text, re.M)
    if die is None:
        raise SystemExit("eco def: no DIEAREA")
    points = [int(v) for v in re.findall(r"-?\d+", die.group(1))]
    x0, x1 = min(points[0::2]), max(points[0::2])
    y0, y1 = min(points[1::2]), max(points[1::2])
    scale = args.width / (x1 - x0)
    sections = read_sections(text)
    vias = read_via_layers(text[sections["VIAS"][1]:sections["VIAS"][2]], {}) if "VIAS" in sections else {}
    widths = {layer: 1 for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7")}
    count = 0
    for entry in entries(text[sections["NETS"][1]:sections["NETS"][2]]):
        if entry_name(entry).replace("\\", "") not in rerouted:
            continue
        rects, _ = shapes_of(entry.strip(), widths, {}, vias)
        for _, rx1, ry1, rx2, ry2 in rects:
            if rx2 - rx1 >= ry2 - ry1:
                ends = ((rx1, (ry1 + ry2) / 2), (rx2, (ry1 + ry2) / 2))
            else:
                ends = (((rx1 + rx2) / 2, ry1), ((rx1 + rx2) / 2, ry2))
            (ax, ay), (bx, by) = ends
            print("line %d,%d %d,%d" % (round((ax - x0) * scale), round((y1 - ay) * scale),
                                         round((bx - x0) * scale), round((y1 - by) * scale)))
            count += 1
    if count == 0:
        raise SystemExit("eco def: no wires of the change")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    held = commands.add_parser("hold")
    held.add_argument("--def", dest="def_path", required=True)
    held.add_argument("--lef", required=True)
    held.add_argument("--nets", required=True)
    held.add_argument("--out", required=True)
    spliced = commands.add_parser("splice")
    spliced.add_argument("--def", dest="def_path", required=True)
    spliced.add_argument("--routed", required=True)
    spliced.add_argument("--nets", required=True)
    spliced.add_argument("--out", required=True)
    drawn = commands.add_parser("lines")
    drawn.add_argument("--def", dest="def_path", required=True)
    drawn.add_argument("--nets", required=True)
    drawn.add_argument("--width", type=int, required=True)
    args = parser.parse_args()
    return {"hold": hold, "splice": splice, "lines": lines}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
