#!/usr/bin/env python3
"""Metal density of the GDS of sfb, overall and over the windows of the kit's density deck. Runs in KLayout's Python."""

import argparse
import json
import os
import re
import sys
import time

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KLAYOUT_TECH = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech")
# Rule names of density.drc: global bounds, and the window of MFil.h and MFil.k (Metal1 to Metal5 only)
LAYERS = {"Metal1": ("M1_j", "M1_k", True)}
LAYERS.update({f"Metal{number}": ("Mn_j", "Mn_k", True) for number in range(2, 6)})
LAYERS.update({"TopMetal1": ("TM1_c", "TM1_d", False), "TopMetal2": ("TM2_c", "TM2_d", False)})
OPTIONAL = {"TopMetal2"}
# Drawing and filler, less slit, as density.drc counts a metal
PURPOSES = ("drawing", "filler", "slit")
BOUNDARIES = ("prBoundary.drawing", "prBoundary.boundary")


class MeasureError(Exception):
    pass


def read_inputs(layers_path, rules_path):
    for path in (layers_path, rules_path):
        if not os.path.isfile(path):
            raise MeasureError(f"{path} is missing")
    found = re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)", open(layers_path).read())
    numbers = {name: (int(layer), int(datatype)) for name, layer, datatype in found}
    missing = [f"{layer}.{purpose}" for layer in LAYERS for purpose in PURPOSES if f"{layer}.{purpose}" not in numbers]
    rules = json.load(open(rules_path)).get("drc_rules", {})
    needed = {"MFil_h_w", "MFil_h", "MFil_k"} | {key for low, high, _ in LAYERS.values() for key in (low, high)}
    missing += sorted(needed - set(rules))
    if missing:
        raise MeasureError(f"the kit's files name no {', '.join(missing)}")
    return numbers, {key: float(rules[key]) for key in needed}


def window_starts(low, high, size):
    """Window origins along one axis as density.drc lays them: a step of half a window, and one more flush with the far edge."""
    if high - low <= size:
        return [low]
    step = size / 2
    starts = [low + number * step for number in range(int((high - low - size) // step) + 1)]
    if starts[-1] + size < high:
        starts.append(high - size)
    return starts


def measure(layout, top, numbers, rules):
    die_box, source = top.bbox(), "bounding box"
    for name in BOUNDARIES:
        index = layout.find_layer(*numbers[name]) if name in numbers else None
        if index is not None and not top.shapes(index).is_empty():
            die_box, source = db.Region(top.shapes(index)).bbox(), name
            break
    print(f"die {die_box.width() * layout.dbu:.2f} x {die_box.height() * layout.dbu:.2f} um from the top cell's {source}")

    size = round(rules["MFil_h_w"] / layout.dbu)
    windows = [db.Box(x, y, x + size, y + size) & die_box
               for x in window_starts(die_box.left, die_box.right, size)
               for y in window_starts(die_box.bottom, die_box.top, size)]

    # Merge hierarchically, since the SRAM arrays flatten to millions of Metal1 shapes, then sum the flat
    # polygons inside each window with merged semantics off.
    store = db.DeepShapeStore()
    store.threads = 4
    failures = []
    for layer, (low_rule, high_rule, windowed) in LAYERS.items():
        drawing, filler, slit = (db.Region(top.begin_shapes_rec(layout.layer(*numbers[f"{layer}.{purpose}"])), store)
                                 for purpose in PURPOSES)
        if drawing.is_empty() and filler.is_empty() and layer not in OPTIONAL:
            failures.append(f"{layer} has no shapes")
            continue
        flat = db.Region()
        flat.insert(((drawing + filler) - slit).merged())
        flat.merged_semantics = False
        overall = 100.0 * flat.area(die_box) / die_box.area()
        line = f"FIGURE density {layer} overall {overall:.1f}%"
        if windowed:
            shares = [100.0 * flat.area(window) / window.area() for window in windows]
            line += f" min {min(shares):.1f}% max {max(shares):.1f}% (window {rules['MFil_h_w']:.0f} um)"
        print(line)

        # Outside the deck's bounds is a note for the fill, never a failure of this measurement
        bounds = [(f"{layer} overall", [overall], rules[low_rule], rules[high_rule])]
        if windowed:
            bounds.append((f"{layer} windows", shares, rules["MFil_h"], rules["MFil_k"]))
        for what, values, low, high in bounds:
            if min(values) < 100.0 * low or max(values) > 100.0 * high:
                print(f"note {what} outside the deck's {100.0 * low:.0f} to {100.0 * high:.0f}%")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", default=os.path.join(ROOT, "build/layout/sfb.gds"))
    parser.add_argument("--top", default="sfb")
    parser.add_argument("--layers", default=os.path.join(KLAYOUT_TECH, "sg13g2.lyp"))
    parser.add_argument("--rules", default=os.path.join(KLAYOUT_TECH, "drc/rule_decks/sg13g2_tech_default.json"))
    arguments = parser.parse_args()
    started = time.time()

    try:
        numbers, rules = read_inputs(arguments.layers, arguments.rules)
        if not os.path.isfile(arguments.gds):
            raise MeasureError(f"GDS {arguments.gds} is missing")
        layout = db.Layout()
        layout.read(arguments.gds)
        if not layout.has_cell(arguments.top):
            raise MeasureError(f"{arguments.gds} has no cell {arguments.top}")
        failures = measure(layout, layout.cell(arguments.top), numbers, rules)
    except MeasureError as error:
        failures = [str(error)]
    except Exception as error:
        failures = [f"{type(error).__name__}: {error}"]

    print(f"run time {time.time() - started:.1f} s")
    for failure in failures:
        print(f"FAIL {failure}")
    if not failures:
        print("PASS density measured")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
