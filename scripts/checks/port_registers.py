#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter

# Budget groups of the constraints, by name prefix and direction
GROUPS = (("result outputs", "res_", "output"), ("result inputs", "res_", "input"),
          ("AHB inputs", "ahb_", "input"), ("AHB outputs", "ahb_", "output"))
TRACE = ("traced from each result and AHB pin through its port buffer, repeaters and combinational cells to the "
         "first flip-flop, latch or clock gate on every path, forwards from an input and backwards from an output. "
         "A path that meets a partition pin, another port or a tie cell first ends there without a register. "
         "Distance is Manhattan, from the register's centre to the pin's centre")


class Unreadable(Exception):
    pass


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def fail(text):
    print(f"port_registers: FAIL {text}")
    sys.exit(1)


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# LIBRARIES
LIBERTY_WORDS = ("cell", "pin", "bus", "ff", "latch", "clock_gating", "is_macro", "direction", "}")


def read_liberty(path, cells):
    """Pin directions of every cell, and whether it stores state."""
    cell, depth, cell_depth = None, 0, None
    pin_stack = []
    with open_text(path) as liberty:
        for line in liberty:
            text = line.strip()
            if text.startswith(LIBERTY_WORDS):
                match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                if match and cell is None:
                    cell = {"pins": {}, "kind": "combinational"}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                elif cell is not None:
                    match = re.match(r'(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                    direction = re.match(r"direction\s*:\s*(\w+)", text)
                    if match:
                        pin_stack.append((match.group(2), depth))
                    elif re.match(r"(ff|latch)\s*\(", text):
                        cell["kind"] = "register"
                    elif text.startswith("clock_gating_integrated_cell"):
                        cell["kind"] = "clock gate"
                    elif re.match(r"is_macro_cell\s*:\s*true", text):
                        cell["kind"] = "block"
                    elif direction and pin_stack and pin_stack[-1][1] == depth - 1:
                        cell["pins"].setdefault(pin_stack[-1][0], direction.group(1))
            depth += text.count("{") - text.count("}")
            while pin_stack and depth <= pin_stack[-1][1]:
                pin_stack.pop()
            if cell is not None and depth <= cell_depth:
                cell = None


def read_lef(path, sizes):
    macro = None
    with open_text(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                sizes[macro] = {"size": None, "block": False}
            elif macro and words[0] == "CLASS":
                sizes[macro]["block"] = words[1] == "BLOCK"
            elif macro and words[0] == "SIZE":
                try:
                    sizes[macro]["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise Unreadable(f"cannot parse the size of {macro} in {path}: {line.strip()}")
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=]")


def tokens_of(path):
    """Tokens with their line numbers. A character outside every token is an unparsed line."""
    found = []
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            position = 0
            for match in TOKEN.finditer(line):
                if line[position:match.start()].strip():
                    raise Unreadable(f"cannot parse line {number} of {path}: {line.strip()[:80]}")
                word = match.group(0)
                found.append((word[1:] if word.startswith("\\") else word, number))
                position = match.end()
            if line[position:].strip():
                raise Unreadable(f"cannot parse line {number} of {path}: {line.strip()[:80]}")
    return found


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.parent = {}
        self.module = None
        statements, current = [], []
        for word, number in tokens_of(path):
            current.append((word, number))
            if word == ";" or (word == "endmodule" and len(current) == 1):
                statements.append(current)
                current = []
        if current:
            raise Unreadable(f"{path} ends inside a statement at line {current[0][1]}")
        for statement in statements:
            words = [word for word, _ in statement]
            try:
                self.statement(words)
            except (IndexError, ValueError, KeyError):
                raise Unreadable(f"cannot parse the statement at line {statement[0][1]} of {path}: "
                                 f"{' '.join(words)[:80]}")
        if self.module is None:
            raise Unreadable(f"{path} holds no module")

    def statement(self, words):
        head = words[0]
        if head == "module":
            self.module = words[1]
        elif head == "endmodule":
            pass
        elif head in ("input", "output", "inout", "wire"):
            index = 1
            bits = None
            if words[index] == "[":
                bits = (int(words[index + 1]), int(words[index + 3]))
                if words[index + 2] != ":" or words[index + 4] != "]":
                    raise ValueError
                index += 5
            names = words[index:-1:2]
            if any(separator != "," for separator in words[index + 1:-1:2]) or not names:
                raise ValueError
            for name in names:
                self.ranges[name] = bits
                if head != "wire":
                    for bit in self.expand(name):
                        self.ports[bit] = head
        elif head == "assign":
            equals = words.index("=")
            left, rest = self.expression(words, 1)
            right, end = self.expression(words, equals + 1)
            if rest != equals or end != len(words) - 1 or len(left) != len(right):
                raise ValueError
            for first, second in zip(left, right):
                self.join(first, second)
        else:
            master, name = words[0], words[1]
            if words[2] != "(" or words[-2] != ")":
                raise ValueError
            pins = {}
            index = 3
            while index < len(words) - 2:
                if words[index] != "." or words[index + 2] != "(":
                    raise ValueError
                pin = words[index + 1]
                bits, index = self.expression(words, index + 3)
                if words[index] != ")":
                    raise ValueError
                pins[pin] = bits
                index += 1
                if words[index] == ",":
                    index += 1
            if name in self.instances:
                raise ValueError
            self.instances[name] = (master, pins)

    def expand(self, name):
        bits = self.ranges.get(name)
        if bits is None:
            return [name]
        step = -1 if bits[0] >= bits[1] else 1
        return [f"{name}[{bit}]" for bit in range(bits[0], bits[1] + step, step)]

    def expression(self, words, index):
        """Bits of one connection, most significant first, and the index after it."""
        word = words[index]
        if word == ")":
            return [], index
        if word == "{":
            bits = []
            index += 1
            while True:
                part, index = self.expression(words, index)
                bits += part
                if words[index] == "}":
                    return bits, index + 1
                if words[index] != ",":
                    raise ValueError
                index += 1
        if "'" in word:
            width = int(word.split("'")[0])
            return [None] * width, index + 1
        if word in "()[]{}:;,.=" or word.isdigit():
            raise ValueError
        if words[index + 1] == "[":
            high = int(words[index + 2])
            if words[index + 3] == "]":
                return [f"{word}[{high}]"], index + 4
            low = int(words[index + 4])
            if words[index + 3] != ":" or words[index + 5] != "]":
                raise ValueError
            step = -1 if high >= low else 1
            return [f"{word}[{bit}]" for bit in range(high, low + step, step)], index + 6
        return self.expand(word), index + 1

    def find(self, bit):
        while self.parent.get(bit, bit) != bit:
            bit = self.parent[bit]
        return bit

    def join(self, first, second):
        if first is None or second is None:
            return
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


# LAYOUT
def def_statements(path, sections):
    """Statements of the named DEF sections, each as its words, with the line it starts on."""
    found = {section: [] for section in sections}
    units = None
    section = None
    done = set()
    words, start = [], None
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            parts = line.replace("(", " ( ").replace(")", " ) ").split()
            if not parts:
                continue
            if section is None:
                if parts[0] == "UNITS" and len(parts) >= 4:
                    units = int(parts[3])
                elif parts[0] in sections:
                    section = parts[0]
                continue
            if not words and parts[:2] == ["END", section]:
                done.add(section)
                section = None
                if done == set(sections):
                    break
                continue
            if not words:
                if parts[0] != "-":
                    raise Unreadable(f"cannot parse line {number} of {path}: {line.strip()[:80]}")
                start = number
            words += parts
            if words[-1] == ";":
                found[section].append((words, start))
                words = []
    if words or section is not None:
        raise Unreadable(f"{path} ends inside its {section or 'last'} section")
    missing = set(sections) - done
    if missing:
        raise Unreadable(f"{path} has no {' or '.join(sorted(missing))} section")
    if units is None:
        raise Unreadable(f"{path} has no UNITS")
    return found, units


COMPONENT_KEYWORDS = {"SOURCE": 1, "WEIGHT": 1, "REGION": 1, "EEQMASTER": 1, "HALO": None, "ROUTEHALO": None,
                      "PROPERTY": None, "GENERATE": None, "MASKSHIFT": 1}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def read_components(statements, path):
    placed = {}
    for words, line in statements:
        try:
            name, master = words[1].replace("\\", ""), words[2]
            index = 3
            place = None
            while words[index] != ";":
                if words[index] != "+":
                    raise ValueError
                keyword = words[index + 1]
                if keyword in ("PLACED", "FIXED", "COVER"):
                    if words[index + 2] != "(" or words[index + 5] != ")" or words[index + 6] not in ORIENTS:
                        raise ValueError
                    place = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
                    index += 7
                elif keyword == "UNPLACED":
                    index += 2
                elif keyword in COMPONENT_KEYWORDS:
                    index += 2
                    remaining = COMPONENT_KEYWORDS[keyword]
                    while words[index] not in ("+", ";") and (remaining is None or remaining > 0):
                        index += 1
                        remaining = None if remaining is None else remaining - 1
                else:
                    raise ValueError
        except (IndexError, ValueError):
            raise Unreadable(f"cannot parse the component at line {line} of {path}: {' '.join(words)[:80]}")
        placed[name] = (master, place)
    return placed


def read_pins(statements, path, wanted):
    """Centre of every wanted pin, from its shapes and placement."""
    centres = {}
    for words, line in statements:
        name = words[1].replace("\\", "")
        if not wanted(name):
            continue
        shapes, place = [], None
        try:
            index = 2
            while words[index] != ";":
                if words[index] != "+":
                    raise ValueError
                keyword = words[index + 1]
                if keyword in ("NET", "DIRECTION", "USE"):
                    index += 3
                elif keyword in ("PORT", "SPECIAL"):
                    index += 2
                elif keyword == "LAYER":
                    index += 3
                    if words[index] == "MASK":
                        index += 2
                    corners = []
                    for _ in range(2):
                        if words[index] != "(" or words[index + 3] != ")":
                            raise ValueError
                        corners.append((int(words[index + 1]), int(words[index + 2])))
                        index += 4
                    shapes.append(corners)
                elif keyword in ("PLACED", "FIXED", "COVER"):
                    if (place is not None or words[index + 2] != "(" or words[index + 5] != ")"
                            or words[index + 6] not in ORIENTS):
                        raise ValueError
                    place = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
                    index += 7
                else:
                    raise ValueError
        except (IndexError, ValueError):
            raise Unreadable(f"cannot parse pin {name} at line {line} of {path}")
        if place is None or not shapes:
            raise Unreadable(f"pin {name} at line {line} of {path} has no placed shape")
        x, y, orient = place
        points = []
        for corners in shapes:
            for dx, dy in corners:
                dx, dy = {"N": (dx, dy), "S": (-dx, -dy), "E": (dy, -dx), "W": (-dy, dx), "FN": (-dx, dy),
                          "FS": (dx, -dy), "FE": (dy, dx), "FW": (-dy, -dx)}[orient]
                points.append((x + dx, y + dy))
        xs, ys = [point[0] for point in points], [point[1] for point in points]
        centres[name] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    return centres


# TRACE
def trace(netlist, cells, port, direction):
    """Registers that the port's data reaches or leaves, and how the other paths end."""
    pins_of = netlist.pins_of
    start = netlist.find(port)
    registers, ends = set(), Counter()
    stack, seen = [start], {start}
    while stack:
        net = stack.pop()
        if net != start and net in netlist.port_nets:
            ends["another port"] += 1
            continue
        wanted = "input" if direction == "input" else "output"
        connected = [(name, pin) for name, pin, pin_direction in pins_of.get(net, ()) if pin_direction == wanted]
        if not connected:
            ends["an unloaded net" if direction == "input" else "an undriven net"] += 1
        for name, pin in connected:
            master = netlist.instances[name][0]
            kind = cells[master]["kind"]
            if kind in ("register", "clock gate"):
                registers.add(name)
                continue
            if kind == "block":
                ends["a partition pin"] += 1
                continue
            onward = [bits for other, bits in netlist.instances[name][1].items()
                      if cells[master]["pins"].get(other) == ("output" if direction == "input" else "input")]
            if direction == "output" and not onward:
                ends["a tie cell"] += 1
            for bits in onward:
                for bit in bits:
                    if bit is None:
                        continue
                    following = netlist.find(bit)
                    if following not in seen:
                        seen.add(following)
                        stack.append(following)
    return registers, ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the top")
    parser.add_argument("--netlist", required=True, help="final netlist of the top")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the cells and the partition")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty of the cells and the partition")
    parser.add_argument("--max-distance-um", type=float, required=True, help="bound of the result groups")
    parser.add_argument("--ahb-max-distance-um", type=float, help="bound of the AHB groups; default the same")
    parser.add_argument("--unused", action="append", default=[],
                        help="port or bus range, such as ahb_hwdata[31:16], that must reach no register")
    parser.add_argument("--details", help="file for every port, register and distance")
    args = parser.parse_args()
    unused = set()
    for name in args.unused:
        match = re.fullmatch(r"([^\[]+)\[(\d+):(\d+)\]", name)
        if match:
            low, high = sorted((int(match.group(2)), int(match.group(3))))
            unused |= {f"{match.group(1)}[{bit}]" for bit in range(low, high + 1)}
        else:
            unused.add(name)

    cells, sizes = {}, {}
    try:
        for path in args.liberty:
            read_liberty(path, cells)
        for path in args.lef:
            read_lef(path, sizes)
        netlist = Netlist(args.netlist)
        sections, units = def_statements(args.layout, ("COMPONENTS", "PINS"))
        placed = read_components(sections["COMPONENTS"], args.layout)
        pins = read_pins(sections["PINS"], args.layout, lambda name: name.startswith(("res_", "ahb_")))
    except OSError as error:
        fail(f"cannot read {error.filename}: {error.strerror}")
    except Unreadable as error:
        fail(str(error))

    # CONNECTIONS
    for master, macro in sizes.items():
        if macro["block"] and master in cells:
            cells[master]["kind"] = "block"
    unknown = sorted({master for master, _ in netlist.instances.values() if master not in cells})
    if unknown:
        fail(f"{len(unknown)} cells of {args.netlist} are in no Liberty given: {', '.join(unknown[:5])}")
    netlist.pins_of = {}
    for name, (master, connections) in netlist.instances.items():
        for pin, bits in connections.items():
            direction = cells[master]["pins"].get(pin)
            if direction is None:
                fail(f"{name} connects pin {pin}, which {master} has not in its Liberty")
            for bit in bits:
                if bit is not None:
                    netlist.pins_of.setdefault(netlist.find(bit), []).append((name, pin, direction))
    netlist.port_nets = {netlist.find(bit) for bit in netlist.ports}
    strangers = sorted(unused - set(netlist.ports))
    if strangers:
        fail(f"{len(strangers)} ports listed as unused are not ports of {args.netlist}: {', '.join(strangers[:5])}")

    # GROUPS
    print(f"port_registers: {TRACE}")
    details = []
    failures = 0
    worst_overall = None
    for label, prefix, direction in GROUPS:
        bound = args.ahb_max_distance_um if prefix == "ahb_" and args.ahb_max_distance_um else args.max_distance_um
        ports = sorted(bit for bit, kind in netlist.ports.items() if bit.startswith(prefix) and kind == direction)
        if not ports:
            print(f"port_registers: FAIL {label}: {args.netlist} has no such port")
            failures += 1
            continue
        problems, registers, distances = [], set(), []
        listed = 0
        for port in ports:
            if port not in pins:
                problems.append(f"{port} has no pin in {args.layout}")
                continue
            found, ends = trace(netlist, cells, port, direction)
            if port in unused:
                if found or set(ends) - {"an unloaded net", "a tie cell"}:
                    problems.append(f"{port} is listed as unused but reaches {count(len(found), 'register')} "
                                    f"and ends {', '.join(sorted(ends)) or 'nowhere else'}")
                else:
                    listed += 1
                continue
            if not found:
                ended = ", ".join(f"{number} at {end}" for end, number in sorted(ends.items())) or "no cell"
                print(f"port_registers: {port} reaches no register, its paths end {ended}")
                problems.append(f"{port} reaches no register")
                continue
            for name in sorted(found):
                master, place = placed.get(name, (None, None))
                if master != netlist.instances[name][0] or place is None or sizes.get(master, {}).get("size") is None:
                    problems.append(f"{name} is not placed in {args.layout} as a {netlist.instances[name][0]} "
                                    "of known size")
                    continue
                width, height = sizes[master]["size"]
                if place[2] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x = place[0] / units + width / 2
                y = place[1] / units + height / 2
                pin_x, pin_y = pins[port][0] / units, pins[port][1] / units
                distance = abs(x - pin_x) + abs(y - pin_y)
                distances.append((distance, name, port))
                details.append(f"{label}\t{port}\t{name}\t{x:.3f}\t{y:.3f}\t{pin_x:.3f}\t{pin_y:.3f}\t{distance:.3f}")
            registers |= found
        over = {name for distance, name, _ in distances if distance > bound}
        if over:
            problems.append(f"{count(len(over), 'register')} over {bound:g} um")
        verdict = "FAIL" if problems else "PASS"
        failures += bool(problems)
        figures = f"{label}: {count(len(ports), 'port')}, {count(len(registers), 'register')}"
        if listed:
            figures += f", {count(listed, 'unused port')} without one"
        if distances:
            worst = max(distances)
            figures += f", largest distance {worst[0]:.3f} um from {worst[1]} to {worst[2]}"
            worst_overall = max(worst_overall or worst, worst)
        figures += f" (at most {bound:g} um)"
        shown = problems[:4] + ([f"{len(problems) - 4} more"] if len(problems) > 4 else [])
        print(f"port_registers: {verdict} {figures}" + "".join(f"; {problem}" for problem in shown))

    if args.details:
        with open(args.details, "w") as table:
            table.write("group\tport\tregister\tx_um\ty_um\tpin_x_um\tpin_y_um\tdistance_um\n")
            table.write("".join(line + "\n" for line in details))

    # VERDICT
    verdict = "FAIL" if failures else "PASS"
    summary = f"{len(GROUPS) - failures} of {len(GROUPS)} groups passed"
    if worst_overall:
        summary += f", largest distance {worst_overall[0]:.3f} um ({worst_overall[1]} to {worst_overall[2]})"
    print(f"port_registers: {verdict} {summary} in {args.layout}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
