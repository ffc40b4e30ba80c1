#!/usr/bin/env python3
import argparse
import json
import os
import sys
import tomllib

import def_routing

MASKS = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9",
         "V9", "Pad"]
CELL_LAYERS = {"V0", "M1"}


def fail(text):
    print(f"mask_list: FAIL {text}")
    sys.exit(1)


def frozen_layers(report_path, config_path, level, base):
    """The layers that sign-off's frozen check compared, each with its item, once the check has passed."""
    try:
        with open(report_path) as report_file:
            report = json.load(report_file)
        with open(config_path, "rb") as config_file:
            config = tomllib.load(config_file)
    except (OSError, ValueError) as error:
        fail(f"cannot read the sign-off run or its configuration: {error}")
    if report.get("name") != level:
        fail(f"{report_path} is a run of {report.get('name')}, not of {level}")
    check = report.get("checks", {}).get("frozen")
    if check is None:
        fail(f"{report_path} has no frozen check (not run: {', '.join(report.get('not_run', [])) or 'none'})")
    start = config.get("frozen", {}).get("start")
    if start is None or os.path.normpath(start) != os.path.normpath(base):
        fail(f"{config_path} freezes the layers against {start}, not against {base}")
    items = {item["name"]: item for item in check.get("items", [])}
    compared = {name.split("/", 1)[1]: item for name, item in items.items() if name.startswith("layer/")}
    configured = config["frozen"].get("layers", [])
    unreported = [layer for layer in configured if layer not in compared]
    if unreported:
        fail(f"the frozen check of {report_path} reports no item for {' '.join(unreported)}")
    failed = [f"{name} ({item.get('text', '').split(':')[0]})" for name, item in items.items() if item.get("status") != "pass"]
    if check.get("status") != "pass" or failed:
        fail(f"the frozen check of {report_path} did not pass ({check.get('status')}): {'; '.join(failed) or 'no item failed'}")
    return compared


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="sign-off level of the changed layout")
    parser.add_argument("--report", required=True, help="report.json of the level's sign-off run")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--def", dest="def_file", required=True, help="the changed layout's final DEF")
    parser.add_argument("--base", required=True, help="final DEF of the released layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--release", required=True, help="name of the released layout's release")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    frozen = frozen_layers(args.report, args.config, args.level, args.base)

    # DEF DIFF
    try:
        layers, lef_vias, _ = def_routing.read_lef(args.lef)
        base = def_routing.read_def(args.base)
        changed = def_routing.read_def(args.def_file)
        if base["units"] != changed["units"]:
            fail(f"{args.base} and {args.def_file} differ in units")
        for section in base["other"].keys() | changed["other"].keys():
            if base["other"].get(section) != changed["other"].get(section):
                fail(f"{section} differ between {args.base} and {args.def_file}, and are not read")
        vias_base = def_routing.via_table(base, lef_vias)
        vias_changed = def_routing.via_table(changed, lef_vias)

        cells = {"added": 0, "removed": 0, "moved": 0, "resized": 0}
        before, after = base["sections"]["COMPONENTS"], changed["sections"]["COMPONENTS"]
        cells["added"] = len(after.keys() - before.keys())
        cells["removed"] = len(before.keys() - after.keys())
        for name in before.keys() & after.keys():
            if before[name] != after[name]:
                old, new = def_routing.placement(before[name]), def_routing.placement(after[name])
                cells["resized"] += old[0] != new[0]
                cells["moved"] += old[1:] != new[1:]
        cell_changes = sum(cells.values())

        per_layer = {layer: {"nets": 0, "wires": 0, "vias": 0} for layer in layers}
        for section in ("PINS", "SPECIALNETS", "NETS"):
            before, after = base["sections"][section], changed["sections"][section]
            for name in before.keys() | after.keys():
                old, new = before.get(name), after.get(name)
                if old == new:
                    continue
                if section == "PINS":
                    wires = {layer: 1 for layer in def_routing.pin_layers(old or "") | def_routing.pin_layers(new or "")}
                    vias = {}
                else:
                    wires, vias = def_routing.wiring_difference(old, new, vias_base, vias_changed, layers)
                for layer in wires.keys() | vias.keys():
                    per_layer[layer]["nets"] += 1
                    per_layer[layer]["wires"] += wires.get(layer, 0)
                    per_layer[layer]["vias"] += vias.get(layer, 0)
    except (OSError, def_routing.DefError) as error:
        fail(str(error))

    # TABLE
    rows = []
    for layer in MASKS:
        if layer in frozen:
            item = frozen[layer]
            rows.append([layer, f"as {args.release}", f"sign-off's frozen check, item layer/{layer}: {item.get('text')} ({args.report})"])
            continue
        figures = per_layer.get(layer, {"nets": 0, "wires": 0, "vias": 0})
        if layer in CELL_LAYERS and cell_changes:
            rows.append([layer, "changed", f"DEF diff: cells added {cells['added']}, removed {cells['removed']}, "
                                           f"moved {cells['moved']}, resized {cells['resized']}"])
        elif figures["nets"]:
            rows.append([layer, "changed", f"DEF diff: {figures['nets']} nets differ on the layer, "
                                           f"{figures['wires']} wire segments and {figures['vias']} vias added or removed"])
        else:
            cells_text = " and no cell added, removed, moved or resized" if layer in CELL_LAYERS else ""
            rows.append([layer, f"as {args.release}", f"DEF diff: no wire or via on the layer differs{cells_text}"])

    changed_layers = [row[0] for row in rows if row[1] == "changed"]
    width = max(len(row[1]) for row in rows)
    with open(args.out, "w") as out:
        out.write(f"# masks of {args.level} against {args.release}\n")
        out.write(f"# DEF diff of {args.def_file} against {args.base}\n")
        out.write(f"{'layer':<6} {'mask':<{width}}  source\n")
        for layer, state, source in rows:
            out.write(f"{layer:<6} {state:<{width}}  {source}\n")
    print(f"mask_list: {len(changed_layers)} of {len(rows)} masks changed ({' '.join(changed_layers) or 'none'}), "
          f"{len(frozen)} held by sign-off's frozen check, in {args.out}")


if __name__ == "__main__":
    main()
