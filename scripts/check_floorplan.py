#!/usr/bin/env python3
"""Holds a DEF of sfb and the layout settings to the floorplan and scan targets of the specification.

Usage: check_floorplan.py [--stage grid|place] [--chains FILE] [--settings FILE]
                          [--exclude-prefix PREFIX --exclude-count N] DEF

Exit status 0 only when every check passes; a missing or unreadable input fails.
"""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

# Targets from the specification (sections Floorplan, Power grid, and Scan and clock gating)
UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE = {"grid": (1.0, 1.0), "place": (1.0, 5.0)}
# The outline is the die's: 1.6:1 within 0.5%, long side east-west
DIE_ASPECT = 1.6
ASPECT_TOLERANCE = 0.005
MACRO_SPACING = {"R1": 40.0, "R2": 40.0, "R3": 40.0, "R4": 20.0}
NORTH_ROWS_WEST_INSET = 150.0
SOUTH_ROWS_EAST_INSET = 50.0
MACRO_ROWS = [
    ("R1", "N", "south", ["u_frame_ram0", "u_map_ram0", "u_mod_ram0"]),
    ("R2", "FS", "north", ["u_frame_ram1", "u_map_ram1", "u_mod_ram1"]),
    ("R3", "N", "south", ["u_hist_ram0", "u_hist_ram1", "u_hist_ram2", "u_hist_ram3"]),
    ("R4", "FS", "north", ["u_tap_ram", "u_hist_ram4", "u_hist_ram5", "u_hist_ram6", "u_hist_ram7"]),
]
WRAPPER_MASTERS = {
    "u_frame_ram": "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "u_map_ram": "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "u_mod_ram": "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "u_tap_ram": "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "u_hist_ram": "RM_IHPSG13_1P_256x16_c2_bm_bist",
}
NORTH_TAPS = ["VDD", "VSS", "VDD", "VSS", "VDD"]
SOUTH_TAPS = ["VSS", "VDD", "VSS", "VDD", "VSS"]
TOP_SIGNAL_LAYER = "Metal5"
SUPPLY_LAYERS = {"Metal1", "Metal4", "Metal5", "TopMetal1"}
FORBIDDEN_LAYER = "TopMetal2"
PIN_LAYERS = {"west": "Metal3", "east": "Metal3", "south": "Metal2"}
SCAN_CELL = "sg13g2_sdfrbpq_1"
SCAN_CELL_WITH_QN = "sg13g2_sdfrbp_1"
CLK_CHAINS = range(7)
REG_CLK_CHAIN = 7
MAX_FANOUT = 8
THROUGH_CELLS = re.compile(r"^sg13g2_(buf|inv|dlygate\w*)_\d+$")
FLOP_CELLS = re.compile(r"^sg13g2_s?df\w*$")
ROW_HEIGHT = 3.78


class CheckError(Exception):
    pass


def read_text(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"{what} {path!r} is missing")
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"{what} {path!r} is unreadable: {error}")


# LEF: layers in order, macro sizes, pin directions and SRAM pin edges
def read_lef(text, lef):
    for name in re.findall(r"^LAYER (\S+)\s*\n\s*TYPE\s+ROUTING", text, re.M):
        lef["layers"].append(name)
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        pins = {}
        pin_y = []
        for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
            direction = re.search(r"DIRECTION (\w+)", pin_body)
            use = re.search(r"USE (\w+)", pin_body)
            pins[pin] = direction.group(1) if direction else "INOUT"
            if use and use.group(1) in ("SIGNAL", "CLOCK") or not use:
                for rect in re.findall(r"RECT ([^;]*);", pin_body):
                    values = [float(value) for value in rect.split()]
                    pin_y.append((values[1] + values[3]) / 2)
        lef["macros"][name] = {
            "width": float(size.group(1)),
            "height": float(size.group(2)),
            "pins": pins,
            "pin_y": sum(pin_y) / len(pin_y) if pin_y else None,
        }


def load_lefs():
    for variable in ("FLOW_HOME", "PDK_ROOT"):
        if variable not in os.environ:
            raise CheckError(f"${variable} is not set")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    paths = [os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef")]
    paths += [os.path.join(sram, f"{master}.lef") for master in sorted(set(WRAPPER_MASTERS.values()))]
    lef = {"layers": [], "macros": {}}
    for path in paths:
        read_lef(read_text(path, "LEF"), lef)
    return lef


# DEF sections
def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(text):
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CheckError("the DEF has no UNITS or DIEAREA")
    design = {"dbu": int(units.group(1)), "die": [int(value) for value in die.groups()]}

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    design["rows"] = [tuple(int(value) if value.lstrip("-").isdigit() else value for value in row) for row in rows]

    components = {}
    for name, master, attributes in re.findall(r"^\s*- (\S+) (\S+)((?:(?!;\s*$).)*?);\s*$", section(text, "COMPONENTS"), re.M | re.S):
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", attributes)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = []
    for block in re.split(r"\n\s*- ", "\n" + section(text, "PINS"))[1:]:
        head = re.match(r"(\S+) \+ NET (\S+)", block)
        if not head:
            continue
        use = re.search(r"\+ USE (\w+)", block)
        ports = re.split(r"\+ PORT", block)
        ports = ports[1:] if len(ports) > 1 else ports
        for port in ports:
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            pin = {"name": head.group(1), "net": head.group(2), "use": use.group(1) if use else "SIGNAL",
                   "layer": None, "box": None}
            if layer and place:
                x, y = int(place.group(2)), int(place.group(3))
                box = [int(value) for value in layer.groups()[1:]]
                pin["layer"] = layer.group(1)
                pin["box"] = [x + box[0], y + box[1], x + box[2], y + box[3]]
            pins.append(pin)
    design["pins"] = pins

    nets = {}
    wire_layers = set()
    for name, body in re.findall(r"^\s*- (\S+)(.*?);\s*$", section(text, "NETS"), re.M | re.S):
        head, _, routing = body.partition(" + ")
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", head)
        wire_layers.update(re.findall(r"(?:ROUTED|NEW) (\w+)", routing))
    design["nets"] = nets
    design["wire_layers"] = wire_layers

    supply = defaultdict(list)
    supply_layers = set()
    for name, body in re.findall(r"^\s*- (\S+)(.*?);\s*$", section(text, "SPECIALNETS"), re.M | re.S):
        for layer, width, points in re.findall(r"(?:ROUTED|NEW) (\w+) (\d+)[^(]*((?:\( [-\d*]+ [-\d*]+(?: [-\d]+)? \)\s*){1,2})", body):
            coordinates = re.findall(r"\( ([-\d*]+) ([-\d*]+)", points)
            if len(coordinates) == 2:
                supply_layers.add(layer)
                (x0, y0), (x1, y1) = coordinates
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                half = int(width) // 2
                x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
                if x0 == x1:
                    supply[(name, layer)].append((x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
                else:
                    supply[(name, layer)].append((min(x0, x1), y0 - half, max(x0, x1), y0 + half))
    design["supply"] = supply
    design["supply_layers"] = supply_layers
    design["soft_blockages"] = [
        [int(value) for value in box]
        for box in re.findall(r"- PLACEMENT \+ SOFT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section(text, "BLOCKAGES"))
    ]
    design["text"] = text
    return design


def read_settings(text):
    settings = {}
    for name, value in re.findall(r"^set (\w+) (.+?)\s*$", text, re.M):
        if value.startswith("{") and value.endswith("}"):
            settings[name] = value[1:-1].split()
        elif not value.startswith(("[", "{", "\"", "$")):
            settings[name] = value
    return settings


# Geometry
def macro_box(component, lef, dbu):
    size = lef["macros"][component["master"]]
    width, height = round(size["width"] * dbu), round(size["height"] * dbu)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def wrapper_of(instance):
    match = re.match(r"^\\?(u_[a-z]+_ram\d*)[./]u_macro$", instance.replace("\\", ""))
    return match.group(1) if match else None


class Report:
    def __init__(self):
        self.failed = 0

    def result(self, name, passed, detail):
        print(f"{'pass' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failed += 1


def check_settings(settings, report):
    expected = {
        "target_utilization": UTILIZATION_PCT,
        "die_aspect": DIE_ASPECT,
        "north_rows_west_inset": NORTH_ROWS_WEST_INSET,
        "south_rows_east_inset": SOUTH_ROWS_EAST_INSET,
        "scan_chains_clk": len(CLK_CHAINS),
        "scan_chain_reg_clk": REG_CLK_CHAIN,
    }
    wrong = []
    for name, value in expected.items():
        try:
            if abs(float(settings[name]) - value) > 1e-6:
                wrong.append(f"{name} is {settings[name]}, not {value:g}")
        except (KeyError, ValueError):
            wrong.append(f"{name} is not set to a number")
    spacing = settings.get("macro_spacing", [])
    try:
        spacing = {row: float(value) for row, value in zip(spacing[0::2], spacing[1::2])}
    except ValueError:
        spacing = {}
    if spacing != MACRO_SPACING:
        wrong.append(f"macro_spacing is {settings.get('macro_spacing')}")
    if settings.get("scan_cell") != SCAN_CELL:
        wrong.append(f"scan_cell is {settings.get('scan_cell')}")
    if settings.get("north_taps") != NORTH_TAPS or settings.get("south_taps") != SOUTH_TAPS:
        wrong.append("the tap order differs")
    report.result("settings", not wrong, "; ".join(wrong) or "utilization, aspect, macro rows, taps and chains as specified")

    layers = settings.get("signal_layers", "")
    top = layers.split("-")[-1] if "-" in layers else None
    report.result("settings routing layers", top == TOP_SIGNAL_LAYER, f"signal layers {layers or 'not set'}, top {TOP_SIGNAL_LAYER}")


def check_floorplan(design, lef, settings, stage, report):
    dbu = design["dbu"]
    die = design["die"]
    rows = design["rows"]
    if not rows:
        raise CheckError("the DEF has no rows")
    row_height = round(ROW_HEIGHT * dbu)
    core = [min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[3] * row[5] for row in rows), max(row[1] for row in rows) + row_height]
    core_width, core_height = (core[2] - core[0]) / dbu, (core[3] - core[1]) / dbu
    die_width, die_height = (die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu
    aspect = die_width / die_height
    report.result("die aspect", abs(aspect / DIE_ASPECT - 1.0) <= ASPECT_TOLERANCE and die_width > die_height,
                  f"die {die_width:.2f} x {die_height:.2f} um, {aspect:.4f}:1, target {DIE_ASPECT:g}:1 "
                  f"within {100 * ASPECT_TOLERANCE:g}%, long side east-west; core {core_width:.2f} x {core_height:.2f} um")

    # Utilization
    components = design["components"]
    site = lef["macros"]
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in site})
    if unknown:
        raise CheckError(f"masters missing from the LEFs: {', '.join(unknown[:5])}")
    area = sum(site[c["master"]]["width"] * site[c["master"]]["height"] for c in components.values()
               if not c["master"].startswith(("sg13g2_fill", "sg13g2_decap")))
    utilization = 100.0 * area / (core_width * core_height)
    low, high = UTILIZATION_TOLERANCE[stage]
    report.result("utilization", UTILIZATION_PCT - low <= utilization <= UTILIZATION_PCT + high,
                  f"{utilization:.1f}% of the core, target {UTILIZATION_PCT:g}% (-{low:g}/+{high:g} at {stage})")

    if stage == "place":
        unplaced = [name for name, c in components.items() if c["status"] == "UNPLACED"]
        report.result("placed", not unplaced, f"{len(unplaced)} unplaced instances" + (f", such as {unplaced[0]}" if unplaced else ""))

    # Macros: rows, orientation, spacing, grid and pin edges
    macros = {name: c for name, c in components.items() if c["master"].startswith("RM_")}
    by_wrapper = {}
    for name, component in macros.items():
        wrapper = wrapper_of(name)
        if wrapper:
            by_wrapper[wrapper] = (name, component)
    expected_count = sum(len(wrappers) for _, _, _, wrappers in MACRO_ROWS)
    missing = [w for _, _, _, ws in MACRO_ROWS for w in ws if w not in by_wrapper]
    report.result("macro count", len(macros) == expected_count and not missing,
                  f"{len(macros)} macros, {expected_count} expected" + (f", missing {', '.join(missing)}" if missing else ""))
    if missing:
        return None

    row_boxes = {}
    faults = []
    grid = 5
    for row, orient, faces, wrappers in MACRO_ROWS:
        boxes = []
        for wrapper in wrappers:
            name, component = by_wrapper[wrapper]
            kind = re.sub(r"\d+$", "", wrapper)
            if component["master"] != WRAPPER_MASTERS[kind]:
                faults.append(f"{name} is {component['master']}")
            if component["orient"] not in ("N", "FS"):
                faults.append(f"{name} is rotated ({component['orient']})")
            elif component["orient"] != orient:
                faults.append(f"{name} is {component['orient']}, {row} is {orient}")
            if component["status"] not in ("FIXED", "FIRM"):
                faults.append(f"{name} is {component['status']}")
            if component["x"] % grid or component["y"] % grid:
                faults.append(f"{name} is off the manufacturing grid")
            pin_y = lef["macros"][component["master"]]["pin_y"]
            height = lef["macros"][component["master"]]["height"]
            bottom_pins = pin_y < height / 2
            facing = "south" if bottom_pins == (component["orient"] == "N") else "north"
            if component["orient"] in ("N", "FS") and facing != faces:
                faults.append(f"{name} has its pins to the {facing}, the {faces} band uses them")
            boxes.append(macro_box(component, lef, dbu))
        for left, right in zip(boxes, boxes[1:]):
            gap = (right[0] - left[2]) / dbu
            if abs(gap - MACRO_SPACING[row]) > 0.006:
                faults.append(f"{row} has a gap of {gap:.3f} um")
        if len({box[1] for box in boxes}) != 1:
            faults.append(f"{row} is not on one line")
        row_boxes[row] = [boxes[0][0], boxes[0][1], boxes[-1][2], boxes[0][3]]

    order = [row_boxes[row][1] for row, _, _, _ in MACRO_ROWS]
    if order != sorted(order, reverse=True):
        faults.append("the rows are not in order north to south")
    tolerance = row_height
    if core[3] - row_boxes["R1"][3] > tolerance:
        faults.append("R1 is not on the north edge")
    if row_boxes["R4"][1] - core[1] > tolerance:
        faults.append("R4 is not on the south edge")
    for row in ("R1", "R2"):
        if (row_boxes[row][0] - core[0]) / dbu < NORTH_ROWS_WEST_INSET - 0.001:
            faults.append(f"{row} starts less than {NORTH_ROWS_WEST_INSET:g} um from the west edge")
    # R3 stands under R2, so that the first gaps of the two rows line up
    if abs(row_boxes["R3"][0] - row_boxes["R2"][0]) > 0.006 * dbu:
        faults.append("R3 does not start under R2")
    for row in ("R3", "R4"):
        if (core[2] - row_boxes[row][2]) / dbu < SOUTH_ROWS_EAST_INSET - 0.001:
            faults.append(f"{row} ends less than {SOUTH_ROWS_EAST_INSET:g} um from the east edge")
    report.result("macros", not faults, "; ".join(faults[:6]) or
                  "four rows north to south, R0 and MX only, pins facing their bands, 40 um apart in R1 to R3 and 20 um in R4, R3 under R2, on the grid")

    # Keep-outs
    halo = float(settings.get("macro_halo", 0)) * dbu
    keepouts = [[box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo] for box in
                (macro_box(c, lef, dbu) for c in macros.values())]
    intruders = []
    in_channels = 0
    soft = design["soft_blockages"]
    for name, component in components.items():
        if component["master"].startswith("RM_") or component["x"] is None:
            continue
        size = site[component["master"]]
        box = [component["x"], component["y"], component["x"] + round(size["width"] * dbu), component["y"] + round(size["height"] * dbu)]
        if any(overlaps(box, keepout) for keepout in keepouts):
            intruders.append(name)
        if any(overlaps(box, channel) for channel in soft):
            in_channels += 1
    report.result("keep-outs", halo > 0 and not intruders,
                  f"{len(intruders)} cells within {halo / dbu:g} um of a macro" + (f", such as {intruders[0]}" if intruders else ""))

    west_channel = [b for b in soft if b[2] <= row_boxes["R2"][0] and b[1] <= row_boxes["R2"][1] and b[3] >= row_boxes["R2"][3]]
    east_channel = [b for b in soft if b[0] >= row_boxes["R3"][2] and b[1] <= row_boxes["R3"][1] and b[3] >= row_boxes["R3"][3]]
    report.result("channels", bool(west_channel) and bool(east_channel),
                  f"soft blockages beside R2 in the west ({len(west_channel)}) and beside R3 in the east ({len(east_channel)}), "
                  f"{in_channels} cells in them")
    return {"core": core, "rows": row_boxes}


def check_pins(design, floorplan, report):
    dbu = design["dbu"]
    die = design["die"]
    rows = floorplan["rows"]
    faults = []
    signal = [pin for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND")]
    for pin in signal:
        name, box = pin["name"], pin["box"]
        if box is None:
            faults.append(f"{name} is not placed")
            continue
        if box[0] <= die[0]:
            edge = "west"
        elif box[2] >= die[2]:
            edge = "east"
        elif box[1] <= die[1]:
            edge = "south"
        elif box[3] >= die[3]:
            edge = "north"
        else:
            faults.append(f"{name} is not on the die edge")
            continue
        centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        if name.startswith("sb_"):
            wanted = "west"
            inside = rows["R2"][3] <= centre_y <= rows["R1"][1]
        elif name.startswith("out_"):
            wanted = "east"
            inside = rows["R4"][3] <= centre_y <= rows["R3"][1]
        else:
            wanted = "south"
            inside = centre_x <= rows["R4"][0]
        if edge != wanted:
            faults.append(f"{name} is on the {edge} edge, not the {wanted}")
        elif not inside:
            faults.append(f"{name} is not beside the band it serves")
        if pin["layer"] != PIN_LAYERS[wanted]:
            faults.append(f"{name} is on {pin['layer']}, not {PIN_LAYERS[wanted]}")
    report.result("signal pins", bool(signal) and not faults,
                  "; ".join(faults[:6]) or f"{len(signal)} pins: sb_* west, out_* east, the rest south beside R4")

    # Supply taps
    width = die[2] - die[0]
    faults = []
    reach = 12.0 * dbu
    for edge, expected, at_edge in (("north", NORTH_TAPS, lambda b: b[3] >= die[3]), ("south", SOUTH_TAPS, lambda b: b[1] <= die[1])):
        taps = sorted((pin for pin in design["pins"] if pin["use"] in ("POWER", "GROUND") and pin["box"] and at_edge(pin["box"])),
                      key=lambda pin: pin["box"][0])
        nets = [pin["net"] for pin in taps]
        if nets != expected:
            faults.append(f"{edge} taps are {' '.join(nets) or 'missing'}")
            continue
        for index, pin in enumerate(taps, start=1):
            centre = (pin["box"][0] + pin["box"][2]) / 2
            if abs(centre - index * width / 6) > reach:
                faults.append(f"{edge} tap {index} is {abs(centre - index * width / 6) / dbu:.1f} um from W*{index}/6")
            if pin["layer"] != "TopMetal1":
                faults.append(f"{edge} tap {index} is on {pin['layer']}")
            straps = design["supply"].get((pin["net"], "TopMetal1"), [])
            if not any(s[0] <= pin["box"][0] and pin["box"][2] <= s[2] and s[1] <= pin["box"][1] and pin["box"][3] <= s[3] for s in straps):
                faults.append(f"{edge} tap {index} is not on a TopMetal1 strap of {pin['net']}")
    supply_pins = [pin for pin in design["pins"] if pin["use"] in ("POWER", "GROUND")]
    if len(supply_pins) != len(NORTH_TAPS) + len(SOUTH_TAPS):
        faults.append(f"{len(supply_pins)} supply pins, not {len(NORTH_TAPS) + len(SOUTH_TAPS)}")
    report.result("supply taps", not faults, "; ".join(faults[:6]) or
                  "five TopMetal1 taps a rail on the north and south edges, each on its own net's strap")


def check_layers(design, report):
    layers = design["lef_layers"]
    top = layers.index(TOP_SIGNAL_LAYER)
    high = sorted(layer for layer in design["wire_layers"] if layer in layers and layers.index(layer) > top)
    high += sorted({pin["layer"] for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND") and pin["layer"]
                    and layers.index(pin["layer"]) > top})
    report.result("signal layers", not high, f"signal wires and pins above {TOP_SIGNAL_LAYER}: {', '.join(high) or 'none'}")
    stray = sorted(design["supply_layers"] - SUPPLY_LAYERS)
    # A routed DEF defines the clock tree's non-default rule on every layer, TopMetal2 too, with no shape on it.
    shapes = re.sub(r"^NONDEFAULTRULES\b.*?^END NONDEFAULTRULES", "", design["text"], flags=re.M | re.S)
    forbidden = re.search(rf"\b{FORBIDDEN_LAYER}\b", shapes) is not None
    report.result("supply layers", not stray and not forbidden,
                  f"grid on {', '.join(sorted(design['supply_layers']))}" + (f", also {', '.join(stray)}" if stray else "")
                  + (f", and {FORBIDDEN_LAYER} is used" if forbidden else f", nothing on {FORBIDDEN_LAYER}"))


def check_scan(design, lef, chain_text, report, exclude=None, chained_count=0):
    components = design["components"]
    nets = design["nets"]
    masters = lef["macros"]
    pin_net = {}
    for net, terminals in nets.items():
        for owner, pin in terminals:
            pin_net[(owner, pin)] = net

    def loads(net):
        return [(owner, pin) for owner, pin in nets.get(net, []) if owner != "PIN" and masters[components[owner]["master"]]["pins"].get(pin) == "INPUT"]

    def driver(net):
        for owner, pin in nets.get(net, []):
            if owner == "PIN":
                return ("PIN", pin)
            if masters[components[owner]["master"]]["pins"].get(pin) == "OUTPUT":
                return (owner, pin)
        return None

    def output_net(instance):
        for pin, direction in masters[components[instance]["master"]]["pins"].items():
            if direction == "OUTPUT" and (instance, pin) in pin_net:
                return pin_net[(instance, pin)]
        return None

    # Sinks behind buffers and inverters
    def sinks(net, seen=None):
        seen = seen if seen is not None else set()
        found = []
        for owner, pin in loads(net):
            if THROUGH_CELLS.match(components[owner]["master"]):
                following = output_net(owner)
                if following and following not in seen:
                    seen.add(following)
                    found += sinks(following, seen)
            else:
                found.append((owner, pin))
        return found

    def clock_port(net):
        for _ in range(64):
            source = driver(net)
            if source is None:
                return None
            owner, pin = source
            if owner == "PIN":
                return pin
            master = components[owner]["master"]
            inputs = [p for p, d in masters[master]["pins"].items() if d == "INPUT" and (owner, p) in pin_net]
            following = "CLK" if "CLK" in inputs else (inputs[0] if len(inputs) == 1 else None)
            if following is None:
                return None
            net = pin_net[(owner, following)]
        return None

    flops = {name for name, c in components.items() if FLOP_CELLS.match(c["master"])}
    plain = sorted(name for name in flops if "SCD" not in masters[components[name]["master"]]["pins"])
    other = sorted(name for name in flops - set(plain) if components[name]["master"] not in (SCAN_CELL, SCAN_CELL_WITH_QN))
    report.result("scan flops", not plain and not other,
                  f"{len(flops)} flops, {len(plain)} without scan" + (f" (such as {plain[0]})" if plain else "")
                  + f", {len(other)} of another scan cell" + (f" (such as {components[other[0]]['master']})" if other else ""))

    def reaches(net, port):
        if ("PIN", port) in nets.get(net, []):
            return True
        return any(THROUGH_CELLS.match(components[owner]["master"]) and reaches(output_net(owner), port)
                   for owner, pin in loads(net))

    # Chains traced through the netlist
    chains = {}
    faults = []
    for chain in list(CLK_CHAINS) + [REG_CLK_CHAIN]:
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        order = []
        while net is not None:
            scan_loads = [owner for owner, pin in sinks(net) if pin == "SCD"]
            if not scan_loads:
                if not reaches(net, f"scan_out[{chain}]"):
                    faults.append(f"chain {chain} stops after {len(order)} flops")
                break
            if len(scan_loads) != 1 or scan_loads[0] in order:
                faults.append(f"chain {chain} forks or loops after {len(order)} flops")
                break
            order.append(scan_loads[0])
            net = pin_net.get((scan_loads[0], "Q"))
        if net is None:
            faults.append(f"chain {chain} is open after {len(order)} flops")
        chains[chain] = order

    in_chains = [flop for order in chains.values() for flop in order]
    scan_flops = {name for name in flops if "SCD" in masters[components[name]["master"]]["pins"]}
    # Flops named as an exclusion (spare flops) must all stay off the chains, and their count is given.
    excluded = set()
    if exclude:
        prefix, expected = exclude
        named = {name for name in scan_flops if name.replace("\\", "").startswith(prefix)}
        excluded = named - set(in_chains)
        chained = sorted(named & set(in_chains))
        if len(excluded) != expected:
            faults.append(f"{len(excluded)} scan flops named {prefix}* are off the chains, expected {expected}")
        if len(chained) != chained_count:
            faults.append(f"{len(chained)} scan flops named {prefix}* are in a chain, expected {chained_count}"
                          + (f", such as {chained[0]}" if chained else ""))
        scan_flops -= excluded
    if len(in_chains) != len(set(in_chains)):
        faults.append("a flop stands in two chains")
    if set(in_chains) != scan_flops:
        faults.append(f"{len(scan_flops - set(in_chains))} scan flops are in no chain")
    lengths = [len(chains[chain]) for chain in CLK_CHAINS]
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chains 0 to 6 are not balanced ({min(lengths)} to {max(lengths)})")
    for chain, order in chains.items():
        wanted = "reg_clk" if chain == REG_CLK_CHAIN else "clk"
        wrong = [flop for flop in order if clock_port(pin_net.get((flop, "CLK"))) != wanted]
        if wrong:
            faults.append(f"chain {chain} holds {len(wrong)} flops not on {wanted}, such as {wrong[0]}")
        if order and "stage1_q" in order[-1]:
            faults.append(f"chain {chain} ends on the synchronizer stage {order[-1]}")
    report.result("scan chains", not faults, "; ".join(faults[:6]) or
                  f"8 chains, 0 to 6 on clk with {min(lengths)} to {max(lengths)} flops, 7 on reg_clk with {len(chains[REG_CLK_CHAIN])}"
                  + (f", {len(excluded)} flops named {exclude[0]}* off the chains as expected" if exclude else ""))

    # Scan enable on every flop, and buffer trees within the fanout limit
    faults = []
    for port in ("scan_en", "test_mode"):
        net = pin_net.get(("PIN", port))
        stack = [net] if net else []
        while stack:
            current = stack.pop()
            current_loads = loads(current)
            if len(current_loads) > MAX_FANOUT:
                faults.append(f"{current} of the {port} tree drives {len(current_loads)} pins")
            for owner, pin in current_loads:
                if THROUGH_CELLS.match(components[owner]["master"]):
                    following = output_net(owner)
                    if following:
                        stack.append(following)
    enabled = {owner for owner, pin in sinks(pin_net.get(("PIN", "scan_en"))) if pin == "SCE"} if pin_net.get(("PIN", "scan_en")) else set()
    if not scan_flops <= enabled:
        faults.append(f"{len(scan_flops - enabled)} scan flops have SCE off scan_en")
    report.result("scan enable trees", not faults, "; ".join(faults[:6]) or
                  f"scan_en reaches every SCE, and no net of the scan_en or test_mode tree drives over {MAX_FANOUT} pins")

    # The chain list written for the scan simulation
    listed = defaultdict(list)
    for line in chain_text.splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 4:
            raise CheckError(f"chain list line {line!r} is not 'chain position clock instance'")
        listed[int(fields[0])].append(fields[3])
    mismatched = [chain for chain in chains if listed.get(chain) != chains[chain]]
    report.result("chain list", not mismatched,
                  f"the list differs from the netlist in chains {mismatched}" if mismatched else "the list matches the netlist")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--stage", choices=("grid", "place"), default="place")
    parser.add_argument("--chains", default=None, help="chain list; default scan_chains.txt beside the DEF")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings.tcl"))
    parser.add_argument("--exclude-prefix", help="scan flops with this name prefix (spare flops) must be off the chains")
    parser.add_argument("--exclude-count", type=int, help="how many flops --exclude-prefix must find off the chains")
    parser.add_argument("--chained-count", type=int, default=0,
                        help="how many flops --exclude-prefix must find in the chains (spare flops that a change uses)")
    arguments = parser.parse_args()
    if (arguments.exclude_prefix is None) != (arguments.exclude_count is None):
        parser.error("--exclude-prefix and --exclude-count go together")
    exclude = (arguments.exclude_prefix, arguments.exclude_count) if arguments.exclude_prefix is not None else None

    report = Report()
    try:
        lef = load_lefs()
        settings = read_settings(read_text(arguments.settings, "settings"))
        design = read_def(read_text(arguments.def_file, "DEF"))
        design["lef_layers"] = lef["layers"]
        if not design["components"]:
            raise CheckError("the DEF has no components")
        check_settings(settings, report)
        floorplan = check_floorplan(design, lef, settings, arguments.stage, report)
        if floorplan:
            check_pins(design, floorplan, report)
        check_layers(design, report)
        if arguments.stage == "place":
            chains = arguments.chains or os.path.join(os.path.dirname(arguments.def_file), "scan_chains.txt")
            check_scan(design, lef, read_text(chains, "chain list"), report, exclude, arguments.chained_count)
        else:
            print("note  placement and scan chains: not checked before placement")
    except CheckError as error:
        report.result("inputs", False, str(error))
    except Exception as error:  # a check that cannot finish must fail
        report.result("check", False, f"{type(error).__name__}: {error}")

    print(f"floorplan check: {'PASS' if report.failed == 0 else f'FAIL ({report.failed})'}")
    if report.failed == 0:
        print("PASS floorplan, pins, layers and scan chains")
    return 0 if report.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
