#!/usr/bin/env python3
"""Merge the partition's functional and shift timing views into one view for both modes."""
import argparse
import re
import sys

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|(\\\n)|([{}();:,])|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.items = []

    def groups(self, kind):
        return [item for item in self.items if isinstance(item, Group) and item.kind == kind]

    def attribute(self, name):
        for item in self.items:
            if isinstance(item, tuple) and item[0] == name:
                return item[1]
        return None


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                return
            raise SyntaxError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        comment, string, continuation, punctuation, word = match.groups()
        if comment or continuation:
            continue
        yield string or punctuation or word


def parse(text):
    stream = list(tokens(text))
    index = 0

    def expect(value):
        nonlocal index
        if stream[index] != value:
            raise SyntaxError(f"expected {value!r}, found {stream[index]!r} at token {index}")
        index += 1

    def arguments():
        nonlocal index
        expect("(")
        values = []
        while stream[index] != ")":
            if stream[index] != ",":
                values.append(stream[index])
            index += 1
        expect(")")
        return values

    def body(group):
        nonlocal index
        while stream[index] != "}":
            name = stream[index]
            index += 1
            if stream[index] == ":":
                index += 1
                value = []
                while stream[index] != ";":
                    value.append(stream[index])
                    index += 1
                expect(";")
                group.items.append((name, " ".join(value)))
            elif stream[index] == "(":
                values = arguments()
                if stream[index] == "{":
                    index += 1
                    child = Group(name, values)
                    body(child)
                    expect("}")
                    group.items.append(child)
                else:
                    if stream[index] == ";":
                        index += 1
                    group.items.append((name, values, "complex"))
            else:
                raise SyntaxError(f"unexpected {stream[index]!r} after {name!r}")

    name = stream[index]
    index += 1
    top = Group(name, arguments())
    expect("{")
    body(top)
    expect("}")
    return top


def write(group, out, depth=0):
    pad = "  " * depth
    out.write(f"{pad}{group.kind} ({', '.join(group.args)}) {{\n")
    for item in group.items:
        if isinstance(item, Group):
            write(item, out, depth + 1)
        elif len(item) == 3:
            out.write(f"{pad}  {item[0]} ({', '.join(item[1])});\n")
        else:
            out.write(f"{pad}  {item[0]} : {item[1]};\n")
    out.write(f"{pad}}}\n")


def pins(cell):
    found = {}
    for pin in cell.groups("pin"):
        found[pin.args[0].strip('"')] = pin
    for bus in cell.groups("bus"):
        for pin in bus.groups("pin"):
            found[pin.args[0].strip('"')] = pin
        found["bus " + bus.args[0].strip('"')] = bus
    return found


def arc_key(timing):
    return (timing.attribute("related_pin"), timing.attribute("timing_type"), timing.attribute("sdf_cond"))


# Arcs of the clock tree and the clock pin's own checks are the same in both modes and stay unconditioned.
SHARED_TYPES = {"min_clock_tree_path", "max_clock_tree_path", "min_pulse_width", "minimum_period"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--func", required=True)
    parser.add_argument("--shift", required=True)
    parser.add_argument("--select", required=True, help="input pin that is 1 in shift and 0 in func")
    parser.add_argument("--library", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    func = parse(open(options.func).read())
    shift = parse(open(options.shift).read())
    func_cells = func.groups("cell")
    shift_cells = shift.groups("cell")
    if len(func_cells) != 1 or len(shift_cells) != 1:
        sys.exit("merge_views: each view must hold exactly one cell")
    func_cell, shift_cell = func_cells[0], shift_cells[0]
    if func_cell.args != shift_cell.args:
        sys.exit(f"merge_views: cells differ, {func_cell.args} and {shift_cell.args}")

    func_pins, shift_pins = pins(func_cell), pins(shift_cell)
    if set(func_pins) != set(shift_pins):
        sys.exit(f"merge_views: pins differ: {sorted(set(func_pins) ^ set(shift_pins))[:10]}")
    select = options.select
    if select not in func_pins or func_pins[select].attribute("direction") != "input":
        sys.exit(f"merge_views: {select} is no input of the cell")

    # Templates of the shift view are renamed so that both sets can stand in one library.
    templates = {}
    for group in shift.items:
        if isinstance(group, Group) and group.kind.endswith("_template"):
            name = group.args[0]
            templates[name] = "shift_" + name
            group.args = [templates[name]]
    existing = {group.args[0] for group in func.items if isinstance(group, Group) and group.kind.endswith("_template")}
    if existing & set(templates.values()):
        sys.exit("merge_views: template names collide")
    last_template = max(index for index, item in enumerate(func.items)
                        if isinstance(item, Group) and item.kind.endswith("_template"))
    shift_templates = [group for group in shift.items if isinstance(group, Group) and group.kind.endswith("_template")]
    func.items[last_template + 1:last_template + 1] = shift_templates

    merged_arcs = 0
    one_mode_pins = []
    for name, pin in func_pins.items():
        if name.startswith("bus "):
            continue
        func_arcs = [item for item in pin.groups("timing")]
        shift_arcs = [item for item in shift_pins[name].groups("timing")]
        if sorted(map(arc_key, func_arcs), key=str) != sorted(map(arc_key, shift_arcs), key=str):
            one_mode_pins.append(name)
        conditioned = []
        for timing in func_arcs:
            if timing.attribute("timing_type") in SHARED_TYPES:
                continue
            if timing.attribute("when") is not None:
                sys.exit(f"merge_views: pin {name} already has a conditioned arc")
            timing.items.insert(2, ("when", f'"!{select}"'))
            merged_arcs += 1
        for timing in shift_arcs:
            if timing.attribute("timing_type") in SHARED_TYPES:
                continue
            timing.items.insert(2, ("when", f'"{select}"'))
            for table in timing.items:
                if isinstance(table, Group) and table.args and table.args[0] in templates:
                    table.args = [templates[table.args[0]]]
            conditioned.append(timing)
            merged_arcs += 1
        last = max(index for index, item in enumerate(pin.items) if isinstance(item, Group) and item.kind == "timing") \
            if func_arcs else len(pin.items) - 1
        pin.items[last + 1:last + 1] = conditioned

    func.args = [options.library]
    with open(options.out, "w") as out:
        out.write(f"/* Merged by flow/toa_chain/merge_views.py from {options.func} and {options.shift}. */\n")
        write(func, out)
    print(f"views: merged {merged_arcs} arcs into {options.out}, {select} selects; "
          f"{len(one_mode_pins)} pins with arcs in one mode only")


if __name__ == "__main__":
    main()
