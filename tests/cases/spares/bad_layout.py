#!/usr/bin/env python3
import argparse
import re
import sys

SPARE = re.compile(r"^-\s+(spare_\S+)\s+(\S+)")
LOCATION = re.compile(r"\(\s*-?\d+\s+-?\d+\s*\)")
OUTPUT = re.compile(r"\(\s*(spare_\S+)\s+Y\s*\)")
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="final DEF with spares")
    parser.add_argument("--out", required=True)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--drop-kind", help="master base name whose spares all go")
    action.add_argument("--corner", action="store_true", help="every spare to the lowest row's west end")
    action.add_argument("--use", help="free spare gate whose output goes onto a net")
    args = parser.parse_args()

    with open(args.layout) as layout:
        lines = layout.readlines()

    # SPARE STATEMENTS
    # A component may span lines, so each spare is kept as the first and last line of its statement.
    start = next((index for index, line in enumerate(lines) if line.startswith("COMPONENTS ")), None)
    if start is None:
        sys.exit(f"{args.layout} has no COMPONENTS section")
    statements = []
    index = start + 1
    while not lines[index].startswith("END COMPONENTS"):
        first = index
        while ";" not in lines[index]:
            index += 1
        match = SPARE.match(lines[first].strip())
        if match:
            statements.append((first, index, match.group(1), re.sub(r"_ASAP7_75t_\w+$", "", match.group(2))))
        index += 1
    if not statements:
        sys.exit(f"{args.layout} has no spares")

    if args.drop_kind:
        dropped = [statement for statement in statements if statement[3] == args.drop_kind]
        if not dropped:
            sys.exit(f"{args.layout} has no spare of {args.drop_kind}")
        removed = {line for first, last, _, _ in dropped for line in range(first, last + 1)}
        names = {statement[2] for statement in dropped}
        pin = re.compile(r"\(\s*(" + "|".join(re.escape(name) for name in names) + r")\s+\S+\s*\)")
        count = int(lines[start].split()[1]) - len(dropped)
        lines[start] = f"COMPONENTS {count} ;\n"
        lines = [pin.sub("", line) if "spare_" in line else line
                 for number, line in enumerate(lines) if number not in removed]
        print(f"bad_layout: {len(dropped)} spares of {args.drop_kind} removed from {args.layout}")
    elif args.use:
        use_one(lines, statements, args)
    else:
        origins = [(int(match.group(2)), int(match.group(1))) for match in map(ROW.match, lines[:start]) if match]
        if not origins:
            sys.exit(f"{args.layout} has no rows")
        y, x = min(origins)
        for first, last, name, _ in statements:
            moved = False
            for number in range(first, last + 1):
                if LOCATION.search(lines[number]):
                    lines[number] = LOCATION.sub(f"( {x} {y} )", lines[number], count=1)
                    moved = True
                    break
            if not moved:
                sys.exit(f"{args.layout}: {name} has no location")
        print(f"bad_layout: {len(statements)} spares moved to ({x} {y}) in {args.layout}")

    with open(args.out, "w") as out:
        out.writelines(lines)


# ONE MORE USED SPARE
# The named spare gate's output goes onto a net of its own, as a further change would connect it.
def use_one(lines, statements, args):
    if args.use not in {statement[2] for statement in statements}:
        sys.exit(f"{args.layout} has no spare {args.use}")
    nets = next((index for index, line in enumerate(lines) if line.startswith("NETS ")), None)
    if nets is None:
        sys.exit(f"{args.layout} has no NETS section")
    for line in lines[nets + 1:]:
        if line.startswith("END NETS"):
            break
        if args.use in OUTPUT.findall(line):
            sys.exit(f"{args.layout}: {args.use} is used already")
    count = int(lines[nets].split()[1])
    lines[nets] = f"NETS {count + 1} ;\n"
    lines.insert(nets + 1, f"    - bad_layout_used ( {args.use} Y ) + USE SIGNAL ;\n")
    print(f"bad_layout: {args.use} used in {args.layout}")


if __name__ == "__main__":
    main()
