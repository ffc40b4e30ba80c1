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
    design = {"die": None, "die_points": 0, "units": None, "components": [], "layers": set(), "wires": 0, "pins": {},
              "pins_declared": None}
    section = None
    statement = []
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
                        design["die_points"] = len(numbers) // 2
                    elif words[0] in sections:
                        section = words[0]
                        if section == "PINS":
                            design["pins_declared"] = words[1]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                elif section == "COMPONENTS" and words[0] == "-":
                    placement = line.split("+")[1:]
                    location = next((part.split() for part in placement if "(" in part), None)
                    if location and location[0] in ("PLACED", "FIXED", "COVER"):
                        design["components"].append((words[1], words[2], int(location[2]), int(location[3]), location[5]))
                elif section == "PINS" and (statement or words[0] == "-"):
                    statement += line.replace("(", " ( ").replace(")", " ) ").split()
                    if statement[-1] == ";":
                        name, pin = read_pin(statement)
                        design["pins"][name] = pin
                        statement = []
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


# Shape axis and sign that give x and y in each orientation
ORIENT_X = {"N": (0, 1), "FS": (0, 1), "S": (0, -1), "FN": (0, -1), "E": (1, 1), "FW": (1, 1), "W": (1, -1), "FE": (1, -1)}
ORIENT_Y = {"N": (1, 1), "FN": (1, 1), "S": (1, -1), "FS": (1, -1), "E": (0, -1), "FE": (0, -1), "W": (0, 1), "FW": (0, 1)}


def read_pin(words):
    """Name of one PINS statement and the box around all its shapes, or why it has none."""
    name = words[1]
    ports, shapes, place = [], [], None
    index = 2
    try:
        while index < len(words):
            word = words[index]
            if word == "PORT":
                if shapes or place:
                    ports.append((shapes, place))
                shapes, place = [], None
            elif word in ("LAYER", "POLYGON"):
                index += 2
                while index < len(words) and words[index] not in ("(", "+", ";"):
                    index += 1
                points = []
                while index < len(words) and words[index] == "(":
                    points.append((int(words[index + 1]), int(words[index + 2])))
                    index += 4
                # An antenna figure names a layer with no shape
                if not points:
                    continue
                if word == "LAYER" and len(points) != 2:
                    raise ValueError
                shapes.append(points)
                continue
            elif word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                if place[2] not in ORIENT_X:
                    raise ValueError
                index += 6
                continue
            index += 1
    except (ValueError, IndexError):
        return name, {"box": None, "error": f"cannot read pin {name}"}
    ports.append((shapes, place))

    corners = []
    for shapes, place in ports:
        if place is None:
            return name, {"box": None, "error": f"pin {name} is not placed"}
        x, y, orient = place
        pick_x, sign_x = ORIENT_X[orient]
        pick_y, sign_y = ORIENT_Y[orient]
        for point in [point for shape in shapes for point in shape] or [(0, 0)]:
            corners.append((x + sign_x * point[pick_x], y + sign_y * point[pick_y]))
    xs, ys = [corner[0] for corner in corners], [corner[1] for corner in corners]
    return name, {"box": (min(xs), min(ys), max(xs), max(ys)), "error": None}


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


def find_spine(gaps):
    """The column gap with the most cells, and every column gap over the same span."""
    column_gaps = [gap for gap in gaps if gap[3] == "x"]
    spine = max(column_gaps, key=lambda gap: gap[4]) if column_gaps else None
    spine_gaps = [gap for gap in column_gaps if spine and gap[5] == spine[5]]
    return spine, spine_gaps


def outline(args):
    if not args.top or not args.partition:
        print("outline: FAIL give --top and --partition")
        return 1
    top, error = read_def(args.top, {"COMPONENTS", "PINS"})
    partition, error_partition = read_def(args.partition, set()) if not error else (None, None)
    if error or error_partition:
        print(f"outline: FAIL {error or error_partition}")
        return 1

    # DIE
    units = top["units"]
    die = top["die"]
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    print(f"outline: die {width:.3f} x {height:.3f} um, {width * height:.3f} um2 in {args.top}")
    problems = []
    if top["pins_declared"] is not None and str(len(top["pins"])) != top["pins_declared"]:
        problems.append(f"{len(top['pins'])} pins read where PINS declares {top['pins_declared']}")
    if top["die_points"] != 2:
        problems.append(f"DIEAREA has {top['die_points']} points, so the die is not read as a rectangle")
    if width > args.max_width:
        problems.append(f"die wider than {args.max_width:g} um")

    # SPINE
    boxes, gaps = channels(top, partition, args.master)
    spine, spine_gaps = find_spine(gaps)
    if len(boxes) < 2 or spine is None or spine[4] == 0:
        print(f"outline: FAIL {args.top} places {len(boxes)} {args.master} and no column gap holds the top's logic, "
              "so no spine is found")
        return 1
    low = max(gap[5][0] for gap in spine_gaps)
    high = min(gap[5][1] for gap in spine_gaps)
    south_gap = min(spine_gaps, key=lambda gap: boxes[gap[1]][1])
    west, east = south_gap[1], south_gap[2]

    # PINS UNDER THE SPINE
    # A result or AHB pin placed on another edge is a failure too, since the pin row must fit under the spine.
    south, elsewhere = [], []
    for name, pin in sorted(top["pins"].items()):
        if not name.startswith(("res_", "ahb_")):
            continue
        if pin["error"]:
            problems.append(pin["error"])
            continue
        box = pin["box"]
        distances = {"south": box[1] - die[1], "west": box[0] - die[0], "east": die[2] - box[2], "north": die[3] - box[3]}
        if min(distances, key=distances.get) != "south":
            elsewhere.append(name)
            continue
        clearance = min(box[0] - low, high - box[2]) / units
        south.append((clearance, name, box))

    wrong = [pin for pin in south if pin[0] < args.pin_margin]
    for clearance, name, box in wrong:
        under = [other for other, frame in boxes.items() if overlap(frame[0], frame[2], box[0], box[2]) > 0]
        if under:
            place = f"stands over {min(under, key=lambda other: boxes[other][1])}"
        elif clearance < 0:
            place = "lies outside the spine"
        else:
            place = f"is {clearance:.3f} um from the edge of {west if box[0] - low < high - box[2] else east}"
        print(f"outline: {name} at x {box[0] / units:.3f} to {box[2] / units:.3f} um {place}")
    for name in elsewhere:
        print(f"outline: {name} is not on the south edge")
    if elsewhere:
        problems.append(f"{len(elsewhere)} of the result and AHB pins off the south edge")
    if not south:
        problems.append("no result or AHB pin on the south edge")
    elif wrong:
        problems.append(f"{len(wrong)} of {len(south)} result and AHB pins outside the spine or within "
                        f"{args.pin_margin:g} um of a partition edge")

    # VERDICT
    verdict = "FAIL" if problems else "PASS"
    figures = f"die {width:.3f} x {height:.3f} um, {width * height:.3f} um2 (at most {args.max_width:g} um wide); "
    if south:
        nearest = min(south)
        figures += (f"{len(south)} result and AHB pins on the south edge, least clearance to a partition edge "
                    f"{nearest[0]:.3f} um ({nearest[1]}, at least {args.pin_margin:g} um); ")
    figures += f"spine {low / units:.3f} to {high / units:.3f} um, {(high - low) / units:.3f} um between {west} and {east}"
    print(f"outline: {verdict} {figures}" + "".join(f"; {problem}" for problem in problems))
    return int(bool(problems))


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
    parser.add_argument("--check", choices=("channels", "layers", "outline"), required=True)
    parser.add_argument("--top", help="placed or routed DEF of the top")
    parser.add_argument("--partition", help="DEF of the partition, for its outline")
    parser.add_argument("--partition-routed", help="routed DEF of the partition")
    parser.add_argument("--top-routed", help="routed DEF of the top")
    parser.add_argument("--master", default="toa_chain")
    parser.add_argument("--max-width", type=float, help="widest die in um, for the outline")
    parser.add_argument("--pin-margin", type=float, default=0.0,
                        help="least distance in um from a result or AHB pin to a partition edge")
    args = parser.parse_args()
    status = 0
    if args.check == "layers":
        sys.exit(layers(args))
    if args.check == "outline":
        if args.max_width is None:
            print("outline: FAIL give --max-width")
            sys.exit(1)
        sys.exit(outline(args))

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
            spine, spine_gaps = find_spine(gaps)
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
