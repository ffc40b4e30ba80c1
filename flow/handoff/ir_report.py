#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "checks"))
import drop_sum  # noqa: E402

RAILS = ("VDD", "VSS")
LOG_FIGURES = {
    "supply": re.compile(r"^Supply voltage\s*:\s*(\S+)\s*V"),
    "worst_drop": re.compile(r"^Worstcase IR drop\s*:\s*(\S+)\s*V"),
    "percent": re.compile(r"^Percentage drop\s*:\s*(\S+)\s*%"),
    "max_current": re.compile(r"^Maximum current\s*:\s*(\S+)\s*A"),
}
STANDARD_CELL = re.compile(r"_ASAP7_75t_\w+$")
SPECIFIED_SRAM_MW = 1.5
INSTANCE = re.compile(r"^\s*[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")


def fail(text):
    print(f"ir_report: FAIL {text}")
    sys.exit(1)


def read_log(path):
    figures = {}
    try:
        with open(path) as log:
            for line in log:
                for name, pattern in LOG_FIGURES.items():
                    match = pattern.match(line.strip())
                    if match:
                        figures[name] = float(match.group(1))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    missing = sorted(set(LOG_FIGURES) - set(figures))
    if missing:
        fail(f"{path} has no {', '.join(missing)}")
    return figures


def netlist_instances(path):
    """Instance names of a final netlist, which leaves out taps and fill."""
    names = set()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and not line.lstrip().startswith(("module", "input", "output", "wire", "inout")):
                names.add(match.group(1).lstrip("\\"))
    if not names:
        fail(f"no instances in {path}")
    return names


def rail_drops(path, supply, cells):
    """Drop per instance of the netlist in volts, and the count of rows left out as taps and fill."""
    drops = {}
    left_out = 0
    try:
        with open(path, newline="") as table:
            reader = csv.DictReader(table)
            for row in reader:
                name = row["Instance"].replace("\\", "")
                if name not in cells:
                    left_out += 1
                    continue
                drop = abs(supply - float(row["Voltage"]))
                if name not in drops or drop > drops[name][0]:
                    drops[name] = (drop, row)
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not drops:
        fail(f"{path} has no instance of the netlist")
    return drops, left_out


def largest_current(path):
    largest = 0.0
    try:
        with open(path, newline="") as table:
            reader = csv.reader(table)
            header = next(reader)
            column = header.index("Current")
            for row in reader:
                largest = max(largest, abs(float(row[column])))
    except (OSError, StopIteration, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    return largest


def macro_power(folder, report_path):
    """Macro power of a level as sign-off's report gives it, split into the macros' own figure (their
    views and the workload, per instance in power/instances.tsv) and what sign-off adds to each instance."""
    path = os.path.join(folder, "power", "instances.tsv")
    own = {}
    try:
        with open(path, newline="") as table:
            for row in csv.DictReader(table, delimiter="\t"):
                if not STANDARD_CELL.search(row["cell"]):
                    own.setdefault(row["cell"], []).append(float(row["total_w"]) * 1e3)
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not own:
        fail(f"{path} lists no macro")
    try:
        with open(report_path) as report_file:
            figures = json.load(report_file)["figures"]
        total, macros = float(figures["power_mw"]), float(figures["macro_power_mw"])
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read the power figures of {report_path}: {error}")
    count = sum(len(values) for values in own.values())
    added = (macros - sum(sum(values) for values in own.values())) / count
    return total, macros, {cell: (len(values), sum(values) / len(values)) for cell, values in own.items()}, added


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="sign-off folder of the partition")
    parser.add_argument("--top", required=True, help="sign-off folder of the top")
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--out", required=True, help="folder of the package")
    parser.add_argument("--worst", type=int, default=20)
    parser.add_argument("--corner", default=drop_sum.CORNER, help="the corner that both levels' runs must be of")
    args = parser.parse_args()

    levels = {
        "partition": ("toa_chain", args.partition, args.partition_netlist),
        "top": ("toa_combiner", args.top, args.top_netlist),
    }
    worst = {}
    runs = {}
    for level, (design, folder, netlist) in levels.items():
        cells = netlist_instances(netlist)
        # The level's figure in sign-off's report, as the drop sum reads it, must be the worse rail of its logs.
        run = runs[level] = drop_sum.level_drops(os.path.join(folder, "report.json"))
        report, report_pct = run.path, run.worst_pct
        if run.corner != args.corner:
            fail(f"{design}: power and drop are at {run.corner}, not at {args.corner} ({report})")
        basis = f"of {run.supply_v:.3f} V at {run.corner}"
        for rail in RAILS:
            log = read_log(os.path.join(folder, "ir", f"{rail}.log"))
            if rail == "VDD" and abs(log["supply"] - run.supply_v) > 0.005:
                fail(f"{design} {rail}: the log's supply is {log['supply']:.3f} V, the report's drop a share of "
                     f"{run.supply_v:.3f} V")
            drops, left_out = rail_drops(os.path.join(folder, "ir", f"{rail}.voltage.csv"), log["supply"], cells)
            current = largest_current(os.path.join(folder, "ir", f"{rail}.current.csv"))
            ranked = sorted(drops.items(), key=lambda item: -item[1][0])
            worst.setdefault(level, {})[rail] = {"log": log, "instance_drop": ranked[0][1][0], "current": current}

            # RAIL REPORT
            path = os.path.join(args.out, design, "reports", "ir", f"{rail}.txt")
            os.makedirs(os.path.dirname(path), exist_ok=True)
            lines = [
                f"{design} {rail}, static drop from sign-off ({folder}/ir) at {run.corner}",
                f"supply {log['supply']:.3f} V, worst drop {log['worst_drop'] * 1e3:.2f} mV ({log['percent']:.2f}% "
                f"{basis}) by the log",
                f"worst instance drop {ranked[0][1][0] * 1e3:.3f} mV, largest grid current {current * 1e3:.3f} mA "
                f"(log {log['max_current'] * 1e3:.3f} mA)",
                f"{len(drops)} instances of the final netlist; {left_out} rows of taps and fill left out",
                "",
                "\t".join(["instance", "terminal", "layer", "x (um)", "y (um)", "voltage (V)", "drop (mV)"]),
            ]
            for name, (drop, row) in ranked[:args.worst]:
                lines.append("\t".join([name, row["Terminal"], row["Layer"], row["X location"], row["Y location"],
                                        row["Voltage"], f"{drop * 1e3:.3f}"]))
            with open(path, "w") as out:
                out.write("\n".join(lines) + "\n")
            print(f"ir_report: {design} {rail} worst instance drop {ranked[0][1][0] * 1e3:.3f} mV ({path})")
        rails_pct = max(worst[level][rail]["instance_drop"] / worst[level]["VDD"]["log"]["supply"] * 100
                        for rail in RAILS)
        if abs(rails_pct - report_pct) > 0.005:
            fail(f"{design}: worst rail {rails_pct:.3f}% from the voltages, but {report} gives {report_pct:.3f}%")

    # SUM OVER THE HIERARCHY
    # A partition's drop adds to the top's at its supply pins, so the limit holds for the sum of each rail.
    supply = runs["top"].supply_v
    if abs(runs["partition"].supply_v - supply) > 0.005:
        fail(f"the levels' drops are shares of {runs['partition'].supply_v:.3f} V and {supply:.3f} V")
    lines = [f"Static drop per rail over both levels at {args.corner}, as a share of {supply:.3f} V",
             "",
             "\t".join(["rail", "partition (mV)", "partition (%)", "top (mV)", "top (%)", "sum (mV)", "sum (%)"])]
    sums = {}
    for rail in RAILS:
        partition = worst["partition"][rail]["instance_drop"]
        top = worst["top"][rail]["instance_drop"]
        sums[rail] = (partition + top) / supply * 100
        lines.append("\t".join([rail, f"{partition * 1e3:.3f}", f"{partition / supply * 100:.3f}", f"{top * 1e3:.3f}",
                                f"{top / supply * 100:.3f}", f"{(partition + top) * 1e3:.3f}", f"{sums[rail]:.3f}"]))
    rail = max(sums, key=sums.get)
    over = [level for level in levels
            if max(worst[level][name]["instance_drop"] for name in RAILS) / supply * 100 > drop_sum.SHARES_PCT[level]]
    verdict = "PASS" if sums[rail] <= drop_sum.TOTAL_LIMIT_PCT and not over else "FAIL"
    lines += ["", f"shares {drop_sum.SHARES_PCT['partition']:g}% partition and {drop_sum.SHARES_PCT['top']:g}% top, "
              f"{drop_sum.TOTAL_LIMIT_PCT:g}% in all; levels over their share: {', '.join(over) or 'none'}"]

    # POWER BEHIND THE DROP
    lines += ["", f"Power behind the drop at {args.corner}, from sign-off's power reports", ""]
    for level, (design, folder, _) in levels.items():
        total, macros, own, added = macro_power(folder, runs[level].path)
        parts = ", ".join(f"{count} {cell} at {each:.3f} mW each" for cell, (count, each) in sorted(own.items()))
        lines.append(f"{design}: {total:.2f} mW, macros {macros:.2f} mW of it: their own figure from view and "
                     f"workload ({parts}), and {added:.3f} mW added to each by power.macro_mw (for a hardened "
                     f"block, the power of its own run)")
    _, _, own, added = macro_power(args.partition, runs["partition"].path)
    if "fakeram7_256x32" not in own:
        fail(f"{args.partition}/power/instances.tsv lists no fakeram7_256x32")
    sram = own["fakeram7_256x32"][1] + added
    lines.append(f"SRAM power {sram:.3f} mW a macro, {sram / SPECIFIED_SRAM_MW:.2f} times the specification's "
                 f"{SPECIFIED_SRAM_MW:g} mW, so the drop above carries "
                 f"{'more' if sram > SPECIFIED_SRAM_MW else 'less'} current than the specification assumes")
    lines += ["", f"ir_report: {verdict} {sums[rail]:.3f}% on {rail} over both levels at {args.corner}, "
              f"of {supply:.2f} V"]
    path = os.path.join(args.out, "ir_drop_sum.txt")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(lines[-1])
    if verdict != "PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
