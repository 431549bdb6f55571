#!/usr/bin/env python3
"""Writes a small DEF with three spare clusters, c02 among 20 u_regport_reg cells, that check_spares.py passes with
--cluster-near spare_c02 u_regport_reg, and the variants that it must fail: python make_defs.py OUT"""

import os
import sys

SITE = 480
ROW = 3780
ROWS = 84
SITES = 1040
X0, Y0 = 19200, 11340
# Logic fills x 60 to 395 um and y 57 to 148 um, and every cell lies within 147 um of c00 or c01 alone.
LOGIC = [(X0 + (85 + 17 * column) * SITE, Y0 + row * ROW) for row in range(12, 37, 2) for column in range(42)]
REGISTERS = [(X0 + (668 + 8 * column) * SITE, Y0 + row * ROW) for row in (27, 29) for column in range(10)]
CLUSTERS = {"00": (X0 + 252 * SITE, Y0 + 23 * ROW), "01": (X0 + 606 * SITE, Y0 + 23 * ROW),
            "02": (X0 + 690 * SITE, Y0 + 28 * ROW)}
# Where reg_moved.def puts c02, away from the registers
MOVED = (X0 + 252 * SITE, Y0 + 28 * ROW)
SPARES = [("flop0", "sg13g2_sdfrbpq_1", 35), ("nand2_0", "sg13g2_nand2_1", 4), ("inv0", "sg13g2_inv_1", 2),
          ("tielo0", "sg13g2_tielo", 4), ("tiehi0", "sg13g2_tiehi", 4)]
LOW_LOADS = [("flop0", "CLK"), ("flop0", "D"), ("flop0", "SCD"), ("flop0", "SCE"),
             ("nand2_0", "A"), ("nand2_0", "B"), ("inv0", "A")]
EXTRA_INVERTERS = 8


def design(variant):
    components = [(f"u_logic_{index}", "sg13g2_nand2_1", x, y) for index, (x, y) in enumerate(LOGIC)]
    components += [(f"u_regport_reg_{index}", "sg13g2_nand2_1", x, y) for index, (x, y) in enumerate(REGISTERS)]
    nets = []
    for cluster, (x, y) in CLUSTERS.items():
        if variant == "reg_moved" and cluster == "02":
            x, y = MOVED
        for name, master, width in SPARES:
            components.append((f"spare_c{cluster}_{name}", master, x, y))
            x += width * SITE
        low = [(f"spare_c{cluster}_{cell}", pin) for cell, pin in LOW_LOADS]
        if variant == "untied" and cluster == "01":
            low.remove(("spare_c01_flop0", "SCE"))
        nets.append((f"spare_c{cluster}_lo", [(f"spare_c{cluster}_tielo0", "L_LO")] + low))
        nets.append((f"spare_c{cluster}_hi", [(f"spare_c{cluster}_tiehi0", "L_HI"), (f"spare_c{cluster}_flop0", "RESET_B")]))
        # Eight more inverters and their tie cell, all tied as they should be, take the share over 3%.
        if variant == "share" and cluster == "01":
            y += ROW
            components.append(("spare_c01_tielo1", "sg13g2_tielo", x, y))
            extra = [(f"spare_c01_inv{index}", "sg13g2_inv_1", x + (4 + 2 * index) * SITE, y)
                     for index in range(1, EXTRA_INVERTERS + 1)]
            components += extra
            nets.append(("spare_c01_lo1", [("spare_c01_tielo1", "L_LO")] + [(name, "A") for name, *_ in extra]))
    if variant == "far":
        components.append(("u_far", "sg13g2_nand2_1", X0 + 450 * SITE, Y0 + 75 * ROW))
    return components, nets


def write(path, variant):
    components, nets = design(variant)
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN sfb ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {SITES * SITE + 2 * X0} {ROWS * ROW + 2 * Y0} ) ;"]
    for row in range(ROWS):
        lines.append(f"ROW ROW_{row} CoreSite {X0} {Y0 + row * ROW} {'FS' if row % 2 else 'N'} DO {SITES} BY 1 STEP {SITE} 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y in components:
        lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) {'FS' if (y - Y0) // ROW % 2 else 'N'} ;")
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
    variants = ("good", "untied", "far", "share", "reg_moved")
    for variant in variants:
        write(os.path.join(out, f"{variant}.def"), variant)
    print(f"make_defs: {', '.join(variants)} DEFs in {out}")


if __name__ == "__main__":
    main()
