#!/usr/bin/env python3
import argparse
import re
import sys

CHANNEL_LIMIT_UM = 12.0
PARTITION_LAYERS = 6
TOP_LAYERS = 7
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
LAYER = re.compile(r"^M(\d+)$")


def read_def(path, sections):
    """Die, units, components and the signal wiring layers of a DEF."""
    design = {"die": None, "units": None, "components": [], "layers": set(), "wires": 0}
    section = None
    try:
        with open(path) as def_file:
            for line in def_file:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        design["units"] = int(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                        design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                    elif words[0] in sections:
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                elif section == "COMPONENTS" and words[0] == "-":
                    placement = line.split("+")[1:]
                    location = next((part.split() for part in placement if "(" in part), None)
                    if location and location[0] in ("PLACED", "FIXED", "COVER"):
                        design["components"].append((words[1], words[2], int(location[2]), int(location[3]), location[5]))
                elif section == "NETS":
                    for index, word in enumerate(words):
                        if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                            match = LAYER.match(words[index + 1])
                            if match:
                                design["layers"].add(int(match.group(1)))
                                design["wires"] += 1
    except OSError as error:
        return None, f"cannot read {path}: {error.strerror}"
    if design["die"] is None or design["units"] is None:
        return None, f"{path} has no DIEAREA or UNITS"
    return design, None


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def channels(top, partition, master):
    units = top["units"]
    width = (partition["die"][2] - partition["die"][0]) / partition["units"] * units
    height = (partition["die"][3] - partition["die"][1]) / partition["units"] * units
    boxes = {name: (x, y, x + width, y + height) for name, cell, x, y, _ in top["components"] if cell == master}
    cells = [(x, y) for _, cell, x, y, _ in top["components"] if CELL.search(cell) and not PHYSICAL.match(cell)]

    gaps = []
    names = sorted(boxes)
    for first in names:
        for second in names:
            a, b = boxes[first], boxes[second]
            for axis in (0, 1):
                other = 1 - axis
                gap = b[axis] - a[axis + 2]
                span = overlap(a[other], a[other + 2], b[other], b[other + 2])
                if gap <= 0 or span <= 0:
                    continue
                region = [0, 0, 0, 0]
                region[axis], region[axis + 2] = a[axis + 2], b[axis]
                region[other], region[other + 2] = max(a[other], b[other]), min(a[other + 2], b[other + 2])
                blocked = any(overlap(box[axis], box[axis + 2], region[axis], region[axis + 2]) > 0
                              and overlap(box[other], box[other + 2], region[other], region[other + 2]) > 0
                              for name, box in boxes.items() if name not in (first, second))
                if blocked:
                    continue
                inside = sum(1 for x, y in cells if region[0] <= x < region[2] and region[1] <= y < region[3])
                gaps.append((gap / units, first, second, "x" if axis == 0 else "y", inside, (region[axis], region[axis + 2])))
    return boxes, gaps


def layers(args):
    status = 0
    for level, path, highest in (("partition", args.partition_routed, PARTITION_LAYERS),
                                 ("top", args.top_routed, TOP_LAYERS)):
        if not path:
            print(f"layers: FAIL {level} not routed")
            status = 1
            continue
        routed, error = read_def(path, {"NETS"})
        if error:
            print(f"layers: FAIL {level} {error}")
            status = 1
        elif routed["wires"] == 0:
            print(f"layers: FAIL {level} not routed, {path} has no signal wires")
            status = 1
        else:
            used = sorted(routed["layers"])
            verdict = "PASS" if used[-1] <= highest else "FAIL"
            print(f"layers: {verdict} {level} signal wires on M{used[0]} to M{used[-1]} "
                  f"(M1 to M{highest}), {routed['wires']} segments in {path}")
            status |= verdict == "FAIL"
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", choices=("channels", "layers"), required=True)
    parser.add_argument("--top", help="placed or routed DEF of the top")
    parser.add_argument("--partition", help="DEF of the partition, for its outline")
    parser.add_argument("--partition-routed", help="routed DEF of the partition")
    parser.add_argument("--top-routed", help="routed DEF of the top")
    parser.add_argument("--master", default="toa_chain")
    args = parser.parse_args()
    status = 0
    if args.check == "layers":
        sys.exit(layers(args))

    # CHANNELS
    # The spine is the one gap between columns that holds the top's own logic. Every other gap between
    # neighbouring partitions is a plain channel.
    if not args.top or not args.partition:
        print("channels: FAIL give --top and --partition")
        sys.exit(1)
    top, error = read_def(args.top, {"COMPONENTS"})
    partition, error_partition = read_def(args.partition, set()) if not error else (None, None)
    if error or error_partition:
        print(f"channels: FAIL {error or error_partition}")
        status = 1
    else:
        boxes, gaps = channels(top, partition, args.master)
        if len(boxes) < 2:
            print(f"channels: FAIL {args.top} places {len(boxes)} {args.master}")
            status = 1
        else:
            column_gaps = [gap for gap in gaps if gap[3] == "x"]
            spine = max(column_gaps, key=lambda gap: gap[4]) if column_gaps else None
            spine_gaps = [gap for gap in column_gaps if spine and gap[5] == spine[5]]
            plain = [gap for gap in gaps if gap not in spine_gaps]
            for gap in sorted(gaps, key=lambda gap: (gap[1], gap[2])):
                kind = "spine" if gap in spine_gaps else "channel"
                print(f"channels: {gap[1]} to {gap[2]} along {gap[3]}: {gap[0]:.3f} um, {kind}, {gap[4]} cells")
            widest = max(plain, key=lambda gap: gap[0]) if plain else None
            if spine is None or spine[4] == 0:
                print("channels: FAIL no column gap holds the top's logic, so no spine is found")
                status = 1
            elif widest is None:
                print("channels: FAIL no channel between partitions")
                status = 1
            else:
                verdict = "PASS" if widest[0] <= CHANNEL_LIMIT_UM else "FAIL"
                print(f"channels: {verdict} widest plain channel {widest[0]:.3f} um, {widest[1]} to {widest[2]} "
                      f"(at most {CHANNEL_LIMIT_UM:g} um), {len(plain)} channels, spine {spine[0]:.3f} um "
                      f"between columns of {spine[1]} and {spine[2]}")
                status |= verdict == "FAIL"

    sys.exit(status)


if __name__ == "__main__":
    main()
