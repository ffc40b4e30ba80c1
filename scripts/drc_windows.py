#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import csv
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

GROWTH_UM = 0.6
GATE = (7, 0)

# The deck's latch-up rule looks 30 um around each transistor for a tap, which a clip grown by 0.6 um does not
# hold, so it flags every window that has no tap column of its own. Where it does, the rule is decided on a
# second clip that holds the well, active and select shapes 30.6 um around the window and the gates of the
# window alone, so that only the window's transistors are judged against every tap in reach.
LATCH_UP = "ACTIVE.LUP.1"
LATCH_UP_GROWTH_UM = 30.6
LATCH_UP_LAYERS = ((1, 0), (11, 0), (12, 0), (13, 0))


def fail(text):
    print(f"drc_windows: FAIL {text}")
    sys.exit(1)


def digest(*parts):
    return hashlib.sha256("\n".join(parts).encode()).hexdigest()


def file_digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# STOCK RULES

def stock_rules(runs):
    """Rules in which sign-off's draws found markers that it did not judge."""
    rules = set()
    for folder in runs:
        report_path = os.path.join(folder, "report.json")
        listing_path = os.path.join(folder, "drc", "violations.txt")
        if not (os.path.isfile(report_path) and os.path.isfile(listing_path)):
            fail(f"{folder} holds no drc report and violations list")
        with open(report_path) as report_file:
            drc = json.load(report_file).get("checks", {}).get("drc")
        if not isinstance(drc, dict) or "items" not in drc:
            fail(f"{report_path} has no drc check")
        judged = {item["name"][5:] for item in drc["items"] if item["name"].startswith("rule/")}
        with open(listing_path) as listing:
            for number, line in enumerate(listing, 1):
                words = line.split()
                if not words:
                    continue
                if len(words) != 5:
                    fail(f"{listing_path}:{number}: unparsed marker line")
                if words[0] not in judged:
                    rules.add(words[0])
    return rules


def passed(folder):
    with open(os.path.join(folder, "report.json")) as report_file:
        return json.load(report_file)["checks"]["drc"]["status"] == "pass"


# WINDOWS

def windows(path, sample):
    """Windows that no draw reached, or with a sample run's name, the windows that run drew."""
    with open(path, newline="") as table:
        rows = list(csv.DictReader(table))
    if sample:
        rows = [row for row in rows if sample in row["runs"].split()]
    else:
        rows = [row for row in rows if row["draws"] == "0"]
    return [(row["window"], tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1"))) for row in rows]


# A clip holds every shape that touches the window grown by 0.6 um, whole and flattened to the top, as in
# sign-off's own clips. Cutting shapes at the clip edge instead gave markers of the cuts, and the deck's
# hierarchical mode reported them in the coordinates of the cut cells, so they could not be told from
# markers inside the window. Texts are left out, also as in sign-off's clips.
def write_clip(layout, cell, box, path, growth, pins=(), with_layout=True):
    """growth maps (layer, datatype) to its margin in um; layers that it does not name are left out. pins are
    (layer, datatype) and polygon pairs in the cell's database units, drawn flat where they touch the grown box."""
    flat = db.Layout()
    flat.dbu = layout.dbu
    target = flat.create_cell(cell.name)
    x0, y0, x1, y1 = box
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        margin = growth.get((info.layer, info.datatype))
        if margin is None or not with_layout:
            continue
        region = db.DBox(x0 - margin, y0 - margin, x1 + margin, y1 + margin).to_itype(layout.dbu)
        shapes = target.shapes(flat.layer(info.layer, info.datatype))
        found = cell.begin_shapes_rec_touching(index, region)
        while not found.at_end():
            shape = found.shape()
            if shape.is_box():
                shapes.insert(shape.box.transformed(found.trans()))
            elif shape.is_polygon() or shape.is_path():
                shapes.insert(shape.polygon.transformed(found.trans()))
            found.next()
    for layer, polygon in pins_near(pins, box, growth, layout.dbu):
        target.shapes(flat.layer(*layer)).insert(polygon)
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    flat.write(path, options)


# SRAM PINS
# The kit's SRAM model has no layout, so its cell stays empty in the GDS. Sign-off's clips of the partition
# hold the LEF's pin shapes of each empty cell that the level places itself (signal and supply pins, no
# obstructions), flat in the clip's cell on the deck's drawn metal layer and chosen as every other shape is.
# Its clips of the top hold none for the SRAMs inside the placed partitions. The clips here carry the same.
def deck_layers(deck_text):
    """The deck's input layers by their upper-case names, as the LEF names them (m4 = input(40, 0) gives M4)."""
    return {name.upper(): (int(layer), int(datatype)) for name, layer, datatype in
            re.findall(r"^(\w+)\s*=\s*input\((\d+),\s*(\d+)\)", deck_text, flags=re.MULTILINE)}


def lef_pins(path, macro, layers):
    """Pin shapes of one MACRO of a LEF file, as (layer, datatype) and DPolygon pairs in um."""
    try:
        with open(path) as source:
            text = re.sub(r"#[^\n]*", "", source.read())
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    tokens = re.findall(r";|[^\s;]+", text)
    shapes = []
    found = in_macro = in_port = False
    pin = layer = None
    position = 0

    def statement(start):
        end = tokens.index(";", start)
        return tokens[start:end], end + 1

    while position < len(tokens):
        word = tokens[position]
        if word == "MACRO" and not in_macro:
            in_macro = tokens[position + 1] == macro
            found = found or in_macro
            position += 2
        elif not in_macro:
            position += 1
        elif word == "END":
            following = tokens[position + 1] if position + 1 < len(tokens) else ""
            if following == macro:
                break
            if pin is not None and following == pin:
                pin = None
                position += 2
            else:
                in_port = False
                position += 1
        elif word == "PIN":
            pin = tokens[position + 1]
            position += 2
        elif word in ("PORT", "OBS"):
            in_port = word == "PORT" and pin is not None
            position += 1
        elif word == "ORIGIN":
            words, position = statement(position)
            if any(float(value) != 0 for value in words[1:]):
                fail(f"{path}: {macro} has an ORIGIN other than 0 0, which the clips do not handle")
        elif in_port and word == "LAYER":
            words, position = statement(position)
            layer = words[1]
        elif in_port and word in ("RECT", "POLYGON"):
            words, position = statement(position)
            if "ITERATE" in words:
                fail(f"{path}: {macro} pin {pin} has an ITERATE shape, which the clips do not handle")
            numbers = [float(value) for value in words[1:] if value != "MASK"]
            if words[1] == "MASK":
                numbers = numbers[1:]
            if layer not in layers:
                fail(f"{path}: {macro} pin {pin} lies on {layer}, which the deck does not read")
            if word == "RECT":
                shape = db.DPolygon(db.DBox(*numbers))
            else:
                shape = db.DPolygon([db.DPoint(x, y) for x, y in zip(numbers[0::2], numbers[1::2])])
            shapes.append((layers[layer], shape))
        elif in_port and word == "VIA":
            fail(f"{path}: {macro} pin {pin} has a VIA, which the clips do not handle")
        else:
            words, position = statement(position)
    if not found:
        fail(f"{path} has no MACRO {macro}")
    if not shapes:
        fail(f"{path}: MACRO {macro} has no pin shapes")
    return shapes


def defines(path, macro):
    try:
        with open(path) as source:
            return re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$", source.read(), flags=re.MULTILINE) is not None
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def level_pins(layout, cell, lef_files, platform, layers):
    """Pin shapes of the empty cells that the level places itself, in the level's database units, and the
    number of placements of each such cell."""
    placements = {}
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index)
        if child.is_empty():
            placements.setdefault(child.name, []).extend(instance.cell_inst.each_cplx_trans())
    pins = []
    for name, transforms in sorted(placements.items()):
        if lef_files:
            paths = [path for path in lef_files if defines(path, name)]
        else:
            paths = [os.path.join(platform, "lef", f"{name}.lef")]
        if len(paths) != 1:
            fail(f"{name} is placed without layout, and {len(paths)} of the given LEF files define it")
        shapes = lef_pins(paths[0], name, layers)
        for transform in transforms:
            pins.extend((layer, shape.to_itype(layout.dbu).transformed(transform)) for layer, shape in shapes)
    return pins, {name: len(transforms) for name, transforms in placements.items()}


def pins_near(pins, box, growth, dbu):
    x0, y0, x1, y1 = box
    near = []
    for layer, polygon in pins:
        margin = growth.get(layer)
        if margin is not None and polygon.bbox().touches(
                db.DBox(x0 - margin, y0 - margin, x1 + margin, y1 + margin).to_itype(dbu)):
            near.append((layer, polygon))
    return near


def every_layer(layout, margin):
    return {(info.layer, info.datatype): margin for info in (layout.get_info(index) for index in layout.layer_indexes())}


# DECK

# The clip is flat, so the deck runs flat as sign-off runs it, with no tiles and a set thread count. On these
# clips its hierarchical mode gave the same markers and ran slower.
def deck_copy(deck, threads, folder):
    """The flow's deck, set for flat clips, written beside them."""
    with open(deck) as source:
        text = source.read()
    if deck.endswith(".lydrc"):
        text = ElementTree.fromstring(text).findtext("text") or ""
    for setting, replacement in ((r"threads\(\d+\)", f"threads({threads})"), (r"deep", "flat"),
                                 (r"tiles\([^)]*\)", ""), (r"tile_borders\([^)]*\)", "")):
        text, count = re.subn(rf"^{setting}$", replacement, text, flags=re.MULTILINE)
        if count != 1:
            fail(f"{deck} has {count} lines that match {setting}, not one")
    path = os.path.join(folder, "deck.drc")
    with open(path, "w") as copy:
        copy.write(text)
    return path, text


def run_deck(deck, name, path, folder, key):
    report = os.path.abspath(os.path.join(folder, f"{name}.lyrdb"))
    log = os.path.join(folder, f"{name}.log")
    with open(log, "w") as output:
        status = subprocess.call(["klayout", "-b", "-r", deck, "-rd", f"in_gds={os.path.abspath(path)}",
                                  "-rd", f"report_file={report}"], stdout=output, stderr=subprocess.STDOUT)
    return name, status, report, log, key


# A window's report is kept with a key of the layout, the window and the deck, and is used again while the
# key holds, so that a repeated run only checks what changed.
def cached(folder, name, key):
    key_path = os.path.join(folder, f"{name}.key")
    if not os.path.isfile(key_path) or not os.path.isfile(os.path.join(folder, f"{name}.lyrdb")):
        return False
    with open(key_path) as key_file:
        return key_file.read().strip() == key


def keep(folder, name, key):
    with open(os.path.join(folder, f"{name}.key"), "w") as key_file:
        key_file.write(key + "\n")


# MARKERS

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")


def rule_names(root, report):
    """The rule of each category. The deck leaves one category unnamed, and in others it joins the rule, the rule
    again and the description into the name."""
    names = {}
    categories = root.find("categories")
    if categories is None:
        fail(f"{report} lists no categories")
    for category in categories.iter("category"):
        name = category.findtext("name", "")
        rule = name.strip()
        if not rule:
            rule = category.findtext("description", "").split(" : ")[0].strip()
        elif " : " in rule:
            rule = rule.split(" : ")[0]
            half = len(rule) // 2
            if len(rule) % 2 == 0 and rule[:half] == rule[half:]:
                rule = rule[:half]
        if not rule or " " in rule:
            fail(f"{report}: no rule name in category '{name}'")
        names[name] = rule
    return names


def report_items(report, top):
    """Each marker of a report as its rule, its place as the report writes it, and its coordinates."""
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {report}: {error}")
    names = rule_names(root, report)
    items = []
    for item in root.find("items").iter("item"):
        category = item.findtext("category", "")
        if len(category) >= 2 and category[0] == category[-1] == "'":
            category = category[1:-1]
        if category not in names:
            fail(f"{report}: a marker of the unlisted category '{category}'")
        rule = names[category]
        if item.findtext("cell", "") != top:
            fail(f"{report}: a marker of {rule} lies in cell {item.findtext('cell')}, not in the flat clip")
        values = tuple(text.text or "" for text in item.iter("value"))
        numbers = [float(value) for text in values for value in NUMBER.findall(text)]
        if len(numbers) < 2 or len(numbers) % 2:
            fail(f"{report}: a marker of {rule} has no place")
        items.append((rule, values, numbers))
    return items


def markers(report, top, window, excused=None):
    """Markers by rule that touch the window proper, the number that lie in the margin alone, and the number
    left out because the same marker stands in excused, a Counter of rule and place."""
    excused = collections.Counter(excused or {})
    x0, y0, x1, y1 = window
    counts = {}
    margin = 0
    left_out = 0
    for rule, values, numbers in report_items(report, top):
        if excused[(rule, values)] > 0:
            excused[(rule, values)] -= 1
            left_out += 1
            continue
        xs, ys = numbers[0::2], numbers[1::2]
        if max(xs) < x0 or min(xs) > x1 or max(ys) < y0 or min(ys) > y1:
            margin += 1
            continue
        counts[rule] = counts.get(rule, 0) + 1
    return counts, margin, left_out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--coverage", required=True, help="window table of the draws, as drc_coverage.py writes it")
    parser.add_argument("--stock", nargs="+", required=True, help="sign-off run folders whose unjudged rules are stock")
    parser.add_argument("--sample", help="name of a run that passed: check the windows that it drew")
    parser.add_argument("--every", type=int, default=1, help="with --sample, check every so many of its windows")
    parser.add_argument("--deck", required=True)
    parser.add_argument("--lef", nargs="+", default=[],
                        help="LEF files of the cells placed without layout; by default the deck's platform's lef/CELL.lef")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()

    for path in (args.gds, args.coverage, args.deck):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    folders = sorted({folder for pattern in args.stock for folder in glob.glob(pattern)})
    if not folders:
        fail(f"no sign-off run matches {' '.join(args.stock)}")
    stock = stock_rules(folders)
    if args.sample:
        named = [folder for folder in folders if os.path.basename(folder.rstrip("/")) == args.sample]
        if len(named) != 1 or not passed(named[0]):
            fail(f"{args.sample} is not one run among the stock runs whose drc passed")
    selected = windows(args.coverage, args.sample)
    if args.sample:
        selected = selected[::args.every]
    scope = f"that {args.sample} drew and passed" if args.sample else "that no draw reached"
    if not selected and args.sample:
        fail(f"{args.coverage} lists no window that {args.sample} drew")
    if not selected:
        print(f"drc_windows: PASS every window of {args.top} was drawn by sign-off; nothing to run")
        return
    os.makedirs(args.out, exist_ok=True)
    deck, deck_text = deck_copy(args.deck, args.threads, args.out)
    layout_key = file_digest(args.gds)
    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.top)
    if cell is None:
        fail(f"{args.gds} has no cell {args.top}")
    growth = every_layer(layout, GROWTH_UM)
    latch_up_growth = {GATE: GROWTH_UM, **{layer: LATCH_UP_GROWTH_UM for layer in LATCH_UP_LAYERS}}
    places = dict(selected)
    platform = os.path.dirname(os.path.dirname(os.path.abspath(args.deck)))
    pins, placed = level_pins(layout, cell, args.lef, platform, deck_layers(deck_text))
    growth.update({layer: GROWTH_UM for layer, polygon in pins})
    window_pins = {name: pins_near(pins, box, growth, layout.dbu) for name, box in selected}

    def submit(pool, name, suffix, margins, clip_pins=(), with_layout=True):
        box = places[name]
        key = digest(layout_key, name + suffix, " ".join(f"{value:.4f}" for value in box), deck_text,
                     repr(sorted(margins.items())), repr(sorted(f"{layer} {polygon}" for layer, polygon in clip_pins)),
                     str(with_layout))
        if cached(args.out, name + suffix, key):
            future = concurrent.futures.Future()
            future.set_result((name + suffix, 0, os.path.join(args.out, f"{name + suffix}.lyrdb"), None, None))
            return future
        path = os.path.join(args.out, f"{name + suffix}.gds")
        write_clip(layout, cell, box, path, margins, clip_pins, with_layout)
        return pool.submit(run_deck, deck, name + suffix, path, args.out, key)

    def report(future):
        name, status, path, log, key = future.result()
        if status != 0:
            fail(f"the deck ended with {status} on {name}, see {log}")
        return name, path, key

    def result(future, window, excused=None):
        name, path, key = report(future)
        checked = markers(path, args.top, window, excused)
        if key:
            keep(args.out, name, key)
        return checked

    # The SRAM pins' own shapes break the M4 spacing rules among themselves (the pins lie 24 nm from the supply
    # straps), and sign-off's lists hold none of those markers. Every window with pins therefore gets a second
    # clip that holds the same pins and nothing else, and a marker of the window's clip that stands exactly so
    # in that clip's report is left out. A marker between a pin and the layout's own metal still counts.
    def pin_markers(future):
        name, path, key = report(future)
        own = collections.Counter((rule, values) for rule, values, numbers in report_items(path, args.top))
        if key:
            keep(args.out, name, key)
        return own

    # Each clip goes to the deck as soon as it is written, and a window that the latch-up rule flags gets its
    # second clip.
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs)
    try:
        runs = [(name, submit(pool, name, "", growth, window_pins[name])) for name, box in selected]
        pins_only = {name: submit(pool, name, "_sram_pins", growth, window_pins[name], with_layout=False)
                     for name, box in selected if window_pins[name]}
        checked = {}
        second = []
        for name, future in runs:
            excused = pin_markers(pins_only[name]) if name in pins_only else None
            checked[name] = result(future, places[name], excused)
            if LATCH_UP in checked[name][0] and LATCH_UP not in stock:
                second.append((name, submit(pool, name, "_latch_up", latch_up_growth)))
        for name, future in second:
            counts = result(future, places[name])[0]
            checked[name][0].pop(LATCH_UP)
            if LATCH_UP in counts:
                checked[name][0][LATCH_UP] = counts[LATCH_UP]
    finally:
        pool.shutdown(wait=True, cancel_futures=True)

    judged = {}
    stock_count = 0
    margin_count = 0
    pin_count = 0
    table_rows = []
    for name, box in selected:
        counts, margin, left_out = checked[name]
        margin_count += margin
        pin_count += left_out
        window_judged = 0
        for rule, count in counts.items():
            if rule in stock:
                stock_count += count
            else:
                window_judged += count
                judged.setdefault(rule, []).append(f"{name}:{count}")
        table_rows.append((name, window_judged, sum(counts.values()) - window_judged, margin,
                           len(window_pins[name]), left_out))
    with open(os.path.join(args.out, "windows.csv"), "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["window", "judged", "stock", "margin", "sram_pin_shapes", "sram_pin_markers"])
        writer.writerows(table_rows)

    for rule, where in sorted(judged.items()):
        print(f"  {rule}: {' '.join(where)}")
    verdict = "FAIL" if judged else "PASS"
    if placed:
        masters = ", ".join(f"{count} {name}" for name, count in sorted(placed.items()))
        pins_note = (f"LEF pins of {masters} in {len(pins_only)} windows, {pin_count} markers among the pins "
                     f"alone not counted")
    else:
        pins_note = "no cell without layout placed at this level, so no LEF pins"
    total = sum(int(place.split(":")[1]) for where in judged.values() for place in where)
    print(f"drc_windows: {verdict} {len(selected)} windows of {args.top} {scope}, {total} markers in "
          f"{len(judged)} rules outside the {len(stock)} stock rules of {len(folders)} sign-off runs, "
          f"{stock_count} in them, {margin_count} in the clips' margins alone; "
          f"{len(second)} windows with the latch-up rule decided on their second clip; {pins_note}")
    sys.exit(1 if judged else 0)


if __name__ == "__main__":
    main()
