"""Flat gate-level netlists, cell functions from Liberty, and placement from DEF and LEF."""

import gzip
import re

# ---------------------------------------------------------------- Verilog

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<const>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.=])
""", re.VERBOSE | re.DOTALL)


def tokenize(text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value, match.start(), match.end()))
    if position != len(text):
        raise ValueError(f"unreadable text at offset {position}")
    return tokens


def constant_bits(text):
    """Bits of a sized constant, most significant first, as '0' and '1'."""
    width, rest = text.split("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[rest[0].lower()]
    digits = rest[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise ValueError(f"unknown bits in constant {text}")
    value = int(digits, base)
    width = int(width) if width else 32
    return [str((value >> i) & 1) for i in reversed(range(width))]


CONSTANT_NETS = {"0": "1'b0", "1": "1'b1"}


class Instance:
    def __init__(self, name, master, pins, span):
        self.name = name
        self.master = master
        self.pins = pins  # pin name -> list of net names, most significant first, or [] when open
        self.span = span


class Module:
    """One flat module. Net names are those of the database: a bit of a vector is 'name[3]'."""

    def __init__(self, text):
        self.text = text
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.wires = {}
        self.assigns = []
        self.instances = {}
        self.body_start = None
        self.parse(tokenize(text))

    def parse(self, tokens):
        index = 0

        def expect(value):
            nonlocal index
            if tokens[index][1] != value:
                raise ValueError(f"expected {value!r}, found {tokens[index][1]!r} at offset {tokens[index][2]}")
            index += 1

        def read_range():
            nonlocal index
            if tokens[index][1] != "[":
                return None
            msb = int(tokens[index + 1][1])
            lsb = int(tokens[index + 3][1])
            index += 5
            return (msb, lsb)

        def read_bits():
            nonlocal index
            kind, value = tokens[index][0], tokens[index][1]
            if value == "{":
                index += 1
                bits = []
                while tokens[index][1] != "}":
                    bits += read_bits()
                    if tokens[index][1] == ",":
                        index += 1
                index += 1
                return bits
            if kind == "const":
                index += 1
                return [CONSTANT_NETS[bit] for bit in constant_bits(value)]
            if kind != "name":
                raise ValueError(f"unexpected {value!r} at offset {tokens[index][2]}")
            index += 1
            if tokens[index][1] == "[":
                msb = int(tokens[index + 1][1])
                if tokens[index + 2][1] == ":":
                    lsb = int(tokens[index + 3][1])
                    index += 5
                    step = -1 if msb >= lsb else 1
                    return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]
                index += 3
                return [f"{value}[{msb}]"]
            if value in self.ranges and self.ranges[value]:
                msb, lsb = self.ranges[value]
                step = -1 if msb >= lsb else 1
                return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]
            return [value]

        expect("module")
        self.name = tokens[index][1]
        index += 1
        expect("(")
        while tokens[index][1] != ")":
            if tokens[index][0] == "name":
                self.ports.append(tokens[index][1])
            index += 1
        index += 1
        expect(";")
        while tokens[index][1] != "endmodule":
            start = tokens[index][2]
            keyword = tokens[index][1]
            if keyword in ("input", "output", "inout", "wire"):
                index += 1
                bit_range = read_range()
                while True:
                    name = tokens[index][1]
                    index += 1
                    if keyword == "wire":
                        self.wires[name] = bit_range
                    else:
                        self.directions[name] = keyword
                    self.ranges[name] = bit_range
                    if tokens[index][1] == ",":
                        index += 1
                        continue
                    break
                expect(";")
            elif keyword == "assign":
                index += 1
                left = read_bits()
                expect("=")
                right = read_bits()
                expect(";")
                if len(left) != len(right):
                    raise ValueError(f"assign of unequal widths at offset {start}")
                self.assigns.extend(zip(left, right))
            else:
                if self.body_start is None:
                    self.body_start = start
                master = keyword
                name = tokens[index + 1][1]
                index += 2
                expect("(")
                pins = {}
                while tokens[index][1] != ")":
                    expect(".")
                    pin = tokens[index][1]
                    index += 1
                    expect("(")
                    bits = [] if tokens[index][1] == ")" else read_bits()
                    expect(")")
                    pins[pin] = bits
                    if tokens[index][1] == ",":
                        index += 1
                expect(")")
                end = tokens[index][3]
                expect(";")
                if name in self.instances:
                    raise ValueError(f"instance {name} twice")
                self.instances[name] = Instance(name, master, pins, (start, end))
        if self.body_start is None:
            self.body_start = tokens[index][2]

    def port_bits(self, direction):
        bits = []
        for port in self.ports:
            if self.directions.get(port) != direction:
                continue
            bit_range = self.ranges.get(port)
            if bit_range is None:
                bits.append(port)
            else:
                msb, lsb = bit_range
                step = -1 if msb >= lsb else 1
                bits += [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]
        return bits


def read_module(path):
    with open(path) as handle:
        return Module(handle.read())


def verilog_name(name):
    """A net or instance name as the netlist writes it: a plain name, a bit of a port, or escaped."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", name) or name in ("1'b0", "1'b1"):
        return name
    return f"\\{name} "


def instance_text(instance):
    connections = []
    for pin, bits in instance.pins.items():
        if not bits:
            connections.append(f".{pin}()")
        elif len(bits) == 1:
            connections.append(f".{pin}({verilog_name(bits[0])})")
        else:
            connections.append(f".{pin}({{{', '.join(verilog_name(bit) for bit in bits)}}})")
    joined = ",\n    ".join(connections)
    return f"{instance.master} {verilog_name(instance.name)} ({joined});"


def drop_output(text, port):
    """The same netlist with an output port made a plain wire, as the equivalence check takes scan_out off."""
    header_end = text.index(");")
    header, body = text[:header_end], text[header_end:]
    header, count = re.subn(rf"(,\s*{port}\b(?=\s*$))|(\b{port}\s*,\s*)", "", header)
    body, declared = re.subn(rf"\n(\s*)output(\s+\[\d+:\d+\])?\s+{port};", rf"\n\1wire\2 {port};", body, count=1)
    if count != 1 or declared != 1:
        raise ValueError(f"no output {port} to take off")
    return header + body


def write_changed(module, changed_instances, new_wires, path, header, dropped_outputs=()):
    """The module's own text with the changed instances written again and the new wires declared."""
    edits = sorted((module.instances[name].span, name) for name in changed_instances)
    first = module.body_start
    text = module.text
    pieces = [text[:first]]
    pieces += [f" wire {verilog_name(wire)};\n" for wire in new_wires]
    position = first
    for (start, end), name in edits:
        pieces.append(text[position:start])
        pieces.append(instance_text(module.instances[name]))
        position = end
    pieces.append(text[position:])
    text = "".join(pieces)
    for port in dropped_outputs:
        text = drop_output(text, port)
    with open(path, "w") as handle:
        handle.write(header)
        handle.write(text)


# ---------------------------------------------------------------- Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}  # pin -> function text, or None for a state or macro output
        self.clocks = set()
        self.sequential = False
        self.bus_width = {}


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


GROUP = re.compile(r"^\s*(cell|pin|bus|ff|latch|statetable|[A-Za-z_]+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(direction|function|clock|state_function|bus_type)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(paths, cells=None):
    cells = {} if cells is None else cells
    for path in paths:
        with open_text(path) as handle:
            stack = []
            cell = None
            for line in handle:
                opens = line.count("{")
                group = GROUP.match(line)
                if group:
                    kind, name = group.group(1), group.group(2).strip()
                    stack.append((kind, name))
                    opens -= 1
                    if kind == "cell" and len(stack) == 2:
                        cell = Cell(name)
                        if name not in cells:
                            cells[name] = cell
                    elif kind in ("ff", "latch", "statetable") and cell is not None:
                        cell.sequential = True
                stack.extend([("other", "")] * max(opens, 0))
                attribute = ATTRIBUTE.match(line)
                if attribute and cell is not None and stack and stack[-1][0] in ("pin", "bus"):
                    key, value = attribute.group(1), attribute.group(2).strip()
                    pin = stack[-1][1]
                    if key == "direction" and len(stack) == 3:
                        if value == "input":
                            cell.inputs.append(pin)
                        elif value == "output":
                            cell.outputs.setdefault(pin, None)
                    elif key in ("function", "state_function") and len(stack) == 3:
                        cell.outputs[pin] = value
                    elif key == "clock" and value == "true":
                        cell.clocks.add(pin)
                for _ in range(line.count("}")):
                    if stack:
                        kind, _name = stack.pop()
                        if kind == "cell":
                            cell = None
    return cells


# Boolean functions: a tree of ('var', name), ('not', x), ('and', [..]), ('or', [..]), ('xor', [a, b]), ('const', 0|1)

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*+^&|']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            node_out = node
        elif token in ("0", "1"):
            node_out = ("const", int(token))
        else:
            node_out = ("var", token)
        while peek() == "'":
            take()
            node_out = ("not", node_out)
        return node_out

    def product():
        terms = [primary()]
        while peek() is not None and peek() not in (")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", [node, product()])
        return node

    def expression():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    node = expression()
    if position != len(tokens):
        raise ValueError(f"unread function text {text}")
    return node


def python_of(node):
    kind = node[0]
    if kind == "var":
        return f"v[{node[1]!r}]"
    if kind == "const":
        return "ONES" if node[1] else "ZEROS"
    if kind == "not":
        return f"(~{python_of(node[1])})"
    joiner = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + joiner.join(python_of(item) for item in node[1]) + ")"


def verilog_of(node, names):
    kind = node[0]
    if kind == "var":
        return names[node[1]]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~{verilog_of(node[1], names)}"
    joiner = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + joiner.join(verilog_of(item, names) for item in node[1]) + ")"


def variables_of(node, found=None):
    found = set() if found is None else found
    if node[0] == "var":
        found.add(node[1])
    elif node[0] == "not":
        variables_of(node[1], found)
    elif node[0] in ("and", "or", "xor"):
        for item in node[1]:
            variables_of(item, found)
    return found


# ---------------------------------------------------------------- DEF and LEF

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro is not None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def def_name(name):
    return name.replace("\\", "")


def read_def_components(path):
    """Placed components: name -> (master, x, y) in microns, lower left corner."""
    components = {}
    units = 1000.0
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("COMPONENTS"):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            pending += line
            if ";" not in line:
                continue
            words = pending.split()
            pending = ""
            if not words or words[0] != "-":
                continue
            name, master = def_name(words[1]), words[2]
            place = None
            for key in ("PLACED", "FIXED", "COVER"):
                if key in words:
                    at = words.index(key)
                    place = (float(words[at + 2]) / units, float(words[at + 3]) / units)
            if place is not None:
                components[name] = (master, place[0], place[1])
    return components
