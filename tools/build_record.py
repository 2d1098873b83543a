#!/usr/bin/env python3
"""Build record of a build folder (machine, tool versions, stage digests), and the comparison of two.

usage: build_record.py write --build build --out build/signoff/build-record.txt [--threads TEXT] [--kit DIR] [--note TEXT]
       build_record.py compare A B [--only PREFIX,...]     (A and B are records or build folders)
"""

import argparse
import datetime
import hashlib
import os
import platform
import re
import struct
import subprocess
import sys

LANE = "lane/orfs/results/asap7/lane/base"
SLICE = "slice/orfs/results/asap7/slice/base"
CEDED_FLOORPLAN = "slice/orfs/results/asap7/slice/ceded"
CEDED = "eco/orfs/results/asap7/slice/ceded"

HANDOFF_LANE_FILES = ["tpmi_lane.gds", "tpmi_lane.lef", "tpmi_lane.v"] + \
    [f"tpmi_lane_{corner}.{kind}" for corner in ("ss", "tt", "ff") for kind in ("lib", "spef")] + \
    ["tpmi_slice.gds", "tpmi_slice.v"] + [f"tpmi_slice_{corner}.spef" for corner in ("ss", "tt", "ff")] + \
    ["tpmi_slice_func.sdc", "tpmi_slice_shift.sdc", "tpmi_lane_spares.csv", "tpmi_slice_spares.csv"]
SLICE_VIEW_FILES = ["tpmi_slice.lef"] + \
    [f"tpmi_slice_{mode}_{corner}.lib" for mode in ("func", "shift") for corner in ("ss", "tt", "ff")]
FLAT_REPORTS = [f"{mode}_{corner}.txt" for mode in ("func", "shift") for corner in ("SS", "FF")]

# Main outputs, in flow order, as paths under the build folder
STAGES = [
    ("lane.synthesis", ["lane/synth/tpmi_lane.v"]),
    ("lane.floorplan", [f"{LANE}/2_floorplan.odb"]),
    ("lane.global_placement", [f"{LANE}/3_3_place_gp.odb", "lane/defs/3_3_place_gp.def"]),
    ("lane.placement", [f"{LANE}/3_place.odb"]),
    ("lane.clock_tree", [f"{LANE}/4_cts.odb"]),
    ("lane.global_route", [f"{LANE}/5_1_grt.odb"]),
    ("lane.route", [f"{LANE}/5_route.odb"]),
    ("lane.final", ["lane/final/tpmi_lane.odb", "lane/final/tpmi_lane.def", "lane/final/tpmi_lane.gds",
                    "lane/final/tpmi_lane.spef", f"{LANE}/6_final.v"]),
    ("lane.views", ["lane/views/tpmi_lane.lef"] + [f"lane/views/tpmi_lane_{corner}.lib" for corner in ("ss", "tt", "ff")]),
    ("lane.scan", ["scan/lane/chains.txt", "scan/lane/shift.log"]),
    ("slice.synthesis", ["slice/synth/tpmi_slice.v"]),
    ("slice.floorplan", [f"{SLICE}/2_floorplan.odb"]),
    ("slice.global_placement", [f"{SLICE}/3_3_place_gp.odb"]),
    ("slice.placement", [f"{SLICE}/3_place.odb"]),
    ("slice.clock_tree", [f"{SLICE}/4_cts.odb"]),
    ("slice.global_route", [f"{SLICE}/5_1_grt.odb"]),
    ("slice.route", [f"{SLICE}/5_route.odb"]),
    ("slice.final", ["slice/final/tpmi_slice.odb", "slice/final/tpmi_slice.def", "slice/final/tpmi_slice.gds",
                     "slice/final/tpmi_slice.spef", f"{SLICE}/6_final.v"]),
    ("slice.scan", ["scan/slice/chains.txt", "scan/slice/shift.log"]),
    ("slice.flat_timing", [f"flat-timing/{name}" for name in FLAT_REPORTS]),
    ("ceded.floorplan", [f"{CEDED_FLOORPLAN}/2_floorplan.odb"]),
    ("ceded.outline", ["eco/1_outline.odb"]),
    ("ceded.global_route", ["eco/2_global_route.odb"]),
    ("ceded.route", ["eco/3_route.odb"]),
    ("ceded.repair", ["eco/4_repair.odb"]),
    ("ceded.final", ["eco/final/tpmi_slice.odb", "eco/final/tpmi_slice.def", "eco/final/tpmi_slice.gds",
                     "eco/final/tpmi_slice.spef", f"{CEDED}/6_final.v"]),
    ("ceded.scan", ["scan-ceded/slice/chains.txt", "scan-ceded/slice/shift.log"]),
    ("ceded.flat_timing", [f"flat-timing-ceded/{name}" for name in FLAT_REPORTS]),
    ("handoff.lane", ["handoff/lane/tpmi_lane.spef", "handoff/lane/tpmi_lane.v"]),
    ("slice.views", [f"handoff/base/{name}" for name in SLICE_VIEW_FILES]),
    ("handoff.base", [f"handoff/base/{name}" for name in HANDOFF_LANE_FILES]),
    ("ceded.views", [f"handoff/ceded/{name}" for name in SLICE_VIEW_FILES]),
    ("handoff.ceded", [f"handoff/ceded/{name}" for name in HANDOFF_LANE_FILES]),
]

# A hand-off folder's SHA256SUMS sums the dated GDS and SPEF, so it is left out.
HANDOFF_FOLDERS = {"handoff.base": "handoff/base", "handoff.ceded": "handoff/ceded"}
HANDOFF_SKIPPED = {"SHA256SUMS"}

# Version commands, as the flow calls each tool
TOOLS = [
    ("synthesis", ["gatesyn", "--version"]),
    ("router", ["/usr/local/bin/laypnr", "-version"]),
    ("simulator", ["poppy", "--version"]),
    ("equivalence checker", ["eqcheck", "--version"]),
    ("sign-off command", ["signoff", "--version"]),
    ("OpenROAD", ["openroad", "-version"]),
    ("sta", ["sta", "-version"]),
    ("Yosys", ["yosys", "-V"]),
    ("KLayout", ["klayout", "-v"]),
    ("Verilator", ["verilator", "--version"]),
    ("Icarus", ["iverilog", "-V"]),
    ("C compiler", ["cc", "--version"]),
    ("make", ["make", "--version"]),
    ("Python", ["python3", "--version"]),
    ("Python of the layout tools", ["/usr/bin/python3", "--version"]),
]

DIGEST_LINE = re.compile(r"^([a-z]+\.[a-z_]+)\s+(\S+)\s+(\S+)\s+(\S+)(?:\s+(.*))?$")


# file digests
def form_of(path):
    if path.endswith(".gds"):
        return "gds"
    if path.endswith(".spef"):
        return "spef"
    if "flat-timing" in path:
        return "paths"
    return "raw"


def raw_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_digest(path):
    """sha256 with the twelve date words of each BGNLIB and BGNSTR record set to zero."""
    with open(path, "rb") as handle:
        data = handle.read()
    digest = hashlib.sha256()
    unpack = struct.unpack_from
    start = 0
    index = 0
    end = len(data)
    while index + 4 <= end:
        length, record = unpack(">HH", data, index)
        if length < 4:
            raise ValueError(f"{path}: GDS record of length {length} at byte {index}")
        if record in (0x0102, 0x0502):
            digest.update(data[start:index + 4])
            digest.update(bytes(length - 4))
            start = index + length
        index += length
        if record == 0x0400:
            break
    if index > end:
        raise ValueError(f"{path}: GDS ends inside a record")
    digest.update(data[start:])
    return digest.hexdigest()


def spef_digest(path):
    """sha256 with the *DATE line emptied."""
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            if line.startswith(b"*DATE"):
                line = b"*DATE\n"
            digest.update(line)
    return digest.hexdigest()


def paths_digest(path):
    """sha256 with a checkout's absolute path to its build folder written as build/."""
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            digest.update(re.sub(rb"(?<![\w.])/[^\s,()]*?/build/", b"build/", line))
    return digest.hexdigest()


class Digester:
    """Digests of one build folder. Copies are walked once: the raw digest keys the cleared one."""

    def __init__(self, build):
        self.build = build
        self.cleared = {}

    def file(self, relative):
        path = os.path.join(self.build, relative)
        form = form_of(relative)
        if not os.path.isfile(path):
            return form, "missing"
        if form == "raw":
            return form, raw_digest(path)
        raw = raw_digest(path)
        if (form, raw) not in self.cleared:
            function = {"gds": gds_digest, "spef": spef_digest, "paths": paths_digest}[form]
            self.cleared[(form, raw)] = function(path)
        return form, self.cleared[(form, raw)]

    def stage_files(self, stage, files):
        folder = HANDOFF_FOLDERS.get(stage)
        if folder and os.path.isdir(os.path.join(self.build, folder)):
            listed = {os.path.basename(name) for stages in STAGES for name in stages[1] if name.startswith(folder + "/")}
            extra = sorted(set(os.listdir(os.path.join(self.build, folder))) - listed - HANDOFF_SKIPPED)
            files = files + [f"{folder}/{name}" for name in extra]
        return files

    def rows(self, absent):
        for stage, files in STAGES:
            for relative in self.stage_files(stage, files):
                if stage in absent:
                    yield stage, form_of(relative), "absent", relative, absent[stage]
                else:
                    form, digest = self.file(relative)
                    yield stage, form, digest, relative, ""


# machine and tools
def command_output(command, timeout=60):
    try:
        result = subprocess.run(command, stdin=subprocess.DEVNULL, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, str(error)
    return result.returncode, result.stdout


def first_line(command):
    returncode, output = command_output(command)
    lines = [line.strip() for line in (output or "").splitlines() if line.strip()]
    if returncode is None:
        return f"not found ({output})"
    if returncode != 0 or not lines:
        return f"no version (exit {returncode}{': ' + lines[0] if lines else ''})"
    return lines[0]


def commit_lines(checkout):
    returncode, head = command_output(["git", "-C", checkout, "rev-parse", "HEAD"])
    if returncode != 0:
        return ["commit: unknown, no git checkout"]
    _, described = command_output(["git", "-C", checkout, "describe", "--tags", "--always"])
    _, status = command_output(["git", "-C", checkout, "status", "--porcelain"])
    changed = [line[3:] for line in status.splitlines() if line.strip()]
    state = "tree clean" if not changed else f"tree not clean, {len(changed)} changed: {' '.join(changed[:8])}"
    return [f"commit: {head.strip()} ({described.strip()}), {state}"]


def machine_lines():
    model = "unknown"
    with open("/proc/cpuinfo") as cpuinfo:
        for line in cpuinfo:
            if line.startswith("model name"):
                model = line.split(":", 1)[1].strip()
                break
    memory = "unknown"
    with open("/proc/meminfo") as meminfo:
        for line in meminfo:
            if line.startswith("MemTotal:"):
                memory = f"{int(line.split()[1]) / 1048576:.1f} GiB"
                break
    release = "unknown"
    if os.path.exists("/etc/os-release"):
        with open("/etc/os-release") as handle:
            for line in handle:
                if line.startswith("PRETTY_NAME="):
                    release = line.split("=", 1)[1].strip().strip('"')
    return [f"cpu: {model}",
            f"logical cores: {os.cpu_count()}",
            f"memory: {memory}",
            f"kernel: {platform.release()}",
            f"os: {release}"]


def kit_line(kit):
    """One digest over the kit's files, so that a changed platform shows before any stage does."""
    if not kit or not os.path.isdir(kit):
        return f"kit: {kit or 'not given'}, not found"
    digest = hashlib.sha256()
    count = 0
    for folder, folders, files in os.walk(kit):
        folders.sort()
        for name in sorted(files):
            path = os.path.join(folder, name)
            digest.update(f"{raw_digest(path)}  {os.path.relpath(path, kit)}\n".encode())
            count += 1
    return f"kit: {kit}, {count} files, sha256 {digest.hexdigest()}"


# record
def write(args):
    absent = {}
    for item in (entry.strip() for argument in args.absent for entry in argument.split(";")):
        if not item:
            continue
        stage, _, reason = item.partition("=")
        if stage not in dict(STAGES) or not reason:
            print(f"build-record: --absent {item}: give a known stage and a reason")
            return 2
        absent[stage] = reason

    lines = ["Build record, written by tools/build_record.py",
             f"date: {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M:%S UTC')}",
             f"build: {os.path.realpath(args.build)}"]
    lines += commit_lines(args.checkout)
    if args.note:
        lines.append(f"note: {args.note}")
    if args.threads:
        lines.append(f"threads: {args.threads}")
    lines += machine_lines()
    lines.append(kit_line(args.kit))
    lines.append("")
    for role, command in TOOLS:
        line = first_line(command)
        lines.append(f"tool {role}: {line}")
    lines += ["", "Stage outputs in flow order, sha256. gds: dates of BGNLIB and BGNSTR cleared; "
              "spef: *DATE emptied; paths: a checkout's path to build/ written as build/.", ""]

    missing = []
    digester = Digester(args.build)
    for stage, form, digest, relative, reason in digester.rows(absent):
        lines.append(f"{stage:<24} {form:<6} {digest:<64} {relative}" + (f"  {reason}" if reason else ""))
        if digest == "missing":
            missing.append(f"{stage} {relative}")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if missing:
        print(f"FAIL build-record: {len(missing)} stage outputs missing, record in {args.out}")
        for item in missing:
            print(f"  missing {item}")
        return 1
    print(f"PASS build-record: {len(STAGES)} stages, {sum(1 for line in lines if DIGEST_LINE.match(line))} files, "
          f"{len(absent)} stages absent on purpose, record in {args.out}")
    return 0


# comparison
def read_side(path):
    """(header lines, {stage: {file: (form, digest)}}, stage order) of a record or a build folder."""
    if os.path.isdir(path):
        digester = Digester(path)
        header = []
        rows = list(digester.rows({}))
    else:
        header = []
        rows = []
        with open(path) as handle:
            for line in handle:
                line = line.rstrip("\n")
                match = DIGEST_LINE.match(line)
                if match:
                    rows.append(match.groups(""))
                elif ":" in line:
                    header.append(line)
        if not rows:
            raise ValueError(f"{path}: no stage digests")
    stages = {}
    order = []
    for stage, form, digest, relative, _ in rows:
        if stage not in stages:
            stages[stage] = {}
            order.append(stage)
        stages[stage][relative] = (form, digest)
    return header, stages, order


def compare(args):
    try:
        header_a, stages_a, order_a = read_side(args.a)
        header_b, stages_b, order_b = read_side(args.b)
    except (OSError, ValueError) as error:
        print(f"FAIL build-record compare: {error}")
        return 2

    prefixes = [prefix for prefix in (args.only or "").split(",") if prefix]
    order = order_a + [stage for stage in order_b if stage not in order_a]
    if prefixes:
        order = [stage for stage in order if any(stage == p or stage.startswith(p + ".") for p in prefixes)]
        if not order:
            print(f"FAIL build-record compare: no stage matches --only {args.only}")
            return 2

    # machine and tools, where both sides are records
    if header_a and header_b:
        skipped = ("date:", "build:", "note:", "Build record", "Stage outputs")
        keys_a = {line.split(":", 1)[0]: line for line in header_a if not line.startswith(skipped)}
        keys_b = {line.split(":", 1)[0]: line for line in header_b if not line.startswith(skipped)}
        for key in list(keys_a) + [key for key in keys_b if key not in keys_a]:
            if keys_a.get(key) != keys_b.get(key):
                print(f"differs {key}:")
                print(f"  A {keys_a.get(key, '(none)')}")
                print(f"  B {keys_b.get(key, '(none)')}")

    differing = []
    incomplete = []
    for stage in order:
        files_a = stages_a.get(stage, {})
        files_b = stages_b.get(stage, {})
        changed = []
        lost = {"A": [], "B": []}
        for relative in list(files_a) + [name for name in files_b if name not in files_a]:
            digest_a = files_a.get(relative, ("", "missing"))[1]
            digest_b = files_b.get(relative, ("", "missing"))[1]
            if "absent" in (digest_a, digest_b):
                continue
            if digest_a == "missing" or digest_b == "missing":
                lost["A" if digest_a == "missing" else "B"].append(relative)
            elif digest_a != digest_b:
                changed.append(f"  {relative}: A {digest_a[:12]}, B {digest_b[:12]}")
        states = []
        if changed:
            differing.append(stage)
            states.append("differs")
        for side, names in lost.items():
            if names:
                incomplete.append(stage)
                states.append(f"{len(names)} of {len(set(files_a) | set(files_b))} files missing in {side}")
        print(f"{stage}: {', '.join(states) or 'same'}")
        for line in changed:
            print(line)
        for side, names in lost.items():
            for name in names:
                print(f"  {name}: missing in {side}")

    incomplete = sorted(set(incomplete), key=order.index)
    if differing:
        print(f"FAIL first stage that differs: {differing[0]}; {len(differing)} of {len(order)} stages differ: "
              + " ".join(differing))
    if incomplete:
        print(f"FAIL first stage with an output missing on one side: {incomplete[0]}; {len(incomplete)} such stages: "
              + " ".join(incomplete))
    if differing or incomplete:
        return 1
    print(f"PASS every one of {len(order)} stages has the same digests")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--build", default="build")
    writer.add_argument("--out", default="build/signoff/build-record.txt")
    writer.add_argument("--checkout", default=".")
    writer.add_argument("--threads", default="")
    writer.add_argument("--note", default="", help="what the build is, where the writing checkout is not its own")
    writer.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    writer.add_argument("--absent", action="append", default=[], metavar="STAGE=REASON[;STAGE=REASON]")
    comparer = commands.add_parser("compare")
    comparer.add_argument("a")
    comparer.add_argument("b")
    comparer.add_argument("--only", help="stage prefixes, such as lane or slice.final, separated by commas")
    args = parser.parse_args()
    return write(args) if args.command == "write" else compare(args)


if __name__ == "__main__":
    sys.exit(main())
