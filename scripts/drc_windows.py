#!/usr/bin/env python3
"""The flow's DRC deck on the windows of a layout that no sign-off draw reached."""
import argparse
import concurrent.futures
import csv
import glob
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

GROWTH_UM = 0.6


def fail(text):
    print(f"drc_windows: FAIL {text}")
    sys.exit(1)


def stock_rules(patterns):
    """Rules in which sign-off's own draws found markers that it does not judge."""
    rules = set()
    files = sorted({path for pattern in patterns for path in glob.glob(pattern)})
    if not files:
        fail(f"no sign-off violations list matches {' '.join(patterns)}")
    for path in files:
        with open(path) as listing:
            for line in listing:
                if line.strip():
                    rules.add(line.split()[0])
    return rules, len(files)


def never_drawn(path):
    with open(path, newline="") as table:
        rows = [row for row in csv.DictReader(table) if row["draws"] == "0"]
    return [(row["window"], *(float(row[key]) for key in ("x0", "y0", "x1", "y1"))) for row in rows]


def clip(gds, top, windows, folder):
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    if cell is None:
        fail(f"{gds} has no cell {top}")
    clips = []
    for name, x0, y0, x1, y1 in windows:
        box = db.DBox(x0 - GROWTH_UM, y0 - GROWTH_UM, x1 + GROWTH_UM, y1 + GROWTH_UM).to_itype(layout.dbu)
        clipped = layout.cell(layout.clip(cell.cell_index(), box))
        clipped.name = top
        cell.name = top + "_full"
        path = os.path.join(folder, f"{name}.gds")
        options = db.SaveLayoutOptions()
        options.select_cell(clipped.cell_index())
        layout.write(path, options)
        clipped.name = name
        cell.name = top
        clips.append((name, path))
    return clips


def run_deck(deck, name, path, folder):
    report = os.path.abspath(os.path.join(folder, f"{name}.lyrdb"))
    log = os.path.join(folder, f"{name}.log")
    with open(log, "w") as output:
        status = subprocess.call(["klayout", "-b", "-r", deck, "-rd", f"in_gds={os.path.abspath(path)}", "-rd", f"report_file={report}"],
                                 stdout=output, stderr=subprocess.STDOUT)
    return name, status, report, log


# A clip cuts the shapes at its edge, and the deck marks those cuts, so only markers that lie wholly
# inside the window proper count. The window grown by 0.6 um keeps every real neighbour of them.
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")


def markers(report, window):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {report}: {error}")
    x0, y0, x1, y1 = window
    counts = {}
    edge = 0
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        numbers = [float(value) for text in item.iter("value") for value in NUMBER.findall(text.text or "")]
        if len(numbers) < 2:
            fail(f"{report}: a marker of {category} has no place")
        xs, ys = numbers[0::2], numbers[1::2]
        if min(xs) < x0 or max(xs) > x1 or min(ys) < y0 or max(ys) > y1:
            edge += 1
            continue
        counts[category] = counts.get(category, 0) + 1
    return counts, edge


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--coverage", required=True, help="window table of the draws, as drc_coverage.py writes it")
    parser.add_argument("--stock", action="append", required=True, help="sign-off violations lists (glob)")
    parser.add_argument("--deck", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    for path in (args.gds, args.coverage, args.deck):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    os.makedirs(args.out, exist_ok=True)
    stock, lists = stock_rules(args.stock)
    windows = never_drawn(args.coverage)
    if not windows:
        print(f"drc_windows: PASS every window of {args.top} was drawn by sign-off; nothing to run")
        return
    clips = clip(args.gds, args.top, windows, args.out)

    judged = {}
    stock_count = 0
    edge_count = 0
    places = {name: (x0, y0, x1, y1) for name, x0, y0, x1, y1 in windows}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, status, report, log in pool.map(lambda job: run_deck(args.deck, *job, args.out), clips):
            if status != 0:
                fail(f"the deck ended with {status} on {name}, see {log}")
            counts, edge = markers(report, places[name])
            edge_count += edge
            for rule, count in counts.items():
                if rule in stock:
                    stock_count += count
                else:
                    judged.setdefault(rule, []).append(f"{name}:{count}")
    for rule, places in sorted(judged.items()):
        print(f"  {rule}: {' '.join(places)}")
    verdict = "FAIL" if judged else "PASS"
    print(f"drc_windows: {verdict} {len(clips)} windows of {args.top} that no draw reached, "
          f"{sum(int(place.split(':')[1]) for places in judged.values() for place in places)} markers in "
          f"{len(judged)} rules outside the {len(stock)} stock rules of {lists} sign-off runs, {stock_count} in them, "
          f"{edge_count} in the clips' margins not counted")
    sys.exit(1 if judged else 0)


if __name__ == "__main__":
    main()
