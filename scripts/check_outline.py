#!/usr/bin/env python3
"""Holds a placed or final DEF of revision 3.0 to its tall outline (doc/revision_3_0.rst): die and core on their
grids, starting utilization, pins against the pin table, macros against the macro table, halos, channels, supply
taps, layers and scan chains.

Usage: check_outline.py --def FINAL.def [--floorplan FLOORPLAN.def] [--pins PINS.csv] [--macros MACROS.csv]
                        [--channels CHANNELS.csv] [--chains CHAINS.txt] [--exclude-prefix PREFIX --exclude-count N]

Prints FIGURE, note and FAIL lines and a PASS line, and exits 0 only when every check holds; a missing or unreadable
input, a line that cannot be read or a crash fails.
"""

import argparse
import csv
import os
import sys
import time

import check_floorplan as floorplan

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
# Outline: 1:1.6 within 0.5% with the long side north-south, the width on the grid of the taps and strap pairs
ASPECT = 1.6
ASPECT_TOLERANCE = 0.005
WIDTH_STEP_UM = 17.28
ROW_HEIGHT_UM = 3.78
MIN_X_MARGIN_UM = 10.08
# Starting utilization of the floorplan: cells and macros over the core
UTILIZATION_PCT = (52.0, 54.0)
# Pins: sb_* north, out_* south, the rest west, none east; clk near the middle of the west edge
CLK_MIDDLE_SHARE = 0.10
# Macros: R0 or MX only, so that their Metal4 supply pins run north-south
MACRO_PREFIX = "RM_"
MACRO_ORIENTS = {"N": "R0", "FS": "MX"}
ORIENT_NAMES = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
HALO_UM = 10.0
# Supply taps: five a rail on the north and south edges at k W/6, on TopMetal1 straps of their own net
TAP_LAYER = "TopMetal1"
TAPS = {"north": ["VDD", "VSS", "VDD", "VSS", "VDD"], "south": ["VSS", "VDD", "VSS", "VDD", "VSS"]}
SUPPLY_NETS = ("VDD", "VSS")
PIN_COLUMNS = ["name", "direction", "layer", "x_um", "y_um", "width_um", "height_um"]
MACRO_COLUMNS = ["name", "master", "x_um", "y_um", "orient"]
CHANNEL_COLUMNS = ["row", "x0_um", "y0_um", "x1_um", "y1_um"]
EDGES = ("north", "south", "west", "east")
SHOWN = 6


class Results:
    def __init__(self):
        self.figures = []
        self.notes = []
        self.failures = []

    def figure(self, name, value):
        self.figures.append((name, value))

    def note(self, text):
        self.notes.append(text)

    def fail(self, text):
        self.failures.append(text)

    def fail_list(self, what, items):
        for item in items[:SHOWN]:
            self.fail(f"{what}: {item}")
        if len(items) > SHOWN:
            self.fail(f"{what}: {len(items) - SHOWN} more")


class Report:
    """The report of check_floorplan's checks, turned into note and FAIL lines."""

    def __init__(self, results):
        self.results = results
        self.failed = 0

    def result(self, name, passed, detail):
        if passed:
            self.results.note(f"{name}: {detail}")
        else:
            self.results.fail(f"{name}: {detail}")
            self.failed += 1


def read_table(path, columns, what):
    """Rows of a CSV table whose first lines may be '#' comments, each with every column of the header given."""
    text = floorplan.read_text(path, what)
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("#")]
    rows = list(csv.reader(lines))
    if not rows or rows[0] != columns:
        raise floorplan.CheckError(f"{what} {path}: the header is not {','.join(columns)}")
    table = []
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(columns) or any(value.strip() == "" for value in row):
            raise floorplan.CheckError(f"{what} {path}: row {number} has not the {len(columns)} columns of the header")
        table.append(dict(zip(columns, row)))
    if not table:
        raise floorplan.CheckError(f"{what} {path} has no rows")
    return table


def number(row, column, path):
    try:
        return float(row[column])
    except ValueError:
        raise floorplan.CheckError(f"{path}: {row[column]!r} in column {column} is not a number")


def um(value, dbu):
    return f"{value / dbu:.2f}"


def text_box(box, dbu):
    return "(" + " ".join(f"{value / dbu:.3f}" for value in box) + ")"


def component_box(component, lef, dbu):
    size = lef["macros"][component["master"]]
    width, height = round(size["width"] * dbu), round(size["height"] * dbu)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def core_of(design, dbu):
    rows = design["rows"]
    if not rows:
        raise floorplan.CheckError("the DEF has no rows")
    row_height = round(ROW_HEIGHT_UM * dbu)
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[3] * row[5] for row in rows), max(row[1] for row in rows) + row_height)
    return core, row_height


# Outline
def check_outline(design, results):
    dbu = design["dbu"]
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = height / width
    results.figure("die_um", f"{um(width, dbu)}x{um(height, dbu)}")
    results.figure("aspect", f"{aspect:.4f}")
    if not (height > width and abs(aspect / ASPECT - 1.0) <= ASPECT_TOLERANCE):
        results.fail(f"aspect: die {um(width, dbu)} x {um(height, dbu)} um is 1:{aspect:.4f}, not 1:{ASPECT:g} within "
                     f"{100 * ASPECT_TOLERANCE:g}% with the long side north-south")
    step = round(WIDTH_STEP_UM * dbu)
    results.figure("die_width_steps", f"{width / step:.3f}")
    if width % step:
        results.fail(f"die width: {um(width, dbu)} um is not a multiple of {WIDTH_STEP_UM} um ({width / step:.3f} steps)")

    core, row_height = core_of(design, dbu)
    core_height = core[3] - core[1]
    results.figure("core_um", f"{um(core[2] - core[0], dbu)}x{um(core_height, dbu)}")
    results.figure("core_rows", f"{core_height / row_height:g}")
    off_grid = [f"row at y {um(row[1], dbu)} um" for row in design["rows"] if (row[1] - core[1]) % row_height]
    if core_height % row_height or off_grid:
        results.fail(f"core rows: the core is {um(core_height, dbu)} um high, {core_height / row_height:.3f} rows of "
                     f"{ROW_HEIGHT_UM} um" + (f", and {len(off_grid)} rows lie off that grid, such as the {off_grid[0]}"
                                               if off_grid else ""))
    margins = {"west": core[0] - die[0], "east": die[2] - core[2], "south": core[1] - die[1], "north": die[3] - core[3]}
    for side in ("west", "east", "south", "north"):
        results.figure(f"margin_{side}_um", um(margins[side], dbu))
    for side in ("west", "east"):
        if margins[side] < round(MIN_X_MARGIN_UM * dbu):
            results.fail(f"x margins: the {side} margin is {um(margins[side], dbu)} um, less than {MIN_X_MARGIN_UM} um")
    return core


# Starting utilization
def check_utilization(design, start, lef, results, path):
    dbu = start["dbu"]
    if start["die"] != design["die"]:
        sizes = [f"{um(die[2] - die[0], dbu)} x {um(die[3] - die[1], dbu)} um" for die in (start["die"], design["die"])]
        results.fail(f"utilization: the floorplan {path} has a die of {sizes[0]}, the final DEF one of {sizes[1]}")
    components = start["components"]
    if not components:
        raise floorplan.CheckError(f"the floorplan {path} has no components")
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in lef["macros"]})
    if unknown:
        raise floorplan.CheckError(f"masters of {path} missing from the LEFs: {', '.join(unknown[:5])}")
    cells = macros = 0.0
    for component in components.values():
        master = component["master"]
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        area = lef["macros"][master]["width"] * lef["macros"][master]["height"]
        if master.startswith(MACRO_PREFIX):
            macros += area
        else:
            cells += area
    core, _ = core_of(start, dbu)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
    utilization = 100.0 * (cells + macros) / core_area
    results.figure("floorplan_cell_area_um2", f"{cells:.2f}")
    results.figure("floorplan_macro_area_um2", f"{macros:.2f}")
    results.figure("floorplan_core_area_um2", f"{core_area:.2f}")
    results.figure("utilization_pct", f"{utilization:.2f}")
    low, high = UTILIZATION_PCT
    if not low <= utilization <= high:
        results.fail(f"utilization outside {low:g}% to {high:g}%: {utilization:.2f}% of the core in {path} "
                     f"({cells:.0f} um2 of standard cells and {macros:.0f} um2 of macros over {core_area:.0f} um2)")
    return utilization


# Pins
def edge_of(box, die):
    if box[0] <= die[0]:
        return "west"
    if box[2] >= die[2]:
        return "east"
    if box[1] <= die[1]:
        return "south"
    if box[3] >= die[3]:
        return "north"
    return None


def along(edge, box):
    """Place along an edge: west to east on the north and south edges, south to north on the others."""
    return (box[0] + box[2]) / 2 if edge in ("north", "south") else (box[1] + box[3]) / 2


def wanted_edge(name):
    if name.startswith("sb_"):
        return "north"
    if name.startswith("out_"):
        return "south"
    return "west"


def check_pins(design, table, path, results):
    dbu = design["dbu"]
    die = design["die"]
    signal = [pin for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND")]
    if not signal:
        raise floorplan.CheckError("the DEF has no signal pins")
    names = [pin["name"] for pin in signal]
    twice = sorted({name for name in names if names.count(name) > 1})
    results.fail_list("pins", [f"{name} has more than one port" for name in twice])

    # Edges
    by_edge = {edge: [] for edge in EDGES}
    wrong_edge = []
    for pin in signal:
        if pin["box"] is None or pin["layer"] is None:
            wrong_edge.append(f"{pin['name']} has no placed shape")
            continue
        edge = edge_of(pin["box"], die)
        if edge is None:
            wrong_edge.append(f"{pin['name']} at {text_box(pin['box'], dbu)} is on no edge of the die")
            continue
        by_edge[edge].append(pin)
        if edge != wanted_edge(pin["name"]):
            wrong_edge.append(f"{pin['name']} is on the {edge} edge, not the {wanted_edge(pin['name'])}")
    results.fail_list("pin edges", wrong_edge)
    for edge in EDGES:
        results.figure(f"pins_{edge}", len(by_edge[edge]))

    # Layer, centre and size against the table
    rows = {}
    for row in table:
        if row["name"] in rows:
            raise floorplan.CheckError(f"pin table {path} lists {row['name']} twice")
        x, y = number(row, "x_um", path), number(row, "y_um", path)
        width, height = number(row, "width_um", path), number(row, "height_um", path)
        rows[row["name"]] = {"layer": row["layer"], "box": tuple(round(value * dbu) for value in
                                                                (x - width / 2, y - height / 2, x + width / 2, y + height / 2))}
    placed = {pin["name"]: pin for pin in signal if pin["box"] is not None}
    differ = [f"{name} of the table is not a pin of the DEF" for name in sorted(set(rows) - set(placed))]
    differ += [f"{name} is not in the table" for name in sorted(set(placed) - set(rows))]
    for name in sorted(set(rows) & set(placed)):
        pin, row = placed[name], rows[name]
        box = tuple(pin["box"])
        if pin["layer"] != row["layer"] or box != row["box"]:
            differ.append(f"{name} is {pin['layer']} {text_box(box, dbu)}, the table has {row['layer']} {text_box(row['box'], dbu)}")
    results.figure("pins_in_table", len(rows))
    results.figure("pins_differing_from_table", len(differ))
    results.fail_list("pin places", differ)

    # Order along each edge, the DEF's against the table's
    for edge in EDGES:
        ours = [pin["name"] for pin in sorted(by_edge[edge], key=lambda pin: along(edge, pin["box"]))]
        theirs = [name for name, row in sorted(rows.items(), key=lambda item: along(edge, item[1]["box"]))
                  if edge_of(row["box"], die) == edge]
        if ours != theirs:
            first = next((index for index, (a, b) in enumerate(zip(ours, theirs)) if a != b), min(len(ours), len(theirs)))
            direction = "from the west" if edge in ("north", "south") else "from the south"
            results.fail(f"pin order: {edge} edge, pin {first + 1} {direction} is "
                         f"{ours[first] if first < len(ours) else 'missing'}, the table has "
                         f"{theirs[first] if first < len(theirs) else 'no more pins'}")

    # clk near the middle of the west edge
    clk = placed.get("clk")
    height = die[3] - die[1]
    if clk is None:
        results.fail("clk: no placed pin clk")
    else:
        offset = abs(along("west", clk["box"]) - (die[1] + height / 2))
        results.figure("clk_from_west_middle_um", um(offset, dbu))
        if edge_of(clk["box"], die) != "west" or offset > CLK_MIDDLE_SHARE * height:
            results.fail(f"clk: {um(offset, dbu)} um from the middle of the west edge, more than "
                         f"{100 * CLK_MIDDLE_SHARE:g}% of its {um(height, dbu)} um, or not on that edge")
    return len(signal)


# Macros
def check_macros(design, lef, table, path, results):
    dbu = design["dbu"]
    macros = {name: c for name, c in design["components"].items() if c["master"].startswith(MACRO_PREFIX)}
    rows = {}
    for row in table:
        if row["name"] in rows:
            raise floorplan.CheckError(f"macro table {path} lists {row['name']} twice")
        rows[row["name"]] = row
    faults = [f"{name} of the table is not in the DEF" for name in sorted(set(rows) - set(macros))]
    faults += [f"{name} is not in the table" for name in sorted(set(macros) - set(rows))]
    orients = []
    for name in sorted(macros):
        component = macros[name]
        if component["orient"] not in MACRO_ORIENTS:
            orients.append(f"{name} is {component['orient']} ({ORIENT_NAMES.get(component['orient'], '?')}), "
                           f"only N (R0) or FS (MX)")
        if component["status"] not in ("FIXED", "FIRM"):
            faults.append(f"{name} is {component['status']}")
        row = rows.get(name)
        if row is None:
            continue
        place = (round(number(row, "x_um", path) * dbu), round(number(row, "y_um", path) * dbu), row["orient"])
        if component["master"] != row["master"]:
            faults.append(f"{name} is {component['master']}, the table has {row['master']}")
        if (component["x"], component["y"], component["orient"]) != place:
            faults.append(f"{name} is at ({um(component['x'], dbu)}, {um(component['y'], dbu)}) {component['orient']}, "
                          f"the table has ({um(place[0], dbu)}, {um(place[1], dbu)}) {place[2]}")
    results.figure("macros", len(macros))
    results.fail_list("macro orientation", orients)
    results.fail_list("macro places", faults)
    if not macros:
        results.fail("macros: the DEF has no macro")
    return {name: component_box(component, lef, dbu) for name, component in macros.items() if component["x"] is not None}


def check_halos(design, lef, boxes, results):
    dbu = design["dbu"]
    halo = round(HALO_UM * dbu)
    grown = {name: (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for name, box in boxes.items()}
    intruders = []
    checked = 0
    for name, component in design["components"].items():
        if component["master"].startswith(MACRO_PREFIX):
            continue
        if component["x"] is None:
            intruders.append(f"{name} is not placed")
            continue
        checked += 1
        box = component_box(component, lef, dbu)
        for macro, keepout in grown.items():
            if floorplan.overlaps(box, keepout):
                intruders.append(f"{name} ({component['master']}) at {text_box(box, dbu)} is in the {HALO_UM:g} um halo "
                                 f"of {macro}")
    results.figure("components_outside_halos", checked)
    results.figure("components_in_halos", len(intruders))
    results.fail_list("halos", intruders)


# Channels
def check_channels(design, boxes, table, path, results):
    dbu = design["dbu"]
    straps = {net: design["supply"].get((net, TAP_LAYER), []) for net in SUPPLY_NETS}
    narrowest = None
    for row in table:
        x0, y0, x1, y1 = (round(number(row, column, path) * dbu) for column in CHANNEL_COLUMNS[1:])
        name = f"{row['row']} x {um(x0, dbu)} to {um(x1, dbu)}"
        if x1 <= x0 or y1 <= y0:
            results.fail(f"channels: {name} of {path} is empty")
            continue
        narrowest = x1 - x0 if narrowest is None else min(narrowest, x1 - x0)
        blocking = sorted(macro for macro, box in boxes.items() if floorplan.overlaps(box, (x0, y0, x1, y1)))
        if blocking:
            results.fail(f"channels: {name} is not free over its planned {um(x1 - x0, dbu)} um, {', '.join(blocking)} "
                         f"stands in it")
        whole = {net: [s for s in segments if x0 <= s[0] and s[2] <= x1 and s[1] <= y0 and y1 <= s[3] and s[3] - s[1] > s[2] - s[0]]
                 for net, segments in straps.items()}
        results.figure(f"channel_{row['row']}_{um(x0, dbu)}", f"{um(x1 - x0, dbu)} um, {len(whole['VDD'])} VDD and "
                       f"{len(whole['VSS'])} VSS {TAP_LAYER} straps")
        for net in SUPPLY_NETS:
            if not whole[net]:
                results.fail(f"channel straps: {name} holds no whole {TAP_LAYER} {net} strap")
    results.figure("channels", len(table))
    if narrowest is not None:
        results.figure("channel_narrowest_um", um(narrowest, dbu))


# Supply taps
def check_taps(design, results):
    dbu = design["dbu"]
    die = design["die"]
    width = die[2] - die[0]
    supply = [pin for pin in design["pins"] if pin["use"] in ("POWER", "GROUND")]
    strap_widths = [s[2] - s[0] for net in SUPPLY_NETS for s in design["supply"].get((net, TAP_LAYER), [])
                    if s[3] - s[1] > s[2] - s[0]]
    if not strap_widths:
        raise floorplan.CheckError(f"the DEF has no {TAP_LAYER} straps of {' or '.join(SUPPLY_NETS)}")
    reach = max(strap_widths)
    results.figure("tap_reach_um", um(reach, dbu))
    by_edge = {edge: [] for edge in EDGES}
    faults = []
    for pin in supply:
        if pin["box"] is None:
            faults.append(f"a port of {pin['name']} has no placed shape")
            continue
        edge = edge_of(pin["box"], die)
        if edge in ("north", "south"):
            by_edge[edge].append(pin)
        else:
            faults.append(f"{pin['net']} port at {text_box(pin['box'], dbu)} is on the {edge or 'no'} edge")
    for edge in EDGES:
        if edge in TAPS or by_edge[edge]:
            results.figure(f"taps_{edge}", len(by_edge[edge]))
    for edge, expected in TAPS.items():
        taps = sorted(by_edge[edge], key=lambda pin: pin["box"][0])
        nets = [pin["net"] for pin in taps]
        if nets != expected:
            faults.append(f"{edge} taps west to east are {' '.join(nets) or 'none'}, expected {' '.join(expected)}")
        for index, pin in enumerate(taps[:len(expected)], 1):
            box = pin["box"]
            goal = die[0] + index * width / 6
            offset = abs((box[0] + box[2]) / 2 - goal)
            if offset > reach:
                faults.append(f"{edge} tap {index} ({pin['net']}) is {um(offset, dbu)} um from {index}W/6 = "
                              f"{um(goal, dbu)} um, more than a strap width of {um(reach, dbu)} um")
            if pin["layer"] != TAP_LAYER:
                faults.append(f"{edge} tap {index} ({pin['net']}) is on {pin['layer']}")
            straps = design["supply"].get((pin["net"], TAP_LAYER), [])
            if not any(s[0] <= box[0] and box[2] <= s[2] and s[1] <= box[1] and box[3] <= s[3] for s in straps):
                faults.append(f"{edge} tap {index} ({pin['net']}) at {text_box(box, dbu)} is on no {TAP_LAYER} strap of "
                              f"{pin['net']}")
    results.fail_list("taps", faults)
    return len(supply)


def check(args, results):
    lef = floorplan.load_lefs()
    design = floorplan.read_def(floorplan.read_text(args.def_file, "DEF"))
    design["lef_layers"] = lef["layers"]
    if not design["components"]:
        raise floorplan.CheckError("the DEF has no components")
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in lef["macros"]})
    if unknown:
        raise floorplan.CheckError(f"masters missing from the LEFs: {', '.join(unknown[:5])}")
    start = floorplan.read_def(floorplan.read_text(args.floorplan, "floorplan DEF"))
    pins = read_table(args.pins, PIN_COLUMNS, "pin table")
    macros = read_table(args.macros, MACRO_COLUMNS, "macro table")
    channels = read_table(args.channels, CHANNEL_COLUMNS, "channel table")
    chains = floorplan.read_text(args.chains, "chain list")

    check_outline(design, results)
    utilization = check_utilization(design, start, lef, results, args.floorplan)
    pin_count = check_pins(design, pins, args.pins, results)
    boxes = check_macros(design, lef, macros, args.macros, results)
    check_halos(design, lef, boxes, results)
    check_channels(design, boxes, channels, args.channels, results)
    tap_count = check_taps(design, results)
    report = Report(results)
    floorplan.check_layers(design, report)
    exclude = (args.exclude_prefix, args.exclude_count) if args.exclude_prefix is not None else None
    floorplan.check_scan(design, lef, chains, report, exclude)
    return utilization, pin_count, len(boxes), len(channels), tap_count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0],
                                     epilog="The floorplan, channel table and chain list default to the files beside the DEF.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF")
    parser.add_argument("--floorplan", help="floorplan DEF, for the starting utilization")
    parser.add_argument("--pins", default=os.path.join(ROOT, "rev3_0", "pins.csv"), help="pin table")
    parser.add_argument("--macros", default=os.path.join(ROOT, "rev3_0", "macros.csv"), help="macro table")
    parser.add_argument("--channels", help="channel table (row,x0_um,y0_um,x1_um,y1_um)")
    parser.add_argument("--chains", help="scan chain list")
    parser.add_argument("--exclude-prefix", help="scan flops with this name prefix (spare flops) must be off the chains")
    parser.add_argument("--exclude-count", type=int, help="how many flops --exclude-prefix must find off the chains")
    args = parser.parse_args()
    if (args.exclude_prefix is None) != (args.exclude_count is None):
        parser.error("--exclude-prefix and --exclude-count go together")
    folder = os.path.dirname(args.def_file)
    args.floorplan = args.floorplan or os.path.join(folder, "floorplan.def")
    args.channels = args.channels or os.path.join(folder, "floorplan_channels.csv")
    args.chains = args.chains or os.path.join(folder, "scan_chains.txt")

    started = time.time()
    results = Results()
    summary = None
    try:
        summary = check(args, results)
    except floorplan.CheckError as error:
        results.fail(f"check: {error}")
    except Exception as error:  # a check that cannot finish must fail
        results.fail(f"check: {type(error).__name__}: {error}")
    results.figure("run_time_s", f"{time.time() - started:.1f}")

    for name, value in results.figures:
        print(f"FIGURE {name} {value}")
    for text in results.notes:
        print(f"note: {text}")
    for text in results.failures:
        print(f"FAIL {text}")
    if results.failures or summary is None:
        return 1
    utilization, pins, macros, channels, taps = summary
    print(f"PASS outline: the die 1:{ASPECT:g} north-south on the {WIDTH_STEP_UM} um and {ROW_HEIGHT_UM} um grids, "
          f"{utilization:.2f}% at the floorplan, {pins} pins as in {args.pins}, {macros} macros as in {args.macros} "
          f"with no cell in their {HALO_UM:g} um halos, {channels} channels free with their strap pairs, {taps} taps at kW/6, "
          f"no signal above {floorplan.TOP_SIGNAL_LAYER} and nothing on {floorplan.FORBIDDEN_LAYER}, and the scan chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
