#!/usr/bin/env python3
"""Timing arcs of two Liberty views of one cell, compared by pin, related pin and kind.

usage: compare_views.py BASE.lib OTHER.lib
Prints, for each timing type and table, the spread of OTHER minus BASE at
the first table entry (the smallest slew and load), in the files' time unit.
"""

import collections
import re
import sys

KINDS = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def block_end(text, start):
    depth = 1
    index = start
    while depth:
        if index >= len(text):
            raise SystemExit("compare_views: unbalanced braces")
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    return index


def arcs(path):
    with open(path) as view:
        text = view.read()
    found = {}
    for pin in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        body = text[pin.end():block_end(text, pin.end())]
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            arc = body[timing.end():block_end(body, timing.end())]
            related = re.search(r'related_pin\s*:\s*"?([^";]+)', arc)
            kind = re.search(r'timing_type\s*:\s*"?([^";]+)', arc)
            for table in KINDS:
                values = re.search(table + r'\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*"([^"]+)"', arc)
                if values:
                    key = (pin.group(1), related.group(1) if related else "",
                           kind.group(1) if kind else "combinational", table)
                    found[key] = float(values.group(1).split(",")[0])
    if not found:
        raise SystemExit(f"compare_views: no timing arc read in {path}")
    return found


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    base, other = arcs(sys.argv[1]), arcs(sys.argv[2])
    if set(base) != set(other):
        raise SystemExit(f"compare_views: the views have different arcs ({len(base)} and {len(other)})")
    spread = collections.defaultdict(list)
    for key, value in base.items():
        spread[key[2:]].append(other[key] - value)
    print(f"{len(base)} arcs; other minus base at the first table entry")
    for (kind, table), values in sorted(spread.items()):
        values.sort()
        print(f"{kind:22s} {table:16s} {len(values):4d}  min {values[0]:+8.2f}  median {values[len(values) // 2]:+8.2f}"
              f"  max {values[-1]:+8.2f}")


if __name__ == "__main__":
    main()
