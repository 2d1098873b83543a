#!/usr/bin/env python3
"""Places the mapped patch on free spare cells of the base layout and writes the metal-only patch file."""

import argparse
import itertools
import json
import re
import sys

import netlist

# gate functions of the mapping, over their own pins
GATES = {
    "$_NOT_": ("A",),
    "$_BUF_": ("A",),
    "$_NAND_": ("A", "B"),
    "$_NOR_": ("A", "B"),
    "$_XOR_": ("A", "B"),
    "$_XNOR_": ("A", "B"),
    "$_AOI3_": ("A", "B", "C"),
    "$_OAI3_": ("A", "B", "C"),
    "$_AOI4_": ("A", "B", "C", "D"),
    "$_OAI4_": ("A", "B", "C", "D"),
}


def gate_value(kind, v):
    if kind == "$_NOT_":
        return not v["A"]
    if kind == "$_BUF_":
        return v["A"]
    if kind == "$_NAND_":
        return not (v["A"] and v["B"])
    if kind == "$_NOR_":
        return not (v["A"] or v["B"])
    if kind == "$_XOR_":
        return v["A"] != v["B"]
    if kind == "$_XNOR_":
        return v["A"] == v["B"]
    if kind == "$_AOI3_":
        return not ((v["A"] and v["B"]) or v["C"])
    if kind == "$_OAI3_":
        return not ((v["A"] or v["B"]) and v["C"])
    if kind == "$_AOI4_":
        return not ((v["A"] and v["B"]) or (v["C"] and v["D"]))
    if kind == "$_OAI4_":
        return not ((v["A"] or v["B"]) and (v["C"] or v["D"]))
    raise KeyError(kind)


def node_value(node, v):
    kind = node[0]
    if kind == "var":
        return v[node[1]]
    if kind == "const":
        return bool(node[1])
    if kind == "not":
        return not node_value(node[1], v)
    items = [node_value(item, v) for item in node[1]]
    if kind == "and":
        return all(items)
    if kind == "or":
        return any(items)
    return items[0] != items[1]


def pin_map(kind, cell):
    """Map from the gate's pins to the cell's input pins, or None when the cell computes another function."""
    pins = GATES[kind]
    outputs = [(pin, function) for pin, function in cell.outputs.items() if function]
    if len(outputs) != 1 or len(cell.inputs) != len(pins) or cell.sequential:
        return None
    out_pin, function = outputs[0]
    node = netlist.parse_function(function)
    if not netlist.variables_of(node) <= set(cell.inputs):
        return None
    for order in itertools.permutations(cell.inputs):
        mapping = dict(zip(pins, order))
        if all(gate_value(kind, dict(zip(pins, bits))) ==
               node_value(node, {mapping[pin]: bit for pin, bit in zip(pins, bits)})
               for bits in itertools.product([False, True], repeat=len(pins))):
            return mapping, out_pin
    return None


SPARE = re.compile(r"^spare_(\d+)_([a-z]+[0-9]*)(?:_\d+)?$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="netlist written from the routed database")
    parser.add_argument("def_file", help="DEF of the routed database")
    parser.add_argument("logic", help="patch_logic.json of find_patch.py")
    parser.add_argument("mapped", help="the mapped patch, as JSON")
    parser.add_argument("patch", help="patch file to write")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--title", default="")
    options = parser.parse_args()

    cells = netlist.read_liberty(options.lib)
    module = netlist.read_module(options.base)
    sizes = netlist.read_lef_sizes(options.lef)
    components = netlist.read_def_components(options.def_file)
    with open(options.logic) as handle:
        bindings = json.load(handle)
    with open(options.mapped) as handle:
        mapped = json.load(handle)["modules"]["metal_patch"]

    def centre(name):
        master, x, y = components[name]
        width, height = sizes.get(master, (0.0, 0.0))
        return (x + width / 2, y + height / 2)

    drivers = {}
    for name, instance in module.instances.items():
        cell = cells.get(instance.master)
        if cell is None:
            continue
        for pin, bits in instance.pins.items():
            if pin in cell.outputs:
                for net in bits:
                    drivers[net] = name

    # free spares: every output pin without a net
    free = {}
    tie_low = {}
    tie_high = {}
    for name, instance in module.instances.items():
        match = SPARE.match(name)
        if not match:
            continue
        group = match.group(1)
        cell = cells.get(instance.master)
        if match.group(2) == "tielo":
            tie_low[group] = instance.pins["L"][0]
            continue
        if match.group(2) == "tiehi":
            if not instance.pins.get("H"):
                tie_high[group] = name
            continue
        if any(instance.pins.get(pin) for pin in cell.outputs):
            continue
        free.setdefault(instance.master, []).append(name)
    if not free:
        raise SystemExit("the base netlist has no free spare cell")

    # patch gates: mapped cells and new flops
    bit_names = {}
    for port, description in mapped["ports"].items():
        bit_names[description["bits"][0]] = port
    gates = []
    for name, description in sorted(mapped["cells"].items()):
        kind = description["type"]
        if kind not in GATES:
            raise SystemExit(f"the mapping left a {kind}, which no spare cell computes")
        gates.append({"name": name, "kind": kind, "pins": {pin: bits[0] for pin, bits in description["connections"].items()}})
    for register, flop in sorted(bindings["flops"].items()):
        read_at = mapped["ports"][flop["input"]]["bits"][0] if flop["input"] else None
        pins = {"QN": read_at if read_at is not None else ("flop", register)}
        for port, target in bindings["outputs"].items():
            if target.get("flop") == register:
                pins["D"] = mapped["ports"][port]["bits"][0]
        gates.append({"name": f"flop {register}", "kind": "flop", "pins": pins, "register": register})

    # where each patch net must reach in the base layout
    def known_points(gate):
        points = []
        for pin, bit in gate["pins"].items():
            port = bit_names.get(bit) if not isinstance(bit, (str, tuple)) else None
            if port is None:
                continue
            if port in bindings["inputs"] and pin != "Y":
                net = bindings["inputs"][port].get("net")
                if net in drivers and drivers[net] in components:
                    points.append(centre(drivers[net]))
            if port in bindings["outputs"] and pin in ("Y", "QN"):
                target = bindings["outputs"][port]
                if "instance" in target and target["instance"] in components:
                    points.append(centre(target["instance"]))
        return points

    everything = [point for gate in gates for point in known_points(gate)]
    if not everything:
        raise SystemExit("the patch touches no placed cell of the base")
    middle = (sum(x for x, _ in everything) / len(everything), sum(y for _, y in everything) / len(everything))
    position = {}
    for gate in gates:
        points = known_points(gate)
        position[gate["name"]] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)) \
            if points else middle
    neighbours = {gate["name"]: set() for gate in gates}
    for first in gates:
        for second in gates:
            if first is not second and set(map(repr, first["pins"].values())) & set(map(repr, second["pins"].values())):
                neighbours[first["name"]].add(second["name"])
    # Gates between gates take the mean of their fixed points and their neighbours.
    for _ in range(4):
        for gate in gates:
            points = known_points(gate) + [position[other] for other in neighbours[gate["name"]]]
            position[gate["name"]] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # nearest free spare of a fitting master, the most connected gates first
    masters = {}
    for kind in GATES:
        masters[kind] = [(master, pin_map(kind, cells[master])) for master in free if pin_map(kind, cells[master])]
    flop_masters = [master for master in free if cells[master].sequential and "D" in cells[master].inputs
                    and "QN" in cells[master].outputs]
    used = set()
    placement = {}
    for gate in sorted(gates, key=lambda gate: (-len(known_points(gate)), gate["name"])):
        x, y = position[gate["name"]]
        options_here = []
        if gate["kind"] == "flop":
            for master in flop_masters:
                for spare in free[master]:
                    options_here.append((spare, master, {"D": "D"}, "QN"))
        else:
            for master, (mapping, out_pin) in masters[gate["kind"]]:
                for spare in free[master]:
                    options_here.append((spare, master, mapping, out_pin))
        options_here = [option for option in options_here if option[0] not in used and option[0] in components]
        if not options_here:
            raise SystemExit(f"no free spare fits {gate['kind']} (patch gate {gate['name']}): "
                             f"free masters {sorted(free)}")
        best = min(options_here, key=lambda option: (abs(centre(option[0])[0] - x) + abs(centre(option[0])[1] - y),
                                                     option[0]))
        used.add(best[0])
        spare_x, spare_y = centre(best[0])
        placement[gate["name"]] = best + (abs(spare_x - x) + abs(spare_y - y),)

    # nets of the patch
    lines = []
    connects = []
    new_nets = {}
    net_count = itertools.count()

    def new_net(key, name=None):
        if key not in new_nets:
            new_nets[key] = name or f"metal_eco_{next(net_count)}"
        return new_nets[key]

    def net_of_bit(bit, near_group):
        if isinstance(bit, tuple):
            return new_net(bit)
        if bit in ("0", "1", "x", "z"):
            if bit == "0":
                return tie_low[near_group]
            if bit == "1":
                if near_group not in tie_high:
                    raise SystemExit(f"the patch needs a constant 1 and spare module {near_group} has no free tie-high")
                net = new_net(("one", near_group), f"metal_eco_one_{near_group}")
                connects.append((tie_high[near_group], "H", net))
                return net
            raise SystemExit("the mapped patch has an unknown bit")
        port = bit_names.get(bit)
        if port in bindings["inputs"]:
            source = bindings["inputs"][port]
            if "net" in source:
                return source["net"]
            return net_of_bit(("flop", source["flop"]), near_group)
        return new_net(bit)

    for gate in gates:
        spare, master, mapping, out_pin, distance = placement[gate["name"]]
        group = SPARE.match(spare).group(1)
        for pin, bit in gate["pins"].items():
            if pin in ("Y", "QN"):
                connects.append((spare, out_pin, net_of_bit(bit, group)))
            else:
                connects.append((spare, mapping[pin], net_of_bit(bit, group)))

    # compare points of the base move to the patch's outputs
    for port, target in sorted(bindings["outputs"].items()):
        if "flop" in target:
            continue
        if target["instance"] is None:
            raise SystemExit(f"the patch changes the output port {target['pin']}, which a metal-only patch here "
                             "cannot drive without moving its driver")
        bit = mapped["ports"][port]["bits"][0]
        place = centre(target["instance"]) if target["instance"] in components else middle
        group = min(tie_low, key=lambda item: abs(centre(f"spare_{item}_tielo")[0] - place[0])
                    + abs(centre(f"spare_{item}_tielo")[1] - place[1]))
        connects.append((target["instance"], target["pin"], net_of_bit(bit, group)))

    created = sorted(set(new_nets.values()), key=lambda name: (len(name), name))
    lines.append(f"# metal-only patch{': ' + options.title if options.title else ''}")
    lines.append(f"# generated by eco/metal/assign_spares.py from {options.logic} on {options.base}")
    lines.append(f"# {len(gates)} spare cells, {len(created)} new nets")
    lines += [f"net {name}" for name in created]
    lines += [f"connect {instance} {pin} {net}" for instance, pin, net in connects]
    with open(options.patch, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"patch size: {len(gates)} spare cells ({', '.join(f'{count} {kind}' for kind, count in sorted(count_kinds(gates).items()))}), "
          f"{len(created)} new nets, {len(connects)} connections")
    print(f"{'spare':<24} {'master':<22} {'function':<8} {'logic at (um)':<18} {'distance (um)':>13}")
    for gate in gates:
        spare, master, _, _, distance = placement[gate["name"]]
        x, y = position[gate["name"]]
        kind = gate["kind"].strip("$_")
        print(f"{spare:<24} {master:<22} {kind:<8} {f'{x:.1f} {y:.1f}':<18} {distance:>13.1f}")
    print(f"free spares left: {sum(len(names) for names in free.values()) - len(used)}")
    return 0


def count_kinds(gates):
    counts = {}
    for gate in gates:
        kind = gate["kind"].strip("$_")
        counts[kind] = counts.get(kind, 0) + 1
    return counts


if __name__ == "__main__":
    sys.exit(main())
