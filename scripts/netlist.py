"""Reader for the flat gate-level netlists that the layout flow writes."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\].,{}=:]")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "supply0", "supply1", "tri"}


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.top = None
        self.ports = {}
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        self.aliases = {}
        with open(path) as text:
            source = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text.read(), flags=re.S)
        for statement in source.split(";"):
            tokens = TOKEN.findall(statement)
            if tokens:
                self._statement(tokens)
        if self.top is None:
            raise ValueError(f"{path} holds no module")

    def _names(self, tokens):
        """Net names of a connection: a name, a bit of a bus, a constant or a concatenation of these."""
        names = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in "{},":
                index += 1
                continue
            name = token.lstrip("\\")
            if tokens[index + 1:index + 2] == ["["] and tokens[index + 3:index + 4] == ["]"]:
                name = f"{name}[{tokens[index + 2]}]"
                index += 3
            names.append(self.canonical(name))
            index += 1
        return names

    def canonical(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def _statement(self, tokens):
        head = tokens[0]
        if head == "module":
            self.top = tokens[1].lstrip("\\")
            return
        if head in ("input", "output", "inout"):
            width = None
            rest = tokens[1:]
            if rest[:1] == ["wire"]:
                rest = rest[1:]
            if rest[:1] == ["["]:
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in rest:
                if name == ",":
                    continue
                name = name.lstrip("\\")
                if width is None:
                    self.ports[name] = head
                else:
                    low, high = sorted(width)
                    for bit in range(low, high + 1):
                        self.ports[f"{name}[{bit}]"] = head
            return
        if head in KEYWORDS:
            return
        if head == "assign":
            equals = tokens.index("=")
            left = self._names(tokens[1:equals])
            right = self._names(tokens[equals + 1:])
            for target, source in zip(left, right):
                if target != source:
                    self.aliases[target] = source
            return
        if len(tokens) < 3 or tokens[2] != "(":
            return
        instance = Instance(tokens[1].lstrip("\\"), head)
        index = 3
        while index < len(tokens):
            if tokens[index] == "." and index + 2 < len(tokens) and tokens[index + 2] == "(":
                pin = tokens[index + 1]
                depth = 0
                end = index + 2
                while end < len(tokens):
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                instance.pins[pin] = self._names(tokens[index + 3:end])
                index = end + 1
            else:
                index += 1
        self.instances[instance.name] = instance

    def connect(self, output_pins):
        """Index loads and drivers by net; output_pins(master) names the outputs of a master."""
        self.loads = {}
        self.drivers = {}
        for instance in self.instances.values():
            outputs = output_pins(instance.master)
            for pin, nets in instance.pins.items():
                for net in nets:
                    net = self.canonical(net)
                    if pin in outputs:
                        self.drivers[net] = (instance.name, pin)
                    else:
                        self.loads.setdefault(net, []).append((instance.name, pin))

    def masters(self):
        return {instance.master for instance in self.instances.values()}
