#!/usr/bin/env python3
"""Writes a small DEF with two spare clusters that check_spares.py passes, and the variants that it must fail."""

import os
import sys

SITE = 480
ROW = 3780
ROWS = 84
SITES = 1040
# Logic fills x 50 to 430 um and y 68 to 132 um, and every cell lies within 131 um of a cluster.
LOGIC = [(19200 + (64 + 16 * column) * SITE, 11340 + row * ROW) for row in (15, 17, 19, 21, 25, 27, 29, 31)
         for column in range(50)]
CLUSTERS = {"00": 19200 + 231 * SITE, "01": 19200 + 648 * SITE}
CLUSTER_Y = 11340 + 23 * ROW
SPARES = [("flop0", "sg13g2_sdfrbpq_1", 35), ("nand2_0", "sg13g2_nand2_1", 4), ("inv0", "sg13g2_inv_1", 2),
          ("tielo0", "sg13g2_tielo", 4), ("tiehi0", "sg13g2_tiehi", 4)]
LOW_LOADS = [("flop0", "CLK"), ("flop0", "D"), ("flop0", "SCD"), ("flop0", "SCE"),
             ("nand2_0", "A"), ("nand2_0", "B"), ("inv0", "A")]


def design(variant):
    components = [(f"u_logic_{index}", "sg13g2_nand2_1", x, y) for index, (x, y) in enumerate(LOGIC)]
    nets = []
    for cluster, x in CLUSTERS.items():
        for name, master, width in SPARES:
            components.append((f"spare_c{cluster}_{name}", master, x, CLUSTER_Y))
            x += width * SITE
        low = [(f"spare_c{cluster}_{cell}", pin) for cell, pin in LOW_LOADS]
        if variant == "untied" and cluster == "01":
            low.remove(("spare_c01_flop0", "SCE"))
        if variant == "tie9" and cluster == "00":
            components.append(("spare_c00_nand2_1", "sg13g2_nand2_1", x, CLUSTER_Y))
            low += [("spare_c00_nand2_1", "A"), ("spare_c00_nand2_1", "B")]
        nets.append((f"spare_c{cluster}_lo", [(f"spare_c{cluster}_tielo0", "L_LO")] + low))
        nets.append((f"spare_c{cluster}_hi", [(f"spare_c{cluster}_tiehi0", "L_HI"), (f"spare_c{cluster}_flop0", "RESET_B")]))
    if variant == "far":
        components.append(("u_far", "sg13g2_nand2_1", 19200 + 267 * SITE, 11340 + 76 * ROW))
    if variant == "lost":
        components = [component for component in components if component[0] != "u_logic_17"]
    if variant == "start":
        components = [component for component in components if not component[0].startswith("spare_")]
        nets = []
    return components, nets


def write(path, variant):
    components, nets = design(variant)
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN sfb ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {SITES * SITE + 2 * 19200} {ROWS * ROW + 2 * 11340} ) ;"]
    for row in range(ROWS):
        lines.append(f"ROW ROW_{row} CoreSite 19200 {11340 + row * ROW} {'FS' if row % 2 else 'N'} DO {SITES} BY 1 STEP {SITE} 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y in components:
        lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) {'FS' if (y - 11340) // ROW % 2 else 'N'} ;")
    lines.append("END COMPONENTS")
    lines.append(f"NETS {len(nets)} ;")
    for name, terminals in nets:
        lines.append(f"    - {name} " + " ".join(f"( {owner} {pin} )" for owner, pin in terminals) + " + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    for variant in ("good", "start", "untied", "tie9", "far", "lost"):
        write(os.path.join(out, f"{variant}.def"), variant)
    print(f"make_defs: good, start, untied, tie9, far and lost DEFs in {out}")


if __name__ == "__main__":
    main()
