#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys

TOTAL_LIMIT_PCT = 3.0
SHARES_PCT = {"partition": 0.8, "top": 2.2}
RAIL_FIGURE = re.compile(r"^ir_drop_(?:pct_(\w+)|(\w+)_pct)$")


def fail(text):
    print(f"drop_sum: FAIL {text}")
    sys.exit(1)


def level_drops(pattern):
    """Drop per rail of one level, from the newest sign-off report that the pattern finds."""
    reports = sorted(glob.glob(pattern), key=os.path.getmtime)
    if not reports:
        fail(f"no sign-off report matches {pattern}")
    path = reports[-1]
    try:
        with open(path) as report_file:
            figures = json.load(report_file).get("figures", {})
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if "ir_drop_pct" not in figures:
        fail(f"{path} has no figure ir_drop_pct")
    rails = {}
    for name, value in figures.items():
        match = RAIL_FIGURE.match(name)
        if match:
            rails[match.group(1) or match.group(2)] = float(value)
    return path, float(figures["ir_drop_pct"]), rails


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", default="build/signoff*/toa_chain/report.json")
    parser.add_argument("--top", default="build/signoff*/toa_combiner/report.json")
    args = parser.parse_args()

    # A level that reports only its worst rail is taken at that figure on every rail.
    levels = {level: level_drops(pattern) for level, pattern in (("partition", args.partition), ("top", args.top))}
    rails = sorted(set(levels["partition"][2]) | set(levels["top"][2])) or ["worst"]
    status = 0
    for level, (path, worst, _) in levels.items():
        verdict = "within" if worst <= SHARES_PCT[level] else "over"
        print(f"drop_sum: {level} {worst:.3f}% {verdict} its share of {SHARES_PCT[level]:g}% ({path})")
        status |= verdict == "over"
    sums = {}
    for rail in rails:
        sums[rail] = sum(drops.get(rail, worst) for _, worst, drops in levels.values())
        print(f"drop_sum: {rail} partition {levels['partition'][2].get(rail, levels['partition'][1]):.3f}% "
              f"+ top {levels['top'][2].get(rail, levels['top'][1]):.3f}% = {sums[rail]:.3f}%")
    worst_rail = max(sums, key=sums.get)
    if sums[worst_rail] > TOTAL_LIMIT_PCT or status:
        print(f"drop_sum: FAIL {sums[worst_rail]:.3f}% on {worst_rail} over both levels (at most {TOTAL_LIMIT_PCT:g}%, "
              f"shares {SHARES_PCT['partition']:g}% and {SHARES_PCT['top']:g}%)")
        sys.exit(1)
    print(f"drop_sum: PASS {sums[worst_rail]:.3f}% on {worst_rail} over both levels (at most {TOTAL_LIMIT_PCT:g}%)")


if __name__ == "__main__":
    main()
