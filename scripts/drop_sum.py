#!/usr/bin/env python3
"""Static drop of the unit per rail: the lane's worst drop plus the top's, against the 3% the levels share."""
import argparse
import json
import re
import sys

LIMIT_PCT = 3.0


def rail_drops(path):
    """{rail: percent} from the ir items of a sign-off report."""
    with open(path) as report_file:
        report = json.load(report_file)
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        raise ValueError(f"{path}: the ir check did not run to a figure")
    drops = {}
    for item in check.get("items", []):
        name = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        value = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if name and value:
            drops[name[1]] = float(value[1])
    if not drops:
        raise ValueError(f"{path}: no drop figure in the ir check")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", default="build/signoff/vperm_lane/report.json")
    parser.add_argument("--top", default="build/signoff/vperm/report.json")
    arguments = parser.parse_args()
    try:
        lane = rail_drops(arguments.lane)
        top = rail_drops(arguments.top)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        print("drop sum: 0 passed, 1 failed")
        return 1

    failed = passed = 0
    for rail in sorted(set(lane) | set(top)):
        if rail not in lane or rail not in top:
            print(f"FAIL {rail}: figure missing at one level")
            failed += 1
            continue
        total = lane[rail] + top[rail]
        verdict = "pass" if total <= LIMIT_PCT else "FAIL"
        print(f"{verdict}  {rail}: lane {lane[rail]:.2f}% + top {top[rail]:.2f}% = {total:.2f}% (limit {LIMIT_PCT:g}%)")
        passed += verdict == "pass"
        failed += verdict == "FAIL"
    print(f"drop sum: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
