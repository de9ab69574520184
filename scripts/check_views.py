#!/usr/bin/env python3
"""Read the hand-off views as chip integration does, in sessions that see only those views and the kit."""

import argparse
import concurrent.futures
import fnmatch
import hashlib
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

from layout import read_config
from netlist import Netlist

ROOT = Path(__file__).resolve().parents[1]
SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency", "set_clock_transition",
    "set_clock_groups", "set_clock_sense", "set_sense", "set_propagated_clock", "set_case_analysis", "set_logic_zero",
    "set_logic_one", "set_timing_derate", "set_driving_cell", "set_drive", "set_input_transition", "set_load",
    "set_input_delay", "set_output_delay", "set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
    "set_disable_timing", "set_max_transition", "set_max_capacitance", "set_max_fanout", "group_path", "set_units",
    "current_design",
}
SDC_QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
               "all_inputs", "all_outputs", "all_clocks", "all_registers"}
DELAY_OPTIONS = {"-clock", "-reference_pin"}
TOLERANCE_UM = 0.001


# sessions
class Session:
    def __init__(self, name, tool, script, settings, folder):
        self.name = name
        self.tool = tool
        self.script = script
        self.settings = settings
        self.folder = folder
        self.facts = []
        self.log = ""
        self.failure = None

    @property
    def complete(self):
        return bool(self.facts) and self.facts[-1][0] == "end"

    def values(self, key):
        return [fields for name, *fields in self.facts if name == key]

    def first(self, key):
        found = self.values(key)
        return found[0] if found else None

    def warnings(self, section):
        """Warning and error lines of the log between a marker and the next one, or before the first."""
        found = []
        current = None
        for line in self.log.splitlines():
            if line.startswith("@ "):
                current = line[2:].strip()
            elif current == section and re.match(r"\s*(\[?WARNING|\[?ERROR|Warning|Error)", line):
                found.append(line.strip())
        return found


def tcl_word(value):
    if isinstance(value, (list, tuple)):
        return "[list " + " ".join(tcl_word(item) for item in value) + "]"
    text = str(value)
    if re.search(r"[{}\\]", text):
        raise ValueError(f"{text} cannot be passed to a session")
    return "{" + text + "}"


def stage(source, folder):
    """A link to an input beside the session, or a copy where the file system has no link."""
    target = folder / Path(source).name
    if not target.exists():
        try:
            os.link(source, target)
        except OSError:
            shutil.copyfile(source, target)
    return target


def hiding_works(paths):
    """Whether a mount namespace can be made, in which an empty file system hides each folder."""
    if not paths or shutil.which("unshare") is None:
        return False
    probe = ["unshare", "--mount", "--propagation", "private", "true"]
    return subprocess.run(probe, capture_output=True).returncode == 0


def run_session(session, hidden, hide, timeout):
    session.folder.mkdir(parents=True, exist_ok=True)
    script = stage(session.script, session.folder)
    settings = dict(session.settings, facts=session.folder / "facts.tsv", hidden=hidden)
    lines = [f"set {name} {tcl_word(value)}" for name, value in settings.items()]
    lines.append(f"source {script.name}")
    (session.folder / "job.tcl").write_text("\n".join(lines) + "\n")
    tool = shutil.which(session.tool)
    if tool is None:
        session.failure = f"{session.tool} is not installed"
        return session
    command = [tool, "-no_init", "-no_splash", "-threads", "1", "-exit", "job.tcl"]
    if hide:
        # Each hidden folder gets an empty file system over it in a mount namespace of the session's own.
        mounts = ('while [ "$1" != -- ]; do mount -t tmpfs -o size=1m hidden "$1" || exit 97; shift; done; '
                  'shift; exec "$@"')
        command = ["unshare", "--mount", "--propagation", "private", "sh", "-c", mounts, "sh",
                   *[str(path) for path in hide], "--", *command]
    environment = {"PATH": f"{Path(tool).parent}:/usr/bin:/bin", "HOME": str(session.folder), "LANG": "C"}
    try:
        result = subprocess.run(command, cwd=session.folder, env=environment, capture_output=True, text=True,
                                timeout=timeout)
        session.log = result.stdout + result.stderr
        if result.returncode == 97:
            session.failure = "the sign-off installation could not be hidden"
    except subprocess.TimeoutExpired:
        session.failure = f"no answer within {timeout} s"
    (session.folder / "session.log").write_text(session.log)
    facts = session.folder / "facts.tsv"
    if facts.exists():
        session.facts = [line.split("\t") for line in facts.read_text().splitlines() if line]
    if session.failure is None and not session.complete:
        errors = [line for line in session.log.splitlines() if line.startswith("Error")]
        session.failure = errors[-1] if errors else "the session ended early"
    return session


# hand-off SDC, read as text
def skip_braces(text, index):
    depth = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 2
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError("unbalanced braces")


def skip_brackets(text, index):
    depth = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 2
            continue
        if char == "{" and text[index - 1] in " \t[":
            index = skip_braces(text, index)
            continue
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError("unbalanced brackets")


def tcl_words(command):
    """Words of one Tcl command: braced, bracketed and quoted words are kept whole."""
    words = []
    index = 0
    while True:
        while index < len(command) and command[index] in " \t":
            index += 1
        if index >= len(command):
            return words
        start = index
        if command[index] == "{":
            index = skip_braces(command, index)
        else:
            quoted = command[index] == '"'
            index += 1 if quoted else 0
            while index < len(command):
                char = command[index]
                if char == "\\":
                    index += 2
                elif char == "[":
                    index = skip_brackets(command, index)
                elif quoted and char == '"':
                    index += 1
                    break
                elif not quoted and char in " \t":
                    break
                else:
                    index += 1
        words.append(command[start:index])


def inspect(word):
    """The commands that a word calls and whether it reads a variable, as Tcl would substitute them."""
    if word.startswith("{*}"):
        return inspect(word[3:])
    if word.startswith("{"):
        return [], False
    commands = []
    variable = False
    index = 0
    while index < len(word):
        char = word[index]
        if char == "\\":
            index += 2
            continue
        if char == "$":
            variable = True
        if char == "[":
            end = skip_brackets(word, index)
            inner = tcl_words(word[index + 1:end - 1])
            if inner:
                commands.append(inner[0])
                for item in inner[1:]:
                    called, reads = inspect(item)
                    commands += called
                    variable = variable or reads
            index = end
            continue
        index += 1
    return commands, variable


def read_sdc_text(path):
    """Faults of a standalone SDC, and the reference pin of each clock's budgets."""
    faults = []
    references = {}
    text = Path(path).read_text()
    lines = text.splitlines()
    first = next((line for line in lines if line.strip()), "")
    if not re.match(r"#\s*Generated by", first):
        faults.append("the first line does not say that the file is generated and by what")
    joined = re.sub(r"\\\n\s*", " ", text)
    for number, line in enumerate(joined.splitlines(), 1):
        command = line.strip()
        if not command or command.startswith("#"):
            continue
        try:
            words = tcl_words(command)
            inspected = [inspect(word) for word in words[1:]]
        except ValueError as error:
            faults.append(f"line {number} cannot be read: {error}")
            continue
        if words[0] not in SDC_COMMANDS:
            faults.append(f"{words[0]} is no SDC command: {command[:80]}")
            continue
        for called, reads in inspected:
            if reads:
                faults.append(f"{words[0]} reads a variable: {command[:80]}")
            for name in called:
                if name not in SDC_QUERIES:
                    faults.append(f"{words[0]} calls {name}: {command[:80]}")
        if words[0] in ("set_input_delay", "set_output_delay"):
            values = []
            clock = None
            pin = None
            index = 1
            while index < len(words):
                word = words[index]
                if word in DELAY_OPTIONS:
                    if word == "-clock":
                        clock = words[index + 1]
                    else:
                        pin = words[index + 1]
                    index += 2
                    continue
                if not word.startswith("-") and not word.startswith("["):
                    values.append(word)
                index += 1
            if len(values) != 1 or not re.fullmatch(r"-?\d+(\.\d+)?([eE]-?\d+)?", values[0]):
                faults.append(f"a budget is no plain number: {command[:80]}")
            if clock is None:
                faults.append(f"a budget names no clock: {command[:80]}")
            else:
                pin = re.sub(r"^\[get_pins \{(.*)\}\]$", r"\1", pin) if pin else "the clock's edge at its source"
                references.setdefault(clock, set()).add(pin)
    return faults, references


# judgements
def check_sessions_read(session, faults, sections=("netlist", "parasitics", "constraints")):
    if session.failure:
        faults.append(f"{session.name}: {session.failure}")
        return False
    for section in sections:
        for warning in session.warnings(section)[:5]:
            faults.append(f"{session.name}: reading the {section}: {warning}")
    return True


def check_setup_groups(session):
    """check_setup's warnings, each with the objects listed under it."""
    groups = []
    for (line,) in session.values("gap"):
        if line.startswith(" ") and groups:
            groups[-1][1].append(line.strip())
        else:
            groups.append((re.sub(r"^Warning:\s*", "", line).rstrip("."), []))
    return groups


def check_sdc(args, sessions, diagnostics, hidden_note, lines):
    faults = []
    for mode in args.modes:
        path = Path(args.views) / f"{mode}.sdc"
        if not path.exists():
            faults.append(f"{path} is missing")
            continue
        text_faults, references = read_sdc_text(path)
        faults += [f"{mode}.sdc: {fault}" for fault in text_faults]
        for clock, pins in sorted(references.items()):
            lines.append(f"{mode}.sdc: budgets on {clock} count from {', '.join(sorted(pins))}")
    lines.append(hidden_note)

    signoff = signoff_run(args, faults)
    rows = []
    for (mode, corner), session in sorted(sessions.items()):
        if not check_sessions_read(session, faults):
            continue
        for path, seen in session.values("visible"):
            if seen == "1" and args.hidden_required:
                faults.append(f"{session.name}: the session could read {path}")
        for headline, items in check_setup_groups(session):
            shown = ", ".join(items[:3]) + (f" and {len(items) - 3} more" if len(items) > 3 else "")
            faults.append(f"{session.name}: check_setup: {headline} ({shown})")
        setup = float(session.first("setup")[0])
        hold = float(session.first("hold")[0])
        row = {"mode": mode, "corner": corner, "setup": setup, "hold": hold}
        diagnostic = diagnostics.get((mode, corner))
        if diagnostic is not None and check_sessions_read(diagnostic, faults, ("constraints",)):
            row["setup_signoff_rc"] = float(diagnostic.first("setup")[0])
            row["hold_signoff_rc"] = float(diagnostic.first("hold")[0])
        # Sign-off's reports are in ns.
        if signoff is not None:
            name = args.signoff_corners.get(corner, corner)
            for check in ("setup", "hold"):
                ours = worst_path(session.folder / f"facts_{check}.rpt")
                theirs = worst_path(signoff / "timing" / mode / name / f"{check}.rpt", 1000.0)
                if theirs is None:
                    faults.append(f"the sign-off run has no {check} report of {mode} at {name}")
                    continue
                row[f"{check}_signoff"] = theirs[0]
                same = ours is not None and ours[1] == theirs[1]
                lines.append(f"{session.name}: worst {check} path ends at {ours[1] if ours else 'nothing'}"
                             + (", as in sign-off" if same else f", in sign-off at {theirs[1]}"))
        rows.append(row)

    kit = next((session for session in sessions.values() if not session.failure), None)
    if kit is not None:
        lines.append(f"{len(kit.warnings(None))} warnings came from reading the kit's Liberty, and are not judged")
    lines.append("worst slack in ps: hand-off files, the same with sign-off's parasitics, sign-off")
    lines.append(f"{'mode':7}{'corner':8}{'setup':>8}{'same rc':>9}{'sign-off':>10}{'hold':>8}{'same rc':>9}"
                 f"{'sign-off':>10}")
    for row in rows:
        cells = [f"{row[key]:8.1f}" if key in row else f"{'-':>8}"
                 for key in ("setup", "setup_signoff_rc", "setup_signoff", "hold", "hold_signoff_rc", "hold_signoff")]
        lines.append(f"{row['mode']:7}{row['corner']:8}{cells[0]} {cells[1]} {cells[2]}  {cells[3]} {cells[4]}"
                     f" {cells[5]}")
        for check in ("setup", "hold"):
            if f"{check}_signoff" not in row:
                continue
            gap = row[check] - row[f"{check}_signoff"]
            tolerance = args.setup_tolerance if check == "setup" else args.hold_tolerance
            if abs(gap) > tolerance:
                faults.append(f"{row['mode']} {row['corner']}: {check} slack {row[check]:.1f} ps is {gap:+.1f} ps "
                              f"from sign-off's, more than {tolerance:.0f} ps")
            if f"{check}_signoff_rc" in row:
                same = row[f"{check}_signoff_rc"] - row[f"{check}_signoff"]
                if abs(same) > args.same_rc_tolerance:
                    faults.append(f"{row['mode']} {row['corner']}: with sign-off's parasitics the {check} slack is "
                                  f"{same:+.1f} ps from sign-off's, more than {args.same_rc_tolerance:.0f} ps, so the "
                                  "constraints or the libraries read differ from sign-off's")
    return faults


def signoff_run(args, faults):
    """The sign-off run's folder, once it is known to have timed the same layout with the same constraints."""
    if not args.signoff:
        return None
    folder = Path(args.signoff)
    layout = folder / "layout" / "final.def"
    if not layout.exists():
        faults.append(f"{layout} is missing, so the sign-off run's layout is unknown")
        return None
    if args.layout and digest(layout) != digest(args.layout):
        faults.append(f"the sign-off run in {folder} timed another layout than {args.layout}")
        return None
    for mode in args.modes:
        constraints = ROOT / "constraints" / f"{mode}.sdc"
        if constraints.exists() and constraints.stat().st_mtime > layout.stat().st_mtime:
            faults.append(f"{constraints.relative_to(ROOT)} changed after the sign-off run in {folder}")
    return folder


def corner_parasitics(views, design, corners):
    """The SPEF of each corner: its own once the views hold any SPEF by corner, else the one for all corners."""
    if any(views.glob(f"{design}_*.spef")):
        return {corner: views / f"{design}_{corner}.spef" for corner in corners}
    return {corner: views / f"{design}.spef" for corner in corners}


def worst_path(report, scale=1.0):
    """Slack and endpoint of the path with the least slack in a report of paths, or None."""
    if not Path(report).exists():
        return None
    found = []
    for path in Path(report).read_text().split("Startpoint: ")[1:]:
        slack = re.search(r"(-?[\d.]+)\s+slack \(", path)
        end = re.search(r"^Endpoint: (\S+)", path, flags=re.M)
        if slack and end:
            found.append((float(slack.group(1)) * scale, end.group(1)))
    return min(found) if found else None


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()


def port_ranges(names):
    """Bus bits folded into ranges, such as s_axi_wdata[31:4]."""
    buses = {}
    singles = []
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            singles.append(name)
    parts = list(singles)
    for bus, bits in buses.items():
        bits.sort()
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            parts.append(f"{bus}[{previous}:{start}]" if previous != start else f"{bus}[{start}]")
            if bit is not None:
                start = previous = bit
    return sorted(parts)


def no_arc_reason(direction, value, fanout, mode):
    if value in ("0", "1"):
        return (f"held at {value} by case analysis in the {mode} constraints" if direction == "input"
                else f"constant {value}, driven by a tie cell")
    if direction == "input" and fanout == "0":
        return "drives no cell (unread)"
    return None


def check_liberty(args, sessions, lines):
    faults = []
    for corner in args.corners:
        session = sessions.get((args.model_mode, corner))
        name = f"{args.design}_{corner}.lib"
        if session is None or not check_sessions_read(session, faults, ("model",)):
            faults.append(f"{name}: not read")
            continue
        ports = {fields[0]: fields[1:] for fields in session.values("port")}
        model_ports = {fields[0]: fields[1] for fields in session.values("model_port")}
        clock_ports = {fields[1] for fields in session.values("clock_source")} & set(ports)
        arcs = {}
        for to, role, source in session.values("arc"):
            arcs.setdefault(to, set()).add((role, source))
        for port in sorted(set(ports) - set(model_ports)):
            faults.append(f"{name}: port {port} of the netlist is missing")
        for port in sorted(set(model_ports) - set(ports)):
            faults.append(f"{name}: port {port} is not in the netlist")
        counted = {"input": 0, "output": 0}
        without = {}
        for port, (direction, value, fanout) in sorted(ports.items()):
            if port not in model_ports:
                continue
            if model_ports[port] != direction:
                faults.append(f"{name}: {port} is an {model_ports[port]} in the model and an {direction} "
                              "in the netlist")
            if port in clock_ports:
                roles = sorted(role for role, _ in arcs.get(port, ()))
                lines.append(f"{name}: {port} is the clock, with {', '.join(roles) or 'no arcs'}")
                continue
            roles = {role for role, source in arcs.get(port, ()) if source in clock_ports}
            wanted = {"setup", "hold"} if direction == "input" else {"Reg Clk to Q"}
            if wanted <= roles:
                counted[direction] += 1
                continue
            if roles:
                faults.append(f"{name}: {port} has {', '.join(sorted(roles))} but not "
                              f"{', '.join(sorted(wanted - roles))}")
                continue
            reason = no_arc_reason(direction, value, fanout, args.model_mode)
            if reason is None:
                faults.append(f"{name}: {direction} {port} has no arc against the clock, and the netlist shows "
                              "no reason")
            else:
                without.setdefault(reason, []).append(port)
        lines.append(f"{name}: {counted['input']} inputs with setup and hold, {counted['output']} outputs with "
                     "clock to output")
        for reason, names in sorted(without.items()):
            lines.append(f"{name}: no arcs, {reason}: {', '.join(port_ranges(names))}")
    return faults


def check_clock(args, sessions, lines):
    faults = []
    path = Path(args.views) / "macro_clock_arrivals.tsv"
    if not path.exists():
        return [f"{path} is missing"]
    rows = [line.split("\t") for line in path.read_text().splitlines() if line.strip()]
    header, rows = rows[0], rows[1:]
    handed = {}
    for row in rows:
        record = dict(zip(header, row))
        handed[f"{record.get('instance')}/{record.get('pin')}"] = record
    if len(handed) != args.macro_clock_pins:
        faults.append(f"{path.name} lists {len(handed)} macro clock pins, not {args.macro_clock_pins}")
    for corner in args.corners:
        column = f"{corner}_ps"
        session = sessions.get((args.model_mode, corner))
        if column not in header:
            faults.append(f"{path.name} has no column {column}")
            continue
        if session is None or not check_sessions_read(session, faults):
            faults.append(f"no clock report at the {corner} corner")
            continue
        measured = {fields[0]: fields for fields in session.values("macro_pin")}
        for pin in sorted(set(measured) - set(handed)):
            faults.append(f"{path.name} lacks {pin}")
        for pin in sorted(set(handed) - set(measured)):
            faults.append(f"{path.name} lists {pin}, which the netlist does not clock")
        worst = 0.0
        arrivals = []
        for pin in sorted(set(measured) & set(handed)):
            _, master, clock, arrival = measured[pin]
            record = handed[pin]
            if arrival == "-":
                faults.append(f"{pin} sees no clock at the {corner} corner")
                continue
            if record.get("macro") != master or record.get("clock") != clock:
                faults.append(f"{pin} is {master} on {clock} in the netlist, {record['macro']} on {record['clock']} "
                              "in the file")
            try:
                gap = float(record[column]) - float(arrival)
            except ValueError:
                faults.append(f"{pin}: no {corner} arrival in the file")
                continue
            arrivals.append(float(arrival))
            worst = max(worst, abs(gap))
            if abs(gap) > args.arrival_tolerance:
                faults.append(f"{pin}: {record[column]} ps in the file, {float(arrival):.1f} ps measured at {corner}")
        if arrivals:
            lines.append(f"macro clock pins at {corner}: {len(arrivals)}, {min(arrivals):.1f} to "
                         f"{max(arrivals):.1f} ps,"
                         f" largest difference from the file {worst:.2f} ps")
        for clock, low, high, mean, count in session.values("latency"):
            lines.append(f"{clock} at {corner}: {count} register and macro clock pins, {float(low):.1f} to "
                         f"{float(high):.1f} ps, mean {float(mean):.1f} ps")
    return faults


def pin_layers(script):
    """The layer of each edge's pins in the pin script."""
    layers = {}
    text = Path(script).read_text()
    for edge, layer in re.findall(r"\b(west|east|south|north)\s*\{\s*place_pin\b[^\n}]*-layer\s+(\S+)", text):
        layers[edge] = layer
    return layers


def edges_of(box, width, height, notch):
    x0, y0, x1, y1 = box
    found = set()
    if x0 <= TOLERANCE_UM:
        found.add("west")
    if x1 >= width - TOLERANCE_UM:
        found.add("east")
    if y0 <= TOLERANCE_UM:
        found.add("south")
    if y1 >= height - TOLERANCE_UM:
        found.add("north")
    if x0 <= notch[2] + TOLERANCE_UM and y1 >= notch[1] - TOLERANCE_UM:
        found.add("notch")
    return found


def overlaps(box, rect):
    return box[0] < rect[2] - TOLERANCE_UM and box[2] > rect[0] + TOLERANCE_UM and \
        box[1] < rect[3] - TOLERANCE_UM and box[3] > rect[1] + TOLERANCE_UM


def drawn_notch(path):
    """The notch of the DEF's outline, read from its header alone."""
    scale = 1000.0
    with open(path) as layout:
        for line in layout:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                scale = float(match.group(1))
            if line.startswith("DIEAREA"):
                numbers = [float(value) / scale for value in re.findall(r"-?\d+", line)]
                points = list(zip(numbers[0::2], numbers[1::2]))
                break
            if line.startswith("COMPONENTS"):
                return None
        else:
            return None
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    x0, y0, x1, y1 = min(xs), min(ys), max(xs), max(ys)
    inner = [(x, y) for x, y in points if x0 < x < x1 and y0 < y < y1]
    if len(points) != 6 or len(inner) != 1:
        return None
    return (x0, inner[0][1], inner[0][0], y1)


def check_lef(args, session, lines):
    faults = []
    if not check_sessions_read(session, faults, ("abstract",)):
        return faults
    width, height, kind = session.first("size")
    width, height = float(width), float(height)
    config = read_config(args.settings)
    side = float(config["NOTCH_SIDE"]) if config.get("NOTCH_SIDE") else None
    notch = (0.0, height - side, side, height) if side else (0.0, height - height / 3, width / 3, height)
    lines.append(f"{args.design}.lef: {kind} {width:.2f} x {height:.2f} um, notch x 0 to {notch[2]:.2f}, "
                 f"y {notch[1]:.2f} to {height:.2f} um")
    if args.layout:
        drawn = drawn_notch(args.layout)
        if drawn is None:
            faults.append(f"{args.layout} has no notch")
        elif max(abs(a - b) for a, b in zip(drawn, notch)) > 0.01:
            faults.append(f"the layout's notch {drawn} is not the north-west notch of the abstract")
    sides = {edge: config.get(f"PINS_{edge.upper()}", "").split() for edge in ("west", "south", "east", "north")}
    layers = pin_layers(args.pins)
    if not layers:
        faults.append(f"{args.pins} gives no pin layer for any edge")
    ports = Netlist(str(Path(args.views) / f"{args.design}.v")).ports

    pins = {}
    for name, use, direction, layer, *box in session.values("pin"):
        pins.setdefault(name, []).append((use, layer, tuple(map(float, box)) if layer != "-" else None))
    for port in sorted(set(ports) - set(pins)):
        faults.append(f"port {port} has no pin")
    counts = {}
    for name, shapes in sorted(pins.items()):
        use = shapes[0][0]
        if any(box is None for _, _, box in shapes):
            faults.append(f"pin {name} has no shape")
            continue
        in_notch = [layer for _, layer, box in shapes if "notch" in edges_of(box, width, height, notch)]
        if in_notch:
            count = "a shape" if len(in_notch) == 1 else f"{len(in_notch)} shapes"
            faults.append(f"pin {name} has {count} in or on the notch, on {', '.join(sorted(set(in_notch)))}")
        if use in ("POWER", "GROUND"):
            continue
        if name not in ports:
            faults.append(f"pin {name} is no port of the netlist")
        wanted = [edge for edge, patterns in sides.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        for _, layer, box in shapes:
            found = edges_of(box, width, height, notch) - {"notch"}
            if not found:
                faults.append(f"pin {name} lies inside the outline at {box[0]:.3f} {box[1]:.3f}")
                continue
            edge = sorted(found)[0]
            counts[edge] = counts.get(edge, 0) + 1
            if not wanted:
                faults.append(f"pin {name} belongs to no edge of the pin settings")
            elif edge != wanted[0]:
                faults.append(f"pin {name} lies on the {edge} edge, not the {wanted[0]}")
            elif layers.get(edge) and layer != layers[edge]:
                faults.append(f"pin {name} is on {layer}, not {layers[edge]} as the pin script places the {edge} edge")
    lines.append(f"{args.design}.lef: signal pin shapes by edge: "
                 + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items()))
                 + f"; layers by edge in {Path(args.pins).name}: "
                 + ", ".join(f"{edge} {layer}" for edge, layer in sorted(layers.items())))

    covering = sorted({layer for layer, *box in session.values("obstruction")
                       if overlaps(tuple(map(float, box)), notch)})
    if covering:
        faults.append(f"obstructions cover the notch on {len(covering)} layers: {', '.join(covering)}")
    outside = sorted({layer for layer, *box in session.values("obstruction")
                      if float(box[0]) < -TOLERANCE_UM or float(box[1]) < -TOLERANCE_UM
                      or float(box[2]) > width + TOLERANCE_UM or float(box[3]) > height + TOLERANCE_UM})
    if outside:
        box = next(tuple(map(float, b)) for layer, *b in session.values("obstruction") if layer == outside[0])
        faults.append(f"obstructions on {len(outside)} layers reach outside the outline, such as {outside[0]} "
                      f"from {box[0]:.3f} {box[1]:.3f} to {box[2]:.3f} {box[3]:.3f}")
    return faults


# main
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--design", default="frp")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--model-mode", default="func", help="the mode whose constraints the timing models follow")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--libs", nargs="+", action="append", default=[], metavar="CORNER LIB",
                        help="a corner's name and its Liberty files, the kit's and the macros'")
    parser.add_argument("--macros", nargs="*", default=[], help="cell names of the macros")
    parser.add_argument("--macro-clock-pins", type=int, default=22)
    parser.add_argument("--tech-lef")
    parser.add_argument("--pins", default=str(ROOT / "flow" / "pins.tcl"), help="the pin script")
    parser.add_argument("--settings", help="NAME = value lines over the settings that make exports")
    parser.add_argument("--layout", help="the final DEF, for the notch and the sign-off run's layout")
    parser.add_argument("--signoff", help="a sign-off run's folder with the slack of the same layout")
    parser.add_argument("--signoff-corners", nargs="*", default=["slow=SS", "fast=FF"])
    # A gap within the clock uncertainty is within the margin that the specification keeps for what a timer
    # does not see, here a second extraction of the same wires.
    parser.add_argument("--setup-tolerance", type=float, default=38.0, help="ps, hand-off files against sign-off")
    parser.add_argument("--hold-tolerance", type=float, default=8.0, help="ps, hand-off files against sign-off")
    parser.add_argument("--same-rc-tolerance", type=float, default=2.0,
                        help="ps between sign-off and the hand-off SDC on sign-off's parasitics")
    parser.add_argument("--arrival-tolerance", type=float, default=0.5, help="ps")
    parser.add_argument("--hide", nargs="*", default=["/opt/signoff"], help="folders that the sessions must not see")
    parser.add_argument("--only", default="sdc,liberty,clock,lef")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--out", required=True, help="folder for the report and the sessions' files")
    args = parser.parse_args()
    args.signoff_corners = dict(pair.split("=", 1) for pair in args.signoff_corners)
    libs = {entry[0]: [str(Path(path).resolve()) for path in entry[1:]] for entry in args.libs}
    if args.tech_lef:
        args.tech_lef = str(Path(args.tech_lef).resolve())
    only = set(args.only.split(","))
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = []
    results = {}

    # The sessions run in a folder outside the repository, with the inputs staged there.
    work = Path(tempfile.mkdtemp(prefix=f"{args.design}_views_"))
    if ROOT in work.resolve().parents:
        shutil.rmtree(work, ignore_errors=True)
        print(f"check views: cannot run: the work folder {work} lies inside the repository")
        print("hand-off views: FAIL")
        return 1
    # Each session also looks for one entry of every hidden folder, to show that it could not see them.
    hide = [Path(path) for path in args.hide if Path(path).is_dir()] + [ROOT]
    hidden = [str(min(folder.iterdir(), default=folder)) for folder in hide]
    args.hidden_required = hiding_works(hide)
    hidden_note = (f"sessions ran in {work} with a clean environment and "
                   + (", ".join(map(str, hide)) + " hidden" if args.hidden_required
                      else "nothing hidden, because no mount namespace could be made"))

    try:
        inputs = work / "inputs"
        inputs.mkdir()
        # Liberty copies made inside the repository are staged as well, because the sessions cannot see it.
        for corner, paths in libs.items():
            libs[corner] = [str(stage(path, inputs)) if ROOT in Path(path).parents else path for path in paths]
        views = Path(args.views)
        sessions = {}
        diagnostics = {}
        jobs = []
        timing_wanted = only & {"sdc", "liberty", "clock"}
        if timing_wanted:
            spefs = corner_parasitics(views, args.design, args.corners)
            missing = [str(path) for path in [views / f"{args.design}.v", *dict.fromkeys(spefs.values())]
                       if not path.exists()]
            if missing:
                for check in sorted(timing_wanted):
                    results[check] = [f"{path} is missing" for path in missing]
                timing_wanted = set()
        if timing_wanted:
            netlist = stage(views / f"{args.design}.v", inputs)
            spefs = {corner: stage(path, inputs) for corner, path in spefs.items()}
            if any(path.name != f"{args.design}.spef" for path in spefs.values()):
                lines += [f"parasitics at {corner}: {path.name}" for corner, path in spefs.items()]
            modes = args.modes if "sdc" in only else [args.model_mode]
            for mode in modes:
                sdc_path = views / f"{mode}.sdc"
                if not sdc_path.exists():
                    results.setdefault("sdc", []).append(f"{sdc_path} is missing")
                    continue
                sdc = stage(sdc_path, inputs)
                for corner in args.corners:
                    settings = {"libs": libs.get(corner, []), "netlist": netlist, "top": args.design,
                                "spef": spefs[corner], "sdc": sdc, "macros": args.macros}
                    model = views / f"{args.design}_{corner}.lib"
                    if mode == args.model_mode and model.exists():
                        settings["model"] = stage(model, inputs)
                    session = Session(f"{mode} {corner}", "sta", ROOT / "scripts" / "views_timing.tcl", settings,
                                      work / f"{mode}_{corner}")
                    sessions[(mode, corner)] = session
                    jobs.append(session)
                    rc = Path(args.signoff or "") / "parasitics" / f"{args.signoff_corners.get(corner, corner)}.spef"
                    if "sdc" in only and args.signoff and rc.exists():
                        rc_folder = work / f"signoff_rc_{corner}"
                        rc_folder.mkdir(exist_ok=True)
                        diagnostic_settings = dict(settings, spef=stage(rc, rc_folder))
                        diagnostic_settings.pop("model", None)
                        diagnostic = Session(f"{mode} {corner} on sign-off's parasitics", "sta",
                                             ROOT / "scripts" / "views_timing.tcl", diagnostic_settings,
                                             work / f"{mode}_{corner}_signoff_rc")
                        diagnostics[(mode, corner)] = diagnostic
                        jobs.append(diagnostic)
        lef_session = None
        if "lef" in only:
            lef = views / f"{args.design}.lef"
            if not lef.exists() or not args.tech_lef:
                results["lef"] = [f"{lef} or the technology LEF is missing"]
            else:
                lef_session = Session("abstract", "openroad", ROOT / "scripts" / "views_lef.tcl",
                                      {"tech_lef": args.tech_lef, "block_lef": stage(lef, inputs), "top": args.design,
                                       "offset": "20 30"}, work / "abstract")
                jobs.append(lef_session)

        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            list(pool.map(lambda session: run_session(session, hidden, hide if args.hidden_required else [],
                                                      args.timeout), jobs))

        if "sdc" in only and "sdc" not in results:
            results["sdc"] = check_sdc(args, sessions, diagnostics, hidden_note, lines)
        if "liberty" in only and "liberty" not in results:
            results["liberty"] = check_liberty(args, sessions, lines)
        if "clock" in only and "clock" not in results:
            results["clock"] = check_clock(args, sessions, lines)
        if "lef" in only and "lef" not in results:
            results["lef"] = check_lef(args, lef_session, lines)

        # session files beside the report
        for session in jobs:
            target = out / session.folder.name
            target.mkdir(exist_ok=True)
            for path in session.folder.iterdir():
                if path.is_file() and path.suffix in (".tsv", ".log", ".rpt", ".tcl"):
                    shutil.copyfile(path, target / path.name)
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        text = f"check views: cannot run: {error}\nhand-off views: FAIL\n"
        sys.stdout.write(text)
        (out / "check_views.rpt").write_text(text)
        return 1
    finally:
        shutil.rmtree(work, ignore_errors=True)

    names = {"sdc": "hand-off SDC", "liberty": "timing models", "clock": "macro clock arrivals", "lef": "LEF abstract"}
    failed = []
    for check in ("sdc", "liberty", "clock", "lef"):
        if check not in results:
            continue
        lines += [f"FAIL {fault}" for fault in results[check]]
        lines.append(f"{names[check]}: {'FAIL' if results[check] else 'PASS'}")
        if results[check]:
            failed.append(check)
    lines.append("hand-off views: " + (f"FAIL ({', '.join(failed)})" if failed else "PASS"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    (out / "check_views.rpt").write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
