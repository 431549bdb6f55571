#!/usr/bin/env python3
"""Cell area of a synthesized netlist by class, as the floorplan will hold it: every flop at the size of its scan
version, macros apart. Writes one table row for each netlist given as LABEL=PATH."""

import argparse
import re
import sys
from collections import Counter

SCAN_VERSION = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1"}
CLASSES = ("flops", "clock gates", "buffers and inverters", "ties", "logic")


def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        master = None
        with open(path) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    master = found.group(1)
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and master and master not in sizes:
                    sizes[master] = float(found.group(1)) * float(found.group(2))
    return sizes


def classify(master):
    if master in SCAN_VERSION or re.match(r"sg13g2_s?df", master):
        return "flops"
    if master.startswith("sg13g2_slgcp") or master.startswith("sg13g2_lgcp"):
        return "clock gates"
    if re.match(r"sg13g2_(buf|inv)_", master):
        return "buffers and inverters"
    if master.startswith("sg13g2_tie"):
        return "ties"
    return "logic"


def netlist_area(path, sizes, macros):
    areas = Counter()
    counts = Counter()
    text = open(path).read()
    for master in re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+\S+\s*\(", text, re.MULTILINE):
        if master in macros:
            continue
        placed = SCAN_VERSION.get(master, master)
        if placed not in sizes:
            sys.exit(f"netlist_area.py: {path}: no LEF size for {placed}")
        kind = classify(master)
        areas[kind] += sizes[placed]
        counts[kind] += 1
    if not counts:
        sys.exit(f"netlist_area.py: {path}: no standard cell found")
    return areas, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' sizes (repeat)")
    parser.add_argument("--macro", action="append", default=[], help="macro master left out (repeat)")
    parser.add_argument("netlists", nargs="+", help="LABEL=PATH")
    args = parser.parse_args()
    sizes = cell_sizes(args.lef)
    print("netlist\t" + "\t".join(f"{kind} (um2)" for kind in CLASSES) + "\ttotal (um2)\tflops")
    for entry in args.netlists:
        label, _, path = entry.partition("=")
        if not path:
            sys.exit(f"netlist_area.py: {entry} is not LABEL=PATH")
        areas, counts = netlist_area(path, sizes, set(args.macro))
        print(label + "\t" + "\t".join(f"{areas[kind]:.0f}" for kind in CLASSES)
              + f"\t{sum(areas.values()):.0f}\t{counts['flops']}")


if __name__ == "__main__":
    main()
