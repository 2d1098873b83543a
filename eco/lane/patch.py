#!/usr/bin/env python3
"""Functional patch of the routed lane from two synthesized netlists.

usage: patch.py [--force FILE] BASE_SYNTH.v CHANGED_SYNTH.v ROUTED.v PATCH.tcl REPORT.txt LEF_OR_LIBERTY...

FILE lists endpoints that a proof of an earlier round found different
(INSTANCE/PIN, or port/NAME), one a line. They are taken as changed, and
their cones reuse no routed net.

Endpoints (register D pins, clock gate enables, memory inputs and output
ports) are compared by name. Each net is simulated on random values of the
cut points (ports, register and memory outputs), the same values in both
netlists, so that equal signatures stand for equal functions; the proof is
the equivalence check of the patched lane. The changed netlist's cone of
each changed or new endpoint is copied, except where it meets a net that the
routed lane already has with the same signature. The routed cells that feed
only changed or removed endpoints are listed for removal.
"""

import gzip
import hashlib
import random
import re
import sys

from netlist import Netlist, read_directions

SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL")
MACRO = ("fakeram",)
CLOCK_PINS = ("CLK", "clk")
CHAIN_PINS = ("SI", "SE")
BUFFER = ("BUF", "HB")
BUFFERS = ("BUF", "HB1", "HB2", "HB3", "HB4")
INVERTERS = ("INV",)


def function_name(master):
    """A master's name without its drive and threshold (NAND2xp5_ASAP7_75t_L is NAND2)."""
    return re.sub(r"x(p?\d+)(p\d+)?f?$", "", master.split("_ASAP7")[0])


def is_sequential(master):
    return master.startswith(SEQUENTIAL)


def is_macro(master):
    return master.startswith(MACRO)


def scan_master(master):
    """The scan flop that the lane's scan swap puts in place of a plain flop."""
    if master.startswith("DFFHQNx"):
        return master.replace("DFFHQNx", "SDFHx", 1)
    raise SystemExit(f"patch: no scan twin for {master}")


def read_functions(liberty_paths):
    """Output functions of the combinational cells: {master: {pin: compiled expression}}."""
    functions = {}
    for path in liberty_paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            text = liberty.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            master = re.match(r'\s*"?([\w]+)"?\s*\)', chunk).group(1)
            for pin, body in re.findall(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*(?=pin\s*\(|\}\s*\n\s*\}|$)', chunk, re.S):
                found = re.search(r'\n\s*function\s*:\s*"([^"]*)"', body)
                if not found:
                    continue
                expression = found.group(1)
                if re.search(r"\bI?Q|IQN", expression):
                    continue
                python = re.sub(r"([A-Za-z_]\w*)", r"v['\1']", expression)
                python = python.replace("!", "~").replace("*", "&").replace("+", "|")
                python = re.sub(r"(?<![\w'\]])0(?![\w'])", "0", python)
                python = re.sub(r"(?<![\w'\]])1(?![\w'])", "-1", python)
                functions.setdefault(master, {})[pin] = compile(python, master, "eval")
    return functions


class Simulator:
    """Signatures of nets under random values of the cut points (ports, register
    and memory outputs), the same for both netlists. Rounds at several
    densities of ones, so that wide AND and OR terms switch too."""

    # Each round's words are the AND or the OR of this many uniform words,
    # for densities of ones of 1/2, 1/8, 7/8, 1/4 and 3/4.
    ROUNDS = ((1, "and"), (3, "and"), (3, "or"), (2, "and"), (2, "or"))
    WIDTH = 8192

    def __init__(self, netlist, directions, functions):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.values = {}
        self.mask = (1 << (self.WIDTH * len(self.ROUNDS))) - 1

    @classmethod
    def cut_value(cls, key):
        generator = random.Random(hashlib.sha256(key.encode()).digest())
        value = 0
        for count, operation in cls.ROUNDS:
            word = generator.getrandbits(cls.WIDTH)
            for _ in range(count - 1):
                other = generator.getrandbits(cls.WIDTH)
                word = word & other if operation == "and" else word | other
            value = (value << cls.WIDTH) | word
        return value

    def cut(self, net):
        if net.startswith("1'b"):
            return net
        driver = self.netlist.driver.get(net)
        if driver is None:
            return f"undriven:{net}"
        instance, pin = driver
        if instance == "port":
            return f"port:{pin}"
        master = self.netlist.instances[instance][0]
        if is_sequential(master) or is_macro(master):
            return f"output:{instance}:{pin}"
        return None

    def __call__(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            cut = self.cut(current)
            if cut is not None:
                if cut == "1'b0":
                    self.values[current] = 0
                elif cut == "1'b1":
                    self.values[current] = self.mask
                else:
                    self.values[current] = self.cut_value(cut)
                stack.pop()
                continue
            instance, out_pin = self.netlist.driver[current]
            master, pins = self.netlist.instances[instance]
            inputs = {pin: pin_net for pin, pin_net in pins.items() if self.directions[master][pin] != "OUTPUT"}
            pending = [pin_net for pin_net in inputs.values() if pin_net not in self.values]
            if pending:
                stack.extend(pending)
                continue
            function = self.functions.get(master, {}).get(out_pin)
            if function is None:
                raise SystemExit(f"patch: no function for {master}/{out_pin}")
            values = {pin: self.values[pin_net] for pin, pin_net in inputs.items()}
            self.values[current] = eval(function, {}, {"v": values}) & self.mask
            stack.pop()
        return self.values[net]

    def usable(self, net):
        """A signature that switches often enough in some round to stand for its function."""
        value = self(net)
        for round_index in range(len(self.ROUNDS)):
            ones = bin((value >> (self.WIDTH * round_index)) & ((1 << self.WIDTH) - 1)).count("1")
            if ones >= 16 and self.WIDTH - ones >= 16:
                return True
        return False


def endpoints(netlist, directions):
    """{key: net} for register and clock gate inputs, memory inputs and output ports."""
    points = {}
    for name, (master, pins) in netlist.instances.items():
        if not (is_sequential(master) or is_macro(master)):
            continue
        for pin, net in pins.items():
            if directions[master][pin] == "OUTPUT" or pin in CHAIN_PINS:
                continue
            points[(name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            points[("port", port)] = netlist.aliases.get(port, port)
    return points


def chain_successor(routed, net):
    """The scan pin that a register's output leads to, through buffers and inverter pairs."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in routed.loads.get(current, []):
            if instance == "port":
                continue
            master = routed.instances[instance][0]
            if pin == "SI" or instance.startswith("scan_out_buffer"):
                found.append(((instance, pin), inverted))
            elif instance.startswith("scan_enable"):
                continue
            elif master.startswith(BUFFER):
                pending.append((routed.net(instance, "Y"), inverted))
            elif master.startswith(INVERTERS):
                pending.append((routed.net(instance, "Y"), 1 - inverted))
    if len(found) != 1 or found[0][1]:
        raise SystemExit(f"patch: the chain after {net} is not one plain link: {found}")
    return found[0][0]


def tcl_word(text):
    return "{" + text + "}"


def main():
    arguments = sys.argv[1:]
    forced = set()
    if arguments[:1] == ["--force"] and len(arguments) > 1:
        with open(arguments[1]) as lines:
            forced = {tuple(line.strip().rsplit("/", 1)) for line in lines if line.strip()}
        arguments = arguments[2:]
    if len(arguments) < 6:
        raise SystemExit(__doc__)
    base_path, changed_path, routed_path, patch_path, report_path = arguments[:5]
    lef_paths = [path for path in arguments[5:] if path.endswith(".lef")]
    liberty_paths = [path for path in arguments[5:] if not path.endswith(".lef")]
    directions = read_directions(lef_paths)
    base = Netlist(base_path, directions)
    changed = Netlist(changed_path, directions)
    routed = Netlist(routed_path, directions)
    functions = read_functions(liberty_paths)
    base_hash = Simulator(base, directions, functions)
    changed_hash = Simulator(changed, directions, functions)

    new_registers = sorted(name for name, (master, _) in changed.instances.items()
                           if is_sequential(master) and name not in base.instances)
    removed_registers = sorted(name for name, (master, _) in base.instances.items()
                               if is_sequential(master) and name not in changed.instances)

    # Routed nets that read a removed register, even where the function does not
    # depend on it, can't stay.
    tainted = set()
    pending = [routed.net(name, "QN") for name in removed_registers if name in routed.instances]
    while pending:
        net = pending.pop()
        if net is None or net in tainted:
            continue
        tainted.add(net)
        for instance, pin in routed.loads.get(net, []):
            if instance == "port":
                continue
            master, pins = routed.instances[instance]
            if is_sequential(master) or is_macro(master):
                continue
            pending.extend(pin_net for pin_name, pin_net in pins.items() if directions[master][pin_name] == "OUTPUT")

    def routed_endpoint_net(key):
        instance, pin = key
        if instance == "port":
            return routed.aliases.get(pin, pin)
        return routed.net(instance, pin) if instance in routed.instances else None

    # endpoints compared by name
    base_points = endpoints(base, directions)
    changed_points = endpoints(changed, directions)
    changed_keys = []
    unchanged = 0
    compared = 0
    for key, net in changed_points.items():
        if key not in base_points:
            continue
        if key[1] in CLOCK_PINS:
            if base_hash(base_points[key]) != changed_hash(net):
                raise SystemExit(f"patch: {key[0]} changes its clock, which the patch can't follow")
            continue
        compared += 1
        if base_hash(base_points[key]) == changed_hash(net) and routed_endpoint_net(key) not in tainted:
            unchanged += 1
        else:
            changed_keys.append(key)
    for name in new_registers + removed_registers:
        if not (base.instances.get(name) or changed.instances.get(name))[0].startswith("DFF"):
            raise SystemExit(f"patch: {name} is a clock gate or latch that comes or goes; the patch takes flops only")
    for name in removed_registers:
        if name not in routed.instances:
            raise SystemExit(f"patch: removed register {name} is not in the routed lane")
    for name, (master, _) in changed.instances.items():
        if is_macro(master) and name not in base.instances:
            raise SystemExit(f"patch: new memory {name}")

    # Endpoints that a proof found different are patched with their whole cone,
    # since a reused net in it may carry another function.
    whole_cones = []
    forced = {(name, "ENA") if pin == "D" and changed.instances.get(name, ("",))[0].startswith("ICG") else (name, pin)
              for name, pin in forced}
    for key in sorted(forced):
        if key[0] in new_registers:
            whole_cones.append(changed.net(key[0], "D"))
        elif key in changed_points:
            whole_cones.append(changed_points[key])
            if key not in changed_keys:
                changed_keys.append(key)
                unchanged -= 1
        else:
            raise SystemExit(f"patch: forced endpoint {key} is not in the changed netlist")

    no_reuse = set()
    pending = list(whole_cones)
    while pending:
        net = pending.pop()
        if net in no_reuse or net.startswith("1'b"):
            continue
        no_reuse.add(net)
        driver = changed.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        master, pins = changed.instances[driver[0]]
        if is_sequential(master) or is_macro(master):
            continue
        pending.extend(pin_net for pin, pin_net in pins.items() if directions[master][pin] != "OUTPUT")

    # routed nets that the patch may use, by signature
    routed_by_hash = {}
    for net in base.driver:
        if net in routed.driver and routed.driver[net][0] != "port":
            instance = routed.driver[net][0]
            if instance in removed_registers or net in tainted:
                continue
            if base_hash.usable(net):
                routed_by_hash.setdefault(base_hash(net), net)

    def port_net(port):
        """An input port's net behind its port buffer, where it has one."""
        loads = routed.loads.get(port, [])
        if len(loads) == 1 and loads[0][0] != "port":
            master = routed.instances[loads[0][0]][0]
            if master.startswith(BUFFER):
                return routed.net(loads[0][0], "Y")
        return port

    # the cones to copy
    new_cells = {}
    new_nets = set()
    reused = set()

    def source(net):
        """The routed or new net that carries the changed netlist's NET."""
        if net.startswith("1'b"):
            return ("const", net)
        driver = changed.driver.get(net)
        if driver is None:
            raise SystemExit(f"patch: {net} has no driver in the changed netlist")
        instance, pin = driver
        if instance == "port":
            return ("routed", port_net(pin))
        master = changed.instances[instance][0]
        if instance in new_registers:
            new_nets.add(net)
            return ("new", net)
        if is_sequential(master) or is_macro(master):
            routed_net = routed.net(instance, pin)
            if routed_net is None:
                raise SystemExit(f"patch: {instance}/{pin} has no net in the routed lane")
            reused.add(routed_net)
            return ("routed", routed_net)
        found = None
        if net not in no_reuse and changed_hash.usable(net):
            found = routed_by_hash.get(changed_hash(net))
        if found is not None:
            reused.add(found)
            return ("routed", found)
        new_nets.add(net)
        return ("new", net)

    pending = []
    for key in changed_keys:
        pending.append(changed_points[key])
    for name in new_registers:
        pending.append(changed.net(name, "D"))
    resolved = {}
    while pending:
        net = pending.pop()
        if net in resolved:
            continue
        resolved[net] = source(net)
        if resolved[net][0] != "new":
            continue
        instance, _ = changed.driver[net]
        if instance in new_registers:
            continue
        master, pins = changed.instances[instance]
        new_cells[instance] = master
        for pin, pin_net in pins.items():
            if directions[master][pin] != "OUTPUT":
                pending.append(pin_net)
    for name in new_registers:
        for pin in ("D",):
            net = changed.net(name, pin)
            if net not in resolved:
                resolved[net] = source(net)

    # attach points in the routed lane: a changed endpoint is reconnected at the
    # first of the single-load buffers ahead of it, so that its hold buffers stay
    def attach(instance, pin):
        if instance == "port":
            net = routed.aliases.get(pin, pin)
            driver = routed.driver.get(net)
            if driver and driver[0] != "port" and routed.instances[driver[0]][0].startswith(BUFFER):
                instance, pin = driver[0], "A"
            else:
                return ("port", pin)
        while True:
            net = routed.net(instance, pin)
            driver = routed.driver.get(net)
            if driver is None or driver[0] == "port":
                return (instance, pin)
            master = routed.instances[driver[0]][0]
            if not master.startswith(BUFFER) or len(routed.loads.get(net, [])) != 1 or net in reused:
                return (instance, pin)
            instance, pin = driver[0], "A"

    reconnect = []
    for key in changed_keys:
        instance, pin = key
        if instance != "port" and instance not in routed.instances:
            raise SystemExit(f"patch: {instance} is not in the routed lane")
        reconnect.append((attach(instance, pin), resolved[changed_points[key]]))

    # routed cells that feed nothing but changed or removed endpoints
    leaving = set()
    for (instance, pin), _ in reconnect:
        leaving.add((instance, pin))
    dead = set(removed_registers)
    for name in removed_registers:
        for pin in routed.instances[name][1]:
            leaving.add((name, pin))
        leaving.add(chain_successor(routed, routed.net(name, "QN")))
    changed_flag = True
    while changed_flag:
        changed_flag = False
        for name, (master, pins) in routed.instances.items():
            if name in dead or is_sequential(master) or is_macro(master) or name.startswith(("clkbuf", "clkload")):
                continue
            outputs = [net for pin, net in pins.items() if directions[master][pin] == "OUTPUT"]
            if not outputs:
                continue
            alive = False
            any_load = False
            for net in outputs:
                if net in reused or net in routed.ports:
                    alive = True
                    break
                for load in routed.loads.get(net, []):
                    any_load = True
                    if load[0] not in dead and load not in leaving:
                        alive = True
                        break
                if alive:
                    break
            if not alive and any_load:
                dead.add(name)
                for pin, net in pins.items():
                    if directions[master][pin] != "OUTPUT":
                        leaving.add((name, pin))
                changed_flag = True
    removed_cells = sorted(dead - set(removed_registers))

    # clock peers of each new register, by the changed netlist's clock net
    clock_peers = {}
    for name in new_registers:
        clock = changed.net(name, "CLK")
        peers = [load[0] for load in changed.loads.get(clock, [])
                 if load[0] in routed.instances and load[0] not in removed_registers and load[1] in CLOCK_PINS
                 and is_sequential(changed.instances[load[0]][0]) and not changed.instances[load[0]][0].startswith("ICG")]
        if not peers:
            raise SystemExit(f"patch: no routed register shares the clock of {name}")
        clock_peers[name] = peers

    def net_word(reference):
        kind, net = reference
        if kind == "new":
            return tcl_word(f"new {net}")
        if kind == "const":
            return tcl_word(f"const {net[-1]}")
        return tcl_word(f"routed {net}")

    with open(patch_path, "w") as patch:
        patch.write("# Generated by eco/lane/patch.py from the synthesized netlists; do not edit\n")
        patch.write("set eco_removed_registers [list " + " ".join(tcl_word(n) for n in removed_registers) + "]\n")
        patch.write("set eco_removed_cells [list " + " ".join(tcl_word(n) for n in removed_cells) + "]\n")
        patch.write("set eco_new_nets [list " + " ".join(tcl_word(n) for n in sorted(new_nets)) + "]\n")
        patch.write("set eco_new_cells [list \\\n")
        for name in sorted(new_cells):
            master, pins = changed.instances[name]
            words = []
            for pin, net in sorted(pins.items()):
                if directions[master][pin] == "OUTPUT":
                    words.append(f"{tcl_word(pin)} {tcl_word('new ' + net)}")
                else:
                    words.append(f"{tcl_word(pin)} {net_word(resolved[net])}")
            patch.write(f"  [list {tcl_word(name)} {master} [list {' '.join(words)}]] \\\n")
        patch.write("]\n")
        patch.write("set eco_new_registers [list \\\n")
        for name in new_registers:
            master, pins = changed.instances[name]
            d_net = resolved[pins["D"]]
            patch.write(f"  [list {tcl_word(name)} {scan_master(master)} {net_word(d_net)} {tcl_word('new ' + pins['QN'])} "
                        f"[list {' '.join(tcl_word(peer) for peer in clock_peers[name])}]] \\\n")
        patch.write("]\n")
        patch.write("set eco_reconnect [list \\\n")
        for (instance, pin), reference in reconnect:
            patch.write(f"  [list {tcl_word(instance)} {tcl_word(pin)} {net_word(reference)}] \\\n")
        patch.write("]\n")

    routed_logic = sum(1 for master, _ in routed.instances.values() if not master.startswith(("TAPCELL", "FILL", "DECAP")))
    with open(report_path, "w") as report:
        lines = [
            f"endpoints compared by name: {compared}, unchanged {unchanged}",
            f"changed endpoints: {len(changed_keys)}, {len(forced)} of them or of the new registers named by a proof",
            f"nets of cones copied whole after a proof: {len(no_reuse)}",
            f"new registers: {len(new_registers)}",
            f"removed registers: {len(removed_registers)}",
            f"cells copied from the changed netlist: {len(new_cells)}",
            f"routed nets used by the patch: {len(reused)}",
            f"routed cells removed besides registers: {len(removed_cells)}",
            f"routed lane cells (no taps or fill): {routed_logic}",
        ]
        lines += [f"changed {instance}/{pin}" for instance, pin in sorted(changed_keys)]
        lines += [f"new {name}" for name in new_registers]
        lines += [f"removed {name}" for name in removed_registers]
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[:9]))


if __name__ == "__main__":
    main()
