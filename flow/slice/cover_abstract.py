#!/usr/bin/env python3
"""Cover obstructions for a slice abstract, in place of the real shapes.

usage: cover_abstract.py ABSTRACT.lef LAYOUT.def TECHNOLOGY.lef

Each metal layer M1 to M9 is obstructed over the whole die but for each pin
shape grown by the layer's spacing, and on M7 the reserved tracks, so that a
chip router can cross the slice only where the integration notes allow it.
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_abstract import EPSILON, METALS, layer_rules, openings, read_abstract, reserved_tracks  # noqa: E402


def complement(cutouts, size):
    """The die minus the cutouts, as rectangles: strips along x, merged where they repeat."""
    edges = {0.0, size[0]}
    for left, _, right, _ in cutouts:
        edges.update((left, right))
    edges = sorted(edge for edge in edges if -EPSILON <= edge <= size[0] + EPSILON)
    ordered = sorted(cutouts)
    active = []
    next_cutout = 0
    strips = []
    for x0, x1 in zip(edges, edges[1:]):
        if x1 - x0 <= EPSILON:
            continue
        while next_cutout < len(ordered) and ordered[next_cutout][0] <= x0 + EPSILON:
            active.append(ordered[next_cutout])
            next_cutout += 1
        active = [cutout for cutout in active if cutout[2] >= x1 - EPSILON]
        spans = sorted((bottom, top) for _, bottom, _, top in active)
        free = []
        reached = 0.0
        for bottom, top in spans:
            if bottom > reached + EPSILON:
                free.append((reached, bottom))
            reached = max(reached, top)
        if reached < size[1] - EPSILON:
            free.append((reached, size[1]))
        if strips and strips[-1][1] == x0 and strips[-1][2] == free:
            strips[-1][1] = x1
        else:
            strips.append([x0, x1, free])
    return [(x0, bottom, x1, top) for x0, x1, free in strips for bottom, top in free]


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    lef_path = sys.argv[1]
    tracks = reserved_tracks(sys.argv[2])
    rules = layer_rules(sys.argv[3])
    size, pins, _ = read_abstract(lef_path)

    cover = ["  OBS"]
    for layer in METALS:
        rectangles = complement(openings(layer, pins, tracks, rules, size), size)
        cover.append(f"    LAYER {layer} ;")
        cover += [f"      RECT {left:.4f} {bottom:.4f} {right:.4f} {top:.4f} ;"
                  for left, bottom, right, top in rectangles]
        print(f"{layer}: {len(rectangles)} cover rectangles")
    cover.append("  END")

    # the real shapes' OBS section gives way to the cover
    with open(lef_path) as abstract:
        lines = abstract.read().splitlines()
    starts = [index for index, line in enumerate(lines) if line.strip() == "OBS"]
    ends = [index for index in range(len(lines)) if lines[index].strip().startswith("END tpmi_slice")]
    if len(ends) != 1:
        raise SystemExit("cover_abstract: no single END of the macro in " + lef_path)
    if starts:
        close = next(index for index in range(starts[0] + 1, len(lines)) if lines[index].strip() == "END")
        lines[starts[0]:close + 1] = cover
    else:
        lines[ends[0]:ends[0]] = cover
    with open(lef_path, "w") as abstract:
        abstract.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
