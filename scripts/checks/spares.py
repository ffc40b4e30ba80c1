#!/usr/bin/env python3
import argparse
import math
import re
import sys

GRID_UM = 0.5
FINE_GRID_UM = 0.1
SPARE_PREFIX = "spare_"
MASTER = "{base}_ASAP7_75t_{vt}"
ROW = re.compile(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)"
                 r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?\s*;\s*$")
SET = re.compile(r"^\s*set\s+(\w+)\s+(.*)$")
GRADE_BLOCK = re.compile(r"^\s*if\s*\{\s*\$grade\s+(?:eq|==)\s+\"?(\w+)\"?\s*\}\s*\{\s*$")
SHAPE_BLOCK = re.compile(r"^\s*if\s*\{\s*\$shape\s+(?:eq|==)\s+\"?(\w+)\"?\s*\}\s*\{\s*$")
SHAPE = "wide"
NUMBER = re.compile(r"^[0-9]+(\.[0-9]*)?$")
ROTATED = {"E", "W", "FE", "FW"}
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)")


class CheckError(Exception):
    pass


# SETTINGS
# Values of plain set commands, at the top level of the file or in an if block on the speed grade. A
# setting inside any other block can't be read without Tcl, so it is refused.
def read_settings(path, names, grade, shape="wide"):
    try:
        with open(path) as settings_file:
            lines = settings_file.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    values = {}
    blocks = []
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        if line.lstrip().startswith("#"):
            continue
        code = line.split(";#")[0]
        match = SET.match(code)
        if match and match.group(1) in names:
            value = match.group(2).strip()
            if value.startswith("{"):
                while value.count("{") > value.count("}") and index < len(lines):
                    value += " " + lines[index].split(";#")[0].strip()
                    index += 1
                if value.count("{") != value.count("}") or not value.endswith("}"):
                    raise CheckError(f"{path}: unbalanced braces in the value of {match.group(1)}")
                value = value[1:-1]
            if any(block is None for block in blocks):
                raise CheckError(f"{path}:{index}: {match.group(1)} is set inside a block that the check cannot read")
            if all(block in (grade, "shape:" + shape) for block in blocks):
                values[match.group(1)] = value.split()
            continue
        grade_match = GRADE_BLOCK.match(code)
        if grade_match:
            blocks.append(grade_match.group(1))
            continue
        shape_match = SHAPE_BLOCK.match(code)
        if shape_match:
            blocks.append("shape:" + shape_match.group(1))
            continue
        change = code.count("{") - code.count("}")
        for _ in range(max(0, -change)):
            if not blocks:
                raise CheckError(f"{path}:{index}: unbalanced braces")
            blocks.pop()
        blocks.extend([None] * max(0, change))
    return values


def setting_number(values, name, path):
    value = values.get(name)
    if value is None:
        raise CheckError(f"{path} sets no {name}")
    if len(value) != 1 or not NUMBER.match(value[0]):
        raise CheckError(f"{path}: {name} is '{' '.join(value)}', not a plain number")
    return float(value[0])


# KIT ABSTRACTS
# Sizes of the macros and sites, and each macro's signal pins as name, direction and use.
def read_lefs(paths):
    sizes = {}
    sites = {}
    pins = {}
    for path in paths:
        try:
            with open(path) as lef_file:
                kind = name = pin = None
                for line in lef_file:
                    words = line.split()
                    # a macro's own SITE statement names its row site and opens no definition
                    if len(words) >= 2 and (words[0] == "MACRO" or (words[0] == "SITE" and kind != "MACRO")):
                        kind, name = words[0], words[1]
                        if kind == "MACRO":
                            pins[name] = {}
                    elif words and words[0] == "SIZE" and name and len(words) >= 4 and pin is None:
                        size = (float(words[1]), float(words[3]))
                        (sizes if kind == "MACRO" else sites)[name] = size
                    elif len(words) >= 2 and words[0] == "PIN" and kind == "MACRO":
                        pin = words[1]
                        pins[name][pin] = {"DIRECTION": None, "USE": "SIGNAL"}
                    elif len(words) >= 2 and words[0] in ("DIRECTION", "USE") and pin is not None:
                        pins[name][pin][words[0]] = words[1]
                    elif words and words[0] == "END" and len(words) > 1 and words[1] == pin:
                        pin = None
                    elif words and words[0] == "END" and len(words) > 1 and words[1] == name:
                        kind = name = pin = None
        except (OSError, ValueError) as error:
            raise CheckError(f"cannot read {path}: {error}")
    return sizes, sites, pins


# A spare gate has signal inputs, no clock and one signal output. Tie cells have no input and the spare
# flop a clock, so their outputs drive nets in every layout and never mark them used.
def gate_output(master, pins):
    signals = {pin: info for pin, info in pins.get(master, {}).items() if info["USE"] in ("SIGNAL", "CLOCK")}
    outputs = [pin for pin, info in signals.items() if info["DIRECTION"] == "OUTPUT"]
    inputs = [pin for pin, info in signals.items() if info["DIRECTION"] == "INPUT"]
    clocked = any(info["USE"] == "CLOCK" for info in signals.values())
    if inputs and not clocked and len(outputs) == 1:
        return outputs[0]
    return None


# LAYOUT
# Rows and the spare instances of a DEF, and the nets that each spare's pins are on.
def read_layout(path):
    units = None
    rows = []
    spares = []
    declared = None
    seen = 0
    statement = ""
    inside = False
    try:
        with open(path) as def_file:
            lines = enumerate(def_file, 1)
            for number, line in lines:
                if not inside:
                    if line.startswith("UNITS DISTANCE MICRONS"):
                        units = int(line.split()[3])
                    elif line.startswith("ROW "):
                        match = ROW.match(line.strip())
                        if not match:
                            raise CheckError(f"{path}:{number}: cannot read the row '{line.strip()}'")
                        rows.append(match.groups())
                    elif line.startswith("COMPONENTS "):
                        declared = int(line.split()[1])
                        inside = True
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                statement += line
                if ";" not in line:
                    continue
                words = statement.split()
                statement = ""
                if not words or words[0] != "-":
                    continue
                seen += 1
                if words[1].startswith(SPARE_PREFIX):
                    spares.append(read_spare(words, path, number))
            else:
                raise CheckError(f"{path} has no complete COMPONENTS section")
            connections = read_nets(lines, path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    except ValueError as error:
        raise CheckError(f"{path}: {error}")
    if units is None:
        raise CheckError(f"{path} has no UNITS")
    if declared is None or seen != declared:
        raise CheckError(f"{path}: read {seen} components of {declared}")
    return units, rows, spares, connections


# Each net's connections come before its first + or the closing semicolon. Wires and properties after
# them are skipped.
def read_nets(lines, path):
    declared = None
    for number, line in lines:
        if line.startswith("NETS "):
            declared = int(line.split()[1])
            break
    if declared is None:
        raise CheckError(f"{path} has no NETS section")
    connections = {}
    seen = 0
    name = None
    listed = []
    reading = False
    for number, line in lines:
        if line.startswith("END NETS"):
            break
        words = line.split()
        if words[:1] == ["-"]:
            if reading:
                raise CheckError(f"{path}:{number}: the net before line {number} has no end")
            seen += 1
            name, words, listed, reading, depth = words[1] if len(words) > 1 else None, words[2:], [], True, 0
            if name is None:
                raise CheckError(f"{path}:{number}: a net without a name")
        if reading:
            for word in words:
                depth += (word == "(") - (word == ")")
                if word in ("+", ";") and depth == 0:
                    add_connections(connections, name, " ".join(listed), path, number)
                    reading = False
                    break
                listed.append(word)
    else:
        raise CheckError(f"{path} has no complete NETS section")
    if reading:
        raise CheckError(f"{path}: the last net has no end")
    if seen != declared:
        raise CheckError(f"{path}: read {seen} nets of {declared}")
    return connections


def add_connections(connections, net, text, path, number):
    left = CONNECTION.sub("", text).strip()
    if left:
        raise CheckError(f"{path}:{number}: cannot read '{left[:60]}' in the connections of net {net}")
    for instance, pin in CONNECTION.findall(text):
        if instance.startswith(SPARE_PREFIX):
            connections.setdefault(instance, []).append((pin, net))


def read_spare(words, path, number):
    name, master = words[1], words[2]
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            if index + 5 >= len(words) or words[index + 1] != "(" or words[index + 4] != ")":
                raise CheckError(f"{path}:{number}: cannot read the placement of {name}")
            return name, master, word, int(words[index + 2]), int(words[index + 3]), words[index + 5]
        if word == "UNPLACED":
            return name, master, word, None, None, None
    raise CheckError(f"{path}:{number}: {name} has no placement")


# STANDARD-CELL AREA
# Rows of one x extent that follow each other merge into a rectangle (x0, y0, x1, y1) in database units.
def row_rectangles(rows, sites, units, path):
    extents = {}
    for name, site, x, y, orient, columns, lines, step_x, step_y in rows:
        if site not in sites:
            raise CheckError(f"{path}: row {name} is on site {site}, which no LEF defines")
        site_width, site_height = (round(size * units) for size in sites[site])
        columns, lines = int(columns or 1), int(lines or 1)
        width = columns * int(step_x) if columns > 1 else site_width
        height = lines * int(step_y) if lines > 1 else site_height
        x, y = int(x), int(y)
        extents.setdefault((x, x + width), []).append((y, y + height))
    rectangles = []
    for (x0, x1), spans in extents.items():
        spans.sort()
        y0, y1 = spans[0]
        for bottom, top in spans[1:]:
            if bottom <= y1:
                y1 = max(y1, top)
                continue
            rectangles.append((x0, y0, x1, y1))
            y0, y1 = bottom, top
        rectangles.append((x0, y0, x1, y1))
    return sorted(rectangles, key=lambda box: (box[1], box[0]))


# DISTANCE TO THE NEAREST SPARE
# Each sample row is one lower envelope of parabolas, one a spare: (x - xs)^2 + (y - ys)^2 over x.
def envelope(parabolas):
    positions = []
    offsets = []
    bounds = []
    for position, offset in parabolas:
        while positions:
            last, last_offset = positions[-1], offsets[-1]
            if position == last:
                if offset >= last_offset:
                    break
                positions.pop(), offsets.pop(), bounds.pop()
                continue
            crossing = ((offset + position * position) - (last_offset + last * last)) / (2.0 * (position - last))
            if crossing <= bounds[-1]:
                positions.pop(), offsets.pop(), bounds.pop()
                continue
            positions.append(position), offsets.append(offset), bounds.append(crossing)
            break
        else:
            positions.append(position), offsets.append(offset), bounds.append(-math.inf)
    return positions, offsets, bounds


def samples(low, high, step):
    count = max(1, math.ceil((high - low) / step - 1e-9))
    return [low + (high - low) * index / count for index in range(count + 1)], (high - low) / count


def farthest(rectangle, centres, step):
    """Largest sampled distance from the rectangle to the nearest centre, its point and the sampling error."""
    x0, y0, x1, y1 = rectangle
    xs, step_x = samples(x0, x1, step)
    ys, step_y = samples(y0, y1, step)
    ordered = sorted(centres)
    worst = (-1.0, None)
    for y in ys:
        positions, offsets, bounds = envelope([(cx, (y - cy) ** 2) for cx, cy in ordered])
        piece = 0
        for x in xs:
            while piece + 1 < len(positions) and bounds[piece + 1] <= x:
                piece += 1
            squared = (x - positions[piece]) ** 2 + offsets[piece]
            if squared > worst[0]:
                worst = (squared, (x, y))
    return math.sqrt(worst[0]), worst[1], math.hypot(step_x, step_y) / 2


def largest_distance(rectangles, centres, step):
    distance, location, error = -1.0, None, 0.0
    for rectangle in rectangles:
        rectangle_distance, point, rectangle_error = farthest(rectangle, centres, step)
        error = max(error, rectangle_error)
        if rectangle_distance > distance:
            distance, location = rectangle_distance, point
    return distance, location, error


# ONE LEVEL
# A spare gate whose output is on a net was used by a metal change. The kinds with a used spare are measured
# from their free spares against the remaining bound, which a level with used spares must be given.
def check_level(level, def_path, settings_path, remaining_path, kinds, per_group, masters, sizes, sites, pins, grade):
    failures = []
    settings = read_settings(settings_path, {"spare_groups", "spare_distance"}, grade, SHAPE)
    groups = setting_number(settings, "spare_groups", settings_path)
    bound = setting_number(settings, "spare_distance", settings_path)
    if groups != int(groups) or groups < 1:
        raise CheckError(f"{settings_path}: spare_groups is {groups:g}, where a whole count of one or more groups belongs")
    groups = int(groups)
    units, rows, spares, connections = read_layout(def_path)
    if not rows:
        raise CheckError(f"{def_path} has no rows")
    if not spares:
        raise CheckError(f"no spare instances ({SPARE_PREFIX}*) in {def_path}")

    # USED SPARES
    used = {}
    for name, master, *_ in spares:
        output = gate_output(master, pins)
        nets = [net for pin, net in connections.get(name, []) if pin == output]
        if output and nets:
            used[name] = nets
    if used and remaining_path is None:
        raise CheckError(f"{len(used)} spares are used and no remaining bound is given")
    if remaining_path is not None and not used:
        raise CheckError(f"a remaining bound is given in {remaining_path}, but no spare is used")
    remaining = None
    if remaining_path is not None:
        remaining_settings = read_settings(remaining_path, {"spare_distance_remaining"}, grade)
        remaining = setting_number(remaining_settings, "spare_distance_remaining", remaining_path)

    # COUNTS AND PLACEMENT
    by_master = {master: [] for master in masters.values()}
    free_by_master = {master: [] for master in masters.values()}
    used_by_master = {master: 0 for master in masters.values()}
    loose = [spare[0] for spare in spares if spare[2] != "FIXED"]
    strangers = sorted({spare[1] for spare in spares if spare[1] not in by_master})
    for name, master, status, x, y, orient in spares:
        if master in by_master and x is not None:
            width, height = sizes[master]
            if orient in ROTATED:
                width, height = height, width
            centre = (x + width * units / 2, y + height * units / 2)
            by_master[master].append(centre)
            if name in used:
                used_by_master[master] += 1
            else:
                free_by_master[master].append(centre)
    if loose:
        failures.append(f"{level} {len(loose)} spares not FIXED ({', '.join(loose[:3])}{' ...' if len(loose) > 3 else ''})")
    if strangers:
        count = sum(1 for spare in spares if spare[1] in strangers)
        failures.append(f"{level} {count} spares of masters outside the mix ({', '.join(strangers)})")

    # AREA
    rectangles = row_rectangles(rows, sites, units, def_path)
    widest = max(masters.values(), key=lambda master: sizes[master][0])
    least_width = round(sizes[widest][0] * units)
    judged = [box for box in rectangles if box[2] - box[0] >= least_width]
    narrow = [box for box in rectangles if box[2] - box[0] < least_width]
    if not judged:
        raise CheckError(f"{def_path}: no row rectangle is as wide as {widest}")

    def area(boxes):
        return sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes) / units ** 2

    def point(xy):
        return f"({xy[0] / units:.3f}, {xy[1] / units:.3f})"

    print(f"spares: {level} {len(spares)} spares in {def_path}, {area(judged):.1f} um2 of rows in {len(judged)} "
          f"rectangles judged, settings {settings_path}")
    if used:
        shown = ", ".join(f"{name} ({' '.join(nets)})" for name, nets in sorted(used.items()))
        print(f"spares: {level} used {len(used)}, remaining bound {remaining:g} um from {remaining_path}: {shown}")
    if narrow:
        shown = ", ".join(f"{point(box[:2])} to {point(box[2:])}" for box in narrow[:4])
        print(f"spares: {level} unjudged {len(narrow)} rectangles of {area(narrow):.1f} um2 narrower than {widest} "
              f"({sizes[widest][0]:.3f} um), which hold no whole group: {shown}{' ...' if len(narrow) > 4 else ''}")

    # DISTANCES
    worst_error = 0.0
    worst = {}
    for kind in kinds:
        master = masters[kind]
        taken = used_by_master[master]
        centres = free_by_master[master]
        kind_bound = remaining if taken else bound
        label = "remaining bound" if taken else "bound"
        expected = groups * per_group[kind]
        line = f"spares: {level} {kind} count {expected}/{len(by_master[master])}"
        if used:
            line += f", used {taken}, free {len(centres)}"
        if len(by_master[master]) != expected:
            failures.append(f"{level} {kind} found {len(by_master[master])} of {expected}")
        if not centres:
            print(f"{line}, no {'free ' if taken else ''}spare to measure from, {label} {kind_bound:g} um")
            failures.append(f"{level} {kind} has no {'free ' if taken else ''}spare to measure from")
            continue
        step = GRID_UM * units
        distance, location, error = largest_distance(judged, centres, step)
        if distance <= kind_bound * units < distance + error:
            step = FINE_GRID_UM * units
            distance, location, error = largest_distance(judged, centres, step)
        worst_error = max(worst_error, error)
        line += (f", largest distance {distance / units:.3f} um at {point(location)} "
                 f"(sampled every {step / units:g} um or less, at most {error / units:.3f} um short), "
                 f"{label} {kind_bound:g} um")
        if narrow:
            unjudged, unjudged_at, _ = largest_distance(narrow, centres, GRID_UM * units)
            line += f", unjudged narrow rows {unjudged / units:.3f} um at {point(unjudged_at)}"
        print(line)
        if distance > kind_bound * units:
            failures.append(f"{level} {kind} largest distance {distance / units:.3f} um over {kind_bound:g} um")
        elif distance + error > kind_bound * units:
            failures.append(f"{level} {kind} largest distance {distance / units:.3f} um is within the sampling "
                            f"error of {error / units:.3f} um under {kind_bound:g} um")
        if label not in worst or distance / units > worst[label][0]:
            worst[label] = (distance / units, kind)

    summary = []
    sampling = f"sampling error at most {worst_error / units:.3f} um"
    if "bound" in worst:
        distance, kind = worst["bound"]
        summary.append(f"largest distance {distance:.3f} um of {bound:g} um ({kind}, {sampling})")
    if "remaining bound" in worst:
        distance, kind = worst["remaining bound"]
        summary.append(f"{len(used)} spares used, largest distance to a free spare of a used kind {distance:.3f} um "
                       f"of {remaining:g} um ({kind}, {sampling})")
    return failures, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="cell choice settings with spare_group and spare_vt")
    parser.add_argument("--lef", action="append", default=[], help="kit LEF with the sites and spare masters")
    parser.add_argument("--level", nargs=3, action="append", default=[], metavar=("NAME", "DEF", "SETTINGS"))
    parser.add_argument("--remaining", nargs=2, action="append", default=[], metavar=("NAME", "SETTINGS"),
                        help="settings with spare_distance_remaining for a level whose spares a change has used")
    parser.add_argument("--grade", default="1100")
    parser.add_argument("--shape", default="wide", help="floorplan shape whose settings blocks apply (wide or tall)")
    args = parser.parse_args()
    global SHAPE
    SHAPE = args.shape

    failures = []
    summaries = []
    try:
        if not args.level:
            raise CheckError("no level given")
        remaining = dict(args.remaining)
        if len(remaining) != len(args.remaining):
            raise CheckError("a level is given two remaining bounds")
        strays = sorted(set(remaining) - {level for level, _, _ in args.level})
        if strays:
            raise CheckError(f"a remaining bound is given for {', '.join(strays)}, which is no level of the check")
        cells = read_settings(args.cells, {"spare_group", "spare_vt"}, args.grade)
        for name in ("spare_group", "spare_vt"):
            if not cells.get(name):
                raise CheckError(f"{args.cells} sets no {name}")
        if len(cells["spare_vt"]) != 1:
            raise CheckError(f"{args.cells}: spare_vt is '{' '.join(cells['spare_vt'])}', not one threshold voltage")
        sizes, sites, pins = read_lefs(args.lef)
        per_group = {}
        for base in cells["spare_group"]:
            per_group[base] = per_group.get(base, 0) + 1
        kinds = list(per_group)
        masters = {base: MASTER.format(base=base, vt=cells["spare_vt"][0]) for base in kinds}
        missing = [master for master in masters.values() if master not in sizes]
        if missing:
            raise CheckError(f"no LEF given defines {', '.join(missing)}")
    except CheckError as error:
        print(f"check-spares: FAIL {error}")
        sys.exit(1)

    for level, def_path, settings_path in args.level:
        try:
            level_failures, summary = check_level(level, def_path, settings_path, remaining.get(level), kinds,
                                                         per_group, masters, sizes, sites, pins, args.grade)
        except CheckError as problem:
            print(f"spares: {level} cannot be judged: {problem}")
            failures.append(f"{level} {problem}")
            continue
        failures += level_failures
        if summary:
            summaries.append(f"{level} {', '.join(summary)}")

    if failures:
        print(f"check-spares: FAIL {'; '.join(failures)}")
        sys.exit(1)
    print(f"check-spares: PASS {len(kinds)} kinds in groups of {len(cells['spare_group'])} at every level, "
          f"counts as set, every spare FIXED; {'; '.join(summaries)}")


if __name__ == "__main__":
    main()
