#!/usr/bin/env python3
"""Copies a GDS of sfb with one standard cell moved by three sites and one more placed: python make_gds.py IN.gds OUT.gds"""

import sys

import klayout.db as db

SITE_UM = 0.48
MASTER = "sg13g2_nand2_1"

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
master = layout.cell(MASTER)
if master is None:
    sys.exit(f"make_gds: {source} has no cell {MASTER}")
instance = next((inst for inst in top.each_inst() if inst.cell_index == master.cell_index()), None)
if instance is None:
    sys.exit(f"make_gds: {source} places no {MASTER}")

step = round(3 * SITE_UM / layout.dbu)
placed = instance.trans
instance.trans = db.Trans(placed.rot, placed.is_mirror(), placed.disp.x + step, placed.disp.y)
top.insert(db.CellInstArray(master.cell_index(), db.Trans(placed.rot, placed.is_mirror(), placed.disp.x + 10 * step, placed.disp.y)))
layout.write(target)
print(f"make_gds: {MASTER} at {placed.disp.to_dtype(layout.dbu)} moved 3 sites east, one more 30 sites east, in {target}")
