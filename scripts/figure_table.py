#!/usr/bin/env python3
"""Before-and-after table of sign-off figures from two build folders.

    figure_table.py BEFORE_BUILD AFTER_BUILD [LEVEL ...]

Reads build/signoff/LEVEL/report.json in each build folder (levels lane,
slice and slice_ceded by default) and prints, for each level, its verdict
and the figures that a release record names, before and after, in the
units of the project's documents. A report or a figure that is missing
stops the script with an error, so that a table never shows a blank as a
value.
"""
import json
import os
import sys

# (figure in report.json, label, scale to the printed unit, format)
FIGURES = [
    ("setup_slack_func_SS_ns", "setup at SS, func (ps)", 1000, "{:+.1f}"),
    ("hold_slack_func_FF_ns", "hold at FF, func (ps)", 1000, "{:+.1f}"),
    ("hold_slack_shift_FF_ns", "hold at FF, shift (ps)", 1000, "{:+.1f}"),
    ("hold_slack_func_SS_ns", "hold at SS, func (ps)", 1000, "{:+.1f}"),
    ("clock_slew_ps", "clock slew at TT (ps)", 1, "{:.1f}"),
    ("clock_skew_ns", "clock skew (ps)", 1000, "{:.1f}"),
    ("port_skew_ns", "port skew (ps)", 1000, "{:.1f}"),
    ("clock_latency_ns", "mean clock arrival at SS (ps)", 1000, "{:.1f}"),
    ("power_mw", "power in the workload (mW)", 1, "{:.2f}"),
    ("clock_power_mw", "clock power (mW)", 1, "{:.2f}"),
    ("ir_drop_pct", "static drop (%)", 1, "{:.2f}"),
    ("utilisation_pct", "utilization (%)", 1, "{:.2f}"),
    ("placed_cells", "placed cells", 1, "{:,.0f}"),
    ("synth_cells", "cells of the netlist of record", 1, "{:,.0f}"),
    ("wire_length_um", "wire length (um)", 1, "{:,.0f}"),
    ("drc_violations", "DRC markers outside the stock rules", 1, "{:.0f}"),
    ("lines_percent", "coverage, lines (%)", 1, "{:.1f}"),
    ("branches_percent", "coverage, branches (%)", 1, "{:.1f}"),
    ("mutants_percent", "mutants caught, all (%)", 1, "{:.1f}"),
    ("control_mutants_percent", "mutants caught, control (%)", 1, "{:.1f}"),
]


def report(build, level):
    path = os.path.join(build, "signoff", level, "report.json")
    if not os.path.exists(path):
        raise SystemExit(f"figure_table: no report {path}")
    with open(path) as handle:
        return json.load(handle)


def value(data, key, scale, form, path):
    if key not in data["figures"]:
        raise SystemExit(f"figure_table: {path} has no figure {key}")
    return form.format(data["figures"][key] * scale)


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    before, after = sys.argv[1:3]
    levels = sys.argv[3:] or ["lane", "slice", "slice_ceded"]
    for level in levels:
        old = report(before, level)
        new = report(after, level)
        print(f"{level}: verdict {old['verdict']} -> {new['verdict']}, "
              f"release {old.get('release')} -> {new.get('release')}")
        for key, label, scale, form in FIGURES:
            print(f"  {label:40s} {value(old, key, scale, form, before):>12s} "
                  f"{value(new, key, scale, form, after):>12s}")


if __name__ == "__main__":
    main()
