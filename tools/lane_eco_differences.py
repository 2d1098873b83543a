#!/usr/bin/env python3
"""Endpoints that eqcheck's register-paired comparison found different, added to the patch's list.

usage: lane_eco_differences.py REPORT.json FORCED.txt

Exits 0 when the report is EQUIVALENT, 1 when it added endpoints, 2 when it could not decide.
"""

import json
import sys


def endpoint(point):
    if point.endswith(":data"):
        return point[: -len(":data")] + "/D"
    if point.endswith(":input"):
        # a clock gate's enable
        return point[: -len(":input")] + "/ENA"
    if ":" in point:
        print(f"lane_eco_differences: unread point {point}")
        sys.exit(2)
    if "." in point:
        instance, pin = point.rsplit(".", 1)
        return f"{instance}/{pin}"
    return f"port/{point}"


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    report = json.load(open(sys.argv[1]))
    if report["verdict"] == "EQUIVALENT":
        print("paired comparison: EQUIVALENT")
        return 0
    differences = report["comparison"]["differences"]
    if report["verdict"] != "NOT-EQUIVALENT" or not differences:
        print(f"paired comparison: {report['verdict']}, {report.get('why', '')}")
        return 2
    with open(sys.argv[2]) as old:
        known = {line.strip() for line in old if line.strip()}
    found = {endpoint(item["golden"]) for item in differences}
    with open(sys.argv[2], "a") as out:
        out.writelines(f"{name}\n" for name in sorted(found - known))
    print(f"paired comparison: {len(found)} endpoints differ, {len(found - known)} new to the list")
    return 1


if __name__ == "__main__":
    sys.exit(main())
