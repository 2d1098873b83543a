"""Flat gate-level netlists and cell pin directions, as the lane's synthesis and the router write them."""

import gzip
import re

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bh][0-9a-fA-F]+)|(\[\d+\])|(\d+)|(\S)")
CONSTANT = re.compile(r"\d+'[bh]([0-9a-fA-F]+)")


def read_directions(lef_paths):
    """Pin directions of every master in the LEF files: {master: {pin: 'INPUT' | 'OUTPUT' | 'INOUT'}}."""
    masters = {}
    for path in lef_paths:
        opener = gzip.open if path.endswith(".gz") else open
        master = pin = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    masters.setdefault(master, {})
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    masters[master][pin] = words[1].rstrip(";")
                elif words[0] == "USE" and master and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                    masters[master].pop(pin, None)
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return masters


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    items = []
    for match in TOKEN.finditer(text):
        escaped, word, constant, index, number, symbol = match.groups()
        if index:
            if not items:
                raise ValueError("bit select without a name")
            items[-1] = ("name", items[-1][1] + index)
        elif escaped is not None:
            items.append(("name", escaped))
        elif word is not None:
            items.append(("name", word))
        elif constant is not None:
            items.append(("const", constant))
        elif number is not None:
            items.append(("number", number))
        else:
            items.append(("symbol", symbol))
    return items


class Netlist:
    """One flat module: ports, instances and, for each net, its driver and loads."""

    def __init__(self, path, directions):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self._parse(open(path).read(), directions)
        self._connect(directions)

    def _parse(self, text, directions):
        items = tokens(text)
        position = 0

        def take():
            nonlocal position
            item = items[position]
            position += 1
            return item

        def expression():
            kind, value = take()
            if kind == "symbol" and value == "{":
                bits = []
                while True:
                    bits.extend(expression())
                    kind, value = take()
                    if value == "}":
                        return bits
                    if value != ",":
                        raise ValueError(f"{self.path}: unread concatenation")
            if kind == "symbol" and value == ")":
                position_back()
                return []
            if kind == "const":
                digits = CONSTANT.match(value).group(1)
                width = int(value.split("'")[0])
                number = int(digits, 16 if "'h" in value else 2)
                return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(width))]
            return [value]

        def position_back():
            nonlocal position
            position -= 1

        buses = {}
        while position < len(items):
            kind, value = take()
            if value in ("module", "endmodule"):
                if value == "module":
                    while take()[1] != ";":
                        pass
                continue
            if value in ("input", "output", "inout", "wire"):
                width = None
                kind, name = take()
                if kind == "symbol" and name == "[":
                    high = int(take()[1]); take(); low = int(take()[1]); take()
                    width = (high, low)
                    kind, name = take()
                names = [name]
                while True:
                    kind, symbol = take()
                    if symbol == ";":
                        break
                    names.append(take()[1])
                if value != "wire":
                    for port in names:
                        if width:
                            high, low = width
                            for bit in range(min(high, low), max(high, low) + 1):
                                self.ports[f"{port}[{bit}]"] = value
                            buses[port] = width
                        else:
                            self.ports[port] = value
                continue
            if value == "assign":
                target = take()[1]
                take()
                source = expression()
                take()
                self.aliases[target] = source[0]
                continue
            master = value
            name = take()[1]
            pins = {}
            if take()[1] != "(":
                raise ValueError(f"{self.path}: unread instance {name}")
            while True:
                kind, symbol = take()
                if symbol == ")":
                    break
                if symbol == ",":
                    continue
                if symbol != ".":
                    raise ValueError(f"{self.path}: unread pin of {name}")
                pin = take()[1]
                take()
                bits = expression()
                take()
                if len(bits) == 1 and (pin in directions.get(master, {}) or f"{pin}[0]" not in directions.get(master, {})):
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            if take()[1] != ";":
                raise ValueError(f"{self.path}: no semicolon after {name}")
            self.instances[name] = (master, pins)

    def _connect(self, directions):
        self.driver = {}
        self.loads = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        for target, source in self.aliases.items():
            self.loads.setdefault(source, []).append(("port", target))
        for name, (master, pins) in self.instances.items():
            if master not in directions:
                raise SystemExit(f"netlist: {self.path}: no LEF for {master}")
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise SystemExit(f"netlist: {self.path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"netlist: {self.path}: {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "output" and port not in self.aliases:
                self.loads.setdefault(port, []).append(("port", port))

    def net(self, instance, pin):
        return self.instances[instance][1].get(pin)
