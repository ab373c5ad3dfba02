#!/usr/bin/env python3
"""Writes three small GDS files for the mask comparison: a start, a metal-only change of it and a
change that also moves a poly shape.

    make_masks_cases.py OUTPUT_FOLDER
"""

import os
import sys

import klayout.db as db


def write(path, poly_shift, metal_shift):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("masks_case")
    poly = layout.layer(66, 20)
    met1 = layout.layer(68, 20)
    via = layout.layer(68, 44)
    top.shapes(poly).insert(db.Box(0 + poly_shift, 0, 150 + poly_shift, 2000))
    top.shapes(met1).insert(db.Box(0, 0, 5000 + metal_shift, 140))
    top.shapes(via).insert(db.Box(100, 0, 250, 150))
    layout.write(path)


folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
write(os.path.join(folder, "start.gds"), 0, 0)
write(os.path.join(folder, "metal.gds"), 0, 460)
write(os.path.join(folder, "poly.gds"), 170, 460)
