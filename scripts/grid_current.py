#!/usr/bin/env python3
"""Current density of the supply grid and current of each tap at 1.25 times the workload's power."""

import argparse
import csv
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
TAP_LAYER = "TopMetal1"
BUCKET_UM = 20.0
# A tap with no solver node inside it takes the nearest TopMetal1 node within this distance.
TAP_REACH_UM = 20.0
VIA_REACH_UM = 10.0


class CheckError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", default=os.path.join(ROOT, "build/signoff/sfb/ir"),
                        help="folder with NET.current.csv and NET.voltage.csv of the sign-off run")
    parser.add_argument("--def", dest="def_file", default=os.path.join(ROOT, "build/layout/final.def"),
                        help="layout that the run analysed")
    parser.add_argument("--geometry", help="supply shapes already written by grid_geometry.tcl")
    parser.add_argument("--tech-lef", default=os.path.join(FLOW_HOME, "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--ground", nargs="+", default=["VSS"], help="nets at 0 V")
    parser.add_argument("--supply", type=float, default=1.20, help="supply voltage of the run's corner")
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the run's power")
    parser.add_argument("--share", type=float, default=0.70, help="usable share of the DC limit")
    parser.add_argument("--drop-limit-pct", type=float, default=2.0)
    parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/grid_current"))
    return parser.parse_args()


def read_limits(path):
    """DCCURRENTDENSITY AVERAGE of each layer: mA per um of width, or mA per cut."""
    if not os.path.isfile(path):
        raise CheckError(f"technology LEF {path} is missing")
    limits, layer = {}, None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer and words[0] == "DCCURRENTDENSITY":
            match = re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", line.strip())
            if not match:
                raise CheckError(f"{path}: DCCURRENTDENSITY of {layer} is not a single value: {line.strip()}")
            limits[layer] = float(match[1])
    if not limits:
        raise CheckError(f"{path}: no DCCURRENTDENSITY found")
    return limits


def write_geometry(def_file, out_dir):
    if not os.path.isfile(def_file):
        raise CheckError(f"layout {def_file} is missing")
    path = os.path.abspath(os.path.join(out_dir, "grid_geometry.tsv"))
    log = os.path.join(out_dir, "grid_geometry.log")
    environment = dict(os.environ, DEF=os.path.abspath(def_file), GEOMETRY=path)
    with open(log, "w") as stream:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit",
                                 os.path.join(ROOT, "scripts/grid_geometry.tcl")],
                                env=environment, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0 or not os.path.isfile(path):
        raise CheckError(f"writing the supply shapes failed (exit {result.returncode}); see {log}")
    return path


class Shapes:
    """Boxes of one net and layer, found by point through a coarse grid."""

    def __init__(self, units):
        self.units = units
        self.buckets = defaultdict(list)

    def _keys(self, box):
        step = BUCKET_UM * self.units
        for i in range(int(box[0] // step), int(box[2] // step) + 1):
            for j in range(int(box[1] // step), int(box[3] // step) + 1):
                yield i, j

    def add(self, box, payload=None):
        entry = (box, payload)
        for key in self._keys(box):
            self.buckets[key].append(entry)

    def near(self, x, y, reach):
        """The entry whose box lies nearest to the point, within reach."""
        step = BUCKET_UM * self.units
        span = int(reach // step) + 1
        best = None
        for i in range(int(x // step) - span, int(x // step) + span + 1):
            for j in range(int(y // step) - span, int(y // step) + span + 1):
                for entry in self.buckets.get((i, j), ()):
                    box = entry[0]
                    distance = max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])
                    if distance <= reach and (best is None or distance < best[0]):
                        best = (distance, entry)
        return best

    def at(self, x, y):
        step = BUCKET_UM * self.units
        return [entry for entry in self.buckets.get((int(x // step), int(y // step)), ())
                if entry[0][0] <= x <= entry[0][2] and entry[0][1] <= y <= entry[0][3]]


def read_geometry(path):
    units, die = None, None
    shapes = {}
    vias = {}
    taps = defaultdict(list)
    counts = defaultdict(int)
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "units":
                    units = int(fields[1])
                    continue
                if kind == "die":
                    die = tuple(int(value) for value in fields[1:5])
                    continue
                if units is None:
                    raise ValueError("shape before the units line")
                if kind in ("wire", "viametal", "pin", "cellpin"):
                    net, layer = fields[1], fields[2]
                    box = tuple(int(value) for value in fields[3:7])
                    shapes.setdefault((net, layer), Shapes(units)).add(box, "pins" if kind == "cellpin" else "grid")
                    if kind == "pin" and layer == TAP_LAYER:
                        taps[net].append(box)
                elif kind == "via":
                    net, lower, upper, cut_layer, cuts = fields[1], fields[2], fields[3], fields[4], int(fields[5])
                    box = tuple(int(value) for value in fields[6:10])
                    vias.setdefault((net, lower, upper), Shapes(units)).add(box, (cut_layer, cuts, box))
                else:
                    raise ValueError(f"unknown kind {kind!r}")
            except (ValueError, IndexError) as error:
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}' ({error})")
            counts[kind] += 1
    if units is None or die is None or not counts["wire"] or not counts["via"]:
        raise CheckError(f"{path} holds no units, die or supply shapes")
    return units, die, shapes, vias, taps


def read_rows(path, columns):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != columns:
            raise CheckError(f"{path}: columns are {header}, expected {columns}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(columns):
                raise CheckError(f"{path}:{number}: {len(row)} fields, expected {len(columns)}")
            yield number, row


def wire_width(candidates, horizontal, vertical):
    """Width across the segment of the widest shape that holds it, and whether that is grid or a cell's pin."""
    widths = []
    for box, kind in candidates:
        dx, dy = box[2] - box[0], box[3] - box[1]
        widths.append((dy if horizontal else dx if vertical else min(dx, dy), kind == "grid"))
    width, grid = max(widths)
    return width, "grid" if grid else "pins"


def analyse_net(net, args, geometry, limits):
    units, die, shapes, vias, taps = geometry
    path = os.path.join(args.ir, f"{net}.current.csv")
    wires = defaultdict(lambda: [0.0, None, None])
    via_parts = defaultdict(list)
    segments = []
    unresolved = []
    nodes_on_tap_layer = set()
    segment_count = 0

    def dbu(text):
        return round(float(text) * units)

    for number, row in read_rows(path, CURRENT_COLUMNS):
        try:
            layer0, x0, y0 = row[0], dbu(row[1]), dbu(row[2])
            layer1, x1, y1 = row[3], dbu(row[4]), dbu(row[5])
            amps = float(row[6])
        except ValueError:
            raise CheckError(f"{path}:{number}: cannot read {row}")
        if not math.isfinite(amps) or amps < 0:
            raise CheckError(f"{path}:{number}: current {row[6]}")
        segment_count += 1
        for layer, x, y in ((layer0, x0, y0), (layer1, x1, y1)):
            if layer == TAP_LAYER:
                nodes_on_tap_layer.add((x, y))
        segments.append(((layer0, x0, y0), (layer1, x1, y1), amps))

        if layer0 == layer1:
            if layer0 not in limits:
                raise CheckError(f"{path}:{number}: no DC limit for {layer0}")
            layer_shapes = shapes.get((net, layer0))
            if layer_shapes is None:
                unresolved.append((number, "no shapes on the layer"))
                continue
            ends = [layer_shapes.at(x, y) for x, y in ((x0, y0), (x1, y1))]
            both = [entry for entry in ends[0] if entry in ends[1]]
            if both:
                width, kind = wire_width(both, y0 == y1, x0 == x1)
            elif all(ends):
                width, kind = min(wire_width(end, y0 == y1, x0 == x1) for end in ends)
            else:
                unresolved.append((number, "an end lies on no shape"))
                continue
            density = 1e3 * amps / (width / units)
            label = layer0 if kind == "grid" else f"{layer0} {kind}"
            if density > wires[label][0]:
                wires[label] = [density, (row[1], row[2], row[4], row[5], width / units, 1e3 * amps), layer0]
        else:
            # The solver joins a via to the nearest nodes of its two layers, which can lie a few um off the array.
            arrays = vias.get((net, layer0, layer1)) or vias.get((net, layer1, layer0))
            found = [arrays.near(x, y, VIA_REACH_UM * units) for x, y in ((x0, y0), (x1, y1))] if arrays else []
            found = [entry for entry in found if entry]
            if not found:
                unresolved.append((number, f"no via between {layer0} and {layer1}"))
                continue
            cut_layer, cuts, box = min(found)[1][1]
            via_parts[(cut_layer, box, cuts)].append(amps)

    if not segment_count:
        raise CheckError(f"{path} holds no segment")
    if unresolved:
        sample = ", ".join(f"line {number}: {why}" for number, why in unresolved[:3])
        raise CheckError(f"{net}: {len(unresolved)} segments could not be placed on a shape ({sample})")

    # The solver splits an array into equal parts, so each part carries its share of the cuts.
    via_worst = {}
    for (cut_layer, box, cuts), parts in via_parts.items():
        per_cut = 1e3 * max(parts) * len(parts) / cuts
        if cut_layer not in limits:
            raise CheckError(f"no DC limit for {cut_layer}")
        if per_cut > via_worst.get(cut_layer, (0.0,))[0]:
            via_worst[cut_layer] = (per_cut, (f"{box[0] / units:.2f}", f"{box[1] / units:.2f}", cuts, len(parts)))

    # Current leaving the solver nodes inside each TopMetal1 pin
    tap_rows = []
    for box in sorted(taps[net]):
        inside = {node for node in nodes_on_tap_layer if box[0] <= node[0] <= box[2] and box[1] <= node[1] <= box[3]}
        stretched = False
        if not inside:
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            nearest = min(nodes_on_tap_layer, key=lambda node: math.dist(node, centre), default=None)
            if nearest is None or math.dist(nearest, centre) > TAP_REACH_UM * units:
                raise CheckError(f"{net}: no solver node within {TAP_REACH_UM} um of the tap at {centre}")
            inside, stretched = {nearest}, True
        amps = 0.0
        for (layer0, x0, y0), (layer1, x1, y1), current in segments:
            first = layer0 == TAP_LAYER and (x0, y0) in inside
            second = layer1 == TAP_LAYER and (x1, y1) in inside
            if first != second:
                amps += current
        width = min(box[2] - box[0], box[3] - box[1]) / units
        x, y = (box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units
        edge = "north" if 2 * y > (die[1] + die[3]) / units else "south"
        tap_rows.append({"net": net, "edge": edge, "x_um": x, "y_um": y, "width_um": width,
                         "run_ma": 1e3 * amps, "stretched": stretched})
    if not tap_rows:
        raise CheckError(f"{net} has no {TAP_LAYER} pin")
    return wires, via_worst, tap_rows, segment_count


def read_drop(net, args):
    path = os.path.join(args.ir, f"{net}.voltage.csv")
    level = 0.0 if net in args.ground else args.supply
    worst, where, count = 0.0, None, 0
    for number, row in read_rows(path, VOLTAGE_COLUMNS):
        try:
            volts = float(row[5])
        except ValueError:
            raise CheckError(f"{path}:{number}: cannot read {row}")
        count += 1
        if abs(volts - level) > worst:
            worst, where = abs(volts - level), row[0]
    if not count:
        raise CheckError(f"{path} holds no terminal")
    return worst, where, count


def main():
    args = parse_arguments()
    os.makedirs(args.out, exist_ok=True)
    limits = read_limits(args.tech_lef)
    for net in args.nets:
        for kind in ("current", "voltage"):
            if not os.path.isfile(os.path.join(args.ir, f"{net}.{kind}.csv")):
                raise CheckError(f"{os.path.join(args.ir, f'{net}.{kind}.csv')} is missing")
    geometry_path = args.geometry or write_geometry(args.def_file, args.out)
    geometry = read_geometry(geometry_path)
    failures = []
    figures = {}
    all_taps = []
    layer_rows = []
    rail_rows = []

    for net in args.nets:
        wires, via_worst, tap_rows, segment_count = analyse_net(net, args, geometry, limits)
        total = sum(row["run_ma"] for row in tap_rows)
        print(f"{net}: {segment_count} segments, {len(tap_rows)} taps, {total:.2f} mA at the run's power")

        for label, (density, where, layer) in sorted(wires.items()):
            scaled = density * args.scale
            allowed = args.share * limits[layer]
            layer_rows.append([net, label, "mA/um", f"{scaled:.4f}", f"{allowed:.3f}", f"{100 * scaled / limits[layer]:.1f}",
                               f"({where[0]}, {where[1]}) to ({where[2]}, {where[3]}), {where[4]:.2f} um wide"])
            if scaled > allowed:
                failures.append(f"{net} {label}: {scaled:.3f} mA/um over {allowed:.3f}, "
                                f"from ({where[0]}, {where[1]}) to ({where[2]}, {where[3]})")
        for layer, (per_cut, where) in sorted(via_worst.items()):
            scaled = per_cut * args.scale
            allowed = args.share * limits[layer]
            layer_rows.append([net, layer, "mA/cut", f"{scaled:.4f}", f"{allowed:.3f}", f"{100 * scaled / limits[layer]:.1f}",
                               f"array at ({where[0]}, {where[1]}), {where[2]} cuts in {where[3]} parts"])
            if scaled > allowed:
                failures.append(f"{net} {layer}: {scaled:.3f} mA per cut over {allowed:.3f}, array at ({where[0]}, {where[1]})")

        for row in tap_rows:
            row["scaled_ma"] = row["run_ma"] * args.scale
            row["density"] = row["scaled_ma"] / row["width_um"]
            row["allowed"] = args.share * limits[TAP_LAYER]
            row["share_pct"] = 100 * row["run_ma"] / total if total else 0.0
            if row["density"] > row["allowed"]:
                failures.append(f"{net} tap at x {row['x_um']:.2f}: {row['density']:.3f} mA/um over {row['allowed']:.3f}")
        all_taps.extend(tap_rows)

        drop, where, count = read_drop(net, args)
        drop_pct = 100 * drop / args.supply * args.scale
        figures[f"ir_drop_{net}_pct_scaled"] = f"{drop_pct:.3f}"
        print(f"{net}: drop {1e3 * drop:.2f} mV at {where} over {count} terminals, "
              f"{drop_pct:.3f}% of {args.supply} V at {args.scale} times")
        if drop_pct > args.drop_limit_pct:
            failures.append(f"{net}: drop {drop_pct:.3f}% at {args.scale} times, over {args.drop_limit_pct}%")

        worst_layer = max((row for row in layer_rows if row[0] == net), key=lambda row: float(row[5]))
        rail_rows.append([net, f"{total:.3f}", f"{total * args.scale:.3f}", f"{1e3 * drop:.3f}",
                          f"{100 * drop / args.supply:.3f}", f"{drop_pct:.3f}", worst_layer[1], worst_layer[5]])

    totals = {net: sum(row["run_ma"] for row in all_taps if row["net"] == net) for net in args.nets}
    if len(totals) > 1 and max(totals.values()) > 1.02 * min(totals.values()):
        failures.append(f"the rails' tap currents differ by more than 2%: {totals}")

    tap_csv = os.path.join(args.out, "taps.csv")
    with open(tap_csv, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["net", "edge", "x_um", "y_um", "width_um", "run_ma", f"ma_at_{args.scale:g}",
                         "ma_per_um", "limit_ma_per_um", "share_of_rail_pct", "stretched"])
        for row in all_taps:
            writer.writerow([row["net"], row["edge"], f"{row['x_um']:.2f}", f"{row['y_um']:.2f}", f"{row['width_um']:.2f}",
                             f"{row['run_ma']:.3f}", f"{row['scaled_ma']:.3f}", f"{row['density']:.4f}",
                             f"{row['allowed']:.3f}", f"{row['share_pct']:.1f}", row["stretched"]])
    layer_csv = os.path.join(args.out, "layers.csv")
    with open(layer_csv, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["net", "layer", "unit", f"worst_at_{args.scale:g}", "limit", "pct_of_dc_limit", "where"])
        writer.writerows(layer_rows)

    rail_csv = os.path.join(args.out, "rails.csv")
    with open(rail_csv, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["net", "run_ma", f"ma_at_{args.scale:g}", "drop_mv", "drop_pct", f"drop_pct_at_{args.scale:g}",
                         "worst_layer", f"worst_pct_of_dc_limit_at_{args.scale:g}"])
        writer.writerows(rail_rows)

    print(f"\nTaps at {args.scale} times the run's power ({tap_csv})")
    print(f"{'net':5} {'edge':6} {'x um':>8} {'mA':>8} {'mA/um':>7} {'limit':>6} {'share':>6}")
    for row in all_taps:
        print(f"{row['net']:5} {row['edge']:6} {row['x_um']:8.2f} {row['scaled_ma']:8.2f} {row['density']:7.3f} "
              f"{row['allowed']:6.2f} {row['share_pct']:5.1f}%")
    print(f"\nWorst segment of each layer at {args.scale} times ({layer_csv})")
    for row in layer_rows:
        print(f"{row[0]:5} {row[1]:10} {row[3]:>9} {row[2]:6} limit {row[4]:>6}  {row[5]:>5}% of DC  {row[6]}")

    worst_tap = max(all_taps, key=lambda row: row["scaled_ma"])
    figures["grid_tap_current_max_ma"] = f"{worst_tap['scaled_ma']:.2f}"
    figures["grid_tap_density_max_pct_of_dc_limit"] = f"{max(100 * row['density'] / limits[TAP_LAYER] for row in all_taps):.1f}"
    figures["grid_density_max_pct_of_dc_limit"] = f"{max(float(row[5]) for row in layer_rows):.1f}"
    print()
    for name, value in figures.items():
        print(f"FIGURE {name} {value}")

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1
    print(f"PASS grid current: {len(all_taps)} taps and every layer within {100 * args.share:.0f}% of the DC limit")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
