#!/usr/bin/env python3
import argparse
import statistics
import sys


def read(path):
    slacks = {}
    try:
        with open(path) as lines:
            for number, line in enumerate(lines, 1):
                fields = line.split()
                if len(fields) != 5 or fields[1] not in ("max", "min"):
                    sys.exit(f"boundary: cannot read line {number} of {path}")
                slacks[(fields[0], fields[1])] = (float(fields[2]), fields[3], fields[4])
    except OSError as error:
        sys.exit(f"boundary: cannot read {path}: {error.strerror}")
    if not slacks:
        sys.exit(f"boundary: no slacks in {path}")
    return slacks


parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--flat", required=True)
parser.add_argument("--label", required=True)
parser.add_argument("--worst", type=int, default=20)
args = parser.parse_args()
views = read(args.views)
flat = read(args.flat)
if views.keys() != flat.keys():
    sys.exit(f"boundary: {args.label}: the two readings time different pins")

# AGREEMENT
# Over every pin, and over the pins whose flat slack is least, for each side.
for side, label in (("max", "setup"), ("min", "hold")):
    pins = [key for key in flat if key[1] == side]
    gaps = sorted(views[key][0] - flat[key][0] for key in pins)
    worst = sorted(pins, key=lambda key: flat[key][0])[:args.worst]
    worst_gap = max(abs(views[key][0] - flat[key][0]) for key in worst)
    print(f"boundary: {args.label} {label}, {len(pins)} pins, views minus flat mean {statistics.mean(gaps):.1f} ps, "
          f"from {gaps[0]:.1f} to {gaps[-1]:.1f} ps; {args.worst} least flat slacks within {worst_gap:.1f} ps")
    for key in worst[:3]:
        print(f"boundary:   {key[0]} flat {flat[key][0]:.1f} views {views[key][0]:.1f} ps "
              f"({flat[key][1]} to {flat[key][2]})")
