#!/usr/bin/env python3
"""Smallest gate-level patch that turns the base netlist into the changed one, as logic over base nets."""

import argparse
import json
import shlex
import sys
import time

import netlist
import logic


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="netlist written from the routed database")
    parser.add_argument("changed", help="synthesized netlist of the changed RTL")
    parser.add_argument("out_dir")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--sat", required=True, help="SAT solver command that reads DIMACS on its input")
    parser.add_argument("--sat-time", type=float, default=60.0)
    parser.add_argument("--sat-size", type=int, default=400000)
    parser.add_argument("--candidates", type=int, default=4)
    parser.add_argument("--ignore-port", action="append", default=[], help="output port left out, such as scan_out")
    parser.add_argument("--hold", action="append", default=[], help="input held at a constant, such as scan_en=0")
    options = parser.parse_args()
    started = time.time()
    for setting in options.hold:
        port, value = setting.split("=")
        logic.HELD_PORTS[port] = int(value)

    cells = netlist.read_liberty(options.lib)
    base = logic.Logic(netlist.read_module(options.base), cells)
    changed = logic.Logic(netlist.read_module(options.changed), cells)
    base_values = base.simulate()
    changed_values = changed.simulate()
    print(f"read and simulated: base {len(base.module.instances)} cells, changed {len(changed.module.instances)} cells, "
          f"{logic.WORDS * 64} patterns, {time.time() - started:.1f} s")

    # compare points
    differing = []
    new_points = []
    same = 0
    for key, (name, pin, net) in sorted(changed.points.items(), key=lambda item: repr(item[0])):
        if key[0] == "output" and key[1].split("[")[0] in options.ignore_port:
            continue
        if key not in base.points:
            new_points.append(key)
            continue
        base_net = base.points[key][2]
        if changed_values[net].tobytes() == base_values[base_net].tobytes():
            same += 1
        else:
            differing.append(key)
    missing_states = [key for key in changed.state_outputs if key not in base.state_outputs]
    print(f"compare points: {len(changed.points)} in the changed netlist, {same} equal by simulation, "
          f"{len(differing)} differ, {len(new_points)} new")
    for key in differing:
        print(f"  differs: {key[0]} {key[1]}")
    for key in new_points:
        print(f"  new: {key[0]} {key[1]}")
    if not differing and not new_points:
        raise SystemExit("the changed netlist equals the base at every compare point, so there is nothing to patch")

    # New registers become spare flops; any other new boundary cell has no spare.
    new_registers = {}
    for key in new_points:
        name = changed.points[key][0]
        if name is None or not changed.cells[changed.module.instances[name].master].sequential:
            raise SystemExit(f"no spare can stand for the new {key[0]} {key[1]}")
        new_registers[key[0]] = name
    # The spare flop gives QN alone, as the synthesized DFFHQN does.
    for key in missing_states:
        if key[0] not in new_registers:
            raise SystemExit(f"state output {key[0]} {key[1]} of the changed netlist has no counterpart in the base")
        if key[1] != "QN" or not changed.module.instances[new_registers[key[0]]].master.startswith("DFFHQN"):
            raise SystemExit(f"new register {key[0]} is a {changed.module.instances[new_registers[key[0]]].master} "
                             f"read at {key[1]}, which no spare flop stands for")

    # signatures of the base nets, with their complements
    signatures = {}
    for net, value in base_values.items():
        if net in ("1'b0", "1'b1"):
            continue
        signatures.setdefault(value.tobytes(), []).append((net, False))
        signatures.setdefault((~value).tobytes(), []).append((net, True))

    def preference(entry):
        net, inverted = entry
        kind = base.driver.get(net, ("free",))[0]
        return (inverted, kind not in ("cell", "state", "input"), net.startswith("clknet"), net)

    solver = logic.Solver(base, changed, shlex.split(options.sat), options.sat_time, options.sat_size)
    resolved = {}
    patch_cells = {}
    proofs = {"proved": 0, "refuted": 0, "undecided": 0}

    def resolve(net):
        stack = [net]
        while stack:
            current = stack.pop()
            if current in resolved:
                continue
            driver = changed.driver.get(current, ("free",))
            kind = driver[0]
            if kind == "const":
                resolved[current] = ("const", driver[1])
                continue
            if kind == "input":
                resolved[current] = ("base", current, False)
                continue
            if kind == "state":
                register, pin = driver[1]
                if register in new_registers:
                    resolved[current] = ("flop", register, pin)
                else:
                    resolved[current] = ("base", base.state_outputs[(register, pin)], False)
                continue
            if kind == "free":
                raise SystemExit(f"changed net {current} has no driver")
            value = changed_values[current]
            if not value.any():
                candidates = [("1'b0", False)]
            elif not (~value).any():
                candidates = [("1'b1", False)]
            else:
                candidates = sorted(signatures.get(value.tobytes(), []), key=preference)[:options.candidates]
            found = None
            for base_net, inverted in candidates:
                answer = solver.prove(current, base_net, inverted)
                if answer:
                    proofs["proved"] += 1
                    found = (base_net, inverted)
                    break
                proofs["refuted" if answer is False else "undecided"] += 1
            if found:
                base_net, inverted = found
                if base_net in ("1'b0", "1'b1"):
                    resolved[current] = ("const", int(base_net[-1]) ^ int(inverted))
                else:
                    resolved[current] = ("base", base_net, inverted)
                    solver.matches[current] = (base_net, inverted)
                continue
            if kind == "assign":
                resolved[current] = ("wire", driver[1])
                stack.append(driver[1])
                continue
            _, name, pin = driver
            resolved[current] = ("cell", name, pin)
            patch_cells.setdefault(name, set()).add(pin)
            stack.extend(changed.fanin_nets(current))

    outputs = {}
    for key in differing + new_points:
        name, pin, net = changed.points[key]
        resolve(net)
        outputs[key] = net

    # the patch as logic: inputs are base nets, outputs are compare points of the base or D of new flops
    names = {}
    inputs = {}

    def name_of(net):
        entry = resolved[net]
        kind = entry[0]
        if kind == "const":
            return f"1'b{entry[1]}"
        if kind == "base":
            port = inputs.setdefault(entry[1], f"i{len(inputs)}")
            return f"~{port}" if entry[2] else port
        if kind == "flop":
            return inputs.setdefault(("flop", entry[1]), f"i{len(inputs)}")
        if kind == "wire":
            return name_of(entry[1])
        return names.setdefault(net, f"n{len(names)}")

    assigns = []
    for name in sorted(patch_cells):
        instance = changed.module.instances[name]
        for pin in sorted(patch_cells[name]):
            node, nets = changed.inputs_of(name, pin)
            out_net = instance.pins[pin][0]
            expression = netlist.verilog_of(node, {variable: name_of(item) for variable, item in nets.items()})
            assigns.append(f"  assign {name_of(out_net)} = {expression};")
    bindings = {"inputs": {}, "outputs": {}, "flops": {}}
    output_lines = []
    for index, (key, net) in enumerate(sorted(outputs.items(), key=lambda item: repr(item[0]))):
        port = f"o{index}"
        output_lines.append(f"  assign {port} = {name_of(net)};")
        if key in base.points:
            base_name, base_pin, base_net = base.points[key]
            bindings["outputs"][port] = {"instance": base_name, "pin": base_pin, "net": base_net}
        else:
            register = key[0]
            bindings["outputs"][port] = {"flop": register, "pin": key[1]}
    for source, port in inputs.items():
        if isinstance(source, tuple):
            register = source[1]
            master = changed.module.instances[new_registers[register]].master
            bindings["flops"][register] = {"input": port, "master": master}
            bindings["inputs"][port] = {"flop": register}
        else:
            bindings["inputs"][port] = {"net": source}
    for register in new_registers:
        bindings["flops"].setdefault(register, {"input": None,
                                                "master": changed.module.instances[new_registers[register]].master})

    ports = list(bindings["inputs"]) + list(bindings["outputs"])
    lines = [f"// generated by eco/metal/find_patch.py from {options.base} and {options.changed}",
             f"module metal_patch ({', '.join(ports)});"]
    lines += [f"  input {port};" for port in bindings["inputs"]]
    lines += [f"  output {port};" for port in bindings["outputs"]]
    lines += [f"  wire {name};" for name in names.values()]
    lines += assigns + output_lines + ["endmodule", ""]
    with open(f"{options.out_dir}/patch_logic.v", "w") as handle:
        handle.write("\n".join(lines))
    with open(f"{options.out_dir}/patch_logic.json", "w") as handle:
        json.dump(bindings, handle, indent=1, sort_keys=True)

    cut = sorted({entry[1] for entry in resolved.values() if entry[0] == "base"})
    print(f"cut: {len(cut)} base nets, SAT calls {solver.calls}: {proofs['proved']} proved, "
          f"{proofs['refuted']} refuted, {proofs['undecided']} undecided")
    print(f"patch size: {sum(len(pins) for pins in patch_cells.values())} gate outputs of "
          f"{len(patch_cells)} cells of the changed netlist, {len(new_registers)} new flops, "
          f"{len(outputs)} compare points to reconnect")
    for name in sorted(patch_cells):
        print(f"  patch cell: {changed.module.instances[name].master} {name}")
    print(f"elapsed {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
