#!/usr/bin/env python3
"""Floorplan comparison of revision 3.0 at placement and global route, one column per candidate layout folder.

For each folder (a layout run through rev3_0/flow/trial_route.tcl): the worst setup slack and the endpoints under
zero of each path group (the groups of revision 2.1's census, with the tight groups named), on global routes' parasitics
with ideal clocks; the global router's overflow in total and by channel; and the nets that cross each macro row,
counted on the placed DEF by the positions of their cells (a cell's centre; clock, reset and scan pins left out)."""

import argparse
import csv
import os
import re
import sys
from collections import defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "rev2_1"))
sys.path.insert(0, os.path.join(HERE, "..", "scripts"))
import census  # noqa: E402
import layout_picture as picture  # noqa: E402

GROUPS = (
    ("DCT lane product", lambda s, e, g: census.unit(e) == "DCT lane product"),
    ("DCT start flag", lambda s, e, g: re.search(r"lane_first|first_sum_q|first_q", e.rsplit("/", 1)[0]) is not None
     and "u_dct" in e),
    ("tap RAM to polyphase", lambda s, e, g: "u_tap_ram" in s and "u_polyphase" in e),
    ("BIST compare", lambda s, e, g: g == "BIST compare"),
    ("SRAM writes", lambda s, e, g: g == "SRAM write"),
    ("sb_* ports", lambda s, e, g: g == "sb_* link"),
    ("out_* ports", lambda s, e, g: g == "out_* port"),
    ("history address", lambda s, e, g: "u_history.addr_q" in e),
)


def read_paths(path):
    groups = defaultdict(list)
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            slack = float(row["slack"])
            base = census.group(row)
            named = [name for name, test in GROUPS if test(row["start"], row["end"], base)]
            for name in named or ["other: " + base]:
                groups[name].append(slack)
            groups["all"].append(slack)
    if not groups:
        raise SystemExit(f"compare_floorplans.py: {path} holds no path")
    return groups


def read_overflow(folder):
    log = open(os.path.join(folder, "trial_route.log")).read()
    total = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", log, re.M)
    if not total:
        raise SystemExit(f"compare_floorplans.py: {folder}/trial_route.log has no overflow total")
    channels = []
    with open(os.path.join(folder, "floorplan_channels.csv")) as handle:
        for row in csv.DictReader(handle):
            channels.append((row["row"], *(float(row[key]) for key in ("x0_um", "y0_um", "x1_um", "y1_um"))))
    report = open(os.path.join(folder, "trial_congestion.rpt")).read()
    by_place = defaultdict(int)
    for kind, x0, y0, x1, y1 in re.findall(
            r"violation type: (\w+) congestion.*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report, re.S):
        cx, cy = (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2
        place = "bands"
        for row, a, b, c, d in channels:
            if a <= cx <= c and b <= cy <= d:
                place = f"{row} {'west' if a < 100 else 'east'} channel"
        by_place[place] += 1
    return [int(value) for value in total[-1]], by_place


def read_rows(folder):
    rows = []
    for row, orient, wrappers, x0, y0, x1, y1 in re.findall(
            r"Floorplan: (R\d) (\S+) (.+?) from \(([\d.]+), ([\d.]+)\) to \(([\d.]+), ([\d.]+)\)",
            open(os.path.join(folder, "floorplan.log")).read()):
        rows.append((row, wrappers, float(y0), float(y1)))
    if not rows:
        raise SystemExit(f"compare_floorplans.py: {folder}/floorplan.log names no macro row")
    return rows


def row_crossings(folder, masters, rows):
    layout = picture.read_def(os.path.join(folder, "place.def"))
    centres = {}
    for name, master, x, y, orient in layout["components"]:
        width, height, _ = masters[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        centres[name] = y + height / 2
    counts = {}
    for row, _, y0, y1 in rows:
        count = 0
        for pins in layout["nets"]:
            ys = [centres[cell] for cell, _ in pins if cell in centres]
            if ys and min(ys) < y0 and max(ys) > y1:
                count += 1
        counts[row] = count
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("candidates", nargs="+", help="LABEL=FOLDER")
    args = parser.parse_args()

    masters = {}
    for path in args.lef:
        picture.read_masters(picture.read_text(path, "LEF"), masters)
    results = {}
    for entry in args.candidates:
        label, folder = entry.split("=", 1)
        rows = read_rows(folder)
        results[label] = {
            "paths": read_paths(os.path.join(folder, "trial_paths.tsv")),
            "overflow": read_overflow(folder),
            "rows": rows,
            "crossings": row_crossings(folder, masters, rows),
            "place": dict(line.split() for line in open(os.path.join(folder, "place_figures.txt"))),
        }
    labels = list(results)
    lines = [f"# written by rev3_0/compare_floorplans.py from {' '.join(args.candidates)}", ""]
    lines.append("Setup on global routes, ideal clocks, func at the slow corner: worst slack (ns) and ends under 0")
    names = [name for name, _ in GROUPS] + ["all"]
    names += sorted({name for result in results.values() for name in result["paths"] if name.startswith("other")})
    lines.append(f"{'group':<44}" + "".join(f"{label:>20}" for label in labels))
    for name in names:
        cells = []
        for label in labels:
            slacks = results[label]["paths"].get(name)
            cells.append(f"{min(slacks):+.3f} ({sum(s < 0 for s in slacks)})" if slacks else "none under 1.5")
        lines.append(f"{name:<44}" + "".join(f"{cell:>20}" for cell in cells))
    lines.append("")
    lines.append("Placement: " + "; ".join(f"{label} setup_wns {results[label]['place']['setup_wns_ns']} ns, "
                                           f"utilization {results[label]['place']['utilization_pct']}%"
                                           for label in labels))
    lines.append("")
    lines.append("Global route overflow (total tracks over / gcell edges, by the router's table) and congestion "
                 "markers by place")
    for label in labels:
        total, places = results[label]["overflow"]
        where = ", ".join(f"{place} {count}" for place, count in sorted(places.items())) or "no marker"
        lines.append(f"  {label}: total {total[0]} / {total[1]} / {total[2]}; {where}")
    lines.append("")
    lines.append("Nets crossing each macro row on the placed DEF")
    for label in labels:
        parts = [f"{row} {results[label]['crossings'][row]}" for row, *_ in results[label]["rows"]]
        lines.append(f"  {label}: " + ", ".join(parts))
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
