#!/usr/bin/env python3
"""Decap of revision 1.2 in nF, in total and per region of the floorplan, with the droop of one clk cycle's charge.

Regions are the floorplan's macro rows R1 to R4 and the zones between them (the upper band, the spine and the lower
band) crossed with six columns of W/6, one for each pair of TopMetal1 taps. The capacitance per cell is the oxide-capacitance upper bound of doc/floorplan.rst.
"""

import argparse
import csv
import re
import sys

# Oxide-capacitance upper bound per cell, fF (doc/floorplan.rst, Revision 1.2)
CELL_FF = {"sg13g2_decap_8": 39.13, "sg13g2_decap_4": 19.57}
# Peak workload of revision 1.1 (runs/11_revision_1_1.rst), the clk period and the supply
PEAK_POWER_W = 31.25e-3
PERIOD_S = 7.272e-9
SUPPLY_V = 1.2
COLUMNS = 6


def read_def(path):
    with open(path) as file:
        text = file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        sys.exit("FAIL no COMPONENTS section in " + path)
    macros = []
    for match in re.finditer(r"- (\S+) (RM_IHPSG13_\S+) .*?(?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", section.group(1)):
        macros.append((float(match.group(4)) / units, match.group(2)))
    if not macros:
        sys.exit("FAIL no SRAM macro in " + path)
    return die, sorted({y for y, _ in macros})


def zones(macro_rows, height=118.78):
    """Macro rows R1 (north) to Rn (south) and the zones between them, south first."""
    count = len(macro_rows)
    regions = []
    for index, y in enumerate(macro_rows):
        name = "R%d" % (count - index)
        if index:
            regions.append(("%s to %s" % (regions[-1][0], name), regions[-1][2], y))
        regions.append((name, y, y + height))
    return regions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--decap", required=True, help="decap list of the stage (name, master, x_um, y_um)")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, macro_rows = read_def(args.def_file)
    regions = zones(macro_rows)
    width = (die[2] - die[0]) / COLUMNS
    table = {}
    total = {"sg13g2_decap_8": 0, "sg13g2_decap_4": 0}
    with open(args.decap) as file:
        for row in csv.DictReader(file):
            master = row["master"]
            if master not in CELL_FF:
                sys.exit("FAIL unknown decap master %s in %s" % (master, args.decap))
            x, y = float(row["x_um"]), float(row["y_um"])
            zone = next((name for name, low, high in regions if low <= y < high), None)
            if zone is None:
                sys.exit("FAIL decap %s at y %.2f um lies in no region" % (row["name"], y))
            column = min(COLUMNS - 1, int((x - die[0]) / width))
            counts = table.setdefault((zone, column), {"sg13g2_decap_8": 0, "sg13g2_decap_4": 0})
            counts[master] += 1
            total[master] += 1
    if not sum(total.values()):
        sys.exit("FAIL no decap cell in " + args.decap)

    capacitance_nf = sum(CELL_FF[master] * count for master, count in total.items()) / 1e6
    charge_pc = PEAK_POWER_W * PERIOD_S / SUPPLY_V * 1e12
    droop_mv = charge_pc / capacitance_nf
    with open(args.out, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["region", "x from (um)", "x to (um)", "y from (um)", "y to (um)", "decap_8", "decap_4", "nF"])
        for name, low, high in regions:
            for column in range(COLUMNS):
                counts = table.get((name, column), {"sg13g2_decap_8": 0, "sg13g2_decap_4": 0})
                nf = sum(CELL_FF[master] * count for master, count in counts.items()) / 1e6
                writer.writerow([name, "%.2f" % (die[0] + column * width), "%.2f" % (die[0] + (column + 1) * width),
                                 "%.2f" % low, "%.2f" % high, counts["sg13g2_decap_8"], counts["sg13g2_decap_4"],
                                 "%.4f" % nf])
        writer.writerow(["block", "%.2f" % die[0], "%.2f" % die[2], "%.2f" % die[1], "%.2f" % die[3],
                         total["sg13g2_decap_8"], total["sg13g2_decap_4"], "%.4f" % capacitance_nf])
    print("FIGURE decap_8 %d" % total["sg13g2_decap_8"])
    print("FIGURE decap_4 %d" % total["sg13g2_decap_4"])
    print("FIGURE decap_nf %.3f" % capacitance_nf)
    print("FIGURE charge_pc %.1f" % charge_pc)
    print("FIGURE droop_mv %.1f" % droop_mv)


if __name__ == "__main__":
    main()
