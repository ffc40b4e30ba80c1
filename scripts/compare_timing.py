#!/usr/bin/env python3
"""Worst setup and hold by path group, mode and corner of two sign-off runs, and the move between them."""
import argparse
import sys
from pathlib import Path

from flow_vs_signoff import worst_by_group

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--base", required=True, help="sign-off run folder of the layout")
    parser.add_argument("--other", required=True, help="sign-off run folder of the other build")
    args = parser.parse_args()

    print("| Mode | Corner | Check | Path group | Layout (ps) | Perturbed (ps) | Move (ps) |")
    print("|---|---|---|---|---|---|---|")
    worst_move = None
    try:
        for mode in MODES:
            for corner in CORNERS:
                for side in ("setup", "hold"):
                    base = worst_by_group(Path(args.base) / "timing" / mode / corner / f"{side}.rpt", 1000.0)
                    other = worst_by_group(Path(args.other) / "timing" / mode / corner / f"{side}.rpt", 1000.0)
                    for group in sorted(set(base) | set(other)):
                        if group not in base or group not in other:
                            raise ValueError(f"{mode} {corner} {side}: group {group} is in one run only")
                        move = other[group][0] - base[group][0]
                        if worst_move is None or move < worst_move[0]:
                            worst_move = (move, mode, corner, side, group)
                        print(f"| {mode} | {corner} | {side} | {group} | {base[group][0]:+.1f} | "
                              f"{other[group][0]:+.1f} | {move:+.1f} |")
    except (OSError, ValueError) as error:
        print(f"compare_timing: {args.level}: {error}")
        return 1
    move, mode, corner, side, group = worst_move
    print(f"compare_timing: {args.level}: largest loss {move:+.1f} ps ({mode} {corner} {side}, {group})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
