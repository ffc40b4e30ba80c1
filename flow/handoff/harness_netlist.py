#!/usr/bin/env python3
import argparse
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;")


def fail(text):
    print(f"harness_netlist: FAIL {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # PORTS OF THE LEVEL
    # The declarations follow the module's header; the first wire or cell ends them.
    declarations = []
    inside = False
    with open(args.netlist) as netlist:
        for line in netlist:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(args.module)}\b", line) is not None
                continue
            match = DECLARATION.match(line)
            if match:
                declarations.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif line.strip() and not line.lstrip().startswith(("//", "(*")) and declarations:
                break
    if not declarations:
        fail(f"no port declarations of {args.module} in {args.netlist}")

    # HARNESS
    # The level stands as one cell, each port joined to a harness port of the same name and width.
    names = [name for _, _, name in declarations]
    lines = [f"module {args.module}_harness ({', '.join(names)});"]
    for direction, width, name in declarations:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines.append(f"  {args.module} u_{args.module} (\n    {connections});")
    lines.append("endmodule")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"harness_netlist: {args.module}_harness with {len(names)} ports")


if __name__ == "__main__":
    main()
