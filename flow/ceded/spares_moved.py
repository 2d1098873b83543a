#!/usr/bin/env python3
"""Spare cells of the base revision against the ceded one: every spare kept, with its master, and
each one that the change placed again listed with its move.

usage: spares_moved.py BASE.def CEDED.def
"""

import re
import sys


def spares(path):
    found = {}
    units = None
    section = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section and line.split()[:2][0:1] == ["-"] and line.split()[1].startswith("spare_"):
                words = line.split()
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                if not place:
                    raise SystemExit(f"spares_moved: no place for {words[1]} in {path}")
                found[words[1]] = (words[2], int(place.group(1)), int(place.group(2)))
    if not units or not found:
        raise SystemExit(f"spares_moved: no spare cells in {path}")
    return found, units


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    base, units = spares(sys.argv[1])
    ceded, _ = spares(sys.argv[2])
    faults = [f"{name} missing" for name in sorted(set(base) - set(ceded))]
    faults += [f"{name} new" for name in sorted(set(ceded) - set(base))]
    faults += [f"{name} {base[name][0]} became {ceded[name][0]}" for name in sorted(set(base) & set(ceded))
               if base[name][0] != ceded[name][0]]
    moved = [(name, base[name][1:], ceded[name][1:]) for name in sorted(set(base) & set(ceded)) if base[name][1:] != ceded[name][1:]]
    modules = sorted({re.match(r"spare_(\d+)_", name).group(1) for name, _, _ in moved})
    print(f"{len(ceded)} spare cells kept, {len(moved)} placed again, in {len(modules)} modules: {' '.join(modules)}")
    for name, (x0, y0), (x1, y1) in moved:
        distance = (abs(x1 - x0) + abs(y1 - y0)) / units
        print(f"  {name}: ({x0 / units:.3f}, {y0 / units:.3f}) -> ({x1 / units:.3f}, {y1 / units:.3f}) um, {distance:.1f} um")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        raise SystemExit(1)
    print("PASS every spare cell of the base revision is in the ceded one with its master")


if __name__ == "__main__":
    main()
