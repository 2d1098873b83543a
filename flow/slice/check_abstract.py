#!/usr/bin/env python3
"""Reserved M7 tracks in a slice abstract: every third M7 track must be free of obstructions.

usage: check_abstract.py ABSTRACT.lef LAYOUT.def
"""

import bisect
import re
import sys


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


def m7_obstructions(lef_path):
    """Rectangles (um) on M7 in the OBS section of the abstract."""
    rectangles = []
    in_obstructions = False
    layer = None
    with open(lef_path) as abstract:
        for line in abstract:
            words = line.split()
            if not words:
                continue
            if words[0] == "OBS":
                in_obstructions = True
            elif in_obstructions and words[0] == "END":
                in_obstructions = False
            elif in_obstructions and words[0] == "LAYER":
                layer = words[1]
            elif in_obstructions and words[0] == "RECT" and layer == "M7":
                if len(words) < 6 or words[-1] != ";":
                    raise SystemExit("FAIL abstract: unread line: " + line.strip())
                rectangles.append(tuple(float(value) for value in words[1:5]))
            elif in_obstructions and layer == "M7" and words[0] not in ("RECT", "LAYER", "END"):
                raise SystemExit("FAIL abstract: unread line: " + line.strip())
    return rectangles


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    tracks = reserved_tracks(sys.argv[2])
    rectangles = m7_obstructions(sys.argv[1])
    half_width = 0.016
    blocked = set()
    for left, bottom, right, top in rectangles:
        first = bisect.bisect_left(tracks, left - half_width + 1e-6)
        for index in range(first, len(tracks)):
            if tracks[index] - half_width >= right - 1e-6:
                break
            blocked.add(index)
    print(f"abstract: {len(rectangles)} M7 obstructions, {len(tracks)} reserved tracks")
    if not rectangles:
        print("FAIL abstract/m7_reserved: no M7 obstruction read, where the slice's M7 straps must appear")
        return 1
    if blocked:
        example = tracks[min(blocked)]
        print(f"FAIL abstract/m7_reserved: {len(blocked)} of {len(tracks)} reserved tracks blocked, the first at x = {example:.3f} um")
        return 1
    print(f"PASS abstract/m7_reserved: all {len(tracks)} reserved tracks free of obstructions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
