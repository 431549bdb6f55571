#!/usr/bin/env python3
"""Writes small DEFs with 40 and 41 hold buffers, a trace of the 40 that the check passes, and one that lacks hold39:
python make_inputs.py OUT"""

import csv
import os
import sys

SITE = 480
ROW = 3780
SITES = 400
ROWS = 20
GROUPS = ["SRAM inputs", "scan shift", "sb_* link registers", "polyphase read data"]


def write_def(path, hold_count):
    components = [(f"u_logic_{index}", "sg13g2_nand2_1") for index in range(60)]
    components += [(f"hold{index}", "sg13g2_buf_1") for index in range(hold_count)]
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN sfb ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {SITES * SITE + 2 * 19200} {ROWS * ROW + 2 * 11340} ) ;"]
    for row in range(ROWS):
        lines.append(f"ROW ROW_{row} CoreSite 19200 {11340 + row * ROW} {'FS' if row % 2 else 'N'} DO {SITES} BY 1 STEP {SITE} 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for index, (name, master) in enumerate(components):
        row, column = divmod(index, 40)
        lines.append(f"    - {name} {master} + PLACED ( {19200 + 8 * column * SITE} {11340 + row * ROW} ) "
                     f"{'FS' if row % 2 else 'N'} ;")
    lines += ["END COMPONENTS", "END DESIGN", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def write_trace(path, names):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["hold_cell", "master", "group"])
        for index, name in enumerate(names):
            writer.writerow([name, "sg13g2_buf_1", GROUPS[index % len(GROUPS)]])


out = sys.argv[1]
os.makedirs(out, exist_ok=True)
write_def(os.path.join(out, "hold40.def"), 40)
write_def(os.path.join(out, "hold41.def"), 41)
write_trace(os.path.join(out, "trace.csv"), [f"hold{index}" for index in range(40)])
write_trace(os.path.join(out, "trace_missing.csv"), [f"hold{index}" for index in range(39)])
print(f"make_inputs: hold40.def, hold41.def, trace.csv and trace_missing.csv in {out}")
