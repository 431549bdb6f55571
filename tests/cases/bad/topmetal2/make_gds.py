"""Writes a small layout with a TopMetal1 strap and two TopMetal2 lines that break TM2.bR: python make_gds.py OUT.gds"""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("sfb")
um = 1000

# A supply strap on TopMetal1 (126/0)
top.shapes(layout.layer(126, 0)).insert(db.Box(0, 0, 10 * um, 200 * um))

# A 6 um line and a 2 um line on TopMetal2 (134/0), 4 um apart over 100 um
top.shapes(layout.layer(134, 0)).insert(db.Box(20 * um, 0, 26 * um, 100 * um))
top.shapes(layout.layer(134, 0)).insert(db.Box(30 * um, 0, 32 * um, 100 * um))

layout.write(sys.argv[1])
