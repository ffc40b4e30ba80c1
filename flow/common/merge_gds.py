import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--technology", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--macro-gds", action="append", default=[])
parser.add_argument("--empty", default="^$")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# LAYERS AND VIEWS
# The technology file gives the layer map. Its LEF paths count from the DEF's folder, so they are
# replaced by absolute ones: a wrong path loses the vias with a warning only.
technology = db.Technology()
technology.load(os.path.abspath(args.technology))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.macro_resolution_mode = 2

# DESIGN
layout = db.Layout()
layout.dbu = technology.dbu
layout.read(args.def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"merge_gds: {len(tops)} top cells in {args.def_file}")
top = tops[0]

# CELL LAYOUTS
for path in args.gds:
    layout.read(path)

# HARDENED BLOCKS
# A block's GDS holds the kit's cells and vias again under the same names. Those already read are kept,
# and only the block's own cells are added, so that no cell gets its shapes twice.
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in args.macro_gds:
    block = db.Layout()
    block.read(path)
    names = [cell.name for cell in block.top_cells()]
    if len(names) != 1:
        sys.exit(f"merge_gds: {len(names)} top cells in {path}")
    target = layout.cell(names[0])
    if target is None:
        sys.exit(f"merge_gds: the design has no instance of {names[0]} from {path}")
    layout.read(path, block_options)
    if target.is_empty():
        sys.exit(f"merge_gds: {names[0]} stays empty after reading {path}")

# CHECKS
# Only cells named by --empty may stay without layout; the kit ships none for its SRAM model.
allowed = re.compile(args.empty)
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        if allowed.match(cell.name):
            print(f"merge_gds: {cell.name} has no layout and stays an empty cell")
        else:
            missing.append(cell.name)
if missing:
    sys.exit(f"merge_gds: no layout for {', '.join(sorted(missing))}")

# Signal vias above V1 belong to the routing alone; none means the LEF views were not found.
vias = 0
for number in (25, 35, 45, 55, 65):
    index = layout.find_layer(db.LayerInfo(number, 0))
    if index is not None:
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            vias += 1
            iterator.next()
if vias == 0:
    sys.exit("merge_gds: the design has no vias above V1, so the LEF views were not found")

extra = [layout.cell(index).name for index in layout.each_top_cell() if index != top.cell_index()]
for name in extra:
    layout.delete_cell_rec(layout.cell(name).cell_index())

# Without the header timestamps the same layout always gives the same file.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.out, options)
print(f"merge_gds: {top.name} with {len(list(top.called_cells()))} cells, {vias} vias, written to {args.out}")
