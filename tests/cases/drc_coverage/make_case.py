#!/usr/bin/env python3
# Writes the bad input of drc-coverage-case: a 30 um die of V1 vias on a 1 um pitch, and a draw whose one clip
# is window c01r01 moved east by half a window.
import hashlib
import json
import os

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
DIE_UM = 30.0
SHIFT_UM = 5.0
HALO_UM = 0.6


def vias(layout, cell, box):
    via = layout.layer(21, 0)
    for column in range(30):
        for row in range(30):
            x = 0.5 + column
            y = 0.5 + row
            shape = db.DBox(x - 0.009, y - 0.009, x + 0.009, y + 0.009)
            if box is None or shape.overlaps(box) or shape.touches(box):
                cell.shapes(via).insert(shape)


def write_gds(path, box):
    layout = db.Layout()
    layout.dbu = 0.00025
    cell = layout.create_cell("case_top")
    vias(layout, cell, box)
    cell.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, DIE_UM, DIE_UM))
    layout.write(path)


def sha256(path):
    with open(path, "rb") as data:
        return hashlib.sha256(data.read()).hexdigest()


layout_gds = os.path.join(HERE, "layout.gds")
layout_def = os.path.join(HERE, "layout.def")
draw = os.path.join(HERE, "shifted_draw")
os.makedirs(os.path.join(draw, "drc"), exist_ok=True)

write_gds(layout_gds, None)
with open(layout_def, "w") as def_file:
    def_file.write("# Written by tests/cases/drc_coverage/make_case.py\nVERSION 5.8 ;\nDESIGN case_top ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                   f"DIEAREA ( 0 0 ) ( {int(DIE_UM * 1000)} {int(DIE_UM * 1000)} ) ;\nEND DESIGN\n")

window = db.DBox(10.0 + SHIFT_UM - HALO_UM, 10.0 - HALO_UM, 20.0 + SHIFT_UM + HALO_UM, 20.0 + HALO_UM)
write_gds(os.path.join(draw, "drc", "window0.gds"), window)
open(os.path.join(draw, "drc", "violations.txt"), "w").close()

report = {
    "generator": "tests/cases/drc_coverage/make_case.py",
    "name": "case_top",
    "verdict": "partial",
    "checks": {"drc": {
        "status": "pass",
        "items": [],
        "figures": {"drc_violations": {"value": 0}, "drc_stock_markers": {"value": 0}},
        "notes": ["the deck ran on 1 of the die's 9 windows; --seed draws others"],
    }},
    "inputs": {"tests/cases/drc_coverage/layout.gds": sha256(layout_gds),
               "tests/cases/drc_coverage/layout.def": sha256(layout_def)},
}
with open(os.path.join(draw, "report.json"), "w") as report_file:
    json.dump(report, report_file, indent=1)
    report_file.write("\n")
