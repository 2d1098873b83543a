#!/usr/bin/env python3
"""The lane's files and layout, the same in two revisions of the slice.

usage: check_lanes.py BASE.toml CEDED.toml [--lane signoff/lane.toml] [-D REVISION:NAME=VALUE]...
"""

import argparse
import hashlib
import re
import sys
import tomllib
from pathlib import Path

import klayout.db as db

LANE = "tpmi_lane"


def load(path, variables):
    """A configuration with its includes added up, and its [vars] applied to every path."""
    settings = tomllib.loads(Path(path).read_text())
    includes = settings.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        for key, value in load(include, {}).items():
            if isinstance(value, list) and isinstance(settings.get(key), list):
                settings[key] = settings[key] + value
            elif isinstance(value, dict) and isinstance(settings.get(key), dict):
                settings[key] = {**value, **settings[key]}
            else:
                settings.setdefault(key, value)
    names = {**settings.get("vars", {}), **variables}

    def expand(text):
        for name in sorted(names, key=len, reverse=True):
            text = text.replace("$" + name, str(names[name]))
        return text

    def walk(value):
        if isinstance(value, str):
            return expand(value)
        if isinstance(value, list):
            return [walk(item) for item in value]
        if isinstance(value, dict):
            return {key: walk(item) for key, item in value.items()}
        return value

    return walk(settings)


def lane_files(settings, level):
    """Files of the lane that a revision's sign-off reads, by role."""
    files = {}
    entries = [entry for entry in settings.get("macro", []) if entry.get("name") == LANE]
    if len(entries) != 1:
        raise SystemExit(f"FAIL lanes/config: {len(entries)} [[macro]] entries named {LANE}")
    for key, value in entries[0].items():
        if key == "name":
            continue
        if isinstance(value, dict):
            for corner, path in value.items():
                files[f"{key} {corner}"] = path
        elif isinstance(value, list):
            for index, path in enumerate(value):
                files[f"{key} {index}"] = path
        else:
            files[key] = value
    for key, value in level.get("files", {}).items():
        files[f"level {key}"] = value
    return files


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def cell_signatures(gds_path):
    """A digest of each cell at or below the lane cell: its shapes by layer and its instances.

    The merge writes each standard cell's shapes twice, so shapes and
    instances are compared as sets.
    """
    layout = db.Layout()
    layout.read(gds_path)
    root = layout.cell(LANE)
    if root is None:
        raise SystemExit(f"FAIL lanes/gds: no cell {LANE} in {gds_path}")
    layers = sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype))
    signatures = {}
    pending = [root.cell_index()]
    while pending:
        cell = layout.cell(pending.pop())
        if cell.name in signatures:
            continue
        hasher = hashlib.sha256()
        for index in layers:
            shapes = sorted({str(shape) for shape in cell.shapes(index).each()})
            if shapes:
                hasher.update(f"layer {layout.get_info(index)}\n".encode())
                hasher.update("\n".join(shapes).encode())
        instances = sorted({f"{layout.cell(child.cell_index).name} {child.dcplx_trans} {child.na} {child.nb}"
                            for child in cell.each_inst()})
        hasher.update("\n".join(instances).encode())
        signatures[cell.name] = hasher.hexdigest()
        pending.extend(cell.each_child_cell())
    return signatures


def lane_instances(def_path):
    """Master, place and orientation of each component whose master is the lane."""
    instances = {}
    in_components = False
    statement = ""
    with open(def_path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-":
                raise SystemExit(f"FAIL lanes/def: unread component in {def_path}: {' '.join(words)[:80]}")
            name, master = words[1], words[2]
            if master != LANE and not re.fullmatch(r"u_lane\d+", name):
                continue
            match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
            instances[name] = (master, match.groups() if match else "unplaced")
    if not in_components:
        raise SystemExit(f"FAIL lanes/def: no COMPONENTS in {def_path}")
    return instances


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("base")
    parser.add_argument("ceded")
    parser.add_argument("--lane", default="signoff/lane.toml")
    parser.add_argument("-D", dest="defines", action="append", default=[])
    arguments = parser.parse_args()

    variables = {"base": {}, "ceded": {}}
    for define in arguments.defines:
        match = re.fullmatch(r"(base|ceded):(\w+)=(.*)", define)
        if not match:
            raise SystemExit(f"FAIL lanes/arguments: -D {define} is not REVISION:NAME=VALUE")
        variables[match.group(1)][match.group(2)] = match.group(3)
    configs = {revision: load(getattr(arguments, revision), variables[revision]) for revision in ("base", "ceded")}
    level = load(arguments.lane, {})
    failed = 0

    # files that each sign-off reads
    files = {revision: lane_files(configs[revision], level) for revision in configs}
    faults = []
    for role in sorted(set(files["base"]) | set(files["ceded"])):
        base, ceded = files["base"].get(role), files["ceded"].get(role)
        if base is None or ceded is None:
            faults.append(f"{role} only in the {'ceded' if base is None else 'base'} revision")
        elif not Path(base).is_file() or not Path(ceded).is_file():
            faults.append(f"{role} missing ({base if not Path(base).is_file() else ceded})")
        elif digest(base) != digest(ceded):
            faults.append(f"{role} differs ({base}, {ceded})")
    if faults:
        failed += 1
        print(f"FAIL lanes/files: {'; '.join(faults)}")
    else:
        print(f"PASS lanes/files: {len(files['base'])} files byte-identical ({', '.join(sorted(files['base']))})")

    # lane cell in each merged GDS, against the lane's own GDS
    lane_gds = files["base"].get("gds")
    signatures = {revision: cell_signatures(configs[revision]["files"]["gds"]) for revision in configs}
    if lane_gds and Path(lane_gds).is_file():
        signatures["lane"] = cell_signatures(lane_gds)
    else:
        failed += 1
        print(f"FAIL lanes/gds: the lane's own GDS ({lane_gds}) is missing")
    reference = signatures["base"]
    for revision, cells in signatures.items():
        if revision == "base":
            continue
        differing = sorted(name for name in set(reference) | set(cells) if reference.get(name) != cells.get(name))
        differing.sort(key=lambda name: name != LANE)
        where = configs["ceded"]["files"]["gds"] if revision == "ceded" else lane_gds
        if differing:
            failed += 1
            print(f"FAIL lanes/gds_{revision}: {len(differing)} of {len(reference)} cells under {LANE} differ in {where} "
                  f"from {configs['base']['files']['gds']}: {', '.join(differing[:6])}")
        else:
            print(f"PASS lanes/gds_{revision}: {LANE} and its {len(cells) - 1} cells in {where} "
                  f"equal those in {configs['base']['files']['gds']}")

    # lane instances in each DEF
    placements = {revision: lane_instances(configs[revision]["files"]["def"]) for revision in configs}
    faults = []
    for name in sorted(set(placements["base"]) | set(placements["ceded"])):
        base, ceded = placements["base"].get(name), placements["ceded"].get(name)
        if base != ceded:
            faults.append(f"{name} {base} against {ceded}")
    count = len(placements["base"])
    if faults or count == 0:
        failed += 1
        print(f"FAIL lanes/def: {len(faults)} lane instances differ: {'; '.join(faults[:4])}" if faults
              else "FAIL lanes/def: no lane instance in the base DEF")
    else:
        print(f"PASS lanes/def: {count} lane instances with the same master, place and orientation in both DEFs")

    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
