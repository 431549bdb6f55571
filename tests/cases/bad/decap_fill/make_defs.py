#!/usr/bin/env python3
"""From a routed DEF, writes one with its first filler removed, and with --filled one whose clear filler runs are refilled
with decaps, which check_decap_fill.py passes."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../../scripts"))
import check_decap_fill as fill

DECAP_SITES = [("sg13g2_decap_8", 7), ("sg13g2_decap_4", 4)]
FILLER_SITES = [("sg13g2_fill_8", 8), ("sg13g2_fill_4", 4), ("sg13g2_fill_2", 2), ("sg13g2_fill_1", 1)]


def replace_components(text, keep, added):
    head, rest = re.split(r"^COMPONENTS \d+ ;\n", text, maxsplit=1, flags=re.M)
    body, tail = rest.split("END COMPONENTS\n", 1)
    lines = [line for line in body.splitlines(keepends=True) if keep(line)] + added
    return f"{head}COMPONENTS {len(lines)} ;\n{''.join(lines)}END COMPONENTS\n{tail}"


def tile(row, start, length, cells, prefix):
    placed = []
    for master, width in cells:
        while length >= width:
            x = row["x"] + start * row["step"]
            placed.append(f"    - {prefix}_{row['name']}_{start} {master} + SOURCE DIST + PLACED ( {x} {row['y']} ) {row['orient']} ;\n")
            start += width
            length -= width
    return placed, start, length


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--filled", action="store_true")
    args = parser.parse_args()
    source, out = args.source, args.out
    os.makedirs(out, exist_ok=True)
    with open(source) as stream:
        text = stream.read()

    # One filler less
    fillers = re.findall(r"^    - (\S+) (sg13g2_fill_\d) ", text, re.M)
    removed = fillers[0]
    first = f"    - {removed[0]} {removed[1]} "
    with open(os.path.join(out, "filler_removed.def"), "w") as stream:
        stream.write(replace_components(text, lambda line: not line.startswith(first), []))
    print(f"make_defs: filler_removed.def lacks {removed[0]} ({removed[1]})")
    if not args.filled:
        return

    # Every clear stretch of filler sites taken by decaps as far as they fit, the rest refilled
    design = fill.read_def(source)
    components = fill.read_components(design)
    lef = fill.load_lefs(c["master"] for c in components.values())
    sites = fill.Sites(design["rows"], lef)
    kinds, _, _ = fill.occupy(components, lef, sites)
    shapes, _ = fill.signal_shapes(design, lef)
    blocked = fill.mark_unclear(shapes, sites, round(fill.CLEAR_UM * 1000))
    added = []
    decaps = 0
    for index, row in enumerate(sites.rows):
        site = 0
        while site < row["count"]:
            if kinds[index][site] != fill.FILLER:
                site += 1
                continue
            clear = not blocked[index][site]
            end = site
            while end < row["count"] and kinds[index][end] == fill.FILLER and (not blocked[index][end]) == clear:
                end += 1
            placed, start, left = tile(row, site, end - site, DECAP_SITES if clear else [], "ECO_DECAP")
            decaps += len(placed)
            added += placed
            added += tile(row, start, left, FILLER_SITES, "ECO_FILL")[0]
            site = end
    with open(os.path.join(out, "filled.def"), "w") as stream:
        stream.write(replace_components(text, lambda line: not re.match(r"    - \S+ sg13g2_fill_\d ", line), added))
    print(f"make_defs: filled.def has {decaps} decaps in the clear filler sites")


if __name__ == "__main__":
    main()
