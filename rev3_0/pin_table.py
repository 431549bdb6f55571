#!/usr/bin/env python3
"""Pin table of revision 3.0 for the integration notes: every signal pin by edge, in order, with its offset along
the edge (centre, from the die's west edge for north and south pins, from its south edge for west pins)."""

import argparse
import csv


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--die", type=float, nargs=2, required=True, help="width and height in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width, height = args.die
    edges = {"north": [], "south": [], "west": [], "east": []}
    with open(args.pins) as table:
        for row in csv.DictReader(line for line in table if not line.startswith("#")):
            x, y = float(row["x_um"]), float(row["y_um"])
            distances = {"west": x, "east": width - x, "south": y, "north": height - y}
            edge = min(distances, key=distances.get)
            offset = y if edge in ("west", "east") else x
            edges[edge].append((offset, row["name"], row["direction"].lower(), row["layer"]))
    if edges["east"]:
        raise SystemExit(f"pin_table.py: pins on the east edge: {', '.join(name for _, name, *_ in edges['east'])}")

    lines = [f".. written by rev3_0/pin_table.py from {args.pins}", ""]
    for edge, along, length in (("north", "x", width), ("south", "x", width), ("west", "y", height)):
        pins = sorted(edges[edge])
        lines += [f".. list-table:: {edge.capitalize()} edge, {len(pins)} pins in {length:.2f} um, {along} of each "
                  f"pin's centre, {'west to east' if along == 'x' else 'south to north'}",
                  "   :header-rows: 1", "",
                  "   * - pin", "     - direction", "     - layer", f"     - {along} (um)"]
        for offset, name, direction, layer in pins:
            lines += [f"   * - ``{name}``", f"     - {direction}", f"     - {layer}", f"     - {offset:.2f}"]
        lines.append("")
    with open(args.out, "w") as out:
        out.write("\n".join(lines))


if __name__ == "__main__":
    main()
