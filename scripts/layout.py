"""Readers for the LEF, DEF and settings that the floorplan check looks at."""

import gzip
import os
import re

ROTATED = {"E", "W", "FE", "FW"}


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pin_x = []

    @property
    def pins_west(self):
        return bool(self.pin_x) and sum(self.pin_x) / len(self.pin_x) < self.width / 2


class Component:
    def __init__(self, name, master, lef):
        self.name = name
        self.master = master
        self.lef = lef
        self.placed = False
        self.orient = "N"
        self.box = (0.0, 0.0, 0.0, 0.0)

    @property
    def is_macro(self):
        return self.lef is not None and self.lef.kind.startswith("BLOCK")

    @property
    def is_physical(self):
        return self.lef is not None and self.lef.kind in ("CORE WELLTAP", "ENDCAP", "CORE SPACER")

    @property
    def area(self):
        return 0.0 if self.lef is None else self.lef.width * self.lef.height

    @property
    def pins_west_in_lef(self):
        return self.lef.pins_west


def read_lefs(paths):
    masters = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lef:
            master = None
            in_signal_pin = False
            use_signal = True
            pin_rects = []
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and not master.kind:
                    master.kind = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "PIN":
                    in_signal_pin = True
                    use_signal = True
                    pin_rects = []
                elif in_signal_pin and words[0] == "USE":
                    use_signal = words[1] in ("SIGNAL", "CLOCK")
                elif in_signal_pin and words[0] == "RECT":
                    x0, x1 = float(words[1]), float(words[3])
                    pin_rects.append((x0 + x1) / 2)
                elif words[0] == "END" and len(words) > 1 and in_signal_pin and words[1] != master.name:
                    if use_signal:
                        master.pin_x.extend(pin_rects)
                    in_signal_pin = False
                elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                    master = None
    return masters


def read_config(path=None):
    """Settings from the environment, where make exports them, or from a file of NAME = value lines."""
    config = dict(os.environ)
    if path:
        with open(path) as settings:
            for line in settings:
                match = re.match(r"\s*([A-Z_]+)\s*\??=\s*(.*?)\s*$", line)
                if match:
                    config[match.group(1)] = match.group(2)
    return config


def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path, masters):
        self.masters = masters
        self.scale = 1000.0
        self.die_polygon = []
        self.rows = []
        self.components = {}
        self.pins = {}
        self.placement_blockages = []
        self.obstructions = []
        self.net_pins = {}
        self.pin_nets = {}
        self.port_nets = {}
        self.net_ports = {}
        self.signal_wire_layers = []
        self.sites = {name: (m.width, m.height) for name, m in masters.items() if m.kind == "CORE"}
        self._read(path)

    def _statements(self, path):
        with open(path) as text:
            section = None
            buffer = []
            for line in text:
                stripped = line.strip()
                if not stripped or stripped.startswith("#"):
                    continue
                words = stripped.split()
                if section is None:
                    if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                        section = words[0]
                        continue
                    yield None, words
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    buffer = []
                    continue
                buffer.extend(words)
                if buffer[-1] == ";" or stripped.endswith(";"):
                    yield section, buffer
                    buffer = []

    def _read(self, path):
        for section, words in self._statements(path):
            if section is None:
                self._header(words)
            elif section == "COMPONENTS":
                self._component(words)
            elif section == "PINS":
                self._pin(words)
            elif section == "BLOCKAGES":
                self._blockage(words)
            elif section == "NETS":
                self._net(words)

    def _um(self, value):
        return float(value) / self.scale

    def _points(self, words):
        numbers = [w for w in words if re.fullmatch(r"-?\d+|\*", w)]
        return [(numbers[i], numbers[i + 1]) for i in range(0, len(numbers) - 1, 2)]

    def _header(self, words):
        if words[0] == "UNITS":
            self.scale = float(words[3])
        elif words[0] == "DIEAREA":
            points = [(self._um(x), self._um(y)) for x, y in self._points(words)]
            if len(points) == 2:
                (x0, y0), (x1, y1) = points
                points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
            self.die_polygon = points
        elif words[0] == "ROW":
            x, y = self._um(words[3]), self._um(words[4])
            count = int(words[7])
            step = self._um(words[11])
            height = self.sites.get(words[2], (0.054, 0.27))[1]
            self.rows.append((x, y, x + count * step, y + height))

    def _component(self, words):
        name = unescape(words[1])
        master = words[2]
        component = Component(name, master, self.masters.get(master))
        if "PLACED" in words or "FIXED" in words or "FIRM" in words:
            at = next(i for i, w in enumerate(words) if w in ("PLACED", "FIXED", "FIRM"))
            x, y = self._um(words[at + 2]), self._um(words[at + 3])
            component.orient = words[at + 5]
            width = component.lef.width if component.lef else 0.0
            height = component.lef.height if component.lef else 0.0
            if component.orient in ROTATED:
                width, height = height, width
            component.box = (x, y, x + width, y + height)
            component.placed = True
        self.components[name] = component

    def _pin(self, words):
        name = unescape(words[1])
        if "SPECIAL" in words:
            return
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else ""
        for key in ("PLACED", "FIXED", "FIRM"):
            if key in words:
                at = words.index(key)
                self.pins[name] = (self._um(words[at + 2]), self._um(words[at + 3]), layer)
        if "NET" in words:
            net = unescape(words[words.index("NET") + 1])
            self.port_nets[name] = net
            self.net_ports[net] = name

    def _blockage(self, words):
        rect = self._points(words)
        if len(rect) < 2:
            return
        (x0, y0), (x1, y1) = rect[0], rect[1]
        box = (self._um(x0), self._um(y0), self._um(x1), self._um(y1))
        if words[1] == "PLACEMENT":
            self.placement_blockages.append(box)
        elif words[1] == "LAYER":
            self.obstructions.append((words[2], box))

    def _net(self, words):
        net = unescape(words[1])
        index = 2
        pins = []
        while index < len(words) and words[index] == "(":
            inst, pin = unescape(words[index + 1]), words[index + 2]
            if inst == "PIN":
                self.port_nets.setdefault(pin, net)
                self.net_ports.setdefault(net, pin)
            else:
                pins.append((inst, pin))
                self.pin_nets[(inst, pin)] = net
            index += 4
        self.net_pins[net] = pins
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW") and position + 1 < len(words):
                self.signal_wire_layers.append((net, words[position + 1]))

    @property
    def die_box(self):
        xs = [x for x, _ in self.die_polygon]
        ys = [y for _, y in self.die_polygon]
        return (min(xs), min(ys), max(xs), max(ys))

    @property
    def die_area(self):
        points = self.die_polygon
        twice = sum(points[i][0] * points[(i + 1) % len(points)][1] - points[(i + 1) % len(points)][0] * points[i][1]
                    for i in range(len(points)))
        return abs(twice) / 2

    @property
    def notch(self):
        """The rectangle cut from the north-west corner of the bounding box, if the die is such an L."""
        x0, y0, x1, y1 = self.die_box
        corners = set(self.die_polygon)
        if len(self.die_polygon) != 6 or (x0, y1) in corners:
            return None
        inner = [(x, y) for x, y in self.die_polygon if x0 < x < x1 and y0 < y < y1]
        if len(inner) != 1:
            return None
        x, y = inner[0]
        return (x0, y, x, y1)
