#!/usr/bin/env python3
"""Applies a metal-only patch file to a netlist (Verilog in, Verilog out), changing connections only."""

import argparse
import sys

import netlist


def read_patch(path):
    commands = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            shape = {"net": 2, "connect": 4, "disconnect": 3}
            if words[0] not in shape or len(words) != shape[words[0]]:
                raise SystemExit(f"{path}:{number}: unreadable line: {line.rstrip()}")
            commands.append((number, words))
    return commands


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("patch")
    parser.add_argument("out")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--drop-output", action="append", default=[],
                        help="output port written as a plain wire, such as scan_out for the equivalence check")
    parser.add_argument("--wrong-connection", action="store_true",
                        help="move one patch input to another net of the patch, to see the proof fail")
    options = parser.parse_args()

    cells = netlist.read_liberty(options.lib)
    module = netlist.read_module(options.base)
    commands = read_patch(options.patch)

    if options.wrong_connection:
        inputs = [(number, words) for number, words in commands if words[0] == "connect"
                  and words[2] in cells[module.instances[words[1]].master].inputs]
        nets = sorted({words[3] for _, words in inputs})
        if len(nets) < 2:
            raise SystemExit("the patch has too few input nets to spoil")
        number, words = inputs[0]
        wrong = next(net for net in nets if net != words[3])
        print(f"line {number}: {words[1]} {words[2]} moved from {words[3]} to {wrong}")
        words[3] = wrong

    known = set(module.wires) | set(module.port_bits("input")) | set(module.port_bits("output"))
    known |= {bit for instance in module.instances.values() for bits in instance.pins.values() for bit in bits}
    new_wires = []
    changed = set()
    for number, words in commands:
        if words[0] == "net":
            if words[1] in known:
                raise SystemExit(f"{options.patch}:{number}: net {words[1]} exists already")
            known.add(words[1])
            new_wires.append(words[1])
            continue
        name, pin = words[1], words[2]
        instance = module.instances.get(name)
        if instance is None:
            raise SystemExit(f"{options.patch}:{number}: no instance {name}")
        cell = cells[instance.master]
        if pin not in cell.inputs and pin not in cell.outputs:
            raise SystemExit(f"{options.patch}:{number}: {instance.master} has no pin {pin}")
        if words[0] == "disconnect":
            instance.pins[pin] = []
        else:
            if words[3] not in known:
                raise SystemExit(f"{options.patch}:{number}: no net {words[3]}")
            instance.pins[pin] = [words[3]]
        changed.add(name)

    # one driver a net, and every new net both driven and read
    drivers = {}
    readers = {}
    for name in module.port_bits("input"):
        drivers.setdefault(name, []).append("port")
    for left, right in module.assigns:
        drivers.setdefault(left, []).append("assign")
    for name, instance in module.instances.items():
        cell = cells.get(instance.master)
        if cell is None:
            continue
        for pin, bits in instance.pins.items():
            for bit in bits:
                if pin in cell.outputs:
                    drivers.setdefault(bit, []).append(f"{name}/{pin}")
                else:
                    readers.setdefault(bit, []).append(f"{name}/{pin}")
    faults = [f"net {net} has drivers {', '.join(found)}" for net, found in drivers.items()
              if len(found) > 1 and net not in ("1'b0", "1'b1")]
    faults += [f"new net {net} has no driver" for net in new_wires if net not in drivers]
    faults += [f"new net {net} is read by nothing" for net in new_wires if net not in readers]
    if faults:
        raise SystemExit("patch faults:\n  " + "\n  ".join(faults))

    header = f"// {options.base} with {options.patch}, written by eco/metal/apply_patch.py\n"
    netlist.write_changed(module, changed, new_wires, options.out, header, options.drop_output)
    print(f"{len(changed)} instances changed, {len(new_wires)} nets added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
