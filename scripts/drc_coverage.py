#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import math
import os
import re
import sys

import klayout.db as db

# The deck's windows are read back from the clips that a run leaves in its drc/ folder. The windows split the
# layout's bounding box (not the DEF's die, which is 23 nm lower at the top) evenly, and a clip holds every
# shape that touches its window grown by this margin. The routing vias of every clip matched that exactly.
HALO_UM = 0.6
WINDOW_UM = 10.0
ROUTING_VIAS = (21, 25, 35, 45, 55, 65, 75, 85)  # V1 to V8
FILL_CELL = re.compile(r"^(FILLER|TAP|DECAP)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_")


class CoverageError(Exception):
    pass


# DEF READING

def def_tokens(path, section):
    with open(path) as def_file:
        inside = False
        for line in def_file:
            if not inside:
                inside = line.startswith(section + " ")
                continue
            if line.startswith("END " + section):
                return
            yield from line.split()
    raise CoverageError(f"{path}: no END {section}")


def read_die(path):
    with open(path) as def_file:
        units = None
        for line in def_file:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            if words[:1] == ["DIEAREA"] and units:
                numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise CoverageError(f"{path}: DIEAREA is not one rectangle")
                return units, tuple(numbers)
    raise CoverageError(f"{path}: no UNITS or DIEAREA")


def read_components(path, units):
    """Yields (name, cell, x, y, orientation) of every placed component."""
    tokens = def_tokens(path, "COMPONENTS")
    name = cell = None
    for token in tokens:
        if token == "-":
            name = next(tokens)
            cell = next(tokens)
        elif token in ("PLACED", "FIXED") and name:
            next(tokens)
            x = float(next(tokens)) / units
            y = float(next(tokens)) / units
            next(tokens)
            yield name, cell, x, y, next(tokens)


def read_pins(path, units):
    """Yields (pin, x, y) of every placed pin."""
    tokens = def_tokens(path, "PINS")
    name = None
    for token in tokens:
        if token == "-":
            name = next(tokens)
        elif token in ("PLACED", "FIXED") and name:
            next(tokens)
            x = float(next(tokens)) / units
            y = float(next(tokens)) / units
            yield name, x, y


def read_wiring(path, section, units):
    """Yields (net, layer, kind, box) of every wire, via and patch of a NETS or SPECIALNETS section."""
    tokens = def_tokens(path, section)
    net = layer = None
    last = None
    routing = False
    for token in tokens:
        if token == "-":
            net = next(tokens)
            routing = False
        elif token == "NEW":
            layer = next(tokens)
            routing = True
            last = None
        elif token == "+":
            option = next(tokens)
            if option in ("ROUTED", "FIXED", "COVER"):
                layer = next(tokens)
                routing = True
                last = None
            elif option in ("MASK", "SHAPE"):
                next(tokens)
            else:
                routing = False
        elif token == ";":
            routing = False
        elif not routing:
            continue
        elif token == "(":
            words = []
            for word in tokens:
                if word == ")":
                    break
                words.append(word)
            x = last[0] if words[0] == "*" else float(words[0]) / units
            y = last[1] if words[1] == "*" else float(words[1]) / units
            if last is not None:
                yield net, layer, "wire", (min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y))
            last = (x, y)
        elif token == "RECT":
            words = [next(tokens) for _ in range(6)]
            dx1, dy1, dx2, dy2 = (float(word) / units for word in words[1:5])
            yield net, layer, "patch", (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)
        elif token == "VIRTUAL":
            words = [next(tokens) for _ in range(4)]
            last = (float(words[1]) / units, float(words[2]) / units)
        elif re.fullmatch(r"-?\d+", token):
            pass  # special wire width
        elif last is not None:
            yield net, layer, "via", (last[0], last[1], last[0], last[1])


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# WINDOW GRID

class Grid:
    def __init__(self, die):
        self.x0, self.y0, self.x1, self.y1 = die
        self.columns = math.ceil((self.x1 - self.x0) / WINDOW_UM - 1e-9)
        self.rows = math.ceil((self.y1 - self.y0) / WINDOW_UM - 1e-9)
        self.pitch_x = (self.x1 - self.x0) / self.columns
        self.pitch_y = (self.y1 - self.y0) / self.rows

    @property
    def count(self):
        return self.columns * self.rows

    def box(self, column, row, halo=0.0):
        return (self.x0 + column * self.pitch_x - halo, self.y0 + row * self.pitch_y - halo,
                self.x0 + (column + 1) * self.pitch_x + halo, self.y0 + (row + 1) * self.pitch_y + halo)

    def span(self, box, halo=0.0):
        """Columns and rows whose boxes, grown by halo, meet box."""
        def indices(low, high, origin, pitch, limit):
            first = max(0, math.floor((low - origin - halo) / pitch - 1e-9))
            last = min(limit - 1, math.floor((high - origin + halo) / pitch + 1e-9))
            return range(first, last + 1)
        return (indices(box[0], box[2], self.x0, self.pitch_x, self.columns),
                indices(box[1], box[3], self.y0, self.pitch_y, self.rows))


def window_name(column, row):
    return f"c{column:02d}r{row:02d}"


def window_ranges(windows):
    """Windows as runs of rows in each column, such as c11r01-r10."""
    ranges = []
    for column in sorted({column for column, row in windows}):
        rows = sorted(row for window_column, row in windows if window_column == column)
        first = previous = rows[0]
        for row in rows[1:] + [None]:
            if row is not None and row == previous + 1:
                previous = row
                continue
            name = window_name(column, first)
            ranges.append(name if first == previous else f"{name}-r{previous:02d}")
            if row is not None:
                first = previous = row
    return " ".join(ranges)


# LAYOUT AND CLIPS

def via_boxes(layout, cell, region=None):
    boxes = []
    for via in ROUTING_VIAS:
        index = layout.find_layer(via, 0)
        if index is None:
            continue
        if region is None:
            shapes = cell.begin_shapes_rec(index)
        else:
            shapes = cell.begin_shapes_rec_touching(index, region)
        while not shapes.at_end():
            boxes.append(shapes.shape().bbox().transformed(shapes.trans()))
            shapes.next()
    return boxes


def identify_clip(path, grid, layout, top):
    """Returns the window of one clip: the only one whose grown box holds exactly the clip's routing vias."""
    clip = db.Layout()
    clip.read(path)
    tops = clip.top_cells()
    if len(tops) != 1:
        raise CoverageError(f"{path}: {len(tops)} top cells")
    vias = via_boxes(clip, tops[0])
    if not vias:
        raise CoverageError(f"{path}: no routing via to place the clip by")
    unit = clip.dbu
    low_x = max(box.left for box in vias) * unit
    high_x = min(box.right for box in vias) * unit
    low_y = max(box.bottom for box in vias) * unit
    high_y = min(box.top for box in vias) * unit
    candidates = []
    for column in range(grid.columns):
        for row in range(grid.rows):
            x0, y0, x1, y1 = grid.box(column, row, HALO_UM + 0.01)
            if x0 <= high_x and x1 >= low_x and y0 <= high_y and y1 >= low_y:
                candidates.append((column, row))
    matches = []
    for column, row in candidates:
        region = db.DBox(*grid.box(column, row, HALO_UM)).to_itype(layout.dbu)
        if len(via_boxes(layout, top, region)) == len(vias):
            matches.append((column, row))
    if len(matches) != 1:
        names = ", ".join(window_name(*match) for match in matches) or "none"
        raise CoverageError(f"{path}: {len(vias)} routing vias match {len(matches)} windows ({names}) "
                            f"of {len(candidates)} candidates")
    return matches[0]


# RUNS

def read_markers(path):
    counts = {}
    markers = []
    with open(path) as markers_file:
        for number, line in enumerate(markers_file, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 5:
                raise CoverageError(f"{path}:{number}: unparsed marker line")
            counts[words[0]] = counts.get(words[0], 0) + 1
            markers.append((words[0], tuple(float(word) for word in words[1:])))
    return counts, markers


def read_run(folder, grid, layout, top, cache):
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        raise CoverageError(f"{folder}: no report.json")
    with open(report_path) as report_file:
        report = json.load(report_file)
    drc = report.get("checks", {}).get("drc")
    if not isinstance(drc, dict) or "status" not in drc:
        raise CoverageError(f"{report_path}: no drc check")
    notes = " ".join(drc.get("notes", []))
    drawn = re.search(r"ran on (\d+) of the die's (\d+) windows", notes)
    if not drawn:
        raise CoverageError(f"{report_path}: no note of the windows drawn")
    if int(drawn.group(2)) != grid.count:
        raise CoverageError(f"{report_path}: {drawn.group(2)} windows in the die, {grid.count} in the grid")
    drc_folder = os.path.join(folder, "drc")
    clips = sorted((name for name in os.listdir(drc_folder) if re.fullmatch(r"window\d+\.gds", name)),
                   key=lambda name: int(name[6:-4]))
    if len(clips) != int(drawn.group(1)):
        raise CoverageError(f"{drc_folder}: {len(clips)} clips, the note says {drawn.group(1)}")
    # Placing a top clip takes about a third of a second, so the windows of a run are kept by its report's checksum.
    cache_path = None
    if cache:
        cache_path = os.path.join(cache, f"{checksum(report_path)}.json")
    if cache_path and os.path.isfile(cache_path):
        with open(cache_path) as cache_file:
            windows = [tuple(window) for window in json.load(cache_file)]
    else:
        windows = [identify_clip(os.path.join(drc_folder, clip), grid, layout, top) for clip in clips]
        if cache_path:
            os.makedirs(cache, exist_ok=True)
            with open(cache_path, "w") as cache_file:
                json.dump(windows, cache_file)
    if len(set(windows)) != len(windows):
        raise CoverageError(f"{drc_folder}: a window is drawn twice")
    counts, markers = read_markers(os.path.join(drc_folder, "violations.txt"))
    figures = {name: figure.get("value") for name, figure in drc.get("figures", {}).items()}
    judged = {item["name"][5:] for item in drc.get("items", []) if item["name"].startswith("rule/")}
    stock = sum(count for rule, count in counts.items() if rule not in judged)
    if figures.get("drc_stock_markers") != stock:
        raise CoverageError(f"{report_path}: {stock} markers outside judged rules in violations.txt, "
                            f"drc_stock_markers {figures.get('drc_stock_markers')}")
    minutes = None
    start_path = folder.rstrip("/") + ".start"
    if os.path.isfile(start_path):
        with open(start_path) as start_file:
            minutes = (os.path.getmtime(report_path) - float(start_file.read().split()[0])) / 60
    return {
        "run": os.path.basename(folder.rstrip("/")),
        "status": drc["status"],
        "windows": windows,
        "judged": figures.get("drc_violations"),
        "stock": stock,
        "rules": counts,
        "judged_rules": sorted(judged),
        "markers": [marker for marker in markers if marker[0] in judged],
        "minutes": minutes,
        "drc_seconds": drc.get("seconds"),
        "inputs": report.get("inputs", {}),
    }


# WHAT A WINDOW HOLDS

def window_contents(def_path, units, grid, instance_size=None):
    contents = {(column, row): {"instances": {}, "signal": {}, "power": {}, "cells": 0, "fill": 0,
                                "pins": 0} for column in range(grid.columns) for row in range(grid.rows)}
    instances = {}
    for name, cell, x, y, orientation in read_components(def_path, units):
        if instance_size and cell == instance_size[0]:
            instances[name] = (x, y, x + instance_size[1], y + instance_size[2])
            continue
        if not STANDARD_CELL.search(cell):
            continue
        columns, rows = grid.span((x, y, x, y))
        key = "fill" if FILL_CELL.match(cell) else "cells"
        for column in columns:
            for row in rows:
                if grid.box(column, row)[0] <= x < grid.box(column, row)[2] and \
                        grid.box(column, row)[1] <= y < grid.box(column, row)[3]:
                    contents[(column, row)][key] += 1
    for name, x, y in read_pins(def_path, units):
        columns, rows = grid.span((x, y, x, y))
        for column in columns:
            for row in rows:
                contents[(column, row)]["pins"] += 1
    for section, key in (("NETS", "signal"), ("SPECIALNETS", "power")):
        for net, layer, kind, box in read_wiring(def_path, section, units):
            columns, rows = grid.span(box)
            for column in columns:
                for row in rows:
                    counts = contents[(column, row)][key]
                    counts[layer] = counts.get(layer, 0) + 1
    for (column, row), content in contents.items():
        x0, y0, x1, y1 = grid.box(column, row)
        area = (x1 - x0) * (y1 - y0)
        for name, (a0, b0, a1, b1) in instances.items():
            overlap = max(0.0, min(x1, a1) - max(x0, a0)) * max(0.0, min(y1, b1) - max(y0, b0))
            if overlap > 0:
                content["instances"][name] = overlap / area
    return contents, instances


def describe(content, hierarchical):
    """Returns the window's class, its share in each partition instance, and the level's own wiring in it."""
    shares = sorted(content["instances"].items(), key=lambda item: -item[1])
    top_share = 1.0 - sum(share for name, share in shares)
    place = " ".join(f"{name}:{100 * share:.1f}%" for name, share in shares)
    if top_share > 0.0005:
        place = (place + " " if place else "") + f"top:{100 * top_share:.1f}%"
    signal = " ".join(f"{layer}:{count}" for layer, count in sorted(content["signal"].items()))
    power = " ".join(f"{layer}:{count}" for layer, count in sorted(content["power"].items()))
    if not hierarchical:
        place = ""
        kind = "logic" if content["cells"] else "fill and taps only" if content["fill"] else "no cells"
    elif shares and shares[0][1] >= 0.99 and not (content["cells"] or content["fill"] or content["pins"]):
        kind = "partition under top wires" if signal else "partition"
    else:
        kind = "top level"
    return kind, place, signal or "none", power or "none"


# COVERAGE THROUGH THE TOP

def placed_box(box, origin, orientation, size):
    """A block's box in the top, for the block placed at origin in a DEF orientation without rotation."""
    x0, y0, x1, y1 = box
    width, height = size
    if orientation in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orientation in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    if orientation not in ("N", "FN", "FS", "S"):
        raise CoverageError(f"orientation {orientation} is not read")
    return (origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1)


def through_parent(grid, cell, parent_gds, parent_def, parent_runs, cache):
    """Windows of this block that lie wholly inside windows that the top's draws checked, in some instance."""
    parent = db.Layout()
    parent.read(parent_gds)
    if len(parent.top_cells()) != 1:
        raise CoverageError(f"{parent_gds}: {len(parent.top_cells())} top cells")
    parent_top = parent.top_cells()[0]
    bounds = parent_top.dbbox()
    parent_grid = Grid((bounds.left, bounds.bottom, bounds.right, bounds.top))
    checksums = {checksum(parent_gds), checksum(parent_def)}
    drawn = db.Region()
    nanometre = 0.001
    for folder in parent_runs:
        run = read_run(folder, parent_grid, parent, parent_top, cache)
        if not checksums <= set(run["inputs"].values()):
            raise CoverageError(f"{run['run']}: ran on another GDS or DEF than {parent_gds} and {parent_def}")
        for window in run["windows"]:
            drawn.insert(db.DBox(*parent_grid.box(*window)).to_itype(nanometre))
    drawn.merge()
    units, die = read_die(parent_def)
    placements = [(name, (x, y), orientation) for name, placed, x, y, orientation in read_components(parent_def, units)
                  if placed == cell]
    if not placements:
        raise CoverageError(f"{parent_def}: no instance of {cell}")
    size = (grid.x1 - grid.x0, grid.y1 - grid.y0)
    through = {}
    for column in range(grid.columns):
        for row in range(grid.rows):
            for name, origin, orientation in placements:
                box = db.DBox(*placed_box(grid.box(column, row), origin, orientation, size)).to_itype(nanometre)
                if (db.Region(box) - drawn).is_empty():
                    through.setdefault((column, row), []).append(name)
    return through


# MAIN

def main():
    parser = argparse.ArgumentParser(
        description="Windows checked by each sign-off DRC draw, and the share of the die that the draws cover")
    parser.add_argument("--gds", required=True, help="the layout that the draws ran on")
    parser.add_argument("--def", dest="def_path", required=True, help="its DEF, for the die and the top's contents")
    parser.add_argument("--instance", help="CELL=DEF of a partition placed in the top, to say what each window holds")
    parser.add_argument("--table", help="CSV of every window and the runs that drew it")
    parser.add_argument("--cache", help="folder for the windows found in each run")
    parser.add_argument("--parent", nargs=2, metavar=("GDS", "DEF"), help="the top that places this block")
    parser.add_argument("--parent-runs", nargs="*", default=[], help="the top's drc draws")
    parser.add_argument("runs", nargs="+", help="sign-off run folders of drc draws")
    arguments = parser.parse_args()

    try:
        units, die = read_die(arguments.def_path)
        layout = db.Layout()
        layout.read(arguments.gds)
        if len(layout.top_cells()) != 1:
            raise CoverageError(f"{arguments.gds}: {len(layout.top_cells())} top cells")
        top = layout.top_cells()[0]
        bounds = top.dbbox()
        grid = Grid((bounds.left, bounds.bottom, bounds.right, bounds.top))
        if math.hypot(bounds.left - die[0], bounds.bottom - die[1]) > 0.001:
            raise CoverageError(f"{arguments.gds}: origin {bounds.p1} is not the DEF's die origin")
        checksums = {checksum(arguments.gds), checksum(arguments.def_path)}
        runs = [read_run(folder, grid, layout, top, arguments.cache) for folder in arguments.runs]
        for run in runs:
            if not checksums <= set(run["inputs"].values()):
                raise CoverageError(f"{run['run']}: ran on another GDS or DEF than {arguments.gds} and "
                                    f"{arguments.def_path}")

        drawn_by = {(column, row): [] for column in range(grid.columns) for row in range(grid.rows)}
        covered = set()
        for run in runs:
            new = len(set(run["windows"]) - covered)
            covered.update(run["windows"])
            for window in run["windows"]:
                drawn_by[window].append(run["run"])
            minutes = f"{run['minutes']:.1f} min" if run["minutes"] is not None else "time not recorded"
            stock_rules = " ".join(f"{rule}:{count}" for rule, count in sorted(run["rules"].items())
                                   if rule not in run["judged_rules"])
            print(f"{run['run']}: drc {run['status']}, {len(run['windows'])} windows, {new} new, "
                  f"{len(covered)} of {grid.count} so far; judged markers {run['judged']}, "
                  f"stock markers {run['stock']}; {minutes}")
            print(f"  windows {' '.join(window_name(*window) for window in sorted(run['windows']))}")
            print(f"  stock rules {stock_rules or 'none'}")
            for rule, box in run["markers"]:
                place = [window_name(*window) for window in run["windows"]
                         if grid.box(*window, HALO_UM)[0] <= box[0] <= grid.box(*window, HALO_UM)[2]
                         and grid.box(*window, HALO_UM)[1] <= box[1] <= grid.box(*window, HALO_UM)[3]]
                print(f"  judged {rule} at {box[0]:.4f} {box[1]:.4f} {box[2]:.4f} {box[3]:.4f} in {' '.join(place)}")

        size = None
        if arguments.instance:
            cell, instance_def = arguments.instance.split("=", 1)
            instance_units, instance_die = read_die(instance_def)
            size = (cell, instance_die[2] - instance_die[0], instance_die[3] - instance_die[1])
        contents, instances = window_contents(arguments.def_path, units, grid, size)
        if size and not instances:
            raise CoverageError(f"{arguments.def_path}: no instance of {size[0]}")

        through = {}
        if arguments.parent:
            through = through_parent(grid, top.name, *arguments.parent, arguments.parent_runs, arguments.cache)

        missing = sorted(window for window, names in drawn_by.items() if not names)
        for window in missing:
            kind, place, signal, power = describe(contents[window], bool(size))
            content = contents[window]
            inside = f"; inside the top's draws in {' '.join(through[window])}" if window in through else ""
            print(f"  never drawn {window_name(*window)} {kind}{', ' + place if place else ''}; "
                  f"signal wiring {signal}; power {power}; cells {content['cells']}, "
                  f"fill and taps {content['fill']}, pins {content['pins']}{inside}")

        classes = {}
        for window in missing:
            classes.setdefault(describe(contents[window], bool(size))[0], []).append(window)
        for kind, windows in sorted(classes.items()):
            print(f"  never drawn, {kind}: {len(windows)} windows, {window_ranges(windows)}")

        if arguments.table:
            with open(arguments.table, "w", newline="") as table_file:
                writer = csv.writer(table_file)
                header = ["window", "x0", "y0", "x1", "y1", "draws", "runs"]
                header += ["class", "place", "signal", "power", "cells", "fill_and_taps", "pins", "inside_top_draws"]
                writer.writerow(header)
                for window in sorted(drawn_by):
                    row = [window_name(*window)] + [f"{value:.3f}" for value in grid.box(*window)]
                    row += [len(drawn_by[window]), " ".join(drawn_by[window])]
                    content = contents[window]
                    row += list(describe(content, bool(size))) + [content["cells"], content["fill"], content["pins"]]
                    row.append(" ".join(through.get(window, [])))
                    writer.writerow(row)

        failed = [run["run"] for run in runs if run["status"] != "pass"]
        share = 100.0 * len(covered) / grid.count
        print(f"drc_coverage: {top.name} {len(covered)} of {grid.count} windows ({share:.1f}%) in "
              f"{len(runs)} draws, {len(missing)} never drawn; drc failed in {' '.join(failed) or 'no draw'}")
        if arguments.parent:
            joined = covered | set(through)
            print(f"drc_coverage: {top.name} {len(joined)} of {grid.count} windows "
                  f"({100.0 * len(joined) / grid.count:.1f}%) with the {len(arguments.parent_runs)} draws of "
                  f"the top, where {len(through)} lie wholly inside drawn windows of an instance")
        return 1 if failed else 0
    except (CoverageError, OSError, ValueError, KeyError, StopIteration) as error:
        print(f"drc_coverage: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
