#!/usr/bin/env python3
"""Pins of the ceded revision against the base revision's.

usage: check_pins.py BASE.def CEDED.def
"""

import re
import sys


def read_def(path):
    """Die and pins of a DEF: {name: {"net", "direction", "use", "shapes": [(layer, x1, y1, x2, y2)]}}."""
    die = None
    pins = {}
    in_pins = False
    statement = ""
    with open(path) as layout:
        for line in layout:
            if line.startswith("DIEAREA"):
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
                if not match:
                    raise SystemExit(f"FAIL pins/read: the die of {path} is not a rectangle")
                die = tuple(int(value) for value in match.groups())
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    name, pin = parse_pin(statement, path)
                    pins[name] = pin
                    statement = ""
    if die is None or not pins:
        raise SystemExit(f"FAIL pins/read: no die or no PINS section in {path}")
    return die, pins


def parse_pin(statement, path):
    words = statement.split()
    if words[0] != "-":
        raise SystemExit(f"FAIL pins/read: unread pin in {path}: {statement[:80]}")
    pin = {"net": None, "direction": None, "use": "SIGNAL", "shapes": []}
    for key, pattern in (("net", r"\+ NET (\S+)"), ("direction", r"\+ DIRECTION (\w+)"), ("use", r"\+ USE (\w+)")):
        match = re.search(pattern, statement)
        if match:
            pin[key] = match.group(1)

    # Each port has its layers' rectangles and then its place.
    for port in statement.split("+ PORT")[1:] or [statement]:
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        rectangles = re.findall(r"\+ LAYER (\w+)(?: \+ \w+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        if not place or not rectangles:
            raise SystemExit(f"FAIL pins/read: pin {words[1]} in {path} has a port without a place or a shape")
        x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        if orientation != "N":
            raise SystemExit(f"FAIL pins/read: pin {words[1]} in {path} is placed in {orientation}, which this check does not turn")
        for layer, left, bottom, right, top in rectangles:
            pin["shapes"].append((layer, x + int(left), y + int(bottom), x + int(right), y + int(top)))
    pin["shapes"].sort()
    return words[1], pin


def side(die, shapes):
    """The die edge nearest to a pin's shapes."""
    left = min(shape[1] for shape in shapes)
    bottom = min(shape[2] for shape in shapes)
    right = max(shape[3] for shape in shapes)
    top = max(shape[4] for shape in shapes)
    distances = {"west": left - die[0], "south": bottom - die[1], "east": die[2] - right, "north": die[3] - top}
    return min(distances, key=distances.get)


def position(pins, name, edge):
    """Where a pin lies along its edge: west to east, or top to bottom on the west and east edges."""
    shapes = pins[name]["shapes"]
    if edge in ("west", "east"):
        return -(min(shape[2] for shape in shapes) + max(shape[4] for shape in shapes)) / 2
    return (min(shape[1] for shape in shapes) + max(shape[3] for shape in shapes)) / 2


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    base_die, base = read_def(sys.argv[1])
    ceded_die, ceded = read_def(sys.argv[2])
    failed = 0

    def verdict(name, ok, detail):
        nonlocal failed
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} pins/{name}: {detail}")

    # die: only the north edge moves
    cede = base_die[3] - ceded_die[3]
    verdict("die", base_die[:3] == ceded_die[:3] and cede > 0,
            f"north edge from {base_die[3] / 1000:.3f} to {ceded_die[3] / 1000:.3f} um, cede {cede / 1000:.3f} um; "
            f"west, south and east edges {'kept' if base_die[:3] == ceded_die[:3] else 'moved'}")

    # the same pins on the same nets
    names = sorted(set(base) | set(ceded))
    mismatched = [name for name in names if name not in base or name not in ceded
                  or any(base[name][key] != ceded[name][key] for key in ("net", "direction", "use"))]
    verdict("names", not mismatched, f"{len(base)} pins in both, each with its net, direction and use"
            if not mismatched else f"{len(mismatched)} differ: {', '.join(mismatched[:6])}")

    signals = [name for name in names if name in base and name in ceded
               and base[name]["use"] not in ("POWER", "GROUND") and name not in mismatched]
    edges = {name: side(base_die, base[name]["shapes"]) for name in signals}

    # north pins: down by the cede, the same x, layer and shape, on the new edge
    north = [name for name in signals if edges[name] == "north"]
    moved_wrong = []
    off_edge = []
    for name in north:
        expected = [(layer, left, bottom - cede, right, top - cede) for layer, left, bottom, right, top in base[name]["shapes"]]
        if ceded[name]["shapes"] != expected:
            moved_wrong.append(name)
        elif max(shape[4] for shape in ceded[name]["shapes"]) != ceded_die[3]:
            off_edge.append(name)
    verdict("north", north and not moved_wrong and not off_edge,
            f"{len(north)} pins moved down {cede / 1000:.3f} um onto the new edge, x, layer and shape kept"
            if north and not moved_wrong and not off_edge
            else f"{len(north)} north pins; not moved by exactly the cede: {', '.join(moved_wrong[:6]) or 'none'}; "
                 f"off the new edge: {', '.join(off_edge[:6]) or 'none'}")

    # north order and spacing
    base_order = sorted(north, key=lambda name: position(base, name, "north"))
    ceded_order = sorted(north, key=lambda name: position(ceded, name, "north"))
    base_gaps = [position(base, second, "north") - position(base, first, "north") for first, second in zip(base_order, base_order[1:])]
    ceded_gaps = [position(ceded, second, "north") - position(ceded, first, "north") for first, second in zip(ceded_order, ceded_order[1:])]
    verdict("north_order", base_order == ceded_order and base_gaps == ceded_gaps,
            f"west to east from {base_order[0] if base_order else 'none'} to {base_order[-1] if base_order else 'none'}, "
            f"order and spacing {'kept' if base_order == ceded_order and base_gaps == ceded_gaps else 'changed'}")

    # west, east and south pins: unchanged
    for edge in ("west", "east", "south"):
        pins = [name for name in signals if edges[name] == edge]
        changed = [name for name in pins if base[name]["shapes"] != ceded[name]["shapes"]
                   or side(ceded_die, ceded[name]["shapes"]) != edge]
        same_order = sorted(pins, key=lambda name: position(base, name, edge)) == \
            sorted(pins, key=lambda name: position(ceded, name, edge))
        verdict(edge, pins and not changed and same_order,
                f"{len(pins)} pins in the same place, layer, shape and order"
                if pins and not changed and same_order
                else f"{len(pins)} pins; changed: {', '.join(changed[:6]) or 'none'}; order {'kept' if same_order else 'changed'}")

    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
