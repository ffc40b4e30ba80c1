#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "handoff"))
import def_routing  # noqa: E402

GATE = re.compile(r"^eco: gate (\S+)\s+(\S+)\s+on (\S+) at \((-?[\d.]+), (-?[\d.]+)\)$")
CUT = re.compile(r"^eco: cut +(\S+)/(\S+) from (\S+)$")
MADE = re.compile(r"^eco: made (\S+)/(\S+) to (\S+)$")
USED = re.compile(r"^eco: (\d+) spare gates used in groups (.+)$")
TOUCHED = re.compile(r"^eco: (\d+) nets touched, (\d+) of them lose their wires:(.*)$")
KNOWN = [re.compile(pattern) for pattern in (
    r"^eco: \w+ is net \S+$",
    r"^eco: (before|after), \w+ at \w+, setup -?[\d.]+ ps hold -?[\d.]+ ps$",
    r"^eco: \S+ has wire above M3",
    r"^eco: region ",
    r"^eco: groups offered, nearest the slave's cells at \(-?[\d.]+, -?[\d.]+\): spare_\d+( spare_\d+)*$",
    r"^eco: global route, \d+ gcell overflow$",
    r"^eco: \d+ router violations, \d+ wiring faults$",
)]
PLACE_TOLERANCE = 0.01


def fail(text):
    print(f"change_list: FAIL {text}")
    sys.exit(1)


def group_of(instance):
    match = re.match(r"(spare_\d+)_\d+_\w+$", instance)
    if not match:
        fail(f"{instance} is not named as a spare cell")
    return match.group(1)


def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(f"{str(value):<{width}}" for value, width in zip(row, widths)).rstrip() for row in [header] + rows]
    return "\n".join(lines) + "\n"


def read_log(path):
    gates, connections, used, touched = [], [], [], []
    try:
        with open(path) as log:
            for line in log:
                line = line.rstrip("\n")
                if not line.startswith("eco: "):
                    continue
                for pattern, found in ((GATE, gates), (CUT, connections), (MADE, connections), (USED, used),
                                       (TOUCHED, touched)):
                    match = pattern.match(line)
                    if match:
                        found.append(("cut" if pattern is CUT else "made",) + match.groups()
                                     if found is connections else match.groups())
                        break
                else:
                    if not any(pattern.match(line) for pattern in KNOWN):
                        fail(f"unparsed line in {path}: {line}")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not gates:
        fail(f"{path} has no 'eco: gate' line")
    if not any(kind == "cut" for kind, *_ in connections) or not any(kind == "made" for kind, *_ in connections):
        fail(f"{path} lacks 'eco: cut' or 'eco: made' lines")
    if len(used) != 1 or len(touched) != 1:
        fail(f"{path} has {len(used)} lines of spare gates used and {len(touched)} of nets touched, not one each")
    return gates, connections, used[0], touched[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--log", required=True, help="log of the ECO stage")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the changed layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    gates, connections, used, touched_line = read_log(args.log)

    # COUNTS OF THE LOG
    groups = sorted({group_of(instance) for _, _, instance, _, _ in gates})
    if int(used[0]) != len(gates) or used[1].split() != groups:
        fail(f"{len(gates)} gate lines in groups {' '.join(groups)}, the log counts {used[0]} in {used[1]}")
    instances = [instance for _, _, instance, _, _ in gates]
    if len(set(instances)) != len(instances):
        fail("a spare gate is used twice")
    nets = {}
    for kind, instance, pin, net in connections:
        nets.setdefault(net, {"cut": 0, "made": 0})[kind] += 1
    rerouted = touched_line[2].split()
    if int(touched_line[0]) != len(nets):
        fail(f"the cut and made lines name {len(nets)} nets, the log counts {touched_line[0]} touched")
    if int(touched_line[1]) != len(rerouted) or any(nets.get(net, {}).get("cut", 0) == 0 for net in rerouted):
        fail(f"the log counts {touched_line[1]} nets that lose their wires and lists {len(rerouted)}, "
             f"each of which must have a pin cut")
    for name, _, instance, _, _ in gates:
        if ("made", instance) not in {(kind, made_instance) for kind, made_instance, _, net in connections
                                      if net == f"eco_{name}"}:
            fail(f"no pin of {instance} is made to the net of gate {name}")

    # LAYOUT
    try:
        layers, lef_vias, sizes = def_routing.read_lef(args.lef)
        design = def_routing.read_def(args.def_file)
        vias = def_routing.via_table(design, lef_vias)
        scale = design["units"]
        components, def_nets = design["sections"]["COMPONENTS"], design["sections"]["NETS"]

        spare_rows = []
        for name, function, instance, x, y in gates:
            if instance not in components:
                fail(f"{instance} of gate {name} is not in {args.def_file}")
            master, status, origin_x, origin_y, orient = def_routing.placement(components[instance])
            kind = instance.rsplit("_", 1)[-1]
            if not master.startswith(kind + "_") or master not in sizes:
                fail(f"{instance} is a {master} in {args.def_file}")
            width, height = sizes[master]
            centre = (origin_x / scale + width / 2, origin_y / scale + height / 2)
            if abs(centre[0] - float(x)) > PLACE_TOLERANCE or abs(centre[1] - float(y)) > PLACE_TOLERANCE:
                fail(f"{instance} stands at ({centre[0]:.3f}, {centre[1]:.3f}) in {args.def_file}, the log has ({x}, {y})")
            spare_rows.append([name, function, instance, master, group_of(instance), f"{centre[0]:.3f}", f"{centre[1]:.3f}",
                               f"{origin_x / scale:.3f} {origin_y / scale:.3f}", orient, status])

        # Each pin's last connection in the log must stand in the DEF, and a pin cut from a net must be off it.
        pins = {}
        for net_name, text in def_nets.items():
            if net_name in nets:
                pins[net_name] = set(def_routing.wiring(text, vias, layers)[0])
        missing = [net for net in nets if net not in pins]
        if missing:
            fail(f"nets of the change are not in {args.def_file}: {' '.join(sorted(missing))}")
        final = {}
        for kind, instance, pin, net in connections:
            if kind == "made":
                final[(instance, pin)] = net
        wrong = []
        for kind, instance, pin, net in connections:
            held = (instance, pin) in pins[net]
            if kind == "made" and final[(instance, pin)] == net and not held:
                wrong.append(f"{instance}/{pin} is not on {net}")
            if kind == "cut" and final.get((instance, pin)) != net and held:
                wrong.append(f"{instance}/{pin} is still on {net}")
        if wrong:
            fail(f"{len(wrong)} connections of the log differ in {args.def_file}: {'; '.join(wrong[:5])}")

        net_rows = []
        for net in sorted(nets):
            drawn = def_routing.net_layers(def_nets[net], vias, layers)
            if not drawn and len(pins[net]) > 1:
                fail(f"{net} has {len(pins[net])} pins and no wire in {args.def_file}")
            if net in rerouted:
                wire = "rerouted"
            elif net.startswith("eco_"):
                wire = "new"
            else:
                wire = "kept, branches added" if nets[net]["cut"] == 0 else "kept"
            ordered = [layer for layer in layers if layer in drawn]
            net_rows.append([net, wire, nets[net]["cut"], nets[net]["made"], len(pins[net]), " ".join(ordered) or "no wire"])
    except (OSError, def_routing.DefError) as error:
        fail(str(error))

    # TABLES
    cut = sum(1 for kind, *_ in connections if kind == "cut")
    made = len(connections) - cut
    used_layers = [layer for layer in layers if any(layer in row[5].split() for row in net_rows)]
    with open(args.out, "w") as out:
        out.write(f"# change list of {args.level}, from {args.log} and {args.def_file}\n")
        out.write(f"# {len(gates)} spare gates in {len(groups)} groups, {cut} pins cut and {made} made, "
                  f"{len(nets)} nets touched of which {len(rerouted)} rerouted, wires on {' '.join(used_layers)}\n\n")
        out.write("SPARE GATES (centre and origin in um)\n")
        out.write(table(spare_rows, ["gate", "function", "instance", "cell", "group", "x", "y", "origin", "orient",
                                     "status"]))
        out.write("\nCONNECTIONS (in the order made)\n")
        out.write(table([[kind, f"{instance}/{pin}", net] for kind, instance, pin, net in connections],
                        ["action", "pin", "net"]))
        out.write("\nNETS (layers of each net's wire in the final DEF)\n")
        out.write(table(net_rows, ["net", "wire", "pins cut", "pins made", "pins", "layers"]))
    print(f"change_list: {len(gates)} spare gates in {len(groups)} groups, {cut} pins cut and {made} made, "
          f"{len(nets)} nets of which {len(rerouted)} rerouted, wires on {' '.join(used_layers)}, in {args.out}")


if __name__ == "__main__":
    main()
