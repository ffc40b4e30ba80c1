#!/usr/bin/env python3
"""Writes a copy of the partition's layout with a 5 nm wide M2 wire inside window c06r03."""
import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.cell("toa_chain")
top.shapes(layout.layer(20, 0)).insert(db.DBox(63.000, 33.000, 63.005, 33.500))
layout.write(target)
