#!/usr/bin/env python3
"""Layer by layer comparison of two GDS files of sfb, failing when a base layer differs. Runs in KLayout's Python."""

import argparse
import csv
import multiprocessing
import os
import re
import sys
import time
from collections import Counter, defaultdict

import klayout.db as db

LAYER_PROPERTIES = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
# A metal-only change may touch these layers in any datatype (drawing, pin, text, filler and the rest).
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
          "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
# Pure text and boundary layers, which make no mask
MARKERS = ["TEXT", "prBoundary"]
METAL, MARKER, BASE = "metal", "marker", "base"
MAX_THREADS = 4


class CheckError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="GDS before the change")
    parser.add_argument("--final", required=True, help="GDS after the change")
    parser.add_argument("--out", required=True, help="folder for layers.csv and changed_layers.txt")
    parser.add_argument("--top", help="top cell of both; default each file's only top cell")
    parser.add_argument("--layers", default=LAYER_PROPERTIES, help="the kit's KLayout layer properties")
    parser.add_argument("--threads", type=int, default=MAX_THREADS, help=f"worker processes, at most {MAX_THREADS}")
    return parser.parse_args()


def read_layer_table(path):
    """(layer, datatype) to the kit's name (Activ.drawing), from its layer properties."""
    if not os.path.isfile(path):
        raise CheckError(f"layer properties {path} are missing")
    names = {}
    for name, layer, datatype in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)", open(path).read()):
        names.setdefault((int(layer), int(datatype)), name)
    for needed in METALS[:6] + ["Activ", "GatPoly", "Cont"]:
        if not any(name.split(".")[0] == needed for name in names.values()):
            raise CheckError(f"{path} names no layer {needed}")
    return names


def layer_class(name):
    group = name.split(".")[0]
    if group in METALS:
        return METAL
    if group in MARKERS:
        return MARKER
    return BASE


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CheckError(f"GDS {path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CheckError(f"{path} has no cell {top_name}")
    elif len(layout.top_cells()) == 1:
        top = layout.top_cells()[0]
    else:
        raise CheckError(f"{path} has {len(layout.top_cells())} top cells; name one with --top")
    return layout, top


def layers_of(layout, top):
    """Layers that hold shapes under the top cell."""
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.bbox(index).empty():
            found[(info.layer, info.datatype)] = index
    return found


def hierarchy_differences(start, start_top, final, final_top):
    """Per layer, the shapes and cell instances that differ between the two hierarchies (cells matched by name).

    A layer that no difference touches is the same after flattening, so only the others need an XOR."""
    diff = db.LayoutDiff()
    counts = Counter()
    where = {"cell": None, "layer": None}
    instances = defaultdict(list)

    def begin_cell(cell_a, cell_b):
        where["cell"] = (cell_a or cell_b).name

    def begin_layer(info, index_a, index_b):
        where["layer"] = (info.layer, info.datatype)

    def shape(*_):
        counts[where["layer"]] += 1

    def instance_in(layout, side):
        def record(array, _):
            instances[side].append(layout.cell(array.cell_index))
        return record

    diff.on_begin_cell += begin_cell
    diff.on_begin_layer += begin_layer
    for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
        setattr(diff, f"on_{kind}_in_a_only", shape)
        setattr(diff, f"on_{kind}_in_b_only", shape)
    diff.on_instance_in_a_only += instance_in(start, "start")
    diff.on_instance_in_b_only += instance_in(final, "final")
    diff.compare(start_top, final_top, db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties)

    # An instance that only one side has touches every layer that its cell holds.
    for side, layout in (("start", start), ("final", final)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            touched = sum(1 for cell in instances[side] if not cell.bbox(index).empty())
            if touched:
                counts[(info.layer, info.datatype)] += touched
    return counts, len(instances["start"]), len(instances["final"])


# XOR in worker processes, each with its own copy of both layouts
WORK = {}


def open_both(start_path, final_path, top_name):
    WORK["start"] = read_layout(start_path, top_name)
    WORK["final"] = read_layout(final_path, top_name)


def region_and_texts(side, key, store):
    layout, top = WORK[side]
    index = layout.find_layer(key[0], key[1])
    if index is None:
        return db.Region(), Counter()
    texts = Counter((text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(index)).each())
    return db.Region(top.begin_shapes_rec(index), store), texts


def xor_layer(key):
    started = time.time()
    store = db.DeepShapeStore()
    start, start_texts = region_and_texts("start", key, store)
    final, final_texts = region_and_texts("final", key, store)
    difference = start ^ final
    texts = sum(((start_texts - final_texts) + (final_texts - start_texts)).values())
    dbu = WORK["start"][0].dbu
    return key, difference.area() * dbu * dbu, difference.count(), texts, time.time() - started


def main():
    args = parse_arguments()
    started = time.time()
    if not 1 <= args.threads <= MAX_THREADS:
        raise CheckError(f"--threads must be 1 to {MAX_THREADS}")
    names = read_layer_table(args.layers)
    start, start_top = read_layout(args.start, args.top)
    final, final_top = read_layout(args.final, args.top)
    if abs(start.dbu - final.dbu) > 1e-12:
        raise CheckError(f"database units differ: {start.dbu} and {final.dbu} um")
    start_layers = layers_of(start, start_top)
    final_layers = layers_of(final, final_top)
    keys = sorted(set(start_layers) | set(final_layers))
    if not keys:
        raise CheckError("neither GDS holds a shape under its top cell")
    print(f"start {args.start}: top {start_top.name}, {start.cells()} cells, {len(start_layers)} layers")
    print(f"final {args.final}: top {final_top.name}, {final.cells()} cells, {len(final_layers)} layers")

    # Base and metal layers by the kit's names
    print(f"note metal layers, which may change: {', '.join(METALS)} in every datatype")
    print(f"note marker layers, reported and never failed: {', '.join(MARKERS)} in every datatype")
    print("note base layers, which must not change: every other layer of the kit's table")
    unknown = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]

    counts, start_only, final_only = hierarchy_differences(start, start_top, final, final_top)
    print(f"hierarchy: {start_only} cell instances in the start only, {final_only} in the final only, "
          f"{sum(counts.values())} layer differences")
    candidates = [key for key in keys if counts[key] or (key in start_layers) != (key in final_layers)]

    # Exact XOR of the flattened top cell, on the layers that the hierarchy does not show equal
    results = {}
    if candidates:
        context = multiprocessing.get_context("fork")
        with context.Pool(min(args.threads, len(candidates)), open_both, (args.start, args.final, args.top)) as pool:
            for key, area, pieces, texts, seconds in pool.imap_unordered(xor_layer, candidates):
                results[key] = (area, pieces, texts, seconds)

    rows = []
    for key in keys:
        name = names.get(key, "unknown")
        area, pieces, texts, seconds = results.get(key, (0.0, 0, 0, 0.0))
        differs = area > 0 or pieces > 0 or texts > 0
        rows.append({"layer": f"{key[0]}/{key[1]}", "name": name, "compared_by": "xor" if key in results else "hierarchy",
                     "class": layer_class(name) if key in names else "unknown",
                     "in_start": "yes" if key in start_layers else "no", "in_final": "yes" if key in final_layers else "no",
                     "hierarchy_differences": counts[key], "xor_area_um2": f"{area:.4f}", "xor_polygons": pieces,
                     "text_differences": texts, "status": "differs" if differs else "same", "xor_s": f"{seconds:.1f}"})
    for row in rows:
        if row["compared_by"] == "xor":
            detail = (f"xor {row['xor_area_um2']} um2 in {row['xor_polygons']} polygons, {row['text_differences']} texts, "
                      f"{row['hierarchy_differences']} hierarchy differences ({row['xor_s']} s)")
        else:
            detail = "hierarchy equal, no xor needed"
        print(f"layer {row['layer']:>7} {row['name']:<22} {row['class']:<7} {row['status']:<8} {detail}")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "layers.csv"), "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    changed = [row for row in rows if row["status"] == "differs"]
    masks = sorted({row["name"].split(".")[0] for row in changed if row["class"] in (METAL, BASE)},
                   key=lambda group: [row["name"].split(".")[0] for row in rows].index(group))
    with open(os.path.join(args.out, "changed_layers.txt"), "w") as stream:
        stream.write(f"start {args.start}\nfinal {args.final}\n")
        stream.write("".join(f"{row['layer']} {row['name']} {row['class']} xor {row['xor_area_um2']} um2\n" for row in changed))
        stream.write(f"changed masks: {' '.join(masks) or 'none'}\n")

    base = [row for row in changed if row["class"] == BASE]
    print(f"FIGURE layers {len(rows)}")
    print(f"FIGURE layers_changed {len(changed)}")
    print(f"FIGURE base_layers_changed {len(base)}")
    print(f"FIGURE changed_layers {' '.join(row['name'] for row in changed) or 'none'}")
    print(f"FIGURE changed_masks {' '.join(masks) or 'none'}")
    print(f"FIGURE run_time_s {time.time() - started:.1f}")
    failures = []
    if unknown:
        failures.append(f"unknown layers: {', '.join(unknown)} not in the kit's layer table")
    if base:
        failures.append("base layers differ: " + ", ".join(f"{row['name']} ({row['layer']}) {row['xor_area_um2']} um2"
                                                           for row in base))
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS layers: no base layer differs in {len(rows)} layers, changed masks {', '.join(masks) or 'none'}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL {type(error).__name__}: {error}")
        sys.exit(1)
