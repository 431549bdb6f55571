#!/usr/bin/env python3
"""Nothing above TopMetal1 in the GDS of sfb, and rule TM2.bR measured on TopMetal2 all the same. Runs in KLayout's Python."""

import argparse
import os
import re
import sys

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LAYER_PROPERTIES = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
FORBIDDEN = ("TopVia2", "TopMetal2", "Passiv")
SUPPLY_LAYER = "TopMetal1.drawing"
# TM2.bR: 5 um between TopMetal2 lines where one is wider than 5 um and they run side by side over 50 um
TM2_BR_SPACE_UM = 5.0
TM2_BR_WIDTH_UM = 5.0
TM2_BR_RUN_UM = 50.0


class CheckError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", default=os.path.join(ROOT, "build/layout/sfb.gds"))
    parser.add_argument("--top", help="top cell; default the layout's only top cell")
    parser.add_argument("--layers", default=LAYER_PROPERTIES, help="the kit's KLayout layer properties")
    return parser.parse_args()


def read_layer_numbers(path):
    """Layer name (TopMetal2.drawing) to (layer, datatype), from the kit's layer properties."""
    if not os.path.isfile(path):
        raise CheckError(f"layer properties {path} are missing")
    text = open(path).read()
    numbers = {}
    for name, layer, datatype in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)", text):
        numbers[name] = (int(layer), int(datatype))
    for needed in (SUPPLY_LAYER, "TopMetal2.drawing", "TopVia2.drawing"):
        if needed not in numbers:
            raise CheckError(f"{path} names no layer {needed}")
    return numbers


def count_shapes(layout, top, index):
    count = 0
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        count += 1
        shapes.next()
    return count


def main():
    args = parse_arguments()
    numbers = read_layer_numbers(args.layers)
    if not os.path.isfile(args.gds):
        raise CheckError(f"GDS {args.gds} is missing")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        raise CheckError(f"cannot read {args.gds}: {error}")
    tops = layout.top_cells()
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            raise CheckError(f"{args.gds} has no cell {args.top}")
    elif len(tops) == 1:
        top = tops[0]
    else:
        raise CheckError(f"{args.gds} has {len(tops)} top cells; name one with --top")

    present = {(info.layer, info.datatype): index for index, info in
               ((index, layout.get_info(index)) for index in layout.layer_indexes())}
    supply = count_shapes(layout, top, present[numbers[SUPPLY_LAYER]]) if numbers[SUPPLY_LAYER] in present else 0
    print(f"{args.gds}: top cell {top.name}, {len(present)} layers, {supply} shapes on {SUPPLY_LAYER}")
    if supply == 0:
        raise CheckError(f"no shape on {SUPPLY_LAYER}, so this is not a layout of the block")

    failures = []
    above = 0
    for name, number in sorted(numbers.items()):
        if name.split(".")[0] not in FORBIDDEN or number not in present:
            continue
        count = count_shapes(layout, top, present[number])
        if count:
            box = db.Region(top.begin_shapes_rec(present[number])).bbox().to_dtype(layout.dbu)
            failures.append(f"{count} shapes on {name} ({number[0]}/{number[1]}) within {box}")
            above += count

    # TM2.bR on the merged TopMetal2 drawing
    dbu = layout.dbu
    metal = db.Region()
    if numbers["TopMetal2.drawing"] in present:
        metal = db.Region(top.begin_shapes_rec(present[numbers["TopMetal2.drawing"]]))
    metal.merge()
    half = round(TM2_BR_WIDTH_UM / 2 / dbu)
    wide = metal.sized(-half).sized(half) & metal
    markers = metal.separation_check(wide, round(TM2_BR_SPACE_UM / dbu), False, db.Region.Euclidian, None,
                                     round(TM2_BR_RUN_UM / dbu) + 1, None)
    print(f"TM2.bR: {metal.count()} TopMetal2 polygons, {wide.count()} parts wider than {TM2_BR_WIDTH_UM} um, "
          f"{markers.count()} places closer than {TM2_BR_SPACE_UM} um over more than {TM2_BR_RUN_UM} um")
    for pair in list(markers.each())[:5]:
        print(f"  {pair.first.to_dtype(dbu)} and {pair.second.to_dtype(dbu)}")
    if markers.count():
        failures.append(f"TM2.bR broken at {markers.count()} places")

    print(f"FIGURE shapes_above_topmetal1 {above}")
    print(f"FIGURE tm2_br_violations {markers.count()}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS nothing above TopMetal1 ({', '.join(FORBIDDEN)} empty), TM2.bR clean")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
