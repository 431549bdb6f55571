#!/usr/bin/env python3
"""Marker counts per rule of KLayout DRC runs, and the cells and nets at each marker of chosen rules."""

import argparse
import glob
import os
import re
import xml.etree.ElementTree as ET
from collections import Counter

import klayout.db as db

NUMBER = r"-?[\d.]+"


def markers(run_dir):
    found = []
    for path in sorted(glob.glob(os.path.join(run_dir, "*.lyrdb"))):
        root = ET.parse(path).getroot()
        for item in root.iter("item"):
            rule = item.findtext("category").strip("'")
            value = item.find("values/value").text or ""
            numbers = [float(x) for x in re.findall(NUMBER, value.split(":", 1)[1])]
            xs, ys = numbers[0::2], numbers[1::2]
            found.append((rule, (min(xs), min(ys), max(xs), max(ys)), value))
    return found


def load_def(def_file):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.join(platform, "sg13g2.map")
    config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                        os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + glob.glob(os.path.join(kit, "*.lef"))
    config.read_lef_with_def = False
    config.net_property_name = "net"
    config.instance_property_name = "inst"
    config.produce_cell_outlines = True
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as text:
            for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text.read(), re.M | re.S):
                sizes[name] = (float(width), float(height))
    return sizes


def components(def_file, sizes):
    """Placed cells of a DEF as (x0, y0, x1, y1, name, master, orientation), by row."""
    rows = {}
    with open(def_file) as text:
        data = text.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", data).group(1))
    section = data[data.index("\nCOMPONENTS"):data.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        rows.setdefault(round(y0, 2), []).append((x0, y0, x0 + width, y0 + height, name, master, orient))
    return rows


def trace(layout, rows, box, margin):
    cells = []
    for row in rows.values():
        for x0, y0, x1, y1, name, master, orient in row:
            if x0 < box[2] + margin and x1 > box[0] - margin and y0 < box[3] + margin and y1 > box[1] - margin:
                cells.append((name, master, x0, y0, orient))
    top = layout.top_cell()
    search = db.DBox(box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin).to_itype(layout.dbu)
    wires = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) != (8, 0):
            continue
        for shape in top.shapes(index).each_overlapping(search):
            if shape.property("net") is not None:
                wires.add(str(shape.property("net")))
    return cells, sorted(wires)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="NAME=RUN_DIR")
    parser.add_argument("--def", dest="def_file", action="append", default=[], help="NAME=DEF to trace markers on")
    parser.add_argument("--rules", default="M1\\.b", help="regular expression of the rules to trace")
    parser.add_argument("--limit", type=int, default=10)
    parser.add_argument("--margin", type=float, default=0.05)
    args = parser.parse_args()

    found = {}
    for run in args.runs:
        name, run_dir = run.split("=", 1)
        found[name] = markers(run_dir)
    names = list(found)
    counts = {name: Counter(rule for rule, _, _ in found[name]) for name in names}
    rules = sorted(set().union(*counts.values()))
    print("rule".ljust(28) + "".join(name.rjust(12) for name in names))
    for rule in rules:
        print(rule.ljust(28) + "".join(str(counts[name][rule]).rjust(12) for name in names))

    for entry in args.def_file:
        name, def_file = entry.split("=", 1)
        layout = load_def(def_file)
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
        sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
        sizes = lef_sizes([os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + glob.glob(os.path.join(sram, "*.lef")))
        rows = components(def_file, sizes)
        chosen = [m for m in found[name] if re.fullmatch(args.rules, m[0])]
        masters = Counter()
        pairs = Counter()
        for rule, box, value in chosen:
            cells, wires = trace(layout, rows, box, args.margin)
            kinds = sorted(set(c[1] for c in cells))
            masters.update(kinds)
            pairs[(rule, " + ".join(kinds), "wire" if wires else "no wire")] += 1
        print(f"\n{name}: {len(chosen)} markers of {args.rules}; cells at them by master")
        for master, count in masters.most_common():
            print(f"  {count:6d}  {master}")
        print(f"{name}: markers by rule, masters met and Metal1 wire")
        for (rule, kinds, wire), count in pairs.most_common():
            print(f"  {count:6d}  {rule}: {kinds} ({wire})")
        print(f"{name}: first {args.limit} markers")
        for rule, box, value in chosen[:args.limit]:
            cells, wires = trace(layout, rows, box, args.margin)
            print(f"  {rule} {value}")
            for name, master, x0, y0, orient in cells:
                print(f"      cell {name} ({master} at {x0:.2f}, {y0:.2f}, {orient})")
            for wire in wires:
                print(f"      Metal1 wire of net {wire}")


if __name__ == "__main__":
    main()
