#!/usr/bin/env python3
"""The changed lane's synthesized netlist of record: release 1.2's synthesized netlist with the routed lane's patch.

usage: patch_netlist.py BASE_SYNTH.v CHANGED_SYNTH.v ROUTED.v PATCH.tcl OUT.v LEF...

Nets that the patch takes from the routed lane are found in release 1.2's
netlist by name, else through the routed buffers to the register, memory or
port behind them.
"""

import re
import sys

from netlist import Netlist, read_directions

SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL")
MACRO = ("fakeram",)
BUFFER = ("BUF", "HB")
PREFIX = "eco_"
WORD = re.compile(r"\{([^{}]*)\}|(\[list)|(\])|([^\s\[\]{}\\]+)")


def words(line):
    """The words of one generated Tcl list line, with the list brackets as markers."""
    found = []
    for braced, opening, closing, plain in WORD.findall(line):
        if opening:
            found.append("[")
        elif closing:
            found.append("]")
        else:
            found.append(braced if braced or not plain else plain)
    return found


def read_patch(path):
    """The patch's lists, as eco/lane/patch.py writes them."""
    patch = {"eco_removed_registers": [], "eco_removed_cells": [], "eco_new_nets": [],
             "eco_new_cells": [], "eco_new_registers": [], "eco_reconnect": []}
    current = None
    for line in open(path):
        if line.startswith("#"):
            continue
        match = re.match(r"set (\w+) \[list(.*)$", line)
        if match:
            current = match.group(1)
            if current not in patch:
                raise SystemExit(f"patch_netlist: unknown list {current} in {path}")
            if not line.rstrip().endswith("\\"):
                patch[current] = [word for word in words(match.group(2)) if word not in "[]"]
                current = None
            continue
        if line.strip() == "]":
            current = None
            continue
        if current is None:
            raise SystemExit(f"patch_netlist: unread line in {path}: {line.strip()[:60]}")
        items = [word for word in words(line) if word != "]"]
        if items[:1] != ["["]:
            raise SystemExit(f"patch_netlist: unread item in {path}: {line.strip()[:60]}")
        items = items[1:]
        if current == "eco_new_cells":
            name, master, pins = items[0], items[1], items[3:]
            patch[current].append((name, master, dict(zip(pins[0::2], pins[1::2]))))
        elif current == "eco_new_registers":
            name, master, d_reference, q_reference = items[:4]
            patch[current].append((name, master, d_reference, q_reference, items[5:]))
        else:
            patch[current].append(tuple(items))
    return patch


def is_sequential(master):
    return master.startswith(SEQUENTIAL)


def is_macro(master):
    return master.startswith(MACRO)


def verilog_name(name, ports):
    if name.startswith("1'b") or name in ports or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return name
    return "\\" + name + " "


def write_netlist(path, header, ports, instances, aliases):
    """A flat module with scalar wires, bus pins joined again in order."""
    nets = set()
    for master, pins in instances.values():
        nets.update(pins.values())
    nets.update(aliases.values())
    wires = sorted(net for net in nets if net not in ports and not net.startswith("1'b"))
    with open(path, "w") as out:
        out.write(header)
        for net in wires:
            out.write(f"  wire {verilog_name(net, ports)};\n")
        for target, source in sorted(aliases.items()):
            out.write(f"  assign {verilog_name(target, ports)} = {verilog_name(source, ports)};\n")
        for name, (master, pins) in instances.items():
            buses = {}
            for pin, net in pins.items():
                match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
                if match:
                    buses.setdefault(match.group(1), {})[int(match.group(2))] = net
                else:
                    buses[pin] = net
            connections = []
            for pin, net in buses.items():
                if isinstance(net, dict):
                    bits = ", ".join(verilog_name(net[bit], ports) for bit in sorted(net, reverse=True))
                    connections.append(f"    .{pin}({{ {bits} }})")
                else:
                    connections.append(f"    .{pin}({verilog_name(net, ports)})")
            out.write(f"  {master} {verilog_name(name, ports)} (\n" + ",\n".join(connections) + "\n  );\n")
        out.write("endmodule\n")


def main():
    if len(sys.argv) < 7:
        raise SystemExit(__doc__)
    base_path, changed_path, routed_path, patch_path, out_path = sys.argv[1:6]
    directions = read_directions(sys.argv[6:])
    base = Netlist(base_path, directions)
    changed = Netlist(changed_path, directions)
    routed = Netlist(routed_path, directions)
    patch = read_patch(patch_path)

    # routed nets back to the synthesized netlist's
    def routed_net(name):
        if name in base.driver:
            return name
        net = name
        while True:
            driver = routed.driver.get(net)
            if driver is None:
                raise SystemExit(f"patch_netlist: routed net {name} has no driver")
            instance, pin = driver
            if instance == "port":
                return pin
            master = routed.instances[instance][0]
            if (is_sequential(master) or is_macro(master)) and instance in base.instances:
                return base.net(instance, pin)
            if not master.startswith(BUFFER):
                raise SystemExit(f"patch_netlist: routed net {name} has no counterpart in the synthesized netlist")
            net = routed.net(instance, "A")

    def net_of(reference):
        kind, name = reference.split(" ", 1)
        if kind == "new":
            return PREFIX + name
        if kind == "routed":
            return routed_net(name)
        raise SystemExit(f"patch_netlist: unread net reference {reference}")

    instances = dict(base.instances)

    # removed registers, and the removed cells that synthesis made
    for name in patch["eco_removed_registers"]:
        if name not in instances:
            raise SystemExit(f"patch_netlist: removed register {name} is not in release 1.2's netlist")
        del instances[name]
    removed_cells = [name for name in patch["eco_removed_cells"] if name in instances]
    for name in removed_cells:
        del instances[name]

    # copied cones and new registers
    for name, master, pins in patch["eco_new_cells"]:
        if changed.instances.get(name, ("",))[0] != master:
            raise SystemExit(f"patch_netlist: {name} is not a {master} in the changed netlist")
        instances[PREFIX + name] = (master, {pin: net_of(reference) for pin, reference in pins.items()})
    for name, _, d_reference, q_reference, peers in patch["eco_new_registers"]:
        master, changed_pins = changed.instances[name]
        clocks = {base.net(peer, "CLK") for peer in peers}
        if len(clocks) != 1:
            raise SystemExit(f"patch_netlist: the clock peers of {name} are on {len(clocks)} clocks")
        if name in instances:
            raise SystemExit(f"patch_netlist: new register {name} is already in release 1.2's netlist")
        if set(changed_pins) != {"CLK", "D", "QN"}:
            raise SystemExit(f"patch_netlist: new register {name} has pins {sorted(changed_pins)}")
        instances[name] = (master, {"CLK": clocks.pop(), "D": net_of(d_reference), "QN": net_of(q_reference)})

    # changed endpoints
    for instance, pin, reference in patch["eco_reconnect"]:
        if instance == "port" or instance not in instances:
            raise SystemExit(f"patch_netlist: endpoint {instance}/{pin} is not a register or clock gate of the netlist")
        master, pins = instances[instance]
        if pin not in pins:
            raise SystemExit(f"patch_netlist: {instance} has no pin {pin}")
        instances[instance] = (master, dict(pins, **{pin: net_of(reference)}))

    # every read net has one driver, and logic left without loads goes
    def connectivity():
        drivers = {port: "port" for port, direction in base.ports.items() if direction == "input"}
        loads = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if directions[master][pin] == "OUTPUT":
                    if net in drivers:
                        raise SystemExit(f"patch_netlist: {net} has two drivers")
                    drivers[net] = name
                else:
                    loads.setdefault(net, []).append(name)
        return drivers, loads

    base_unloaded = {name for name, (master, pins) in base.instances.items()
                     if not is_sequential(master) and not is_macro(master)
                     and not any(base.loads.get(net) for pin, net in pins.items() if directions[master][pin] == "OUTPUT")}
    swept = 0
    while True:
        drivers, loads = connectivity()
        dead = [name for name, (master, pins) in instances.items()
                if name not in base_unloaded and not is_sequential(master) and not is_macro(master)
                and not any(loads.get(net) or net in base.ports for pin, net in pins.items() if directions[master][pin] == "OUTPUT")]
        if not dead:
            break
        for name in dead:
            del instances[name]
        swept += len(dead)
    undriven = sorted(net for net in loads if net not in drivers and not net.startswith("1'b"))
    undriven += sorted(port for port, direction in base.ports.items() if direction == "output" and port not in drivers)
    if undriven:
        raise SystemExit(f"patch_netlist: {len(undriven)} nets without a driver, first {undriven[0]}")

    text = open(base_path).read()
    header_end = re.search(r"^  (wire|[A-Za-z_]\w* +\\?\S+ +\()", text, re.M).start()
    header = "// Written by eco/lane/patch_netlist.py from release 1.2's synthesized netlist and the lane's patch\n" + text[:header_end]
    write_netlist(out_path, header, set(base.ports), instances, base.aliases)

    flops = sum(1 for master, _ in instances.values() if master.startswith(("DFF", "SDF")))
    gates = sum(1 for master, _ in instances.values() if master.startswith("ICG"))
    print(f"removed registers: {len(patch['eco_removed_registers'])}")
    print(f"removed cells of synthesis: {len(removed_cells)} of {len(patch['eco_removed_cells'])} in the routed patch")
    print(f"cells without loads swept: {swept}")
    print(f"copied cells: {len(patch['eco_new_cells'])}")
    print(f"new registers: {len(patch['eco_new_registers'])}")
    print(f"changed endpoints: {len(patch['eco_reconnect'])}")
    print(f"cells: {len(instances)}, flops: {flops}, clock gates: {gates}")


if __name__ == "__main__":
    main()
