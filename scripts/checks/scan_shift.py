#!/usr/bin/env python3
import argparse
import json
import re
import sys

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_")
PASS_CELL = re.compile(r"^(BUF|INV|CKINV|HB\d)\w*_ASAP7_75t_")
INVERTING_CELL = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")
CLOCK_CELL = re.compile(r"^(BUF|INV|ICG)\w*_ASAP7_75t_")
SEARCH_DEPTH = 32
MIN_SIGNATURE = 32


class CheckError(Exception):
    pass


def fail(text):
    print(f"scan_shift: FAIL {text}")
    sys.exit(1)


# NETLIST
def tokens(path):
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    return [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]


def constant_bits(token):
    width, _, value = token.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    if base != "b":
        if "x" in digits or "z" in digits:
            raise CheckError(f"unknown digits in constant {token}")
        digits = bin(int(digits, {"o": 8, "d": 10, "h": 16}[base]))[2:]
    width = int(width) if width else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return [f"'{digit}" for digit in digits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.assigns = []

    def bits(self, name, index=None, low=None):
        if index is not None:
            if low is None:
                return [f"{name}[{index}]"]
            step = -1 if index >= low else 1
            return [f"{name}[{bit}]" for bit in range(index, low + step, step)]
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]


class Parser:
    def __init__(self, words, path):
        self.words = words
        self.path = path
        self.position = 0

    def peek(self):
        return self.words[self.position] if self.position < len(self.words) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None or (expected is not None and word != expected):
            raise CheckError(f"{self.path}: expected {expected or 'more text'} near word {self.position}, found {word}")
        self.position += 1
        return word

    def number(self):
        word = self.take()
        if not word.isdigit():
            raise CheckError(f"{self.path}: expected a number, found {word}")
        return int(word)

    def expression(self, module):
        word = self.take()
        if word == "{":
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if "'" in word:
            return constant_bits(word)
        if self.peek() == "[":
            self.take("[")
            index = self.number()
            low = None
            if self.peek() == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            return module.bits(word, index, low)
        return module.bits(word)

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(self.take())
            self.take("(")
            while self.peek() != ")":
                self.take()
            self.take(")")
            self.take(";")
            while self.peek() != "endmodule":
                self.statement(module)
            self.take("endmodule")
            found[module.name] = module
        return found

    def statement(self, module):
        word = self.take()
        if word in ("input", "output", "inout", "wire"):
            span = None
            if self.peek() == "[":
                self.take("[")
                high = self.number()
                self.take(":")
                span = (high, self.number())
                self.take("]")
            while True:
                name = self.take()
                if span:
                    module.ranges[name] = span
                if word != "wire":
                    module.directions[name] = word
                if self.peek() != ",":
                    break
                self.take(",")
            self.take(";")
        elif word == "assign":
            target = self.expression(module)
            self.take("=")
            source = self.expression(module)
            self.take(";")
            if len(target) != len(source):
                raise CheckError(f"{self.path}: assign of {len(source)} bits to {len(target)}")
            module.assigns.extend(zip(target, source))
        else:
            name = self.take()
            self.take("(")
            pins = {}
            while self.peek() != ")":
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take(".")
                pin = self.take()
                self.take("(")
                pins[pin] = self.expression(module) if self.peek() != ")" else []
                self.take(")")
            self.take(")")
            self.take(";")
            module.instances.append((word, name, pins))


def cell_directions(paths):
    directions = {}
    for path in paths:
        words = tokens(path)
        position = 0
        while position < len(words):
            if words[position] != "module":
                position += 1
                continue
            base = words[position + 1]
            pins = {}
            position += 2
            while words[position] != "endmodule":
                direction = words[position]
                position += 1
                if direction not in ("input", "output", "inout"):
                    continue
                while words[position] in ("wire", "logic", "reg", "signed"):
                    position += 1
                if words[position] == "[":
                    position = words.index("]", position) + 1
                while words[position] not in (";", ")", "input", "output", "inout"):
                    if words[position] != ",":
                        pins[words[position]] = direction
                    position += 1
            for flavor in ("R", "L", "SL"):
                directions[re.sub(r"_R$", f"_{flavor}", base)] = pins
    return directions


# CONNECTIVITY
class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.views = {}

    def pin_direction(self, cell, pin):
        if cell in self.modules:
            direction = self.modules[cell].directions.get(pin)
        else:
            direction = self.cells.get(cell, {}).get(pin)
        if direction is None:
            raise CheckError(f"no direction for pin {pin} of {cell}")
        return direction

    def pin_bits(self, cell, pin, connection):
        if cell in self.modules:
            port = self.modules[cell].bits(pin)
            if len(port) != len(connection):
                raise CheckError(f"{len(connection)} bits on port {pin} of {cell}, which has {len(port)}")
            return list(zip(port, connection))
        if len(connection) > 1:
            return [(f"{pin}[{len(connection) - 1 - place}]", bit) for place, bit in enumerate(connection)]
        return [(pin, bit) for bit in connection]

    def view(self, name):
        if name in self.views:
            return self.views[name]
        module = self.modules[name]
        loads = {}
        drivers = {}
        for index, (cell, _, pins) in enumerate(module.instances):
            for pin, connection in pins.items():
                direction = self.pin_direction(cell, pin)
                for pin_bit, net in self.pin_bits(cell, pin, connection):
                    if direction == "input":
                        loads.setdefault(net, []).append((index, pin_bit))
                    else:
                        drivers[net] = (index, pin_bit)
        for target, source in module.assigns:
            loads.setdefault(source, []).append(("assign", target))
            drivers[target] = ("assign", source)
        self.views[name] = (loads, drivers)
        return loads, drivers


class Tracer:
    def __init__(self, design):
        self.design = design
        self.chains = {}
        self.clock_roots = {}

    def net_at(self, module, index, pin_bit):
        cell, _, pins = module.instances[index]
        pin = pin_bit.split("[")[0]
        for port_bit, net in self.design.pin_bits(cell, pin, pins.get(pin, [])):
            if port_bit == pin_bit:
                return net
        return None

    def clock_root(self, module, net):
        key = (module.name, net)
        if key in self.clock_roots:
            return self.clock_roots[key]
        _, drivers = self.design.view(module.name)
        start = net
        for _ in range(64):
            if module.directions.get(net.split("[")[0]) == "input":
                self.clock_roots[key] = net
                return net
            driver = drivers.get(net)
            if driver is None:
                raise CheckError(f"clock net {start} of {module.name} has no driver")
            if driver[0] == "assign":
                net = driver[1]
                continue
            cell, name, _ = module.instances[driver[0]]
            if not CLOCK_CELL.match(cell):
                raise CheckError(f"clock net {start} of {module.name} is driven through {name} ({cell})")
            net = self.net_at(module, driver[0], "CLK" if cell.startswith("ICG") else "A")
        raise CheckError(f"clock net {start} of {module.name} does not reach a port")

    def next_stages(self, module, net):
        loads, _ = self.design.view(module.name)
        frontier = [(net, 0)]
        seen = {net}
        for _ in range(SEARCH_DEPTH):
            found = []
            following = []
            for current, inversions in frontier:
                if current.startswith("scan_out[") and module.directions.get("scan_out") == "output":
                    found.append(("port", current, inversions))
                for index, pin_bit in loads.get(current, []):
                    if index == "assign":
                        if pin_bit not in seen:
                            seen.add(pin_bit)
                            following.append((pin_bit, inversions))
                        continue
                    cell = module.instances[index][0]
                    if SCAN_FLOP.match(cell) and pin_bit == "SI":
                        found.append(("flop", index, inversions))
                    elif cell in self.design.modules and pin_bit.startswith("scan_in["):
                        found.append(("partition", (index, pin_bit), inversions))
                    elif PASS_CELL.match(cell):
                        output = self.net_at(module, index, "Y")
                        if output is not None and output not in seen:
                            seen.add(output)
                            following.append((output, inversions + bool(INVERTING_CELL.match(cell))))
            if found:
                return found
            frontier = following
        return []

    def trace(self, name, chain):
        key = (name, chain)
        if key in self.chains:
            return self.chains[key]
        module = self.design.modules[name]
        net = f"scan_in[{chain}]"
        flops = []
        clocks = set()
        inversions = 0
        used = set()
        while True:
            found = self.next_stages(module, net)
            if not found:
                raise CheckError(f"{name} chain {chain} stops at net {net} after {len(flops)} flops")
            if len(found) > 1:
                raise CheckError(f"{name} chain {chain} forks at net {net} after {len(flops)} flops")
            kind, target, steps = found[0]
            inversions += steps
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    raise CheckError(f"{name} chain {chain} ends at port {target}")
                break
            if kind == "flop":
                instance = module.instances[target][1]
                if target in used:
                    raise CheckError(f"{name} chain {chain} passes {instance} twice")
                used.add(target)
                flops.append(instance)
                clocks.add(self.clock_root(module, self.net_at(module, target, "CLK")))
                inversions += 1
                net = self.net_at(module, target, "QN")
            else:
                index, pin_bit = target
                cell, instance, _ = module.instances[index]
                inner = self.trace(cell, int(pin_bit[len("scan_in["):-1]))
                if (index, pin_bit) in used:
                    raise CheckError(f"{name} chain {chain} passes {instance}.{pin_bit} twice")
                used.add((index, pin_bit))
                flops.extend(f"{instance}/{flop}" for flop in inner["flops"])
                for port in inner["clocks"]:
                    clocks.add(self.clock_root(module, self.net_at(module, index, port)))
                inversions += inner["inversions"]
                net = self.net_at(module, index, pin_bit.replace("scan_in", "scan_out"))
            if net is None:
                raise CheckError(f"{name} chain {chain} has an open output after {flops[-1]}")
        result = {"flops": flops, "clocks": sorted(clocks), "inversions": inversions, "used": used}
        self.chains[key] = result
        return result


def trace_level(args):
    modules = {}
    for path in args.netlist:
        modules.update(Parser(tokens(path), path).modules())
    if args.top not in modules:
        raise CheckError(f"no module {args.top} in {' '.join(args.netlist)}")
    design = Design(modules, cell_directions(args.cells))
    tracer = Tracer(design)
    top = modules[args.top]
    count = len(top.bits("scan_in"))
    if count != len(top.bits("scan_out")) or count < 1:
        raise CheckError(f"{args.top} has {count} scan inputs and {len(top.bits('scan_out'))} scan outputs")

    chains = []
    for chain in range(count):
        result = tracer.trace(args.top, chain)
        if len(result["clocks"]) != 1:
            raise CheckError(f"{args.top} chain {chain} mixes clocks {', '.join(result['clocks'])}")
        chains.append({"chain": chain, "flops": len(result["flops"]), "inverting": result["inversions"] % 2 == 1,
                       "clock": result["clocks"][0]})

    # COVERAGE
    # Every scan flop of every module, and every chain of every partition, sits on exactly one chain.
    for name, module in modules.items():
        if not any(key[0] == name for key in tracer.chains):
            continue
        placed = set()
        for (owner, _), result in tracer.chains.items():
            if owner == name:
                placed |= result["used"]
        for index, (cell, instance, _) in enumerate(module.instances):
            if PLAIN_FLOP.match(cell):
                raise CheckError(f"{name}: {instance} ({cell}) is a flop without scan")
            if SCAN_FLOP.match(cell) and index not in placed:
                raise CheckError(f"{name}: scan flop {instance} is on no chain")
            if cell in modules:
                for pin_bit in modules[cell].bits("scan_in"):
                    if (index, pin_bit) not in placed:
                        raise CheckError(f"{name}: {instance}.{pin_bit} is on no chain")

    clocks = sorted({chain["clock"] for chain in chains})
    for clock in clocks:
        if clock not in args.clock:
            raise CheckError(f"chains shift on {clock}, which the bench does not drive")
    longest = max(chain["flops"] for chain in chains)
    masks = {clock: sum(1 << chain["chain"] for chain in chains if chain["clock"] == clock) for clock in args.clock}
    with open(args.trace, "w") as trace_file:
        json.dump({"level": args.level, "chains": chains, "flush": longest + args.margin,
                   "pattern": longest + args.margin + MIN_SIGNATURE}, trace_file, indent=1)
    with open(args.plusargs, "w") as plusargs:
        plusargs.write(f"+scan_flush={longest + args.margin}\n")
        plusargs.write(f"+scan_pattern={longest + args.margin + MIN_SIGNATURE}\n")
        for clock, mask in masks.items():
            plusargs.write(f"+scan_{clock}={mask:x}\n")
    flops = sum(chain["flops"] for chain in chains)
    print(f"scan_shift: traced {args.level}, {count} chains, {flops} flops, longest {longest}")


# SIMULATION RECORD
def read_record(path, chains):
    samples = {}
    done = False
    try:
        with open(path) as log:
            for line in log:
                words = line.split()
                if words[:2] == ["scan_shift:", "shifted"]:
                    done = True
                if len(words) != 5 or words[0] != "shift":
                    continue
                clock, cycle, outputs, inputs = words[1], int(words[2]), words[3], words[4]
                if len(outputs) != chains or len(inputs) != chains:
                    raise CheckError(f"{path}: record line of {len(outputs)} bits, {chains} chains")
                record = samples.setdefault(clock, [])
                if cycle != len(record):
                    raise CheckError(f"{path}: {clock} cycle {cycle} follows cycle {len(record) - 1}")
                record.append((outputs[::-1].lower(), inputs[::-1].lower()))
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    if not done:
        raise CheckError(f"{path}: the simulation ended before the bench finished")
    return samples


def measure(record, chain, flush, expected):
    outputs = "".join(sample[0][chain] for sample in record)
    inputs = "".join(sample[1][chain] for sample in record)
    if set(inputs) - {"0", "1"}:
        raise CheckError(f"chain {chain}: the bench drove an unknown bit")
    total = len(record)
    tail = outputs[total - MIN_SIGNATURE:]
    if set(tail) - {"0", "1"}:
        return None, f"shows {tail.count('x') + tail.count('z')} unknown bits in its last {MIN_SIGNATURE} cycles"
    matches = []
    for inverted in (False, True):
        source = inputs.translate(str.maketrans("01", "10")) if inverted else inputs
        start = source.find(tail)
        while start >= 0:
            delay = total - MIN_SIGNATURE - start
            if delay >= 1 and outputs[delay:] == source[:total - delay]:
                matches.append((delay, inverted))
            start = source.find(tail, start + 1)
    matches = [match for match in matches if total - match[0] - flush >= MIN_SIGNATURE]
    if not matches:
        unknown = sum(1 for bit in outputs[expected:] if bit not in "01")
        return None, f"never shows the patterns, and {unknown} unknown bits come out after cycle {expected}"
    if len(matches) > 1:
        return None, f"matches the patterns at {len(matches)} delays"
    return matches[0], None


def verdict(args):
    try:
        with open(args.trace) as trace_file:
            trace = json.load(trace_file)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read the trace {args.trace}: {error}")
    chains = trace["chains"]
    record = read_record(args.log, len(chains))
    failures = 0
    for chain in chains:
        clock_record = record.get(chain["clock"], [])
        expected_total = trace["flush"] + trace["pattern"]
        if len(clock_record) != expected_total:
            raise CheckError(f"{chain['clock']} record holds {len(clock_record)} cycles of {expected_total}")
        found, problem = measure(clock_record, chain["chain"], trace["flush"], chain["flops"])
        label = f"{trace['level']} chain {chain['chain']} on {chain['clock']}"
        if found is None:
            print(f"scan_shift: FAIL {label}: {chain['flops']} flops, {problem}")
            failures += 1
            continue
        delay, inverted = found
        polarity = "inverting" if inverted else "non-inverting"
        figures = f"{chain['flops']} flops, shifts in {delay} cycles, {polarity}"
        if delay != chain["flops"]:
            print(f"scan_shift: FAIL {label}: {figures}, one cycle for each flop expected")
            failures += 1
        elif inverted != chain["inverting"]:
            print(f"scan_shift: FAIL {label}: {figures}, where the netlist gives the other polarity")
            failures += 1
        else:
            print(f"scan_shift: {label}: {figures}")
    flops = sum(chain["flops"] for chain in chains)
    if failures:
        print(f"scan_shift: FAIL {trace['level']}, {failures} of {len(chains)} chains")
        sys.exit(1)
    lengths = sorted({chain["flops"] for chain in chains})
    print(f"scan_shift: PASS {trace['level']}, {len(chains)} chains, {flops} flops, lengths {lengths[0]} to {lengths[-1]}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace", help="trace the chains of a stitched netlist")
    trace.add_argument("--level", required=True)
    trace.add_argument("--top", required=True)
    trace.add_argument("--netlist", action="append", required=True)
    trace.add_argument("--cells", action="append", required=True, help="cell models, for pin directions")
    trace.add_argument("--clock", action="append", required=True, help="clock port that the bench drives")
    trace.add_argument("--margin", type=int, default=16)
    trace.add_argument("--trace", required=True)
    trace.add_argument("--plusargs", required=True)
    check = commands.add_parser("verdict", help="compare the simulation record with the trace")
    check.add_argument("--trace", required=True)
    check.add_argument("--log", required=True)
    args = parser.parse_args()
    try:
        trace_level(args) if args.command == "trace" else verdict(args)
    except CheckError as error:
        fail(str(error))


if __name__ == "__main__":
    main()
