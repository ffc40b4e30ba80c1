#!/usr/bin/env python3
import argparse
import glob
import json
import re
import sys
from dataclasses import dataclass

TOTAL_LIMIT_PCT = 3.0
SHARES_PCT = {"partition": 0.8, "top": 2.2}
CORNER = "SS"
POWER_CORNER = re.compile(r"\bcorner (\S+)$")
RAIL_ITEM = re.compile(r"^drop/(\w+)$")
RAIL_TEXT = re.compile(r"^([0-9.eE+-]+) %")


def fail(text):
    print(f"drop_sum: FAIL {text}")
    sys.exit(1)


@dataclass
class LevelDrop:
    path: str
    corner: str
    supply_v: float
    worst_pct: float
    rails: dict


def level_drops(pattern, level=None):
    """Drop per rail of one level, with the corner and supply it is a share of, from the one sign-off
    report that the pattern finds. With a level, the report must be a run of that level."""
    reports = sorted(glob.glob(pattern))
    if not reports:
        fail(f"no sign-off report matches {pattern}")
    if len(reports) > 1:
        fail(f"{len(reports)} sign-off reports match {pattern}: {', '.join(reports)}")
    path = reports[0]
    try:
        with open(path) as report_file:
            report = json.load(report_file)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if level is not None and report.get("name") != level:
        fail(f"{path} is a run of {report.get('name')}, not of {level}")
    figures = report.get("figures", {})
    checks = report.get("checks", {})
    for name in ("ir_drop_pct", "ir_drop_mv"):
        if name not in figures:
            fail(f"{path} has no figure {name}")
    for name in ("power", "ir"):
        if not isinstance(checks.get(name), dict) or not checks[name].get("items"):
            fail(f"{path} has no items of the check {name}")

    # CORNER AND SUPPLY
    # The power check names its corner, and the ir check gives the worst drop both in mV and as a share
    # of that corner's supply, so the supply follows from the two figures.
    totals = [item.get("text", "") for item in checks["power"]["items"] if item.get("name") == "total"]
    corners = [match.group(1) for match in map(POWER_CORNER.search, totals) if match]
    if len(corners) != 1:
        fail(f"{path} names no corner in the power check's total")
    worst_pct = float(figures["ir_drop_pct"])
    if worst_pct <= 0:
        fail(f"{path} gives a drop of {worst_pct}%, from which no supply follows")
    supply_v = float(figures["ir_drop_mv"]) / worst_pct / 10

    # RAILS
    rails = {}
    for item in checks["ir"]["items"]:
        match = RAIL_ITEM.match(item.get("name", ""))
        if not match:
            continue
        text = RAIL_TEXT.match(item.get("text", ""))
        if not text:
            fail(f"{path}: cannot read the drop of {item.get('name')}: {item.get('text')!r}")
        rails[match.group(1)] = float(text.group(1))
    if not rails:
        fail(f"{path} gives no drop per rail in the ir check")
    if abs(max(rails.values()) - worst_pct) > 0.001:
        fail(f"{path}: the worst rail reads {max(rails.values()):.4f}%, the figure ir_drop_pct {worst_pct:.4f}%")
    return LevelDrop(path, corners[0], supply_v, worst_pct, rails)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", default="build/signoff/toa_chain/report.json")
    parser.add_argument("--top", default="build/signoff/toa_combiner/report.json")
    parser.add_argument("--partition-level", help="sign-off level that the partition's run must be of")
    parser.add_argument("--top-level", help="sign-off level that the top's run must be of")
    parser.add_argument("--corner", default=CORNER, help="the corner that both levels' power and drop must be of")
    args = parser.parse_args()

    levels = {level: level_drops(pattern, name) for level, pattern, name in
              (("partition", args.partition, args.partition_level), ("top", args.top, args.top_level))}

    # The shares add only when both levels are of one corner and one supply.
    for level, drop in levels.items():
        if drop.corner != args.corner:
            fail(f"the {level}'s power and drop are at {drop.corner}, not at {args.corner} ({drop.path})")
    supplies = sorted(drop.supply_v for drop in levels.values())
    if supplies[-1] - supplies[0] > 0.005:
        fail(f"the levels' drops are shares of {supplies[0]:.3f} V and {supplies[-1]:.3f} V")
    supply = supplies[-1]
    basis = f"at {args.corner}, of {supply:.2f} V"

    status = 0
    for level, drop in levels.items():
        verdict = "within" if drop.worst_pct <= SHARES_PCT[level] else "over"
        print(f"drop_sum: {level} {drop.worst_pct:.3f}% {verdict} its share of {SHARES_PCT[level]:g}% {basis} "
              f"({drop.path})")
        status |= verdict == "over"
    rails = sorted(set(levels["partition"].rails) | set(levels["top"].rails))
    sums = {}
    for rail in rails:
        missing = [level for level, drop in levels.items() if rail not in drop.rails]
        if missing:
            fail(f"{' and '.join(missing)} gives no drop on {rail}")
        partition, top = levels["partition"].rails[rail], levels["top"].rails[rail]
        sums[rail] = partition + top
        print(f"drop_sum: {rail} partition {partition:.3f}% + top {top:.3f}% = {sums[rail]:.3f}% "
              f"({sums[rail] * supply * 10:.2f} mV {basis})")
    worst_rail = max(sums, key=sums.get)
    if sums[worst_rail] > TOTAL_LIMIT_PCT or status:
        print(f"drop_sum: FAIL {sums[worst_rail]:.3f}% on {worst_rail} over both levels {basis} "
              f"(at most {TOTAL_LIMIT_PCT:g}%, shares {SHARES_PCT['partition']:g}% and {SHARES_PCT['top']:g}%)")
        sys.exit(1)
    print(f"drop_sum: PASS {sums[worst_rail]:.3f}% on {worst_rail} over both levels {basis} "
          f"(at most {TOTAL_LIMIT_PCT:g}%)")


if __name__ == "__main__":
    main()
