#!/usr/bin/env python3
import argparse
import csv
import sys

# An input's slack counts from its external arrival, an output's from its required time. A harness has no
# registers, so its port budgets count from the clock port, while the level's own timing counts them from a
# reference register's clock arrival with its reconvergence credit. Ports are therefore compared with their
# external timing held equal: setup slack plus the arrival at an input, and the data arrival at an output.
# A path from an input port straight to an output port has a row of its own, which holds its delay from
# port to port and is compared as an output's arrival.
PORT_TERMS = {
    ("input", "max"): lambda slack, arrival: slack + arrival,
    ("input", "min"): lambda slack, arrival: slack - arrival,
    ("output", "max"): lambda slack, arrival: -arrival,
    ("output", "min"): lambda slack, arrival: arrival,
    ("through", "max"): lambda slack, arrival: -arrival,
    ("through", "min"): lambda slack, arrival: arrival,
}
SIDE_NAMES = {"max": "setup", "min": "hold"}


def fail(check, text):
    """A comparison that cannot run ends with 2, a verdict of FAIL with 1."""
    print(f"{check}: FAIL {text}")
    sys.exit(2)


def read_table(check, path):
    """Rows keyed by object and side, and the header's comment lines."""
    comments = []
    rows = {}
    try:
        with open(path) as table:
            lines = [line for line in table if line.strip()]
    except OSError as error:
        fail(check, f"cannot read {path}: {error}")
    body = []
    for line in lines:
        if line.startswith("#"):
            comments.append(line[1:].strip())
        else:
            body.append(line)
    reader = csv.DictReader(body, delimiter="\t")
    expected = ["object", "direction", "side", "slack", "arrival", "startpoint", "endpoint"]
    if reader.fieldnames != expected:
        fail(check, f"{path} has columns {reader.fieldnames}, not {expected}")
    for number, row in enumerate(reader, start=2):
        try:
            row["slack"] = float(row["slack"])
            row["arrival"] = float(row["arrival"])
        except (TypeError, ValueError):
            fail(check, f"{path}: unreadable row {number}: {row}")
        if row["side"] not in SIDE_NAMES or row["direction"] not in ("input", "output", "through"):
            fail(check, f"{path}: unknown side or direction in row {number}: {row}")
        rows[(row["object"], row["side"])] = row
    if not rows:
        fail(check, f"{path} has no rows")
    return rows, comments


def figure(kind, row):
    if kind == "ports":
        return PORT_TERMS[(row["direction"], row["side"])](row["slack"], row["arrival"])
    return row["slack"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", required=True, help="name on the verdict line")
    parser.add_argument("--label", required=True, help="corner or mode and corner")
    parser.add_argument("--kind", choices=["ports", "pins"], required=True)
    parser.add_argument("--reference", required=True, help="table of the level's own timing")
    parser.add_argument("--candidate", required=True, help="table of the run that is checked against it")
    parser.add_argument("--bound", type=float, required=True, help="largest difference allowed, in ps")
    parser.add_argument("--worst", type=int, default=20, help="rows listed with the largest differences")
    parser.add_argument("--exempt", action="append", default=[], help="OBJECT:setup or OBJECT:hold, listed but not judged")
    parser.add_argument("--report", help="file for the full comparison")
    args = parser.parse_args()

    reference, reference_notes = read_table(args.check, args.reference)
    candidate, candidate_notes = read_table(args.check, args.candidate)

    # DIFFERENCES
    only_reference = sorted(set(reference) - set(candidate))
    only_candidate = sorted(set(candidate) - set(reference))
    sides = {name: side for side, name in SIDE_NAMES.items()}
    exempt_keys = set()
    for entry in args.exempt:
        name, _, side = entry.rpartition(":")
        if side not in sides:
            fail(args.check, f"exempt entry {entry} is not OBJECT:setup or OBJECT:hold")
        exempt_keys.add((name, sides[side]))
    differences = []
    exempt = []
    for key in sorted(set(reference) & set(candidate)):
        change = figure(args.kind, candidate[key]) - figure(args.kind, reference[key])
        (exempt if key in exempt_keys else differences).append((change, key, reference[key], candidate[key]))
    unknown = sorted(f"{name}:{SIDE_NAMES[side]}" for name, side in exempt_keys - set(reference))
    if unknown:
        fail(args.check, f"{args.label}: exempt objects missing from the reference: {', '.join(unknown)}")
    if not differences:
        fail(args.check, f"{args.label}: the tables share no row")
    differences.sort(key=lambda item: -abs(item[0]))

    # REPORT
    header = [f"reference: {args.reference}"] + [f"  {note}" for note in reference_notes]
    header += [f"candidate: {args.candidate}"] + [f"  {note}" for note in candidate_notes]
    header.append(f"bound: {args.bound:g} ps; rows compared: {len(differences)}")
    for side, name in SIDE_NAMES.items():
        changes = [change for change, key, _, _ in differences if key[1] == side]
        if changes:
            worst = max(changes, key=abs)
            header.append(f"{name}: {len(changes)} rows, largest difference {worst:+.1f} ps, "
                          f"mean {sum(changes) / len(changes):+.1f} ps")
    if args.kind == "pins":
        # A top port has no hierarchy in its name. Paths to and from ports also carry the port budgets, which
        # count from a reference register's clock arrival that each run chooses among its own registers.
        groups = {"between registers": [], "to or from a top port": []}
        for change, key, old, new in differences:
            ends = (old["startpoint"], old["endpoint"], new["startpoint"], new["endpoint"])
            groups["to or from a top port" if any("/" not in end for end in ends) else "between registers"].append(
                (change, key))
        for group, members in groups.items():
            for side, name in SIDE_NAMES.items():
                changes = [change for change, key in members if key[1] == side]
                if changes:
                    header.append(f"{name} {group}: {len(changes)} rows, from {min(changes):+.1f} to "
                                  f"{max(changes):+.1f} ps, mean {sum(changes) / len(changes):+.1f} ps")
    header += ["", "\t".join(["object", "side", "difference", "reference slack", "candidate slack",
                               "reference path", "candidate path"])]
    rows = []
    for change, (name, side), old, new in differences:
        rows.append("\t".join([name, SIDE_NAMES[side], f"{change:+.1f}", f"{old['slack']:.1f}", f"{new['slack']:.1f}",
                               f"{old['startpoint']} -> {old['endpoint']}", f"{new['startpoint']} -> {new['endpoint']}"]))
    notes = []
    for change, (name, side), old, new in exempt:
        notes.append("\t".join([name, SIDE_NAMES[side], f"{change:+.1f}", f"{old['slack']:.1f}", f"{new['slack']:.1f}",
                                "exempt, not judged"]))
    notes += [f"{name}\t{SIDE_NAMES[side]}\tonly in the reference" for name, side in only_reference]
    notes += [f"{name}\t{SIDE_NAMES[side]}\tonly in the candidate" for name, side in only_candidate]
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(header + rows + notes) + "\n")
    else:
        print("\n".join(header + rows[:args.worst] + notes))

    # VERDICT
    change, (name, side), _, _ = differences[0]
    over = sum(1 for item in differences if abs(item[0]) > args.bound)
    text = (f"{args.label}, largest difference {change:+.1f} ps ({SIDE_NAMES[side]}, {name}) over "
            f"{len(differences)} rows, bound {args.bound:g} ps")
    if over or only_reference or only_candidate:
        unmatched = len(only_reference) + len(only_candidate)
        print(f"{args.check}: FAIL {text}; {over} over the bound, {unmatched} rows in one table only")
        sys.exit(1)
    print(f"{args.check}: PASS {text}")


if __name__ == "__main__":
    main()
