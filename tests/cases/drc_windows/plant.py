#!/usr/bin/env python3
import sys

import klayout.db as db

# A 5 nm wide M2 wire in the partition's cell, which the top's GDS holds too. It lies in the partition's
# window c06r03, and at the top in window c31r03 over the instance u_chain_2.
source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
partition = layout.cell("toa_chain")
if partition is None:
    sys.exit(f"{source} has no cell toa_chain")
partition.shapes(layout.layer(20, 0)).insert(db.DBox(63.000, 33.000, 63.005, 33.500))

# An M4 stub 24 nm east of the end of a supply strap of the SRAM at x = 54.408 um, in the same window. The
# strap is drawn only by the SRAM's LEF pins, so the partition's clip breaks M4.S.2 there only with the pins
# in. The top's clips hold no SRAM pins, and the stub breaks no rule on its own.
partition.shapes(layout.layer(40, 0)).insert(db.DBox(62.744, 32.904, 62.904, 32.928))
layout.write(target)
