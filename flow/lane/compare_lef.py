#!/usr/bin/env python3
"""Pins and obstructions of two LEF abstracts compared shape by shape.

usage: compare_lef.py BASE.lef CHANGED.lef

Exits 1 when the size, a pin's direction, use or shapes, or the obstructions differ.
"""

import sys


def abstract(path):
    size = None
    pins = {}
    obstructions = []
    section = None
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (words[1], words[3])
            elif words[0] == "PIN":
                section, pin = "pin", words[1]
                pins[pin] = {"shapes": [], "direction": None, "use": None}
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                section = None
            elif words[0] == "END" and section == "obs":
                section = None
            elif words[0] == "DIRECTION" and section == "pin":
                pins[pin]["direction"] = words[1]
            elif words[0] == "USE" and section == "pin":
                pins[pin]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                shape = (layer, words[0], tuple(words[1:]))
                if section == "pin":
                    pins[pin]["shapes"].append(shape)
                elif section == "obs":
                    obstructions.append(shape)
    if size is None or not pins:
        raise SystemExit(f"compare_lef: no macro read from {path}")
    return size, pins, sorted(obstructions)


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    base_size, base_pins, base_obstructions = abstract(sys.argv[1])
    size, pins, obstructions = abstract(sys.argv[2])
    faults = []
    if size != base_size:
        faults.append(f"size {base_size} against {size}")
    for name in sorted(set(base_pins) | set(pins)):
        if name not in pins or name not in base_pins:
            faults.append(f"pin {name} in one abstract only")
        elif sorted(base_pins[name]["shapes"]) != sorted(pins[name]["shapes"]) or \
                base_pins[name]["direction"] != pins[name]["direction"] or base_pins[name]["use"] != pins[name]["use"]:
            faults.append(f"pin {name} differs")
    if obstructions != base_obstructions:
        faults.append(f"obstructions differ ({len(base_obstructions)} shapes against {len(obstructions)})")
    shapes = sum(len(pin["shapes"]) for pin in pins.values())
    print(f"size {size[0]} x {size[1]} um, {len(pins)} pins with {shapes} shapes, {len(obstructions)} obstruction shapes")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        raise SystemExit(1)
    print("PASS pins, sizes and obstructions equal to the base abstract")


if __name__ == "__main__":
    main()
