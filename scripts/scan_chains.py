#!/usr/bin/env python3
# Traces every scan chain of a gate-level netlist from scan_in[i] to scan_out[i]
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_(R|L|SL)$")


def tokens_of(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]


def parse(paths):
    modules = {}
    for path in paths:
        stream = list(tokens_of(path))
        position = 0

        def take():
            nonlocal position
            position += 1
            return stream[position - 1]

        def peek():
            return stream[position] if position < len(stream) else None

        def reference():
            # one net expression as a list of bit names, most significant first
            token = take()
            if token == "{":
                bits = []
                while True:
                    bits += reference()
                    if take() == "}":
                        return bits
            if "'" in token:
                width = int(token.split("'")[0])
                value = token.split("'")[1][1:].replace("_", "")
                if token.split("'")[1][0] in "bB":
                    return [f"constant {v}" for v in value.rjust(width, "0")[-width:]]
                return [f"constant {token}"] * width
            if peek() == "[":
                take()
                high = int(take())
                if take() == ":":
                    low = int(take())
                    take()
                    step = -1 if high >= low else 1
                    return [f"{token}[{i}]" for i in range(high, low + step, step)]
                return [f"{token}[{high}]"]
            return module.bits(token)

        module = None
        while position < len(stream):
            token = take()
            if token == "module":
                module = Module(take())
                modules[module.name] = module
                while take() != ";":
                    pass
            elif token == "endmodule":
                module = None
            elif token in ("input", "output", "inout", "wire"):
                width = None
                if peek() == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    width = (high, low)
                while True:
                    name = take()
                    if width:
                        module.widths[name] = width
                    if token != "wire":
                        for bit in module.bits(name):
                            module.directions[bit] = token
                    if take() == ";":
                        break
            elif token == "assign":
                left = reference()
                take()
                right = reference()
                take()
                module.assigns += list(zip(left, right))
            elif module is not None:
                cell = token
                name = take()
                if name == "#":
                    raise SystemExit(f"{path}: parameter override on {cell} is not expected in a netlist")
                take()
                pins = {}
                while peek() == ".":
                    take()
                    pin = take()
                    take()
                    pins[pin] = reference() if peek() != ")" else []
                    take()
                    if peek() == ",":
                        take()
                take()
                take()
                module.instances[name] = (cell, pins)
    return modules


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.chains = {}

    def index(self, module):
        # loads that a scan path can take, per net: scan inputs, buffers, inverters, assigns, lanes' scan_in
        loads = {}
        for name, (cell, pins) in module.instances.items():
            if SCAN_FLOP.match(cell) and pins.get("SI"):
                loads.setdefault(pins["SI"][0], []).append(("flop", name, None))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pins.get("A"):
                loads.setdefault(pins["A"][0], []).append(("gate", name, None))
            elif cell in self.modules:
                child = self.modules[cell]
                for port, bits in pins.items():
                    for bit, net in zip(child.bits(port), bits):
                        if bit.startswith("scan_in[") and child.directions.get(bit) == "input":
                            loads.setdefault(net, []).append(("block", name, bit))
        for left, right in module.assigns:
            loads.setdefault(right, []).append(("assign", left, None))
        return loads

    def successors(self, module, loads, net):
        # scan terminals reached from one net through buffers, inverters and assigns
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out[") and module.directions.get(net) == "output":
                found.append(("port", net, None, inversions))
            for kind, name, pin in loads.get(net, []):
                if kind == "assign":
                    pending.append((name, inversions))
                elif kind == "gate":
                    cell, pins = module.instances[name]
                    output = pins.get("Y", [None])[0]
                    if output:
                        pending.append((output, inversions + bool(INVERTER.match(cell))))
                else:
                    found.append((kind, name, pin, inversions))
        return found

    def trace_module(self, module_name):
        # chains of one module, from each scan_in port bit; each a dict or an error text
        if module_name in self.chains:
            return self.chains[module_name]
        module = self.modules[module_name]
        loads = self.index(module)
        chains = {}
        on_chain = set()
        inputs = sorted((bit for bit, direction in module.directions.items()
                         if direction == "input" and bit.startswith("scan_in[")),
                        key=lambda bit: int(bit[8:-1]))
        for start in inputs:
            flops = 0
            inversions = 0
            blocks = []
            net = start
            error = None
            while True:
                found = self.successors(module, loads, net)
                if len(found) != 1:
                    where = f"after {flops} flops" if flops else "at the port"
                    error = (f"{start} ends {where} on net {net}" if not found else
                             f"{start} forks {where} on net {net} into " +
                             ", ".join(f"{name}{'.' + pin if pin else ''}" for _, name, pin, _ in found[:4]))
                    break
                kind, name, pin, path_inversions = found[0]
                inversions += path_inversions
                if kind == "port":
                    end = name
                    break
                if kind == "flop":
                    if name in on_chain:
                        error = f"{start} meets {name} a second time"
                        break
                    on_chain.add(name)
                    flops += 1
                    inversions += 1
                    net = module.instances[name][1]["QN"][0]
                else:
                    cell, pins = module.instances[name]
                    inner = self.trace_module(cell).get(pin)
                    if not isinstance(inner, dict):
                        error = f"{start} enters {name}.{pin}, whose chain is broken: {inner}"
                        break
                    blocks.append(f"{name}.{pin}")
                    flops += inner["flops"]
                    inversions += inner["inversions"]
                    child = self.modules[cell]
                    outputs = dict(zip((bit for port in pins for bit in child.bits(port)),
                                       (net for port in pins for net in pins[port])))
                    net = outputs[inner["end"]]
            if error:
                chains[start] = error
            elif end != "scan_out" + start[7:]:
                chains[start] = f"{start} ends on {end}"
            else:
                chains[start] = {"flops": flops, "inversions": inversions, "end": end, "blocks": blocks}
        # Spare flops stay off the chains by the floorplan's plan until a change puts them to use.
        scan_flops = {name for name, (cell, _) in module.instances.items() if SCAN_FLOP.match(cell)}
        spares = {name for name in scan_flops - on_chain if name.startswith("spare_")}
        chains["unchained"] = sorted(scan_flops - on_chain - spares)
        chains["scan flops"] = len(scan_flops)
        chains["spare flops"] = len(spares)
        self.chains[module_name] = chains
        return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="chain list for the shift simulation")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = parse(args.netlists)
    if args.top not in modules:
        print(f"scan chains: no module {args.top} in {' '.join(args.netlists)}")
        return 1
    tracer = Tracer(modules)
    top = tracer.trace_module(args.top)
    faults = 0

    for name in sorted(tracer.chains):
        chains = tracer.chains[name]
        print(f"{name}: {chains['scan flops']} scan flops, {len(chains['unchained'])} on no chain, "
              f"{chains['spare flops']} spare flops off the chains")
        for flop in chains["unchained"][:10]:
            print(f"  FAIL {name}: {flop} is on no chain")
        faults += len(chains["unchained"])

    with open(args.out, "w") as handle:
        for start, chain in top.items():
            if not start.startswith("scan_in["):
                continue
            index = int(start[8:-1])
            if isinstance(chain, dict):
                handle.write(f"{index} {chain['flops']} {chain['inversions'] % 2}\n")
                through = f" through {', '.join(chain['blocks'])}" if chain["blocks"] else ""
                print(f"chain {index}: {chain['flops']} flops, {chain['inversions']} inversions{through}")
            else:
                print(f"FAIL chain {index}: {chain}")
                faults += 1

    # every chain of every hardened block in the top is entered by exactly one of the top's chains
    entered = [block for chain in top.values() if isinstance(chain, dict) for block in chain["blocks"]]
    module = modules[args.top]
    for name, (cell, pins) in sorted(module.instances.items()):
        if cell not in modules:
            continue
        for bit in modules[cell].bits("scan_in"):
            count = entered.count(f"{name}.{bit}")
            if count != 1:
                print(f"FAIL {name}.{bit} is on {count} of the top's chains")
                faults += 1

    chain_count = sum(1 for start in top if start.startswith("scan_in["))
    if chain_count == 0:
        print(f"FAIL {args.top} has no scan_in port")
        faults += 1
    print(f"{'PASS' if faults == 0 else 'FAIL'} {chain_count} chains traced, {faults} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
