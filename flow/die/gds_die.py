#!/usr/bin/env python3
"""The top cell of a GDS against the die of its DEF: usage gds_die.py LAYOUT.gds LAYOUT.def"""

import re
import sys

import klayout.db as db


def die_area(def_path):
    units = None
    with open(def_path) as layout:
        for line in layout:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if match and units:
                return [int(value) / units for value in match.groups()]
            if line.startswith("COMPONENTS"):
                break
    raise SystemExit(f"FAIL gds/die: no UNITS and rectangular DIEAREA in {def_path}")


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    gds_path, def_path = sys.argv[1:]
    die = die_area(def_path)
    layout = db.Layout()
    layout.read(gds_path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"FAIL gds/top: {len(tops)} top cells in {gds_path}")
    top = tops[0]
    box = top.dbbox()
    bounds = [box.left, box.bottom, box.right, box.top]
    grid = layout.dbu / 2

    # Layers that reach past an edge, with the furthest overhang of each
    beyond = []
    die_box = db.DBox(*die)
    for index in layout.layer_indexes():
        layer_box = top.dbbox(index)
        if layer_box.empty() or die_box.contains(layer_box.p1) and die_box.contains(layer_box.p2):
            continue
        overhang = max(die[0] - layer_box.left, die[1] - layer_box.bottom, layer_box.right - die[2], layer_box.top - die[3])
        beyond.append(f"{layout.get_info(index)} by {overhang:.3f} um")

    text = "({:.3f}, {:.3f}) to ({:.3f}, {:.3f}) um".format(*bounds)
    if beyond:
        print(f"FAIL gds/outside: {len(beyond)} layers of {top.name} reach past the die: {', '.join(beyond[:8])}")
    else:
        print(f"PASS gds/outside: every layer of {top.name} within the die")
    if all(abs(bound - edge) < grid for bound, edge in zip(bounds, die)):
        print(f"PASS gds/box: {top.name} spans {text}, the die of {def_path}")
    else:
        print(f"FAIL gds/box: {top.name} spans {text}, the die is ({die[0]:.3f}, {die[1]:.3f}) to ({die[2]:.3f}, {die[3]:.3f}) um")
        raise SystemExit(1)
    if beyond:
        raise SystemExit(1)


if __name__ == "__main__":
    main()
