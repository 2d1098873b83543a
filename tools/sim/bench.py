#!/usr/bin/env python3
# Runs a level's testbench in Verilator or in poppy, once per plusargs entry
import argparse
import json
import os
import re
import subprocess
import sys
import time
import tomllib

MODELS = ["tb/models/fakeram_256x64.v", "tb/models/fakeram7_128x64.v",
          "tb/models/ICGx1_ASAP7_75t_R.v", "tb/models/INVx1_ASAP7_75t_R.v",
          "tb/models/AO22x1_ASAP7_75t_R.v"]


def design_of(level):
    # The design file may be named in the configuration or in a file that it includes.
    pending = [f"signoff/{level}.toml"]
    while pending:
        with open(pending.pop(0), "rb") as handle:
            config = tomllib.load(handle)
        if "design" in config:
            with open(config["design"]) as handle:
                return json.load(handle)
        include = config.get("include", [])
        pending += [include] if isinstance(include, str) else include
    raise SystemExit(f"signoff/{level}.toml names no design file")


def file_list(design, rtl_dir, bench_files):
    files = []
    for path in design["files"]:
        if rtl_dir and path.startswith("rtl/"):
            path = os.path.join(rtl_dir, path[len("rtl/"):])
        files.append(path)
    files += [model for model in MODELS if model not in files and model not in bench_files]
    return files + bench_files


def verdict(returncode, output):
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    if returncode != 0:
        return f"exit {returncode}"
    if not lines or lines[-1].strip() != "BENCH PASS":
        return "no BENCH PASS at the end"
    for line in lines:
        if "BENCH FAIL" in line or line.startswith("%Error") or line.startswith("ERROR"):
            return "error printed"
    return "pass"


def run(command, log_path, timeout):
    start = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
        output, returncode = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        output, returncode = (expired.stdout or b"").decode(errors="replace"), "timeout"
    seconds = time.monotonic() - start
    with open(log_path, "w") as handle:
        handle.write(" ".join(command) + "\n" + output)
    return returncode, output, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["lane", "slice"])
    parser.add_argument("--sim", choices=["verilator", "poppy"], default="verilator")
    parser.add_argument("--run", action="append", help="plusargs of one run, in place of the design's list")
    parser.add_argument("--rtl", help="folder that replaces rtl/ in the design's file list")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    design = design_of(args.level)
    bench = design["bench"]
    timescale = bench.get("timescale", "1ns/1ps")
    period = design["clocks"][0]["period_ns"]
    runs = args.run or bench["plusargs"]
    files = file_list(design, args.rtl, bench["files"])
    work = os.path.join("build/tb", args.level, args.sim)
    os.makedirs(work, exist_ok=True)

    # build
    if args.sim == "verilator":
        command = ["verilator", "--binary", "--timing", "--timescale", timescale,
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4",
                   "--top-module", bench["top"], "-Mdir", os.path.join(work, "obj")] + files
        returncode, output, seconds = run(command, os.path.join(work, "build.log"), 1800)
        if returncode != 0:
            print(f"{args.level}: build failed, see {work}/build.log")
            return 1
        print(f"{args.level}: built in {seconds:.1f} s")
    else:
        with open(os.path.join(work, "files.f"), "w") as handle:
            handle.write("\n".join(files) + "\n")

    # runs
    failures = 0
    total = 0.0
    for index, plusargs in enumerate(runs):
        name = re.sub(r"[^A-Za-z0-9=,_-]", "", plusargs.replace(" ", ","))
        if args.sim == "verilator":
            command = [os.path.join(work, "obj", "V" + bench["top"])]
        else:
            command = ["poppy", "sim", "-f", os.path.join(work, "files.f"), "--top", bench["top"],
                       "--seed", str(args.seed), "--timescale", timescale,
                       "--cache", os.path.join(work, "cache")]
        command += plusargs.split() + [f"+period_ns={period}"]
        returncode, output, seconds = run(command, os.path.join(work, f"run.{name}.log"), args.timeout)
        total += seconds
        result = verdict(returncode, output)
        failures += result != "pass"
        figures = " ".join(line.split(None, 1)[1] for line in output.splitlines()
                           if line.startswith("FIGURE "))
        print(f"{args.level}: {plusargs:40s} {seconds:6.2f} s  {result}  {figures}")

    print(f"{args.level}: {len(runs) - failures} of {len(runs)} runs pass, {total:.1f} s of runs")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
