#!/usr/bin/env python3
"""Spare cells of a routed DEF, for the chip's own metal-only changes.

usage: spare_list.py ROUTED.def OUT.csv

One row a spare instance: name, module, role, master, lower-left corner in um, orientation, and
whether it is free (every input on its module's tie net or the clock, no output net) or used.
"""

import csv
import re
import sys


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    units = None
    components = {}
    pins = {}
    section = None
    net = None
    with open(sys.argv[1]) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "NETS":
                section = "nets"
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
            elif section == "components" and words[0] == "-" and words[1].startswith("spare_"):
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not place:
                    raise SystemExit(f"spare_list: no place for {words[1]}")
                components[words[1]] = (words[2], int(place.group(1)), int(place.group(2)), place.group(3))
            elif section == "nets":
                if words[0] == "-":
                    net = words[1]
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                    if instance.startswith("spare_"):
                        pins.setdefault(instance, []).append((pin, net))
    if units is None or not components:
        raise SystemExit(f"spare_list: no spare cells in {sys.argv[1]}")

    rows = []
    for name in sorted(components):
        master, x, y, orientation = components[name]
        module, role = re.match(r"spare_(\d+)_(.+)$", name).groups()
        tie = f"spare_{module}_lo"
        nets = [net for _, net in pins.get(name, [])]
        if role == "tielo":
            free = nets == [tie]
        elif role == "tiehi":
            free = not nets
        else:
            free = all(net == tie or not net.startswith("spare_") and role.startswith("flop") for net in nets) \
                and sum(net != tie for net in nets) <= (1 if role.startswith("flop") else 0)
        rows.append([name, module, role, master, f"{x / units:.3f}", f"{y / units:.3f}", orientation,
                     "free" if free else "used"])
    with open(sys.argv[2], "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["instance", "module", "role", "master", "x_um", "y_um", "orientation", "state"])
        writer.writerows(rows)
    modules = len({row[1] for row in rows})
    used = sum(row[7] == "used" for row in rows)
    print(f"{len(rows)} spare cells in {modules} modules, {used} used")


if __name__ == "__main__":
    main()
