#!/usr/bin/env python3
# Four-state check: lane and slice from an unknown start, shortest resets, no unknown control output
import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from bench import design_of, file_list, run, verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", help="folder that replaces rtl/ in the design's file list")
    parser.add_argument("--out", default="build/tb/four_state")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    failures = 0
    for level in ("lane", "slice"):
        design = design_of(level)
        top = f"tpmi_{level}_tb_xstart"
        files = file_list(design, args.rtl, [f"tb/{top}.sv"])
        list_path = os.path.join(args.out, f"{level}.f")
        with open(list_path, "w") as handle:
            handle.write("\n".join(files) + "\n")

        # no --x-initial and no two-state part, so every register and memory starts unknown
        command = ["poppy", "sim", "-f", list_path, "--top", top, "--seed", "1",
                   "--timescale", "1ns/1ps"]
        returncode, output, seconds = run(command, os.path.join(args.out, f"{level}.log"), 600)
        result = verdict(returncode, output)
        failures += result != "pass"
        unknown = [line for line in output.splitlines() if line.startswith("ERROR") and "unknown" in line]
        assertions = [line for line in output.splitlines() if "AssertFail" in line]
        print(f"four-state {level}: {result} ({seconds:.1f} s, log {args.out}/{level}.log), "
              f"{len(unknown)} unknown-output reports, {len(assertions)} failed assertions")
        for lines in (unknown, assertions):
            if lines:
                print("  " + lines[0].strip())

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
