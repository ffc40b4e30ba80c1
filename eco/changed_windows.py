#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "handoff"))
import def_routing  # noqa: E402

# A clip holds every shape within 0.6 um of its window, as the DRC draws and the stand-in build them.
GROWTH_UM = 0.6


def fail(text):
    print(f"changed_windows: FAIL {text}")
    sys.exit(1)


def path_points(signature):
    """Corner points of one path signature, in DEF units; '*' repeats the last coordinate, and a RECT patch
    gives its two corners from the last point."""
    words = signature.split()
    points = []
    last = [None, None]
    index = 0
    while index < len(words):
        if words[index] == "RECT" and index + 6 < len(words) and words[index + 1] == "(":
            # A patch, as offsets from the last point
            if None in last:
                raise def_routing.DefError(f"a path starts with a patch: {signature[:80]}")
            dx0, dy0, dx1, dy1 = (int(float(value)) for value in words[index + 2:index + 6])
            points += [(last[0] + dx0, last[1] + dy0), (last[0] + dx1, last[1] + dy1)]
            index += 7
        elif words[index] == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            coordinate = []
            for axis, value in enumerate(values[:2]):
                coordinate.append(last[axis] if value == "*" else int(float(value)))
            if None in coordinate:
                raise def_routing.DefError(f"a path starts with '*': {signature[:80]}")
            last = coordinate
            points.append(tuple(coordinate))
            index = end + 1
        else:
            index += 1
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--changed", required=True, help="DEF of the ECO'd layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--windows", required=True, help="window table of the level, as drc_coverage.py writes it")
    parser.add_argument("--out", required=True, help="table of the windows that hold a changed wire")
    args = parser.parse_args()

    try:
        layers, lef_vias, _ = def_routing.read_lef(args.lef)
        base = def_routing.read_def(args.base)
        changed = def_routing.read_def(args.changed)
        if base["units"] != changed["units"] or not base["units"]:
            fail("the two DEFs have different or no units")
        units = base["units"]
        vias_base = def_routing.via_table(base, lef_vias)
        vias_changed = def_routing.via_table(changed, lef_vias)
        boxes = []
        nets = 0
        for section in ("NETS", "SPECIALNETS"):
            before_all, after_all = base["sections"][section], changed["sections"][section]
            for name in sorted(set(before_all) | set(after_all)):
                before, after = before_all.get(name), after_all.get(name)
                if before == after:
                    continue
                old = collections.Counter(def_routing.wiring(before, vias_base, layers)[1]) if before else collections.Counter()
                new = collections.Counter(def_routing.wiring(after, vias_changed, layers)[1]) if after else collections.Counter()
                difference = (old - new) + (new - old)
                if not difference:
                    continue
                nets += 1
                for signature, _, _ in difference:
                    points = path_points(signature)
                    if not points:
                        fail(f"a changed path of {name} has no point")
                    xs = [x for x, _ in points]
                    ys = [y for _, y in points]
                    boxes.append((name, min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units))
    except (OSError, def_routing.DefError, ValueError) as error:
        fail(str(error))
    if not boxes:
        fail(f"{args.changed} has no wire that {args.base} lacks")

    with open(args.windows, newline="") as table:
        reader = csv.DictReader(table)
        fields = reader.fieldnames
        rows = list(reader)
    if not rows:
        fail(f"{args.windows} lists no window")
    selected = []
    for row in rows:
        x0, y0, x1, y1 = (float(row[key]) for key in ("x0", "y0", "x1", "y1"))
        x0, y0, x1, y1 = x0 - GROWTH_UM, y0 - GROWTH_UM, x1 + GROWTH_UM, y1 + GROWTH_UM
        hit = {name for name, bx0, by0, bx1, by1 in boxes if bx0 <= x1 and bx1 >= x0 and by0 <= y1 and by1 >= y0}
        if hit:
            # The stand-in runs the windows that the table lists as never drawn.
            selected.append({**row, "draws": "0", "runs": ""})
    with open(args.out, "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=fields)
        writer.writeheader()
        writer.writerows(selected)
    print(f"changed_windows: {len(selected)} windows of {len(rows)} hold a changed wire or via of {nets} nets "
          f"({len(boxes)} changed paths), listed in {args.out}")


if __name__ == "__main__":
    main()
