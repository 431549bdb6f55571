"""Writes a small layout of sfb with every metal but Metal3: python make_gds.py OUT.gds"""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("sfb")
um = 1000

# A 200 um square die on prBoundary (189/4)
top.shapes(layout.layer(189, 4)).insert(db.Box(0, 0, 200 * um, 200 * um))

# One 20 um strap on each of Metal1, Metal2, Metal4, Metal5 and TopMetal1, none on Metal3 (30/0)
for number, (layer, datatype) in enumerate([(8, 0), (10, 0), (50, 0), (67, 0), (126, 0)]):
    top.shapes(layout.layer(layer, datatype)).insert(db.Box(number * 40 * um, 0, (number * 40 + 20) * um, 200 * um))

layout.write(sys.argv[1])
