#!/usr/bin/env python3
"""Spare cells left unused after revision 1.3, by region and master, from the spare table and the decap regions."""
import argparse
import collections
import csv
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spares", required=True, help="spare table with a used column (scripts/check_spares.py)")
    parser.add_argument("--regions", required=True, help="decap regions of revision 1.2 (eco/decap_figures.py)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    regions = {}
    for row in csv.DictReader(open(args.regions)):
        if row["region"] != "block":
            box = tuple(float(row[key]) for key in ("x from (um)", "x to (um)", "y from (um)", "y to (um)"))
            regions.setdefault(row["region"], []).append(box)
    spares = list(csv.DictReader(open(args.spares)))
    if not spares or "used" not in spares[0]:
        sys.exit(f"spares_left: {args.spares} has no used column")

    masters = sorted({row["master"] for row in spares if row["used"] == "no"})
    counts = collections.defaultdict(collections.Counter)
    for row in spares:
        if row["used"] != "no":
            continue
        x, y = float(row["x_um"]), float(row["y_um"])
        found = [name for name, boxes in regions.items() if any(x0 <= x < x1 and y0 <= y < y1 for x0, x1, y0, y1 in boxes)]
        if len(found) != 1:
            sys.exit(f"spares_left: {row['name']} at {x}, {y} lies in {len(found)} regions")
        counts[found[0]][row["master"]] += 1

    with open(args.out, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["region"] + masters + ["cells"])
        for name in regions:
            writer.writerow([name] + [counts[name][master] for master in masters] + [sum(counts[name].values())])
        total = collections.Counter()
        for counter in counts.values():
            total.update(counter)
        writer.writerow(["block"] + [total[master] for master in masters] + [sum(total.values())])
    print(f"spares_left: {sum(total.values())} unused spare cells in {len(regions)} regions, {args.out}")


if __name__ == "__main__":
    main()
