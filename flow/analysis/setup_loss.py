#!/usr/bin/env python3
"""Tables of the setup loss between slice layouts, from the reports of flow/analysis/path_timing.tcl.

  setup_loss.py endpoints OUT NAME...      endpoints of the worst setup paths of each routed layout
  setup_loss.py tables OUT NAME=BUILD...   the record's tables, in reStructuredText
"""

import json
import re
import statistics
import sys
from pathlib import Path

STAGES = [
    ("place", "placement, ideal clocks"),
    ("cts", "tree, balance and repair"),
    ("grt", "global route and repair"),
    ("route", "routed and repaired"),
    ("final", "final, sign-off's SPEF"),
]
PS = 1e12


def load_paths(path):
    if not path.exists() or path.stat().st_size == 0:
        return []
    text = path.read_text()
    # The timer's warnings can stand between the JSON documents.
    checks = []
    decoder = json.JSONDecoder()
    position = text.find('{"checks"')
    while position >= 0:
        document, position = decoder.raw_decode(text, position)
        checks.extend(document.get("checks", []))
        position = text.find('{"checks"', position)
    return checks


def describe(check):
    """Start, end, clock arrivals, data delay and cells of one path (ps, um)."""
    source = check.get("source_path", [])
    launch_clock = check.get("source_clock_path", [])
    target_clock = check.get("target_clock_path", [])
    start_arrival = source[0]["arrival"] * PS if source else 0.0
    launch = launch_clock[-1]["arrival"] * PS if launch_clock else None
    capture = target_clock[-1]["arrival"] * PS if target_clock else None
    arrival = check["data_arrival_time"] * PS
    cells = []
    hold_delay = 0.0
    previous = None
    for point in source:
        instance = point.get("instance", "")
        if instance.startswith("hold") and previous is not None and point["pin"].endswith(("/Y", "/Z")):
            hold_delay += (point["arrival"] - previous) * PS
        previous = point["arrival"]
        if not instance or (cells and cells[-1][0] == instance):
            continue
        cells.append((instance, point.get("cell", ""), point.get("x", 0) * 1e6, point.get("y", 0) * 1e6,
                      point["arrival"] * PS))
    return {
        "start": check["startpoint"],
        "end": check["endpoint"],
        "group": check.get("path_group", ""),
        "slack": check["slack"] * PS,
        "start_arrival": start_arrival,
        "launch": launch if launch is not None else start_arrival,
        "capture": capture,
        "data": arrival - (start_arrival if source else 0.0),
        "arrival": arrival,
        "required": check["required_time"] * PS,
        "cells": cells,
        "hold": [cell for cell in cells if cell[0].startswith("hold")],
        "hold_delay": hold_delay,
        "clock_path": [(point.get("instance", ""), point.get("cell", ""), point.get("x", 0) * 1e6,
                        point.get("y", 0) * 1e6, point["arrival"] * PS) for point in target_clock],
    }


def read_summary(folder):
    summary = {}
    path = folder / "summary.tsv"
    if path.exists():
        for line in path.read_text().splitlines():
            name, _, value = line.partition("\t")
            summary[name] = value
    return summary


def read_arrivals(folder):
    rows = []
    path = folder / "clock_arrivals.tsv"
    if not path.exists():
        return rows
    lines = path.read_text().splitlines()
    header = lines[0].split("\t")
    for line in lines[1:]:
        row = dict(zip(header, line.replace("\\", "").split("\t")))
        for key in ("x", "y", "late_rise", "early_rise"):
            row[key] = float(row[key])
        row["middle"] = (row["late_rise"] + row["early_rise"]) / 2
        row["region"] = int(row["region"])
        rows.append(row)
    return rows


def worst(checks, count, side="max"):
    paths = [describe(check) for check in checks if check["path_type"] == side]
    paths.sort(key=lambda path: path["slack"])
    return paths[:count]


def endpoints(out, names):
    seen = []
    for name in names:
        for path in worst(load_paths(out / name / "final_SS" / "worst_max.json"), 10):
            end = path["end"]
            if end not in seen:
                seen.append(end)
    print("\n".join(seen))


def table(header, rows):
    """A simple table of reStructuredText."""
    cells = [[str(cell) if str(cell) != "" else "-" for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def short(name):
    return f"``{name}``"


def signed(value):
    return "" if value is None else f"{value:+.1f}"


def plain(value):
    return "" if value is None else f"{value:.1f}"


def path_tables(out, name):
    text = [f"Worst setup paths of {name} at SS\n"]
    paths = worst(load_paths(out / name / "final_SS" / "worst_max.json"), 10)
    summary = read_summary(out / name / "final_SS")
    arrivals = {row["pin"]: row for row in read_arrivals(out / name / "final_SS")}
    reference = arrivals.get(summary.get("clk_core_reference", ""), {})
    for path in paths:
        if "/" not in path["start"] and reference:
            path["launch"] = reference["late_rise"]
    rows = []
    for rank, path in enumerate(paths, 1):
        rows.append([rank, signed(path["slack"]), short(path["start"]), short(path["end"]), plain(path["launch"]),
                     plain(path["capture"]), plain(path["data"]), len(path["cells"]), len(path["hold"]),
                     plain(path["hold_delay"])])
    text.append(table(["rank", "slack", "start", "end", "launch clock", "capture clock", "data", "cells",
                       "hold buffers", "their delay"], rows))
    text.append(f"\nCells on {name}'s worst paths, each once, with the ranks of the paths through it (x and y in um)\n")
    users = {}
    for rank, path in enumerate(paths, 1):
        for instance, cell, x, y, arrival in path["cells"]:
            users.setdefault((instance, cell, round(x, 1), round(y, 1)), []).append(str(rank))
    rows = [[short(instance), cell, f"{x:.1f}", f"{y:.1f}", ",".join(ranks)]
            for (instance, cell, x, y), ranks in users.items()]
    text.append(table(["instance", "cell", "x", "y", "paths"], rows))
    return "\n".join(text)


def stage_table(out, names):
    ends = (out / "endpoints.txt").read_text().split()
    header = ["endpoint"]
    for name in names:
        header += [f"{name} {stage}" for stage, _ in STAGES]
    rows = []
    for end in ends:
        row = [short(end)]
        for name in names:
            for stage, _ in STAGES:
                folder = out / name / f"{stage}_SS"
                found = [describe(check) for check in
                         load_paths(folder / "endpoints_max.json") + load_paths(folder / "worst_max.json")
                         if check["endpoint"] == end and check["path_type"] == "max"]
                if not found:
                    row.append("")
                    continue
                path = min(found, key=lambda path: path["slack"])
                mark = f" ({len(path['hold'])}h)" if path["hold"] else ""
                row.append(f"{path['slack']:+.1f} / {plain(path['capture'])}{mark}")
        rows.append(row)
    return table(header, rows)


def stage_summary(out, names):
    header = ["stage"] + [f"{name} {item}" for name in names for item in ("setup WNS", "hold WNS", "mean arrival",
                                                                           "hold buffers")]
    rows = []
    for stage, label in STAGES:
        row = [label]
        for name in names:
            summary = read_summary(out / name / f"{stage}_SS")
            fast = read_summary(out / name / f"{stage}_FF")
            row += [signed(float(summary["setup_wns"])) if summary else "",
                    signed(float(fast["hold_wns"])) if fast else "",
                    plain(float(summary["clk_core_mean"])) if summary else "",
                    summary.get("hold_buffers", "")]
        rows.append(row)
    return table(header, rows)


def res_ready(out, names):
    """The capture registers of res_ready against the mean, and the port paths at every stage."""
    rows = []
    for name in names:
        for corner in ("SS", "FF"):
            folder = out / name / f"final_{corner}"
            summary = read_summary(folder)
            arrivals = {row["pin"]: row for row in read_arrivals(folder)}
            mean = float(summary.get("clk_core_mean", "nan"))
            reference = arrivals.get(summary.get("clk_core_reference", ""), {})
            ends = {path["end"] for side in ("max", "min") for path in
                    worst(load_paths(folder / f"starts_{side}.json"), 4, side)}
            for end in sorted(ends):
                row = arrivals.get(end.rsplit("/", 1)[0] + "/CLK")
                if not row:
                    continue
                peers = [other["middle"] for other in arrivals.values() if other["clock"] == "clk_core"
                         and other["master"] != "tpmi_lane" and other["region"] == row["region"]]
                rows.append([name, corner, short(end), row["region"], row["branch"], short(row["leaf"]),
                             plain(row["middle"]), plain(mean), signed(row["middle"] - mean),
                             f"{min(peers):.1f} to {max(peers):.1f}",
                             f"{reference.get('early_rise', 0):.1f} / {reference.get('late_rise', 0):.1f}",
                             f"{row['early_rise']:.1f} / {row['late_rise']:.1f}"])
    text = [table(["layout", "corner", "endpoint", "region", "branch", "leaf driver", "arrival", "mean",
                   "against mean", "region", "reference early / late", "capture early / late"], rows)]

    rows = []
    for name in names:
        for stage, label in STAGES:
            for corner, side in (("SS", "max"), ("FF", "min")):
                folder = out / name / f"{stage}_{corner}"
                paths = worst(load_paths(folder / f"starts_{side}.json"), 1, side)
                if not paths:
                    continue
                path = paths[0]
                rows.append([name, stage, corner, "setup" if side == "max" else "hold", short(path["end"]),
                             signed(path["slack"]), plain(path["start_arrival"]), plain(path["capture"]),
                             plain(path["data"]), len(path["hold"]), plain(path["hold_delay"])])
    text.append(table(["layout", "stage", "corner", "check", "worst endpoint", "slack", "port data at",
                       "capture clock", "data", "hold buffers", "their delay"], rows))
    return "\n".join(text)


def region_report(path):
    """Per-region skew rows of a clock report of flow/clock_report.tcl."""
    regions = {}
    if not path.exists():
        return regions
    in_core = False
    for line in path.read_text().splitlines():
        if line.startswith("clk_core:"):
            in_core = True
            continue
        if in_core and re.match(r"^clk_\w+:", line):
            break
        fields = line.split()
        if in_core and fields and fields[0].isdigit():
            regions[int(fields[0])] = fields
    return regions


def region_tables(out, layouts):
    rows = []
    names = list(layouts)
    regions = sorted({region for name in names for corner in ("SS", "FF")
                      for region in region_report(Path(layouts[name]) / "slice/reports/base" /
                                                  f"clock_final_{corner}.txt")})
    for region in regions:
        row = [region]
        for corner in ("SS", "FF"):
            for name in names:
                fields = region_report(Path(layouts[name]) / "slice/reports/base" / f"clock_final_{corner}.txt").get(
                    region)
                row.append(f"{float(fields[2]):.1f}" if fields else "")
        rows.append(row)
    header = ["region"] + [f"{name} {corner}" for corner in ("SS", "FF") for name in names]
    text = [table(header, rows)]

    # earliest and latest branches of each layout's worst regions, on sign-off's parasitics
    rows = []
    for name in names:
        for corner in ("SS", "FF"):
            arrivals = [row for row in read_arrivals(out / name / f"final_{corner}")
                        if row["clock"] == "clk_core" and row["master"] != "tpmi_lane"]
            by_region = {}
            for row in arrivals:
                by_region.setdefault(row["region"], []).append(row)
            spread = sorted(by_region, key=lambda region: -(max(r["late_rise"] for r in by_region[region]) -
                                                           min(r["late_rise"] for r in by_region[region])))
            for region in spread[:2]:
                branches = {}
                for row in by_region[region]:
                    branches.setdefault(row["branch"], []).append(row["late_rise"])
                early = min(branches, key=lambda branch: min(branches[branch]))
                late = max(branches, key=lambda branch: max(branches[branch]))
                values = [row["late_rise"] for row in by_region[region]]
                rows.append([name, corner, region, f"{max(values) - min(values):.1f}",
                             f"{short(early)} ({min(branches[early]):.1f}, {len(branches[early])} regs)",
                             f"{short(late)} ({max(branches[late]):.1f}, {len(branches[late])} regs)",
                             f"{statistics.mean(branches.get('free', [0])):.1f}"])
    text.append(table(["layout", "corner", "region", "skew", "earliest branch (min)", "latest branch (max)",
                       "free mean"], rows))
    return "\n".join(text)


def tables(out, layouts):
    names = list(layouts)
    parts = []
    for name in names:
        parts.append(path_tables(out, name))
    parts.append("Stage by stage, each endpoint's setup slack and capture clock arrival at SS (ps; h counts hold "
                 "buffers on the path)\n")
    parts.append(stage_table(out, names))
    parts.append("Stage summary\n")
    parts.append(stage_summary(out, names))
    parts.append("Paths from res_ready\n")
    parts.append(res_ready(out, names))
    parts.append("Skew in each region of the top, clock reports of the flow (ps)\n")
    parts.append(region_tables(out, layouts))
    print("\n".join(parts))


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("endpoints", "tables"):
        sys.exit(__doc__)
    out = Path(sys.argv[2])
    if sys.argv[1] == "endpoints":
        endpoints(out, sys.argv[3:])
    else:
        tables(out, dict(item.split("=", 1) for item in sys.argv[3:]))


if __name__ == "__main__":
    main()
