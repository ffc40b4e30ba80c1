#!/usr/bin/env python3
import argparse
import csv
import sys

# Windows of the top that hold a partition, with or without top wires over it, in the table's classes.
CLASSES = ("partition under top wires", "partition")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--windows", required=True, help="window table of the top, as drc_coverage.py writes it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        with open(args.windows, newline="") as table:
            reader = csv.DictReader(table)
            fields = reader.fieldnames
            rows = list(reader)
    except OSError as error:
        print(f"partition_windows: FAIL cannot read {args.windows}: {error.strerror}")
        sys.exit(1)
    if not rows or not {"window", "draws", "class"} <= set(fields or ()):
        print(f"partition_windows: FAIL {args.windows} is no window table")
        sys.exit(1)
    unknown = sorted({row["class"] for row in rows} - set(CLASSES) - {"top level"})
    if unknown:
        print(f"partition_windows: FAIL {args.windows} has windows of unknown classes: {', '.join(unknown)}")
        sys.exit(1)
    selected = [row for row in rows if row["draws"] == "0" and row["class"] in CLASSES]
    with open(args.out, "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=fields)
        writer.writeheader()
        writer.writerows(selected)
    counts = ", ".join(f"{sum(row['class'] == name for row in selected)} {name}" for name in CLASSES)
    print(f"partition_windows: {len(selected)} never-drawn windows over a partition ({counts}), listed in {args.out}")


if __name__ == "__main__":
    main()
