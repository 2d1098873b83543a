"""Combinational view of a flat netlist: compare points, random simulation and CNF of cones."""

import hashlib
import re
import subprocess

import numpy

import netlist

WORDS = 32
ONES = numpy.full(WORDS, numpy.uint64(0xFFFFFFFFFFFFFFFF), dtype=numpy.uint64)
ZEROS = numpy.zeros(WORDS, dtype=numpy.uint64)

# inputs held at a constant, as the equivalence check holds them
HELD_PORTS = {}
SCAN_PINS = {"SE", "SI"}


def register_name(instance):
    """Register name without the synthesis suffix ('cfg_q[0]$_DFF_P_' is 'cfg_q[0]')."""
    return instance.split("$", 1)[0]


def random_bits(key):
    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "little")
    generator = numpy.random.Generator(numpy.random.PCG64(seed))
    return generator.integers(0, 2**64, size=WORDS, dtype=numpy.uint64)


class Logic:
    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.points = {}
        self.functions = {}
        self.state_outputs = {}
        self.build()

    def is_boundary(self, cell):
        if cell.sequential:
            return True
        for pin, function in cell.outputs.items():
            if function is None:
                return True
            if not netlist.variables_of(netlist.parse_function(function)) <= set(cell.inputs):
                return True
        return False

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = netlist.parse_function(self.cells[master].outputs[pin])
        return self.functions[key]

    def build(self):
        module = self.module
        for port in module.port_bits("input"):
            self.driver[port] = ("input", port)
        for constant, value in (("1'b0", 0), ("1'b1", 1)):
            self.driver[constant] = ("const", value)
        for left, right in module.assigns:
            self.driver[left] = ("assign", right)
            self.loads.setdefault(right, []).append(("assign", left))
        for name, instance in module.instances.items():
            cell = self.cells.get(instance.master)
            if cell is None and not any(instance.pins.values()):
                continue
            if cell is None:
                raise SystemExit(f"no Liberty cell for {instance.master} ({name})")
            if not cell.outputs and not cell.inputs:
                continue
            boundary = self.is_boundary(cell)
            register = register_name(name)
            for pin, bits in instance.pins.items():
                width = len(bits)
                for position, net in enumerate(bits):
                    bit_pin = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                    if pin in cell.outputs:
                        if net in self.driver and self.driver[net][0] != "const":
                            raise SystemExit(f"net {net} has two drivers")
                        if boundary:
                            self.driver[net] = ("state", (register, bit_pin))
                            self.state_outputs[(register, bit_pin)] = net
                        else:
                            self.driver[net] = ("cell", name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, bit_pin))
                        if boundary and pin not in cell.clocks and pin not in SCAN_PINS:
                            self.points[(register, bit_pin)] = (name, bit_pin, net)
        for port in module.port_bits("output"):
            self.points[("output", port)] = (None, port, port)

    def inputs_of(self, name, pin):
        instance = self.module.instances[name]
        node = self.function(instance.master, pin)
        nets = {}
        for variable in netlist.variables_of(node):
            bits = instance.pins.get(variable, [])
            nets[variable] = bits[0] if bits else None
        return node, nets

    def fanin_nets(self, net):
        kind = self.driver.get(net, ("free",))[0]
        if kind == "cell":
            _, name, pin = self.driver[net]
            _, nets = self.inputs_of(name, pin)
            return [item for item in nets.values() if item is not None]
        if kind == "assign":
            return [self.driver[net][1]]
        return []

    # random simulation, every net at once
    def simulate(self):
        values = {}
        order = []
        state = {}
        for net in list(self.driver) + list(self.loads):
            if net in state:
                continue
            stack = [(net, False)]
            while stack:
                current, expanded = stack.pop()
                if expanded:
                    state[current] = 2
                    order.append(current)
                    continue
                if state.get(current):
                    continue
                state[current] = 1
                stack.append((current, True))
                for source in self.fanin_nets(current):
                    if not state.get(source):
                        stack.append((source, False))
                    elif state[source] == 1:
                        raise SystemExit(f"combinational loop through {source}")
        compiled = {}
        for net in order:
            driver = self.driver.get(net, ("free",))
            kind = driver[0]
            if kind == "input":
                held = HELD_PORTS.get(net)
                values[net] = random_bits(("input", net)) if held is None else (ONES if held else ZEROS)
            elif kind == "const":
                values[net] = ONES if driver[1] else ZEROS
            elif kind == "state":
                values[net] = random_bits(("state",) + driver[1])
            elif kind == "assign":
                values[net] = values[driver[1]]
            elif kind == "cell":
                _, name, pin = driver
                node, nets = self.inputs_of(name, pin)
                key = (self.module.instances[name].master, pin)
                if key not in compiled:
                    compiled[key] = eval("lambda v, ONES, ZEROS: " + netlist.python_of(node))
                arguments = {variable: (values[item] if item is not None else random_bits(("open", name, variable)))
                             for variable, item in nets.items()}
                values[net] = compiled[key](arguments, ONES, ZEROS)
            else:
                values[net] = random_bits(("free", id(self), net))
        self.values = values
        return values


class Solver:
    """CNF of two netlists' cones over shared pseudo-inputs, solved by an outside SAT solver."""

    def __init__(self, base, changed, command, time_limit, size_limit):
        self.base = base
        self.changed = changed
        self.command = command
        self.time_limit = time_limit
        self.size_limit = size_limit
        self.matches = {}
        self.calls = 0

    def prove(self, changed_net, base_net, inverted):
        """True when the changed net equals the base net (or its complement) for every input."""
        self.calls += 1
        clauses = []
        literals = {}
        shared = {}
        counter = [1]
        clauses.append([1])

        def new_variable():
            counter[0] += 1
            return counter[0]

        def encode_node(node, inputs):
            kind = node[0]
            if kind == "var":
                return inputs[node[1]]
            if kind == "const":
                return 1 if node[1] else -1
            if kind == "not":
                return -encode_node(node[1], inputs)
            items = [encode_node(item, inputs) for item in node[1]]
            if kind == "xor":
                a, b = items
                out = new_variable()
                clauses.extend([[-out, a, b], [-out, -a, -b], [out, -a, b], [out, a, -b]])
                return out
            out = new_variable()
            if kind == "and":
                for item in items:
                    clauses.append([-out, item])
                clauses.append([out] + [-item for item in items])
            else:
                for item in items:
                    clauses.append([out, -item])
                clauses.append([-out] + items)
            return out

        def encode(side, logic, net):
            stack = [net]
            while stack:
                current = stack[-1]
                if (side, current) in literals:
                    stack.pop()
                    continue
                if side == "changed" and current in self.matches:
                    base_match, flip = self.matches[current]
                    if ("base", base_match) in literals:
                        literal = literals[("base", base_match)]
                        literals[(side, current)] = -literal if flip else literal
                        stack.pop()
                    else:
                        encode("base", self.base, base_match)
                    continue
                driver = logic.driver.get(current, ("free",))
                kind = driver[0]
                if kind == "input":
                    held = HELD_PORTS.get(current)
                    if held is not None:
                        literals[(side, current)] = 1 if held else -1
                    else:
                        literals[(side, current)] = shared.setdefault(("input", current), new_variable())
                elif kind == "const":
                    literals[(side, current)] = 1 if driver[1] else -1
                elif kind == "state":
                    literals[(side, current)] = shared.setdefault(("state",) + driver[1], new_variable())
                elif kind == "assign":
                    source = driver[1]
                    if (side, source) not in literals:
                        stack.append(source)
                        continue
                    literals[(side, current)] = literals[(side, source)]
                elif kind == "cell":
                    _, name, pin = driver
                    node, nets = logic.inputs_of(name, pin)
                    missing = [item for item in nets.values() if item is not None and (side, item) not in literals]
                    if missing:
                        stack.extend(missing)
                        continue
                    inputs = {variable: (literals[(side, item)] if item is not None else new_variable())
                              for variable, item in nets.items()}
                    literals[(side, current)] = encode_node(node, inputs)
                    if len(clauses) > self.size_limit:
                        raise OverflowError
                else:
                    literals[(side, current)] = new_variable()
                stack.pop()
            return literals[(side, net)]

        try:
            base_literal = encode("base", self.base, base_net)
            changed_literal = encode("changed", self.changed, changed_net)
        except OverflowError:
            return None
        if inverted:
            base_literal = -base_literal
        # miter: the two differ
        clauses.append([base_literal, changed_literal])
        clauses.append([-base_literal, -changed_literal])
        text = [f"p cnf {counter[0]} {len(clauses)}"]
        text += [" ".join(map(str, clause)) + " 0" for clause in clauses]
        try:
            result = subprocess.run(self.command, input="\n".join(text) + "\n", capture_output=True, text=True,
                                    timeout=self.time_limit)
        except subprocess.TimeoutExpired:
            return None
        answer = result.stdout.strip().splitlines()
        first = answer[0].strip() if answer else ""
        if re.match(r"^(s )?unsat", first, re.IGNORECASE) or first.upper().endswith("UNSATISFIABLE"):
            return True
        if re.match(r"^(s )?sat", first, re.IGNORECASE) or first.upper().endswith("SATISFIABLE"):
            return False
        return None
