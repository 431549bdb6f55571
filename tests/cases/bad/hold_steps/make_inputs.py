#!/usr/bin/env python3
"""Writes small DEFs with their tables of inserted cells, counted by the steps that inserted them, traces, and tables
with a bad header and a bad row: python make_inputs.py OUT"""

import csv
import os
import sys

SITE = 480
ROW = 3780
SITES = 400
ROWS = 20
GROUPS = ["SRAM inputs", "scan shift", "sb_* link registers", "polyphase read data"]
HOLD_STEPS = ["cts_hold", "route_hold", "eco_hold"]
# Cells of other repair steps, which stay in the DEF and are not counted
SETUP_CELLS = [("cts_setup", "rebuffer3", "sg13g2_buf_2"), ("cts_setup", "split1", "sg13g2_buf_1"),
               ("route_design", "wire7", "sg13g2_buf_1")]


def write_def(path, cells):
    components = [(f"u_logic_{index}", "sg13g2_nand2_1") for index in range(60)]
    components += [(name, master) for _, name, master in SETUP_CELLS]
    components += [(name, "sg13g2_buf_1") for name in cells]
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


# The hold cells spread over the three hold steps, and one hold cell that a later step removed again
def write_table(path, cells, header="step\tinstance\tmaster"):
    rows = [header]
    rows += ["\t".join(row) for row in SETUP_CELLS]
    rows += [f"{HOLD_STEPS[index % len(HOLD_STEPS)]}\t{name}\tsg13g2_buf_1" for index, name in enumerate(cells)]
    rows.append("route_hold\thold99\tsg13g2_buf_1")
    with open(path, "w") as stream:
        stream.write("\n".join(rows) + "\n")


def write_trace(path, names):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["hold_cell", "master", "group"])
        for index, name in enumerate(names):
            writer.writerow([name, "sg13g2_buf_1", GROUPS[index % len(GROUPS)]])


out = sys.argv[1]
os.makedirs(out, exist_ok=True)

# 41 hold cells of the hold steps, all named hold*
named = [f"hold{index}" for index in range(41)]
write_def(os.path.join(out, "hold41.def"), named)
write_table(os.path.join(out, "hold41.tsv"), named)

# 40 named hold* and the 41st, rebuffer12, which a hold step inserted under another name
renamed = [f"hold{index}" for index in range(40)] + ["rebuffer12"]
write_def(os.path.join(out, "renamed41.def"), renamed)
write_table(os.path.join(out, "renamed41.tsv"), renamed)

# 40 cells that pass with a full trace, and a trace that lacks rebuffer12
passing = [f"hold{index}" for index in range(39)] + ["rebuffer12"]
write_def(os.path.join(out, "renamed40.def"), passing)
write_table(os.path.join(out, "renamed40.tsv"), passing)
write_trace(os.path.join(out, "trace.csv"), passing)
write_trace(os.path.join(out, "trace_missing.csv"), passing[:-1])

# A table written as CSV, and one with a row of two fields
write_table(os.path.join(out, "bad_header.tsv"), passing, header="step,instance,master")
write_table(os.path.join(out, "bad_row.tsv"), passing)
with open(os.path.join(out, "bad_row.tsv"), "a") as stream:
    stream.write("eco_hold\thold40\n")

print(f"make_inputs: hold41, renamed41 and renamed40 (DEF and table), trace.csv, trace_missing.csv, bad_header.tsv "
      f"and bad_row.tsv in {out}")
