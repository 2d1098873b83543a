#!/usr/bin/env python3
"""Keep-out of a slice abstract: the chip may cross the slice only on the reserved M7 tracks.

usage: check_abstract.py ABSTRACT.lef LAYOUT.def TECHNOLOGY.lef

Every metal layer M1 to M9 must be covered by obstructions over the whole die,
except each pin's own shape grown by its layer's spacing, and on M7 the
reserved tracks, each one wire with its spacing on either side. No obstruction
may touch a reserved track's wire or a pin shape.
"""

import bisect
import re
import sys

METALS = [f"M{index}" for index in range(1, 10)]
EPSILON = 1e-4


def reserved_tracks(def_path):
    """Centres (um) of the reserved M7 tracks, the third of each group of three from the west."""
    units = None
    with open(def_path) as layout:
        for line in layout:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER M7 ;", line)
            if match:
                if units is None:
                    raise SystemExit("FAIL abstract: no UNITS line before the M7 tracks in " + def_path)
                start, count, step = (int(value) for value in match.groups())
                return [(start + index * step) / units for index in range(2, count, 3)]
            if line.startswith("COMPONENTS"):
                break
    raise SystemExit("FAIL abstract: no vertical M7 tracks in " + def_path)


def layer_rules(tech_path):
    """Width and least spacing (um) of each metal layer in the technology LEF."""
    rules = {}
    layer = None
    in_table = False
    with open(tech_path) as tech:
        for line in tech:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and words[1] in METALS and layer is None:
                layer = words[1]
                rules[layer] = {}
            elif layer and words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
                in_table = False
            elif layer and words[0] == "WIDTH" and "width" not in rules[layer] and not in_table:
                rules[layer]["width"] = float(words[1])
            elif layer and words[0] == "SPACING" and len(words) > 2 and words[2] == ";":
                rules[layer].setdefault("spacing", float(words[1]))
            elif layer and words[0] == "SPACINGTABLE":
                in_table = True
            elif layer and in_table and words[0] == "WIDTH" and float(words[1]) == 0.0:
                rules[layer].setdefault("spacing", float(words[2]))
    for metal in METALS:
        if "width" not in rules.get(metal, {}) or "spacing" not in rules.get(metal, {}):
            raise SystemExit(f"FAIL abstract: no width or spacing of {metal} in {tech_path}")
    return rules


def read_abstract(lef_path):
    """Die size, pin shapes by layer and obstructions by layer (um) of the one macro in the LEF."""
    size = None
    pins = {metal: [] for metal in METALS}
    obstructions = {}
    section = None
    layer = None
    with open(lef_path) as abstract:
        for line in abstract:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
                raise SystemExit("FAIL abstract: origin is not 0 0: " + line.strip())
            elif words[0] == "PIN":
                section = "pin"
            elif words[0] == "OBS":
                section = "obs"
                layer = None
            elif words[0] == "LAYER" and section in ("pin", "obs"):
                layer = words[1]
            elif words[0] == "RECT" and section in ("pin", "obs"):
                if len(words) != 6 or words[-1] != ";":
                    raise SystemExit("FAIL abstract: unread line: " + line.strip())
                rectangle = tuple(float(value) for value in words[1:5])
                if section == "obs":
                    obstructions.setdefault(layer, []).append(rectangle)
                elif layer in pins:
                    pins[layer].append(rectangle)
            elif words[0] in ("POLYGON", "PATH") and section in ("pin", "obs"):
                raise SystemExit("FAIL abstract: unread line: " + line.strip())
            elif words[0] == "END" and section == "obs":
                section = None
    if size is None:
        raise SystemExit("FAIL abstract: no SIZE in " + lef_path)
    return size, pins, obstructions


def grow(rectangle, margin, size):
    left, bottom, right, top = rectangle
    return (max(0.0, left - margin), max(0.0, bottom - margin),
            min(size[0], right + margin), min(size[1], top + margin))


def openings(layer, pins, tracks, rules, size):
    """Where a layer may be free: pin shapes grown by the spacing, and the reserved M7 tracks."""
    spacing = rules[layer]["spacing"]
    areas = [grow(pin, spacing, size) for pin in pins[layer]]
    if layer == "M7":
        reach = rules[layer]["width"] / 2 + spacing
        areas += [(centre - reach, 0.0, centre + reach, size[1]) for centre in tracks]
    return areas


def uncovered(rectangles, size):
    """Strips of the die that no rectangle covers, as (x0, x1, y0, y1), by a sweep along x."""
    edges = {0.0, size[0]}
    for left, _, right, _ in rectangles:
        edges.update((min(max(left, 0.0), size[0]), min(max(right, 0.0), size[0])))
    edges = sorted(edges)
    ordered = sorted(rectangles)
    active = []
    next_rectangle = 0
    gaps = []
    for x0, x1 in zip(edges, edges[1:]):
        if x1 - x0 <= EPSILON:
            continue
        while next_rectangle < len(ordered) and ordered[next_rectangle][0] <= x0 + EPSILON:
            active.append(ordered[next_rectangle])
            next_rectangle += 1
        active = [rectangle for rectangle in active if rectangle[2] >= x1 - EPSILON]
        reached = 0.0
        for _, bottom, _, top in sorted(active, key=lambda rectangle: rectangle[1]):
            if bottom > reached + EPSILON:
                gaps.append((x0, x1, reached, bottom))
            reached = max(reached, top)
        if reached < size[1] - EPSILON:
            gaps.append((x0, x1, reached, size[1]))
    return gaps


def overlapping(first, second):
    return (first[0] < second[2] - EPSILON and second[0] < first[2] - EPSILON and
            first[1] < second[3] - EPSILON and second[1] < first[3] - EPSILON)


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    tracks = reserved_tracks(sys.argv[2])
    rules = layer_rules(sys.argv[3])
    size, pins, obstructions = read_abstract(sys.argv[1])
    failures = 0
    print(f"abstract: {size[0]} x {size[1]} um, {sum(len(shapes) for shapes in pins.values())} pin shapes on M1 to M9, "
          f"{len(tracks)} reserved M7 tracks")

    # every layer covered but for its openings
    for layer in METALS:
        shapes = obstructions.get(layer, [])
        gaps = uncovered(shapes + openings(layer, pins, tracks, rules, size), size)
        if gaps:
            x0, x1, y0, y1 = gaps[0]
            print(f"FAIL abstract/cover_{layer}: {len(gaps)} free strips outside pins and reserved tracks, "
                  f"the first x {x0:.3f} to {x1:.3f}, y {y0:.3f} to {y1:.3f} um ({len(shapes)} obstructions)")
            failures += 1
        else:
            print(f"PASS abstract/cover_{layer}: covered but for pins and reserved tracks ({len(shapes)} obstructions)")

    # pins reachable
    touched = 0
    for layer in METALS:
        shapes = sorted(obstructions.get(layer, []))
        starts = [shape[0] for shape in shapes]
        for pin in pins[layer]:
            last = bisect.bisect_right(starts, pin[2])
            touched += any(overlapping(pin, shape) for shape in shapes[:last])
    verdict = "PASS" if touched == 0 else "FAIL"
    print(f"{verdict} abstract/pins_open: {touched} pin shapes under an obstruction")
    failures += touched != 0

    # reserved tracks free
    half_width = rules["M7"]["width"] / 2
    blocked = set()
    for left, bottom, right, top in obstructions.get("M7", []):
        first = bisect.bisect_left(tracks, left - half_width + EPSILON)
        for index in range(first, len(tracks)):
            if tracks[index] - half_width >= right - EPSILON:
                break
            blocked.add(index)
    if not obstructions.get("M7"):
        print("FAIL abstract/m7_reserved: no M7 obstruction read")
        failures += 1
    elif blocked:
        example = tracks[min(blocked)]
        print(f"FAIL abstract/m7_reserved: {len(blocked)} of {len(tracks)} reserved tracks blocked, "
              f"the first at x = {example:.3f} um")
        failures += 1
    else:
        print(f"PASS abstract/m7_reserved: all {len(tracks)} reserved tracks free of obstructions")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
