#!/usr/bin/env python3
"""Worst setup and hold by path group and mode: the flow's last timing beside sign-off's on one layout."""
import argparse
import re
import sys
from pathlib import Path

CORNERS = (("slow", "SS"), ("fast", "FF"))
MODES = ("func", "shift")


def worst_by_group(path, scale):
    """{group: (slack in ps, endpoint)} from a report of timing paths."""
    text = Path(path).read_text()
    found = {}
    group = endpoint = None
    for line in text.splitlines():
        if line.startswith("Endpoint:"):
            endpoint = line.split(None, 1)[1].strip()
        elif line.startswith("Path Group:"):
            group = line.split(":", 1)[1].strip()
        elif re.search(r"slack \((MET|VIOLATED)\)", line):
            if group is None:
                raise ValueError(f"{path}: slack line without a path group: {line.strip()}")
            slack = float(line.split()[0]) * scale
            if group not in found or slack < found[group][0]:
                found[group] = (slack, endpoint)
            group = endpoint = None
    if not found:
        raise ValueError(f"{path}: no timing path found")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--flow", required=True, help="prefix of the flow's group reports, as PREFIX_MODE_CORNER_SIDE.rpt")
    parser.add_argument("--signoff", required=True, help="sign-off run folder of the level")
    parser.add_argument("--bound", type=float, default=10.0, help="difference in ps that is marked")
    args = parser.parse_args()

    rows = []
    try:
        for mode in MODES:
            for corner, process in CORNERS:
                for side in ("setup", "hold"):
                    flow = worst_by_group(f"{args.flow}_{mode}_{corner}_{side}.rpt", 1.0)
                    signoff = worst_by_group(Path(args.signoff) / "timing" / mode / process / f"{side}.rpt", 1000.0)
                    for group in sorted(set(flow) | set(signoff)):
                        rows.append((mode, process, side, group, flow.get(group), signoff.get(group)))
    except (OSError, ValueError) as error:
        print(f"flow_vs_signoff: {args.level}: {error}")
        return 1

    print(f"| Mode | Corner | Check | Path group | Flow (ps) | Sign-off (ps) | Flow - sign-off (ps) |")
    print("|---|---|---|---|---|---|---|")
    marked = 0
    for mode, process, side, group, flow, signoff in rows:
        cells = [f"{flow[0]:+.1f}" if flow else "none", f"{signoff[0]:+.1f}" if signoff else "none"]
        if flow and signoff:
            difference = flow[0] - signoff[0]
            mark = " **" if abs(difference) > args.bound else ""
            marked += bool(mark)
            cells.append(f"{difference:+.1f}{mark}")
        else:
            cells.append("")
        print(f"| {mode} | {process} | {side} | {group} | " + " | ".join(cells) + " |")
    print(f"flow_vs_signoff: {args.level}: {len(rows)} rows, {marked} differ by more than {args.bound:g} ps (marked **)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
