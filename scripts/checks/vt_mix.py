#!/usr/bin/env python3
import argparse
import re
import sys

SLVT_LIMIT_PCT = 28.0
PLANNED_CELLS = 217000
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
EXCLUDED = {"tap": re.compile(r"^TAPCELL"), "fill": re.compile(r"^FILLER"), "decap": re.compile(r"^DECAP")}


def fail(text):
    print(f"vt_mix: FAIL {text}")
    sys.exit(1)


def count_cells(path):
    counts = {"R": 0, "L": 0, "SL": 0}
    excluded = {kind: 0 for kind in EXCLUDED}
    blocks = {}
    expected = None
    seen = 0
    inside = False
    try:
        with open(path) as def_file:
            for line in def_file:
                if not inside:
                    if line.startswith("COMPONENTS "):
                        expected = int(line.split()[1])
                        inside = True
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                words = line.split()
                if not words or words[0] != "-":
                    continue
                seen += 1
                master = words[2]
                kind = next((name for name, pattern in EXCLUDED.items() if pattern.match(master)), None)
                match = CELL.search(master)
                if kind:
                    excluded[kind] += 1
                elif match:
                    counts[match.group(1)] += 1
                else:
                    blocks[master] = blocks.get(master, 0) + 1
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if expected is None or seen != expected:
        fail(f"{path}: read {seen} components of {expected}")
    return counts, excluded, blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="DEF of the hardened partition")
    parser.add_argument("--partition-master", default="toa_chain")
    parser.add_argument("--top", required=True, help="DEF of the top level")
    args = parser.parse_args()

    top_counts, top_excluded, top_blocks = count_cells(args.top)
    copies = top_blocks.get(args.partition_master, 0)
    if copies == 0:
        fail(f"{args.top} places no {args.partition_master}")
    part_counts, part_excluded, _ = count_cells(args.partition)

    total = {vt: top_counts[vt] + copies * part_counts[vt] for vt in top_counts}
    excluded = {kind: top_excluded[kind] + copies * part_excluded[kind] for kind in EXCLUDED}
    cells = sum(total.values())
    if cells == 0:
        fail("no standard cells counted")
    partition_cells = sum(part_counts.values())
    top_cells = sum(top_counts.values())
    slvt_pct = 100.0 * total["SL"] / cells

    print(f"cells: partition {partition_cells} x {copies} ({args.partition}), top {top_cells} ({args.top}), "
          f"all {cells} against {PLANNED_CELLS} planned ({100.0 * (cells - PLANNED_CELLS) / PLANNED_CELLS:+.1f}%)")
    print(f"cells: RVT {total['R']}, LVT {total['L']}, SLVT {total['SL']}; partition SLVT {part_counts['SL']}, "
          f"top SLVT {top_counts['SL']}")
    skipped = ", ".join(f"{excluded[kind]} {kind}" for kind in EXCLUDED)
    verdict = "PASS" if slvt_pct <= SLVT_LIMIT_PCT else "FAIL"
    print(f"vt_mix: {verdict} SLVT {slvt_pct:.2f}% of {cells} cells over all levels (at most {SLVT_LIMIT_PCT:g}%), "
          f"not counted {skipped}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
