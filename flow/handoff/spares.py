"""Lists the spare cells of a routed DEF for the hand-off package, one row a cell."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.def_file).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
if not (units and components and nets):
    sys.exit(f"spares: FAIL {args.def_file} lacks units, components or nets")
scale = float(units.group(1))

cells = {}
for match in re.finditer(r"^\s*- (spare_(\d+)_\d+_\w+) (\S+) \+ FIXED \( (-?\d+) (-?\d+) \) (\S+) ;", components.group(1), re.M):
    name, group, master, x, y, orient = match.groups()
    cells[name] = {"group": group, "master": master, "x": int(x) / scale, "y": int(y) / scale, "orient": orient, "pins": []}
placed = len(re.findall(r"^\s*- spare_", components.group(1), re.M))
if not cells or placed != len(cells):
    sys.exit(f"spares: FAIL {len(cells)} fixed spare cells of {placed} in {args.def_file}")

for net in re.finditer(r"^\s*- (\S+)(.*?);", nets.group(1), re.M | re.S):
    for instance, pin in re.findall(r"\( (spare_\S+) (\w+) \)", net.group(2)):
        if instance in cells:
            cells[instance]["pins"].append(f"{pin}={net.group(1)}")

with open(args.out, "w") as out:
    out.write("instance\tcell\tgroup\tx_um\ty_um\torient\tconnections\n")
    for name in sorted(cells):
        cell = cells[name]
        out.write(f"{name}\t{cell['master']}\t{cell['group']}\t{cell['x']:.3f}\t{cell['y']:.3f}\t{cell['orient']}\t"
                  f"{' '.join(sorted(cell['pins']))}\n")
groups = len({cell["group"] for cell in cells.values()})
print(f"spares: {len(cells)} cells in {groups} groups listed in {args.out}")
