#!/usr/bin/env python3
import argparse
import re
import sys

PARTITION = "toa_chain"
TOP = "toa_combiner"
MASTER = "fakeram7_256x32"
PARTITION_MACROS = 8
PARTITION_COPIES = 8
TOP_MACROS = PARTITION_MACROS * PARTITION_COPIES
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SHOWN = 20


class Unreadable(Exception):
    pass


def fail(text):
    print(f"memory_map: FAIL {text}")
    sys.exit(1)


# MAP
def read_list_tables(path, lines):
    tables = []
    number = 0
    while number < len(lines):
        line = lines[number]
        number += 1
        if not line.strip().startswith(".. list-table::"):
            continue
        indent = len(line) - len(line.lstrip())
        header_rows = None
        rows = []
        while number < len(lines):
            text = lines[number]
            stripped = text.strip()
            if stripped and len(text) - len(text.lstrip()) <= indent:
                break
            number += 1
            if not stripped:
                continue
            if stripped.startswith(":header-rows:"):
                header_rows = stripped.split(":", 2)[2].strip()
            elif stripped.startswith(":"):
                continue
            elif stripped.startswith("* - ") or stripped == "* -":
                rows.append([stripped[3:].strip()])
            elif stripped.startswith("- ") or stripped == "-":
                if not rows:
                    raise Unreadable(f"{path}:{number}: table cell outside a row")
                rows[-1].append(stripped[1:].strip())
            elif rows:
                rows[-1][-1] = f"{rows[-1][-1]} {stripped}".strip()
            else:
                raise Unreadable(f"{path}:{number}: unexpected line in a table")
        if header_rows != "1" or not rows:
            raise Unreadable(f"{path}:{number}: a list-table needs one header row and a body")
        tables.append((rows[0], rows[1:], number))
    return tables


def plain(cell):
    return re.sub(r"``(.*?)``", r"\1", cell).strip()


# Rows are keyed by instance path, with every other column kept for the cross-check between levels.
def read_map(path):
    try:
        with open(path) as map_file:
            lines = map_file.read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    levels = {PARTITION: {}, TOP: {}}
    for header, rows, number in read_list_tables(path, lines):
        columns = [plain(cell) for cell in header]
        level = next((name for name in levels if f"Instance in {name}" in columns), None)
        if level is None:
            continue
        if "Master" not in columns:
            raise Unreadable(f"{path}: the {level} table before line {number} has no Master column")
        for row in rows:
            if len(row) != len(columns):
                raise Unreadable(f"{path}: a {level} row has {len(row)} cells for {len(columns)} columns: {row[0]}")
            cells = dict(zip(columns, (plain(cell) for cell in row)))
            instance = cells.pop(f"Instance in {level}")
            if not instance or re.search(r"\s", instance):
                raise Unreadable(f"{path}: unparsed instance cell {row[0]!r}")
            if instance in levels[level]:
                raise Unreadable(f"{path}: {instance} is listed twice")
            levels[level][instance] = cells
    for level, rows in levels.items():
        if not rows:
            raise Unreadable(f"{path} has no table of instances in {level}")
    return levels


# NETLIST
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<system>\$[A-Za-z0-9_$]+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+(?:\.\d+)?)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<mark>[(){}\[\];,.#=:?+\-*/<>!~&|^@%])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1",
                "parameter", "localparam", "defparam", "integer", "genvar", "real", "specparam", "assign"}


def tokenize(path, text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise Unreadable(f"{path}:{line}: unexpected character {text[position]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment", "attribute", "directive"):
            value = match.group()
            if kind == "escaped":
                kind, value = "name", value[1:]
            tokens.append((kind, value, position))
        position = match.end()
    return tokens


def read_netlist(path):
    try:
        with open(path) as netlist_file:
            text = netlist_file.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    if not text.strip():
        raise Unreadable(f"{path} is empty")
    tokens = tokenize(path, text)

    def where(index):
        position = tokens[min(index, len(tokens) - 1)][2]
        return f"{path}:{text.count(chr(10), 0, position) + 1}"

    def expect(index, value):
        if index >= len(tokens) or tokens[index][1] != value:
            raise Unreadable(f"{where(index)}: unparsed statement, expected {value!r}")
        return index + 1

    def expect_name(index):
        if index >= len(tokens) or tokens[index][0] != "name":
            raise Unreadable(f"{where(index)}: unparsed statement, expected a name")
        return index + 1

    def skip_statement(index):
        while index < len(tokens) and tokens[index][1] != ";":
            index += 1
        return expect(index, ";")

    def skip_brackets(index):
        depth = 0
        for position in range(index, len(tokens)):
            if tokens[position][1] == "(":
                depth += 1
            elif tokens[position][1] == ")":
                depth -= 1
                if depth == 0:
                    return position + 1
        raise Unreadable(f"{where(index)}: bracket never closed")

    modules = {}
    module = None
    index = 0
    while index < len(tokens):
        kind, value, _ = tokens[index]
        if module is None:
            if value != "module":
                raise Unreadable(f"{where(index)}: unparsed text outside a module")
            index = expect_name(index + 1)
            module = tokens[index - 1][1]
            if module in modules:
                raise Unreadable(f"{where(index)}: module {module} is defined twice")
            modules[module] = []
            index = skip_statement(index)
        elif value == "endmodule":
            module = None
            index += 1
        elif kind == "name" and value in DECLARATIONS:
            index = skip_statement(index)
        elif kind == "name":
            master = value
            index += 1
            if index < len(tokens) and tokens[index][1] == "#":
                index = skip_brackets(expect(index + 1, "(") - 1)
            while True:
                index = expect_name(index)
                instance = tokens[index - 1][1]
                if index < len(tokens) and tokens[index][1] == "[":
                    raise Unreadable(f"{where(index)}: instance array {instance} is not supported")
                index = skip_brackets(expect(index, "(") - 1)
                modules[module].append((master, instance))
                if index < len(tokens) and tokens[index][1] == ",":
                    index += 1
                    continue
                index = expect(index, ";")
                break
        else:
            raise Unreadable(f"{where(index)}: unparsed statement starting with {value!r}")
    if module is not None:
        raise Unreadable(f"{path}: module {module} has no endmodule")
    if not modules:
        raise Unreadable(f"{path} defines no module")
    return modules


# HIERARCHY
# A partition that the netlist leaves undefined, as the top's netlists do, is expanded with the map's partition
# rows, which every partition netlist of the run is held to on its own.
def macros_below(module, modules, partition_rows, prefix="", stack=()):
    if module in stack:
        raise Unreadable(f"module {module} instantiates itself")
    found = []
    for master, instance in modules[module]:
        path = f"{prefix}{instance}"
        if master in modules:
            found += macros_below(master, modules, partition_rows, f"{path}/", stack + (module,))
        elif master == PARTITION:
            found += [(f"{path}/{inner}", cells["Master"]) for inner, cells in partition_rows.items()]
        elif not CELL.search(master):
            found.append((path, master))
    return found


def partition_copies(module, modules):
    count = 0
    for master, _ in modules[module]:
        if master == PARTITION:
            count += 1
        elif master in modules:
            count += partition_copies(master, modules)
    return count


def compare(path, level, found, rows, expected):
    problems = []
    paths = {}
    for instance, master in found:
        if instance in paths:
            problems.append(f"{path}: {level} holds {instance} twice")
        paths[instance] = master
    for instance, master in sorted(paths.items()):
        if instance not in rows:
            problems.append(f"{path}: {instance} ({master}) is not in the map")
        elif rows[instance]["Master"] != master:
            problems.append(f"{path}: {instance} is a {master}, the map says {rows[instance]['Master']}")
    for instance in sorted(set(rows) - set(paths)):
        problems.append(f"{path}: map row {instance} names no instance of {level}")
    if len(paths) != expected:
        problems.append(f"{path}: {level} holds {len(paths)} macros, {expected} expected")
    return problems


def cross_check(levels):
    problems = []
    for level, expected in ((PARTITION, PARTITION_MACROS), (TOP, TOP_MACROS)):
        rows = levels[level]
        if len(rows) != expected:
            problems.append(f"map: {len(rows)} rows of {level}, {expected} expected")
        for instance, cells in rows.items():
            if cells["Master"] != MASTER:
                problems.append(f"map: {instance} is given master {cells['Master']}, not {MASTER}")

    # Each top row repeats the partition row of its macro, with the chain number of its partition instance.
    for instance, cells in levels[TOP].items():
        copy, _, inner = instance.partition("/")
        if inner not in levels[PARTITION]:
            problems.append(f"map: {instance} does not end in a row of the {PARTITION} table")
            continue
        number = re.search(r"(\d+)$", copy)
        if "Chain" in cells and (number is None or cells["Chain"] != number.group(1)):
            problems.append(f"map: {instance} is given chain {cells['Chain']}")
        for column, value in levels[PARTITION][inner].items():
            if column in cells and cells[column] != value:
                problems.append(f"map: {instance} gives {column} {cells[column]!r}, the partition row {value!r}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True, help="memory map document")
    parser.add_argument("netlists", nargs="+", help="netlists of the partition and the top")
    args = parser.parse_args()

    try:
        levels = read_map(args.map)
        netlists = [(path, read_netlist(path)) for path in dict.fromkeys(args.netlists)]
    except Unreadable as error:
        fail(str(error))

    problems = []
    checked = {PARTITION: 0, TOP: 0}
    for path, modules in netlists:
        levels_here = [level for level in (PARTITION, TOP) if level in modules]
        if not levels_here:
            fail(f"{path} defines neither {PARTITION} nor {TOP}")
        for level in levels_here:
            try:
                found = macros_below(level, modules, levels[PARTITION])
            except Unreadable as error:
                fail(f"{path}: {error}")
            expected = PARTITION_MACROS if level == PARTITION else TOP_MACROS
            problems += compare(path, level, found, levels[level], expected)
            summary = f"netlist: {path} {level} {len(found)} macros"
            if level == TOP:
                copies = partition_copies(TOP, modules)
                if copies != PARTITION_COPIES:
                    problems.append(f"{path}: {TOP} holds {copies} partitions, {PARTITION_COPIES} expected")
                summary += f" in {copies} partitions"
            print(summary)
            checked[level] += 1
    for level, count in checked.items():
        if count == 0:
            fail(f"no netlist of {level} among {' '.join(args.netlists)}")

    problems += cross_check(levels)
    if problems:
        for problem in problems[:SHOWN]:
            print(f"mismatch: {problem}")
        if len(problems) > SHOWN:
            print(f"mismatch: {len(problems) - SHOWN} more")
        count = f"{len(problems)} mismatch" + ("es" if len(problems) > 1 else "")
        fail(f"{count} between {args.map} and {len(netlists)} netlists, first: {problems[0]}")
    print(f"memory_map: PASS {PARTITION_MACROS} macros in {PARTITION} and {TOP_MACROS} in {TOP}, all {MASTER}, "
          f"match the map's {len(levels[PARTITION]) + len(levels[TOP])} rows in {len(netlists)} netlists")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"the check stopped on {type(error).__name__}: {error}")
