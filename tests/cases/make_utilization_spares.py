"""Writes utilization_spares.def: 300 spare flops and 300 XOR gates, about 162 um2, which take the
partition's floorplan over its spare budget of 0.53."""
from pathlib import Path

lines = ["# Written by tests/cases/make_utilization_spares.py", "VERSION 5.8 ;", "DESIGN toa_chain ;", "UNITS DISTANCE MICRONS 1000 ;", "COMPONENTS 600 ;"]
for group in range(300):
    x = 1080 + (group % 50) * 2000
    y = 50000 + (group // 50) * 540
    lines.append(f"    - spare_{group:03d}_00_SDFHx1 SDFHx1_ASAP7_75t_R + FIXED ( {x} {y} ) N ;")
    lines.append(f"    - spare_{group:03d}_01_XOR2x1 XOR2x1_ASAP7_75t_R + FIXED ( {x} {y + 270} ) FS ;")
lines += ["END COMPONENTS", "END DESIGN"]
Path(__file__).with_name("utilization_spares.def").write_text("\n".join(lines) + "\n")
