#!/usr/bin/env python3
"""Static IR drop check across both levels"""

import argparse
import json
import re
import sys

LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")


def fail(figure):
    print(f"FAILED ir_drop: {figure}")
    sys.exit(1)


def read_level(path, top):
    print(f"Reading {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if report.get("top") != top:
        fail(f"{path} is a report on {report.get('top')}, not {top}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        fail(f"{path} has no ir check")
    if check.get("status") not in ("pass", "fail"):
        fail(f"the ir check in {path} ended as {check.get('status')}")
    overall = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(overall, (int, float)):
        fail(f"{path} has no figure ir_drop_pct")

    # Take a figure for each rail where the check's items give one
    rails = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        found = re.search(r"(-?\d+(?:\.\d+)?)\s*%", item.get("text", ""))
        for rail in RAILS:
            if found and (name == rail or name.endswith("/" + rail)):
                rails[rail] = float(found.group(1))
    millivolts = report.get("figures", {}).get("ir_drop_mv")
    print(f"  {top}: worst {overall}% ({millivolts} mV), per rail {rails if rails else 'not given'}")
    return overall, rails


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True)
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    slice_overall, slice_rails = read_level(arguments.slice, "gw_slice")
    top_overall, top_rails = read_level(arguments.top, "ermenek_gw")

    # The drops of the two levels add, so their sum is held to the limit on each rail
    if all(rail in slice_rails and rail in top_rails for rail in RAILS):
        sums = {rail: slice_rails[rail] + top_rails[rail] for rail in RAILS}
        reading = "per rail"
    else:
        print("  Per-rail figures are missing, so the worst figure of each level stands for both rails")
        sums = {rail: slice_overall + top_overall for rail in RAILS}
        reading = "worst rail of each level"
    figure = ", ".join(f"{rail} {sums[rail]:.2f}%" for rail in RAILS)
    figure = f"slice and top together {figure} ({reading}, at most {LIMIT_PCT:.1f}%)"
    if any(total > LIMIT_PCT for total in sums.values()):
        fail(figure)
    print(f"PASSED ir_drop: {figure}")


if __name__ == "__main__":
    main()
