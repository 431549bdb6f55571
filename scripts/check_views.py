#!/usr/bin/env python3
"""Hand-off views of sfb against the final layout and each other. Runs in KLayout's Python.

The models are compared at ideal drive, where the clock and data pins see slew 0, the first index of every table,
for the ports of clk and of reg_clk alike. Setup (setup_rising at clock and data slew 0) is the data arrival from the
port at input delay 0 with the late derate, less the capture clock's latency with the early derate, plus the flop's
setup, worst over the endpoints and without clock uncertainty. On the block that is the period less the worst slack
from the port, with input delay and uncertainty 0. Hold (hold_rising) is the capture clock's latency with the late
derate plus the flop's hold, less the data arrival with the early derate, which on the block is the negated worst
hold slack from the port. Clock to output (rising_edge without sdf_cond, the late group) at clock slew 0 and the
SDC's load, read linearly between load indices as a timer does, is the arrival at the port of a clock rise at the
clock pin, with no derate.
"""

import argparse
import csv
import math
import os
import re
import shlex
import subprocess
import sys
import time

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
LAYER_MAP = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
CORNERS = ["slow", "fast"]
MODES = ["func", "shift", "mbist"]
# Ports of each clock, where a name ending in * stands for every port that begins with it
INTERFACES = [
    ("clk", ["sb_*"], ["out_*", "sb_ready"]),
    ("reg_clk", ["reg_req", "reg_write", "reg_addr*", "reg_wdata*"], ["reg_ack", "reg_rdata*", "reg_irq"]),
]
CONSTRAINT_ARCS = [("setup", "setup_rising"), ("hold", "hold_rising")]
GEOMETRY_UM = 0.005
TIMING_SHARE = 0.02
# Written constraints round delays to 0.1 ps, so their slacks may move by a few tenths of a picosecond.
SLACK_NS = 0.0005
TAP_COLUMNS = ["net", "edge", "x (um, pin centre)", "y range (um)", "layer", "width (um)"]
PIN_TABLE_COLUMNS = ["name", "direction", "layer", "x_um", "y_um", "width_um", "height_um"]
TAP_LAYER = "TopMetal1"
# A tap pin sits on its net's strap of a pair, 10 um straps 2 um apart, so its centre is 6 um off k W/6.
TAP_OFFSET_UM = 6.0
SESSION_THREADS = 4
SHOWN = 8


class CheckError(Exception):
    pass


class Results:
    def __init__(self):
        self.figures = []
        self.failures = []
        self.notes = []

    def figure(self, name, value):
        self.figures.append((name, value))

    def fail(self, text):
        self.failures.append(text)

    def fail_list(self, what, items):
        for item in items[:SHOWN]:
            self.fail(f"{what}: {item}")
        if len(items) > SHOWN:
            self.fail(f"{what}: {len(items) - SHOWN} more")

    def note(self, text):
        self.notes.append(text)


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--views", default=os.path.join(ROOT, "build/layout/views"))
    parser.add_argument("--lef", help="abstract; default sfb.lef of the views")
    parser.add_argument("--reference-lef", help="abstract of an earlier layout whose size, pin names and pin shapes the LEF must keep")
    parser.add_argument("--pin-table", help="pin table (name,direction,layer,x_um,y_um,width_um,height_um, as rev3_0/pins.csv) "
                        "whose rows the LEF's signal pins must be, each one shape of that layer, centre and size")
    parser.add_argument("--def", dest="def_file", default=os.path.join(ROOT, "build/layout/final.def"))
    parser.add_argument("--gds", default=os.path.join(ROOT, "build/layout/sfb.gds"))
    parser.add_argument("--database", default=os.path.join(ROOT, "build/layout/final.odb"))
    parser.add_argument("--layout-spef", default=os.path.join(ROOT, "build/layout/final.spef"),
                        help="parasitics that the session writing the constraints read")
    parser.add_argument("--integration", default=os.path.join(ROOT, "doc/integration.rst"),
                        help="document with the supply tap table")
    parser.add_argument("--constraints", default=os.path.join(ROOT, "constraints"), help="folder with MODE.sdc")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/check_views"))
    parser.add_argument("--write-taps", metavar="FILE",
                        help="write the supply tap table of the DEF to FILE, for the integration notes, and stop")
    return parser.parse_args()


def require(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"{what} {path} is missing")


def display_path(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


def near(first, second, limit=GEOMETRY_UM):
    return abs(first - second) <= limit


def same_rect(first, second):
    return all(near(a, b) for a, b in zip(first, second))


def distance(first, second):
    return max(abs(a - b) for a, b in zip(first, second))


def text_rect(rect):
    return "(" + " ".join(f"{value:.3f}" for value in rect) + ")"


# LEF abstract
def read_lef(path):
    require(path, "LEF")
    macro = None
    state = ["top"]
    pin = None
    port = None
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        where = state[-1]
        unparsed = CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
        if where == "top":
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE"):
                continue
            if key == "UNITS":
                state.append("units")
            elif key == "MACRO" and macro is None:
                macro = {"name": words[1], "origin": (0.0, 0.0), "pins": {}, "obstructions": 0}
                state.append("macro")
            elif words == ["END", "LIBRARY"]:
                state.append("end")
            else:
                raise unparsed
        elif where == "units":
            if key == "DATABASE":
                continue
            if words == ["END", "UNITS"]:
                state.pop()
            else:
                raise unparsed
        elif where == "macro":
            if key == "FOREIGN":
                macro["foreign"] = words[1]
                macro["foreign_at"] = (float(words[2]), float(words[3])) if words[2] != ";" else (0.0, 0.0)
            elif key == "CLASS":
                macro["class"] = words[1]
            elif key == "SIZE" and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif key in ("SYMMETRY", "SITE"):
                continue
            elif key == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "ports": []}
                macro["pins"][words[1]] = pin
                state.append("pin")
            elif key == "OBS":
                state.append("obs")
            elif words == ["END", macro["name"]]:
                state.pop()
            else:
                raise unparsed
        elif where == "pin":
            if key == "DIRECTION":
                pin["direction"] = words[1]
            elif key == "USE":
                pin["use"] = words[1]
            elif key == "SHAPE" or key.startswith("ANTENNA"):
                continue
            elif key == "PORT":
                port = []
                pin["ports"].append(port)
                layer = None
                state.append("port")
            elif key == "END" and len(words) == 2:
                state.pop()
            else:
                raise unparsed
        elif where in ("port", "obs"):
            if key == "LAYER":
                layer = words[1]
            elif key == "RECT" and layer is not None and len(words) == 6 and words[5] == ";":
                rect = tuple(float(value) for value in words[1:5])
                if where == "port":
                    port.append((layer, rect))
                else:
                    macro["obstructions"] += 1
            elif words == ["END"]:
                state.pop()
            else:
                raise unparsed
        else:
            raise unparsed
    if macro is None or "size" not in macro or state != ["top", "end"]:
        raise CheckError(f"{path}: no complete MACRO with a SIZE")
    return macro


# DEF pins
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def placed_rect(rect, at, orientation):
    corners = [ORIENTATIONS[orientation](x, y) for x, y in ((rect[0], rect[1]), (rect[2], rect[3]))]
    xs = [x + at[0] for x, _ in corners]
    ys = [y + at[1] for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def parse_def_pin(statement, units):
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(words) < 2 or words[0] != "-":
        raise CheckError(f"DEF pin statement not understood: {statement[:80]}")
    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "ports": []}
    shapes = []
    ports = []

    def close_port():
        if shapes:
            ports.append(list(shapes))
            shapes.clear()

    position = 2
    while position < len(words):
        if words[position] != "+":
            raise CheckError(f"DEF pin {pin['name']}: unparsed word {words[position]}")
        key = words[position + 1]
        position += 2
        if key in ("NET", "DIRECTION", "USE"):
            pin[{"NET": "net", "DIRECTION": "direction", "USE": "use"}[key]] = words[position]
            position += 1
        elif key == "SPECIAL":
            continue
        elif key == "PORT":
            close_port()
            ports.append(None)
        elif key == "LAYER":
            layer = words[position]
            if words[position + 1] != "(" or words[position + 4:position + 6] != [")", "("] or words[position + 8] != ")":
                raise CheckError(f"DEF pin {pin['name']}: unparsed layer shape")
            numbers = [words[position + 2], words[position + 3], words[position + 6], words[position + 7]]
            shapes.append([layer, tuple(float(value) / units for value in numbers), None])
            position += 9
        elif key in ("FIXED", "PLACED", "COVER"):
            if words[position] != "(" or words[position + 3] != ")":
                raise CheckError(f"DEF pin {pin['name']}: unparsed placement")
            at = (float(words[position + 1]) / units, float(words[position + 2]) / units)
            orientation = words[position + 4]
            if orientation not in ORIENTATIONS:
                raise CheckError(f"DEF pin {pin['name']}: unknown orientation {orientation}")
            for shape in shapes:
                if shape[2] is None:
                    shape[2] = placed_rect(shape[1], at, orientation)
            position += 5
        else:
            raise CheckError(f"DEF pin {pin['name']}: unparsed option {key}")
    close_port()
    for shapes_of_port in [port for port in ports if port is not None]:
        if any(shape[2] is None for shape in shapes_of_port):
            raise CheckError(f"DEF pin {pin['name']}: a shape has no placement")
        pin["ports"].append([(shape[0], shape[2]) for shape in shapes_of_port])
    return pin


def read_def(path):
    require(path, "DEF")
    design = None
    units = None
    die = None
    pins = {}
    inside = False
    statement = ""
    for line in open(path):
        text = line.strip()
        if not inside:
            if text.startswith("DESIGN "):
                design = text.split()[1]
            elif text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                points = [float(value) for value in re.findall(r"-?\d+", text)]
                if len(points) != 4:
                    raise CheckError(f"{path}: DIEAREA is not a rectangle: {text}")
                die = points
            elif text.startswith("PINS "):
                inside = True
            continue
        if text == "END PINS":
            break
        statement += " " + text
        if statement.rstrip().endswith(";"):
            pin = parse_def_pin(statement.strip().rstrip(";"), units)
            pins[pin["name"]] = pin
            statement = ""
    if design is None or units is None or die is None or not inside:
        raise CheckError(f"{path}: no DESIGN, UNITS, DIEAREA or PINS found")
    return {"design": design, "die": tuple(value / units for value in die), "pins": pins}


# GDS
def read_layer_map(path):
    """Layer name to (layer, pin datatype, label datatype), and the die area's pair, from the kit's map."""
    require(path, "layer map")
    pins = {}
    labels = {}
    boundary = None
    for line in open(path):
        words = line.split("#", 1)[0].split()
        if len(words) != 4:
            continue
        name, purposes, layer, datatype = words[0], words[1], int(words[2]), int(words[3])
        if purposes == "PIN,LEFPIN":
            pins[name] = (layer, datatype)
        elif name == "NAME" and purposes.endswith("/PIN"):
            labels[purposes.split("/")[0]] = (layer, datatype)
        elif name == "DIEAREA":
            boundary = (layer, datatype)
    if not pins or boundary is None:
        raise CheckError(f"{path} gives no pin layers or no die area layer")
    return {name: (pins[name][0], pins[name][1], labels.get(name, (None, None))[1]) for name in pins}, boundary


def read_gds(path, top_name, layer_map):
    require(path, "GDS")
    layers, boundary = layer_map
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"{path} has no cell {top_name}")
    scale = layout.dbu
    found = {"top_cells": [cell.name for cell in layout.top_cells()], "bbox": None, "boundary": [],
             "pins": [], "labels": [], "odd": []}
    box = top.bbox()
    found["bbox"] = (box.left * scale, box.bottom * scale, box.right * scale, box.top * scale)
    wanted = {}
    for name, (layer, pin_datatype, label_datatype) in layers.items():
        wanted[(layer, pin_datatype)] = ("pin", name)
        if label_datatype is not None:
            wanted[(layer, label_datatype)] = ("label", name)
    wanted[boundary] = ("boundary", None)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in wanted:
            continue
        kind, name = wanted[(info.layer, info.datatype)]
        for shape in top.shapes(index).each():
            if shape.is_text():
                if kind == "label":
                    point = shape.text.trans.disp
                    found["labels"].append((name, shape.text_string, point.x * scale, point.y * scale))
                continue
            if not shape.is_box() and not (shape.is_polygon() and shape.polygon.is_box()):
                found["odd"].append(f"{info.layer}/{info.datatype}")
                continue
            bbox = shape.bbox()
            rect = (bbox.left * scale, bbox.bottom * scale, bbox.right * scale, bbox.top * scale)
            if kind == "pin":
                found["pins"].append((name, rect))
            elif kind == "boundary":
                found["boundary"].append(rect)
    return found


# Supply tap table
def tap_rows(pins, height):
    rows = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for port in pin["ports"]:
            for layer, rect in port:
                if near(rect[3], height):
                    edge = "north"
                elif near(rect[1], 0.0):
                    edge = "south"
                else:
                    edge = "inside"
                rows.append({"net": name, "edge": edge, "x": (rect[0] + rect[2]) / 2, "y": (rect[1], rect[3]),
                             "layer": layer, "width": rect[2] - rect[0]})
    return sorted(rows, key=lambda row: (row["edge"] != "north", row["x"]))


def format_taps(rows, source):
    commit = subprocess.run(["git", "-C", ROOT, "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    lines = [
        "The ten supply pins are listed below, as ``scripts/check_views.py --write-taps`` wrote them from",
        f"``{source}`` in a checkout at commit {commit or 'unknown'}. The same script compares the LEF and the DEF with this table.",
        "",
        ".. list-table:: Supply taps",
        "   :header-rows: 1",
        "",
    ]
    cells = [TAP_COLUMNS] + [[row["net"], row["edge"], f"{row['x']:.2f}", f"{row['y'][0]:.2f} to {row['y'][1]:.2f}",
                              row["layer"], f"{row['width']:.2f}"] for row in rows]
    for row in cells:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def read_tap_table(path):
    require(path, "integration notes")
    tables = []
    table = None
    row = None
    for number, line in enumerate(open(path), 1):
        if line.startswith(".. list-table::"):
            table = {"line": number, "rows": []}
            tables.append(table)
            continue
        if table is None:
            continue
        if re.match(r"^\s+\* - ", line):
            row = [line.split("* - ", 1)[1].strip()]
            table["rows"].append(row)
        elif re.match(r"^\s+- ", line) and row is not None:
            row.append(line.split("- ", 1)[1].strip())
        elif line.strip() and not line.startswith("   "):
            table = None
            row = None
    matching = [table for table in tables if table["rows"] and table["rows"][0] == TAP_COLUMNS]
    if not matching:
        raise CheckError(f"{path} has no supply tap table (a list-table with the columns {', '.join(TAP_COLUMNS)})")
    if len(matching) > 1:
        raise CheckError(f"{path} has {len(matching)} supply tap tables")
    rows = []
    for cells in matching[0]["rows"][1:]:
        span = re.fullmatch(r"(-?[0-9.]+) to (-?[0-9.]+)", cells[3]) if len(cells) == 6 else None
        if span is None:
            raise CheckError(f"{path}: tap table row not understood: {' | '.join(cells)}")
        try:
            rows.append({"net": cells[0], "edge": cells[1], "x": float(cells[2]),
                         "y": (float(span.group(1)), float(span.group(2))), "layer": cells[4], "width": float(cells[5])})
        except ValueError:
            raise CheckError(f"{path}: tap table row not understood: {' | '.join(cells)}")
    return rows


def same_tap(first, second):
    return (first["net"] == second["net"] and first["edge"] == second["edge"] and first["layer"] == second["layer"]
            and near(first["x"], second["x"]) and same_rect(first["y"], second["y"]) and near(first["width"], second["width"]))


def describe_tap(row):
    return f"{row['net']} {row['edge']} x {row['x']:.2f} y {row['y'][0]:.2f} to {row['y'][1]:.2f} {row['layer']} width {row['width']:.2f}"


# Liberty
def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    pattern = re.compile(r'\s+|("(?:[^"\\]|\\.)*")|([A-Za-z_0-9.+\-\[\]!\']+)|([(){}:;,])')
    position = 0
    while position < len(text):
        match = pattern.match(text, position)
        if match is None:
            raise CheckError(f"Liberty text not understood near: {text[position:position + 40]!r}")
        position = match.end()
        if match.group(1):
            yield match.group(1)[1:-1]
        elif match.group(2) or match.group(3):
            yield match.group(2) or match.group(3)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    require(path, "Liberty")
    text = open(path).read()
    tokens = list(liberty_tokens(text))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"{path}: ends too early")
        token = tokens[position]
        if expected is not None and token != expected:
            raise CheckError(f"{path}: expected {expected!r}, found {token!r}")
        position += 1
        return token

    def body(group):
        while tokens[position] != "}":
            name = take()
            if tokens[position] == ":":
                take(":")
                value = take()
                take(";")
                group.attributes[name] = value
            elif tokens[position] == "(":
                take("(")
                args = []
                while tokens[position] != ")":
                    token = take()
                    if token != ",":
                        args.append(token)
                take(")")
                if tokens[position] == "{":
                    take("{")
                    child = Group(name, args)
                    body(child)
                    take("}")
                    group.groups.append(child)
                else:
                    take(";")
                    group.complex[name] = args
            else:
                raise CheckError(f"{path}: unparsed statement at {name!r}")

    top = Group("file", [])
    tokens.append("}")
    body(top)
    if position != len(tokens) - 1 or len(top.children("library")) != 1:
        raise CheckError(f"{path}: not one library group")
    library = top.children("library")[0]
    cells = library.children("cell")
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells, expected one")
    pins = {}
    for group in cells[0].groups:
        for pin in [group] if group.kind == "pin" else group.children("pin") if group.kind == "bus" else []:
            pins[pin.args[0]] = pin
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    return {"name": cells[0].args[0], "pins": pins, "templates": templates,
            "early_in_sdf_cond": "Early times stand in the groups with an sdf_cond" in text}


def numbers(values):
    return [float(value) for value in ",".join(values).split(",")]


def table_value(table, templates, point):
    """Value of a table at point {variable: value}; an exact index for slews, linear between indices for a load."""
    template = templates.get(table.args[0]) if table.args[0] != "scalar" else None
    values = numbers(table.complex["values"])
    if template is None:
        if len(values) != 1:
            raise CheckError(f"table of template {table.args[0]} not understood")
        return values[0], "scalar"
    axes = []
    for order in ("1", "2"):
        variable = template.attributes.get(f"variable_{order}")
        if variable is None:
            continue
        index = numbers(table.complex.get(f"index_{order}", template.complex[f"index_{order}"]))
        if variable not in point:
            raise CheckError(f"table axis {variable} has no value to look up")
        axes.append((variable, index, point[variable]))
    weights = []
    for variable, index, wanted in axes:
        if variable.endswith("transition"):
            exact = [position for position, value in enumerate(index) if abs(value - wanted) < 1e-9]
            if not exact:
                raise CheckError(f"{variable} has no index at {wanted} (first {index[0]})")
            weights.append([(exact[0], 1.0)])
        else:
            upper = next((position for position, value in enumerate(index) if value >= wanted), None)
            if upper is None or (upper == 0 and index[0] > wanted):
                raise CheckError(f"{variable} {wanted} lies outside its indices {index[0]} to {index[-1]}")
            if upper == 0 or index[upper] == wanted:
                weights.append([(upper, 1.0)])
            else:
                share = (wanted - index[upper - 1]) / (index[upper] - index[upper - 1])
                weights.append([(upper - 1, 1.0 - share), (upper, share)])
    columns = len(axes[1][1]) if len(axes) == 2 else 1
    if len(values) != len(axes[0][1]) * columns:
        raise CheckError(f"table of template {table.args[0]} has {len(values)} values for its indices")
    total = 0.0
    for first, first_weight in weights[0]:
        for second, second_weight in (weights[1] if len(axes) == 2 else [(0, 1.0)]):
            total += first_weight * second_weight * values[first * columns + second]
    return total, " ".join(f"{variable} {wanted:g}" for variable, _, wanted in axes)


def timing_groups(pin, clock, kind):
    return [group for group in pin.children("timing")
            if group.attributes.get("related_pin") == clock and group.attributes.get("timing_type") == kind]


def matches(name, patterns):
    return any(name.startswith(pattern[:-1]) if pattern.endswith("*") else name == pattern for pattern in patterns)


def interface_pins(pins, patterns, direction):
    return sorted(name for name, pin in pins.items() if matches(name, patterns) and pin.attributes.get("direction") == direction)


# Timing sessions of the layout tool
def run_session(args, environment, log):
    command = shlex.split(os.environ.get("LAYOUT_TOOL", ""))
    if not command:
        raise CheckError("LAYOUT_TOOL names no command; the make include gives the layout tool that reads the database")
    command += ["-no_init", "-no_splash", "-threads", str(SESSION_THREADS), "-exit", os.path.join(ROOT, "scripts/check_views.tcl")]
    settings = dict(os.environ, DATABASE=os.path.abspath(args.database), OUT_DIR=args.out, **environment)
    with open(log, "w") as stream:
        result = subprocess.run(command, env=settings, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT)
    lines = open(log).read().splitlines()
    done = f"DONE {environment['CORNER']} {environment['TASK']}"
    results = []
    unexpected = []
    for line in lines:
        if line.startswith(("[INFO", "read ", "generated-by", done)):
            continue
        if re.match(r"(SETUP|HOLD|CLOCK_TO_OUTPUT|SLACK|DROPPED_DRIVERS) ", line):
            results.append(line.split())
        else:
            unexpected.append(line.strip())
    if unexpected:
        raise CheckError(f"{len(unexpected)} unexpected lines in {log}, the first: {unexpected[0][:160]}")
    if result.returncode != 0 or done not in lines:
        raise CheckError(f"the session {environment['TASK']} {environment['CORNER']} failed (exit {result.returncode}); see {log}")
    return results


def sdc_load(constraints):
    path = os.path.join(constraints, "common.sdc")
    require(path, "SDC")
    match = re.search(r"^set_load\s+([0-9.]+)\s+\[all_outputs\]", open(path).read(), re.M)
    if match is None:
        raise CheckError(f"{path} sets no load on all outputs")
    return float(match.group(1))


# Comparisons
def compare_abstract(results, lef, layout, gds):
    width, height = lef["size"]
    die = layout["die"]
    results.figure("lef_size_um", f"{width:.3f}x{height:.3f}")
    results.figure("def_die_um", f"{die[2] - die[0]:.3f}x{die[3] - die[1]:.3f}")
    if lef["name"] != layout["design"] or lef.get("foreign") != layout["design"]:
        results.fail(f"LEF macro {lef['name']} (foreign {lef.get('foreign')}) is not the DEF's design {layout['design']}")
    if lef.get("class") != "BLOCK":
        results.fail(f"LEF macro class is {lef.get('class')}, not BLOCK")
    if not same_rect((0.0, 0.0, width, height), die):
        results.fail(f"LEF size {width:.3f} x {height:.3f} at the origin, DEF die area {text_rect(die)}")
    if not same_rect(lef["origin"] + lef.get("foreign_at", (0.0, 0.0)), (0.0, 0.0, 0.0, 0.0)):
        results.fail(f"LEF origin {lef['origin']} or foreign offset {lef.get('foreign_at')} is not 0 0")

    if len(gds["boundary"]) != 1:
        results.fail(f"GDS has {len(gds['boundary'])} die boundaries, expected one")
    for rect in gds["boundary"]:
        results.figure("gds_boundary_um", f"{rect[2] - rect[0]:.3f}x{rect[3] - rect[1]:.3f}")
        if not same_rect(rect, (0.0, 0.0, width, height)):
            results.fail(f"GDS boundary {text_rect(rect)}, LEF size {width:.3f} x {height:.3f} at the origin")
    if not same_rect(gds["bbox"], (0.0, 0.0, width, height)):
        results.fail(f"GDS top cell extends over {text_rect(gds['bbox'])}, LEF size {width:.3f} x {height:.3f}")
    if gds["top_cells"] != [lef.get("foreign")]:
        results.fail(f"GDS top cells {', '.join(gds['top_cells'])}, expected {lef.get('foreign')} alone")


def compare_def_pins(results, lef, layout):
    lef_pins = lef["pins"]
    def_pins = layout["pins"]
    results.figure("lef_pins", len(lef_pins))
    results.figure("def_pins", len(def_pins))
    results.fail_list("pin missing from the DEF", sorted(set(lef_pins) - set(def_pins)))
    results.fail_list("DEF pin missing from the LEF", sorted(set(def_pins) - set(lef_pins)))
    wrong = []
    for name in sorted(set(lef_pins) & set(def_pins)):
        ours, theirs = lef_pins[name], def_pins[name]
        if ours["direction"] != theirs["direction"] or ours["use"] != theirs["use"]:
            wrong.append(f"{name} is {ours['direction']} {ours['use']} in the LEF, {theirs['direction']} {theirs['use']} in the DEF")
        shapes = [shape for port in theirs["ports"] for shape in port]
        for layer, rect in [shape for port in ours["ports"] for shape in port]:
            match = next((shape for shape in shapes if shape[0] == layer and same_rect(shape[1], rect)), None)
            if match is None:
                others = sorted((distance(shape[1], rect), text_rect(shape[1])) for shape in shapes if shape[0] == layer)
                nearest = others[0][1] if others else f"none on {layer}"
                wrong.append(f"{name} {layer} {text_rect(rect)} not in the DEF (nearest {nearest})")
            else:
                shapes.remove(match)
        wrong.extend(f"{name} {layer} {text_rect(rect)} of the DEF not in the LEF" for layer, rect in shapes)
    results.figure("lef_def_pin_differences", len(wrong))
    results.fail_list("LEF against DEF", wrong)


def compare_gds_pins(results, lef, gds, layer_map):
    layers = layer_map[0]
    pins = list(gds["pins"])
    labels = list(gds["labels"])
    wrong = []
    unlabelled_layers = set()
    for name, pin in sorted(lef["pins"].items()):
        for layer, rect in [shape for port in pin["ports"] for shape in port]:
            if layer not in layers:
                wrong.append(f"{name} on {layer}, a layer without pin datatype in the layer map")
                continue
            match = next((shape for shape in pins if shape[0] == layer and same_rect(shape[1], rect)), None)
            if match is None:
                wrong.append(f"{name} {layer} {text_rect(rect)} has no pin shape in the GDS")
            else:
                pins.remove(match)
            if layers[layer][2] is None:
                unlabelled_layers.add(layer)
                continue
            label = next((item for item in labels if item[0] == layer and item[1] == name
                          and rect[0] - GEOMETRY_UM <= item[2] <= rect[2] + GEOMETRY_UM
                          and rect[1] - GEOMETRY_UM <= item[3] <= rect[3] + GEOMETRY_UM), None)
            if label is None:
                wrong.append(f"{name} {layer} {text_rect(rect)} has no label {name} in the GDS")
            else:
                labels.remove(label)
    wrong.extend(f"GDS pin shape on {layer} {text_rect(rect)} is no LEF pin" for layer, rect in pins)
    wrong.extend(f"GDS label {text} on {layer} at {x:.3f} {y:.3f} is no LEF pin" for layer, text, x, y in labels)
    wrong.extend(f"GDS shape on pin layer {pair} is no rectangle" for pair in gds["odd"])
    results.figure("gds_pin_shapes", len(gds["pins"]))
    results.figure("gds_pin_labels", len(gds["labels"]))
    results.figure("lef_gds_pin_differences", len(wrong))
    results.fail_list("LEF against GDS", wrong)
    for layer in sorted(unlabelled_layers):
        results.note(f"the layer map has no label datatype for {layer}, so its pin names were not compared with the GDS")


def compare_reference(results, lef, reference):
    width, height = lef["size"]
    reference_width, reference_height = reference["size"]
    results.figure("reference_lef_size_um", f"{reference_width:.3f}x{reference_height:.3f}")
    if not same_rect((width, height), (reference_width, reference_height)):
        results.fail(f"reference LEF: size {width:.3f} x {height:.3f}, the reference {reference_width:.3f} x {reference_height:.3f}")
    pins, reference_pins = lef["pins"], reference["pins"]
    results.fail_list("reference LEF: pin missing", sorted(set(reference_pins) - set(pins)))
    results.fail_list("reference LEF: pin not in the reference", sorted(set(pins) - set(reference_pins)))
    wrong = []
    for name in sorted(set(pins) & set(reference_pins)):
        shapes = [shape for port in reference_pins[name]["ports"] for shape in port]
        for layer, rect in [shape for port in pins[name]["ports"] for shape in port]:
            match = next((shape for shape in shapes if shape[0] == layer and same_rect(shape[1], rect)), None)
            if match is None:
                others = sorted((distance(shape[1], rect), shape[0], text_rect(shape[1])) for shape in shapes)
                nearest = f"{others[0][1]} {others[0][2]}" if others else "no shape"
                wrong.append(f"{name} {layer} {text_rect(rect)} differs from the reference (nearest {nearest})")
            else:
                shapes.remove(match)
        wrong.extend(f"{name} {layer} {text_rect(rect)} of the reference is missing" for layer, rect in shapes)
    results.figure("reference_lef_pin_differences", len(wrong))
    results.fail_list("reference LEF", wrong)


def read_pin_table(path):
    """Rows of a pin table by name, each with its direction, layer and rectangle (centre less and plus half the size)."""
    require(path, "pin table")
    lines = [line for line in open(path, newline="").read().splitlines() if line.strip() and not line.startswith("#")]
    rows = list(csv.reader(lines))
    if not rows or rows[0] != PIN_TABLE_COLUMNS:
        raise CheckError(f"{path}: the header is not {','.join(PIN_TABLE_COLUMNS)}")
    table = {}
    for number, cells in enumerate(rows[1:], 2):
        try:
            if len(cells) != len(PIN_TABLE_COLUMNS) or cells[0] in table:
                raise ValueError
            x, y, width, height = (float(value) for value in cells[3:])
        except ValueError:
            raise CheckError(f"{path}: row {number} not understood: {','.join(cells)}")
        table[cells[0]] = {"direction": cells[1], "layer": cells[2],
                           "rect": (x - width / 2, y - height / 2, x + width / 2, y + height / 2)}
    if not table:
        raise CheckError(f"{path} has no rows")
    return table


def compare_pin_table(results, lef, table):
    pins = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(table) - set(pins))
    extra = sorted(set(pins) - set(table))
    results.fail_list("pin table: row not in the LEF", missing)
    results.fail_list("pin table: LEF signal pin not in the table", extra)
    wrong = []
    for name in sorted(set(pins) & set(table)):
        row = table[name]
        if pins[name]["direction"] != row["direction"]:
            wrong.append(f"{name} is {pins[name]['direction']} in the LEF, {row['direction']} in the table")
        shapes = [shape for port in pins[name]["ports"] for shape in port]
        if len(shapes) != 1 or shapes[0][0] != row["layer"] or not same_rect(shapes[0][1], row["rect"]):
            found = ", ".join(f"{layer} {text_rect(rect)}" for layer, rect in shapes) or "no shape"
            wrong.append(f"{name} {found} differs from the table's {row['layer']} {text_rect(row['rect'])}")
    results.figure("pin_table_rows", len(table))
    results.figure("pin_table_lef_signal_pins", len(pins))
    results.figure("pin_table_differences", len(missing) + len(extra) + len(wrong))
    results.fail_list("pin table", wrong)


def compare_taps(results, lef, layout, table):
    width, height = lef["size"]
    die_width = layout["die"][2] - layout["die"][0]
    die_height = layout["die"][3] - layout["die"][1]
    results.figure("tap_table_rows", len(table))
    for source, rows in (("LEF", tap_rows(lef["pins"], height)), ("DEF", tap_rows(layout["pins"], die_height))):
        results.figure(f"{source.lower()}_supply_pins", len(rows))
        missing = [describe_tap(row) for row in rows if not any(same_tap(row, entry) for entry in table)]
        extra = [describe_tap(entry) for entry in table if not any(same_tap(row, entry) for row in rows)]
        results.fail_list(f"{source} supply pin not in the tap table", missing)
        results.fail_list(f"tap table row not in the {source}", extra)

    # Rule of the integration notes: five a rail on each edge, at k W/6 for k = 1 to 5, on alternate nets
    worst = 0.0
    for edge in ("north", "south"):
        rows = sorted([row for row in table if row["edge"] == edge], key=lambda row: row["x"])
        if len(rows) != 5 or any(row["layer"] != TAP_LAYER for row in rows):
            results.fail(f"tap table has {len(rows)} {edge} rows, expected five on {TAP_LAYER}")
            continue
        for step, row in enumerate(rows, 1):
            offset = abs(row["x"] - step * die_width / 6)
            worst = max(worst, abs(offset - TAP_OFFSET_UM))
            if not near(offset, TAP_OFFSET_UM):
                results.fail(f"tap {describe_tap(row)} lies {offset:.3f} um from {step}W/6 = {step * die_width / 6:.3f}, expected {TAP_OFFSET_UM}")
        if any(first["net"] == second["net"] for first, second in zip(rows, rows[1:])):
            results.fail(f"{edge} taps do not alternate between the nets: {' '.join(row['net'] for row in rows)}")
    results.figure("tap_offset_error_um", f"{worst:.3f}")


def compare_timing(results, args, corner, load, lef):
    library_path = os.path.join(args.views, f"sfb_{corner}.lib")
    spef = os.path.join(args.views, f"sfb_{corner}.spef")
    sdc = os.path.join(args.constraints, "func.sdc")
    for path, what in ((library_path, "Liberty"), (spef, "SPEF"), (sdc, "SDC"), (args.database, "database")):
        require(path, what)
    library = parse_liberty(library_path)
    interfaces = " ".join(f"{{{clock} {{{' '.join(inputs)}}} {{{' '.join(outputs)}}}}}" for clock, inputs, outputs in INTERFACES)
    lines = run_session(args, {"CORNER": corner, "TASK": "model", "SPEF": os.path.abspath(spef), "SDC": os.path.abspath(sdc),
                               "INTERFACES": interfaces},
                        os.path.join(args.out, f"model_{corner}.log"))
    block = {tuple(words[:4]): words[4:] for words in lines if words[0] in ("SETUP", "HOLD", "CLOCK_TO_OUTPUT")}
    dropped = [words for words in lines if words[0] == "DROPPED_DRIVERS"]
    if dropped:
        results.note(f"{corner}: the SDC's driving cells ({dropped[0][1]} set_driving_cell) left out, for ideal drive as in the views")

    deviations = {}
    wrong = []
    point_constraint = None
    point_output = None
    for clock, input_patterns, output_patterns in INTERFACES:
        inputs = interface_pins(library["pins"], input_patterns, "input")
        outputs = interface_pins(library["pins"], output_patterns, "output")
        for kind in [kind for kind, _ in CONSTRAINT_ARCS] + ["clock_to_output"]:
            deviations[(clock, kind)] = []
        if not inputs or not outputs:
            results.fail(f"{corner}: {library_path} has no {clock} inputs ({' '.join(input_patterns)}) "
                         f"or no outputs ({' '.join(output_patterns)})")
            continue

        # Ports against the abstract and the block
        lef_ports = {name for name in lef["pins"] if matches(name, input_patterns + output_patterns)}
        results.fail_list(f"{corner}: LEF pin not among the Liberty's {clock} ports", sorted(lef_ports - set(inputs + outputs)))
        results.fail_list(f"{corner}: Liberty {clock} port not in the LEF", sorted(set(inputs + outputs) - lef_ports))
        session_ports = {port for _, name, port, _ in block if name == clock}
        results.fail_list(f"{corner}: block port not in the Liberty", sorted(session_ports - set(inputs + outputs)))

        # Setup and hold
        for port in inputs:
            for kind, timing_type in CONSTRAINT_ARCS:
                arcs = timing_groups(library["pins"][port], clock, timing_type)
                if len(arcs) != 1:
                    wrong.append(f"{port} has {len(arcs)} {kind} arcs to {clock}, expected one")
                    continue
                for edge, table_name in (("rise", "rise_constraint"), ("fall", "fall_constraint")):
                    tables = arcs[0].children(table_name)
                    figure = block.get((kind.upper(), clock, port, edge))
                    if len(tables) != 1 or figure is None or figure[0] == "none":
                        wrong.append(f"{port} {edge}: no {table_name} or no timed path to a {clock} register, so {kind} cannot be matched")
                        continue
                    value, point_constraint = table_value(tables[0], library["templates"],
                                                          {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0})
                    deviations[(clock, kind)].append((port, edge, value, float(figure[0])))

        # Clock to output
        for port in outputs:
            arcs = timing_groups(library["pins"][port], clock, "rising_edge")
            late = [arc for arc in arcs if "sdf_cond" not in arc.attributes]
            if len(arcs) == 2 and len(late) == 1 and library["early_in_sdf_cond"]:
                arc = late[0]
            elif len(arcs) == 1:
                arc = arcs[0]
            else:
                wrong.append(f"{port}: {len(arcs)} rising_edge arcs from {clock}, and the late one cannot be told")
                continue
            for edge, table_name in (("rise", "cell_rise"), ("fall", "cell_fall")):
                tables = arc.children(table_name)
                figure = block.get(("CLOCK_TO_OUTPUT", clock, port, edge))
                if len(tables) != 1 or figure is None or figure[0] == "none":
                    wrong.append(f"{port} {edge}: no {table_name} or no path from a {clock} register, so the delay cannot be matched")
                    continue
                if figure[2] != "0":
                    wrong.append(f"{port} {edge}: the block's worst path starts at the port {figure[1]}, not at a register")
                    continue
                value, point_output = table_value(tables[0], library["templates"],
                                                  {"input_net_transition": 0.0, "total_output_net_capacitance": load})
                deviations[(clock, "clock_to_output")].append((port, edge, value, float(figure[0])))
    results.fail_list(f"{corner}: cannot match", wrong)

    for (clock, kind), items in deviations.items():
        results.figure(f"{clock}_{kind}_arcs_{corner}", len(items))
        if not items:
            results.fail(f"{corner}: no {clock} {kind} arc compared")
            continue
        shares = [(abs(value - figure) / abs(figure) if figure else math.inf, port, edge, value, figure)
                  for port, edge, value, figure in items]
        share, port, edge, value, figure = max(shares)
        results.figure(f"{clock}_{kind}_worst_deviation_{corner}_pct", f"{100 * share:.2f}")
        results.figure(f"{clock}_{kind}_worst_deviation_{corner}_ns", f"{max(abs(item[3] - item[4]) for item in shares):.4f}")
        results.note(f"{corner} {clock} {kind}: {len(items)} arcs, the furthest {port} {edge} with {value:.4f} ns in the "
                     f"Liberty and {figure:.4f} ns on the block")
        over = [f"{port} {edge}: Liberty {value:.4f} ns, block {figure:.4f} ns ({100 * share:+.1f}%)"
                for share, port, edge, value, figure in sorted(shares, reverse=True) if share > TIMING_SHARE]
        results.fail_list(f"{corner} {clock} {kind} over {100 * TIMING_SHARE:.0f}%", over)
    results.note(f"{corner}: sfb_{corner}.spef was read onto the final database without a warning, its values not compared")
    if point_constraint:
        results.note(f"{corner}: setup and hold read at {point_constraint}, clock uncertainty and drive left out on both sides")
    if point_output:
        results.note(f"{corner}: clock to output read at {point_output} pF, linear between load indices, "
                     "late group (no sdf_cond), no derate on either side")


def compare_constraints(results, args):
    spef = args.layout_spef
    require(spef, "SPEF")
    for mode in MODES:
        written = os.path.join(args.views, f"sfb_{mode}.sdc")
        original = os.path.join(args.constraints, f"{mode}.sdc")
        if not os.path.isfile(written):
            results.fail(f"the views have no constraints {os.path.basename(written)}")
            continue
        require(original, "SDC")
        sourced = [line.strip() for line in open(written) if re.match(r"\s*source\b", line)]
        if sourced:
            results.fail(f"{os.path.basename(written)} sources other files: {sourced[0]}")
        slacks = {}
        for kind, path in (("written", written), ("original", original)):
            lines = run_session(args, {"CORNER": "slow", "TASK": "constraints", "SPEF": os.path.abspath(spef),
                                       "SDC": os.path.abspath(path), "WRITTEN": "1" if kind == "written" else "0"},
                                os.path.join(args.out, f"constraints_{mode}_{kind}.log"))
            words = next((words for words in lines if words[0] == "SLACK"), None)
            if words is None or len(words) != 5:
                raise CheckError(f"the {kind} {mode} constraints gave no slack")
            slacks[kind] = (float(words[2]), float(words[4]))
        results.figure(f"constraints_{mode}_setup_wns_ns", f"{slacks['written'][0]:.4f}")
        results.figure(f"constraints_{mode}_hold_wns_ns", f"{slacks['written'][1]:.4f}")
        for side, written_slack, original_slack in zip(("setup", "hold"), slacks["written"], slacks["original"]):
            if not near(written_slack, original_slack, SLACK_NS):
                results.fail(f"{mode}: {side} slack {written_slack:.4f} ns with {os.path.basename(written)}, "
                             f"{original_slack:.4f} ns with {display_path(original)}")


def main():
    args = parse_arguments()
    started = time.time()
    if args.write_taps:
        layout = read_def(args.def_file)
        with open(args.write_taps, "w") as stream:
            stream.write(format_taps(tap_rows(layout["pins"], layout["die"][3] - layout["die"][1]),
                                     display_path(args.def_file)))
        print(f"wrote {args.write_taps}")
        return 0

    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    results = Results()
    lef = read_lef(args.lef or os.path.join(args.views, "sfb.lef"))
    layout = read_def(args.def_file)
    layer_map = read_layer_map(LAYER_MAP)
    gds = read_gds(args.gds, lef.get("foreign", lef["name"]), layer_map)

    compare_abstract(results, lef, layout, gds)
    compare_def_pins(results, lef, layout)
    compare_gds_pins(results, lef, gds, layer_map)
    if args.reference_lef:
        compare_reference(results, lef, read_lef(args.reference_lef))
    if args.pin_table:
        try:
            compare_pin_table(results, lef, read_pin_table(args.pin_table))
        except CheckError as error:
            results.fail(f"pin table: {error}")
    try:
        compare_taps(results, lef, layout, read_tap_table(args.integration))
    except CheckError as error:
        results.fail(f"taps: {error}")

    for clock, inputs, outputs in INTERFACES:
        for name in [name for name in inputs + outputs if not name.endswith("*") and name not in lef["pins"]]:
            results.note(f"{name} is absent from the LEF, so no {clock} arc of it was looked for in the models")

    load = sdc_load(args.constraints)
    for corner in CORNERS:
        try:
            compare_timing(results, args, corner, load, lef)
        except CheckError as error:
            results.fail(f"{corner} timing: {error}")
    try:
        compare_constraints(results, args)
    except CheckError as error:
        results.fail(f"constraints: {error}")

    results.note("GDS pins carry no direction or use, so those were compared between the LEF and the DEF only")
    results.note("LEF antenna figures and obstructions, and sfb.v were not compared")
    results.note("the early (sdf_cond) clock-to-output groups and table points off ideal slew were not compared")
    results.note("scan_in, scan_out, rst_n, reg_rst_n, mbist_done and mbist_fail were not compared")
    results.note("clock tree, pulse width, period and pin capacitance entries of the models, and internal timing, were not compared")

    results.figure("run_time_s", f"{time.time() - started:.0f}")
    for name, value in results.figures:
        print(f"FIGURE {name} {value}")
    for text in results.notes:
        print(f"note: {text}")
    for text in results.failures:
        print(f"FAIL {text}")
    if results.failures:
        return 1
    print("PASS views: LEF, DEF and GDS agree, the taps match the integration notes, the models are within "
          f"{100 * TIMING_SHARE:.0f}% of the block on clk and reg_clk at both corners, and each mode's constraints read back alike"
          + (", and the LEF keeps the size and pins of the reference" if args.reference_lef else "")
          + (f", and the LEF's signal pins are the rows of {args.pin_table}" if args.pin_table else ""))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL {type(error).__name__ if not isinstance(error, CheckError) else 'check'}: {error}")
        sys.exit(1)
