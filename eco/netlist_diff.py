#!/usr/bin/env python3
"""Instances of two routed DEFs compared by name, master and place, physical cells left out.

usage: netlist_diff.py [--list FILE] BASE.def CHANGED.def

With --list, every added, removed, resized and moved instance is written to
FILE, one a line with its master.
"""

import collections
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP|TAP_|PHY_|FILLCELL)")
BUFFER = re.compile(r"^(BUF|HB\d|INV)")


def components(path):
    cells = {}
    inside = False
    statement = ""
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            statement += " " + line.strip()
            if not statement.endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*);", statement)
            statement = ""
            if not match:
                raise SystemExit(f"netlist_diff: unread component line in {path}")
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            cells[name] = (master, place.groups() if place else None)
    if not cells:
        raise SystemExit(f"netlist_diff: no COMPONENTS in {path}")
    return cells


def logical(cells):
    return {name: value for name, value in cells.items()
            if not PHYSICAL.match(name) and not PHYSICAL.match(value[0])}


def short(master):
    return master.split("_ASAP7")[0]


def main():
    arguments = sys.argv[1:]
    listing = None
    if arguments[:1] == ["--list"] and len(arguments) > 1:
        listing = arguments[1]
        arguments = arguments[2:]
    if len(arguments) != 2:
        raise SystemExit(__doc__)
    base = logical(components(arguments[0]))
    changed = logical(components(arguments[1]))
    added = sorted(set(changed) - set(base))
    removed = sorted(set(base) - set(changed))
    common = set(base) & set(changed)
    resized = sorted(name for name in common if base[name][0] != changed[name][0])
    moved = sorted(name for name in common if base[name][1] != changed[name][1])

    kinds = collections.Counter(short(changed[name][0]) for name in added)
    print(f"instances: {len(base)} in the base, {len(changed)} in the changed layout, fill and taps left out")
    print(f"added: {len(added)} ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})")
    print(f"removed: {len(removed)}")
    print(f"resized: {len(resized)}")
    print(f"moved: {len(moved)}")
    flops_added = sum(1 for name in added if short(changed[name][0]).startswith(("SDF", "DFF")))
    flops_removed = sum(1 for name in removed if short(base[name][0]).startswith(("SDF", "DFF")))
    print(f"flops: {flops_added} added, {flops_removed} removed")
    print(f"added and removed against the base's instances: {100.0 * (len(added) + len(removed)) / len(base):.2f}%")
    if listing:
        with open(listing, "w") as out:
            out.writelines(f"added {name} {changed[name][0]}\n" for name in added)
            out.writelines(f"removed {name} {base[name][0]}\n" for name in removed)
            out.writelines(f"resized {name} {base[name][0]} {changed[name][0]}\n" for name in resized)
            out.writelines(f"moved {name} {changed[name][0]}\n" for name in moved)
    others = [name for name in added if not BUFFER.match(short(changed[name][0]))]
    others += [name for name in resized
               if not (BUFFER.match(short(base[name][0])) and BUFFER.match(short(changed[name][0])))
               and short(base[name][0]).rstrip("x0123456789pf") != short(changed[name][0]).rstrip("x0123456789pf")]
    if others:
        print(f"not a buffer or a size: {len(others)}, for example {', '.join(others[:3])}")


if __name__ == "__main__":
    main()
