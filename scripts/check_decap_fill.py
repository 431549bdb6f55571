#!/usr/bin/env python3
"""Decap fill of a revision 1.2 DEF against the routed DEF it started from, with --metal-only the fill of a metal-only
change kept as it was, or without a start the decap and fill of a fresh layout."""

import argparse
import bisect
import os
import re
import sys
import time
from collections import Counter, defaultdict

# Capacitance of each decap master, the oxide upper bound that the decap figures of revision 1.2 use
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "eco"))
from decap_figures import CELL_FF

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
TECH_LEF = os.path.join(KIT, "sg13g2_stdcell/lef/sg13g2_tech.lef")
CELL_LEF = os.path.join(KIT, "sg13g2_stdcell/lef/sg13g2_stdcell.lef")
SRAM_LEF_DIR = os.path.join(KIT, "sg13g2_sram/lef")
FILLERS = {"sg13g2_fill_1", "sg13g2_fill_2", "sg13g2_fill_4", "sg13g2_fill_8"}
DECAPS = {"sg13g2_decap_4", "sg13g2_decap_8"}
MACRO_PREFIX = "RM_IHPSG13_"
SPARE_PREFIX = "spare_"
# Metal1 spacing for shapes 0.3 um wide or more, as the supply plates of the decap cells are
CLEAR_UM = 0.22
CLEAR_LAYERS = ("Metal1", "Via1")
SHORTEST_RUN = 4
RUNS_SHOWN = 10
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET_KEYS = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP",
            "FIXEDBUMP", "FREQUENCY", "XTALK"}
ROUTING_KEYS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}

NONE, FILLER, DECAP, SPARE, CELL, MACRO = range(6)


class CheckError(Exception):
    pass


def read_text(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"{what} {path!r} is missing")
    try:
        with open(path, encoding="utf-8") as stream:
            return stream.read()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"{what} {path!r} is unreadable: {error}")


def plain(name):
    return name.replace("\\", "")


def kind_of(name, master):
    if master.startswith(MACRO_PREFIX):
        return MACRO
    if master in FILLERS:
        return FILLER
    if master in DECAPS:
        return DECAP
    if plain(name).startswith(SPARE_PREFIX):
        return SPARE
    return CELL


# LEF: routing layers, vias, sites and cells
def read_lef(path, lef):
    text = read_text(path, "LEF")
    micron = 1000
    for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if kind and kind.group(1) == "ROUTING":
            lef["layers"].append(name)
            if width:
                lef["widths"][name] = round(float(width.group(1)) * micron)
        elif kind and kind.group(1) == "CUT":
            lef["cuts"].add(name)
    for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S | re.I):
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if not words or words[0] == "RESISTANCE":
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "RECT" and layer and len(words) == 5:
                x0, y0, x1, y1 = (round(float(value) * micron) for value in words[1:])
                shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            else:
                raise CheckError(f"{path}: via {name} has a line that cannot be read: {line.strip()}")
        lef["vias"][name] = shapes
    for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if size:
            lef["sites"][name] = (round(float(size.group(1)) * micron), round(float(size.group(2)) * micron))
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
        if not size:
            raise CheckError(f"{path}: cell {name} has no SIZE")
        pins = {}
        for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
            direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
            use = re.search(r"USE\s+(\w+)", pin_body)
            pins[pin] = (direction.group(1) if direction else "INOUT", use.group(1) if use else "SIGNAL")
        lef["macros"][name] = {"width": round(float(size.group(1)) * micron),
                               "height": round(float(size.group(2)) * micron), "pins": pins}


def load_lefs(masters=()):
    lef = {"layers": [], "widths": {}, "cuts": set(), "vias": {}, "sites": {}, "macros": {}}
    read_lef(TECH_LEF, lef)
    read_lef(CELL_LEF, lef)
    for master in sorted(set(masters)):
        if master.startswith(MACRO_PREFIX) and master not in lef["macros"]:
            read_lef(os.path.join(SRAM_LEF_DIR, f"{master}.lef"), lef)
    return lef


# DEF: header, rows and the sections, each statement as its list of words
def read_def(path, sections=("COMPONENTS", "NETS", "VIAS", "NONDEFAULTRULES")):
    if not os.path.isfile(path):
        raise CheckError(f"DEF {path!r} is missing")
    design = {"path": path, "rows": [], "dbu": None, "die": None, "sections": {}}
    current = None
    statement = []
    declared = {}
    with open(path, encoding="utf-8") as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if current is not None:
                if words[0] == "END" and len(words) == 2 and words[1] == current and not statement:
                    current = None
                    continue
                if current in sections:
                    statement.extend(words)
                    if words[-1] == ";":
                        design["sections"][current].append(statement)
                        statement = []
                continue
            match = re.match(r"^([A-Z]+) (\d+) ;$", line.strip())
            if match and words[0] not in ("UNITS",):
                current = match.group(1)
                declared[current] = int(match.group(2))
                design["sections"].setdefault(current, [])
                continue
            if words[0] == "UNITS":
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;$", line.strip())
                if not match:
                    raise CheckError(f"{path}:{number}: cannot read {line.strip()!r}")
                design["dbu"] = int(match.group(1))
            elif words[0] == "DIEAREA":
                match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", line.strip())
                if not match:
                    raise CheckError(f"{path}:{number}: cannot read {line.strip()!r}")
                design["die"] = [int(value) for value in match.groups()]
            elif words[0] == "ROW":
                match = re.match(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0 ;$", line.strip())
                if not match:
                    raise CheckError(f"{path}:{number}: cannot read the row {line.strip()!r}")
                name, site, x, y, orient, count, step = match.groups()
                design["rows"].append({"name": name, "site": site, "x": int(x), "y": int(y), "orient": orient,
                                       "count": int(count), "step": int(step)})
    if current is not None or statement:
        raise CheckError(f"{path}: section {current} has no end")
    if design["dbu"] != 1000 or design["die"] is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS 1000 or no DIEAREA")
    for name in sections:
        if name in ("COMPONENTS", "NETS") and name not in declared:
            raise CheckError(f"{path}: no {name} section")
        if name in declared and len(design["sections"][name]) != declared[name]:
            raise CheckError(f"{path}: {name} declares {declared[name]} and holds {len(design['sections'][name])}")
    if not design["rows"]:
        raise CheckError(f"{path}: no rows")
    return design


def read_components(design):
    components = {}
    for words in design["sections"]["COMPONENTS"]:
        if len(words) < 4 or words[0] != "-":
            raise CheckError(f"{design['path']}: cannot read component {' '.join(words[:6])!r}")
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                if words[index + 1] != "(" or words[index + 4] != ")" or words[index + 5] not in ORIENTS:
                    raise CheckError(f"{design['path']}: cannot read the place of {name}")
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        if place is None:
            raise CheckError(f"{design['path']}: {name} is not placed")
        if name in components:
            raise CheckError(f"{design['path']}: {name} is there twice")
        components[name] = {"master": master, "x": place[0], "y": place[1], "orient": place[2]}
    if not components:
        raise CheckError(f"{design['path']}: no components")
    return components


def component_box(component, lef):
    cell = lef["macros"].get(component["master"])
    if cell is None:
        raise CheckError(f"master {component['master']} is in no LEF")
    width, height = cell["width"], cell["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


# Sites
class Sites:
    def __init__(self, rows, lef):
        self.rows = rows
        self.by_y = defaultdict(list)
        for index, row in enumerate(rows):
            if row["site"] not in lef["sites"]:
                raise CheckError(f"row {row['name']} uses site {row['site']}, which no LEF defines")
            width, height = lef["sites"][row["site"]]
            if row["step"] != width:
                raise CheckError(f"row {row['name']} steps {row['step']}, its site is {width} wide")
            row["height"] = height
            self.by_y[row["y"]].append(index)
        self.ys = sorted(self.by_y)
        self.height = max(row["height"] for row in rows)
        self.total = sum(row["count"] for row in rows)

    def rows_across(self, y0, y1):
        """Rows whose band overlaps y0..y1 (open)."""
        start = bisect.bisect_left(self.ys, y0 - self.height + 1)
        for y in self.ys[start:]:
            if y >= y1:
                break
            for index in self.by_y[y]:
                if y + self.rows[index]["height"] > y0:
                    yield index

    def span(self, index, x0, x1):
        """Sites of a row whose columns overlap x0..x1 (open)."""
        row = self.rows[index]
        first = max(0, (x0 - row["x"]) // row["step"])
        last = min(row["count"], -((row["x"] - x1) // row["step"]))
        return range(first, last)

    def where(self, index, site):
        row = self.rows[index]
        return f"{row['name']} site {site} ({(row['x'] + site * row['step']) / 1000:.2f}, {row['y'] / 1000:.2f} um)"


def occupy(components, lef, sites):
    """Kind and count of the components on every site, and the cells that are off the site grid."""
    kinds = [bytearray(row["count"]) for row in sites.rows]
    counts = [bytearray(row["count"]) for row in sites.rows]
    off_grid = []
    for name, component in components.items():
        kind = kind_of(name, component["master"])
        box = component_box(component, lef)
        if kind != MACRO:
            rows = [index for index in sites.by_y.get(box[1], [])
                    if sites.rows[index]["height"] == box[3] - box[1]]
            row = next((index for index in rows if sites.rows[index]["x"] <= box[0]
                        and box[2] <= sites.rows[index]["x"] + sites.rows[index]["count"] * sites.rows[index]["step"]), None)
            if row is None or (box[0] - sites.rows[row]["x"]) % sites.rows[row]["step"] or \
                    (box[2] - box[0]) % sites.rows[row]["step"]:
                off_grid.append(name)
                continue
            covered = [(row, sites.span(row, box[0], box[2]))]
        else:
            covered = [(row, sites.span(row, box[0], box[2])) for row in sites.rows_across(box[1], box[3])]
        for row, span in covered:
            for site in span:
                kinds[row][site] = kind
                counts[row][site] = min(255, counts[row][site] + 1)
    return kinds, counts, off_grid


def holders(components, lef, sites, row, site):
    base = sites.rows[row]
    x = base["x"] + site * base["step"]
    found = [name for name, component in components.items()
             if (box := component_box(component, lef))[0] <= x < box[2] and box[1] <= base["y"] < box[3]]
    return ", ".join(sorted(found)) or "nothing"


# Signal shapes on Metal1 and Via1
def orient_box(box, orient):
    x0, y0, x1, y1 = box
    points = {
        "N": ((x0, y0), (x1, y1)), "S": ((-x0, -y0), (-x1, -y1)),
        "W": ((-y0, x0), (-y1, x1)), "E": ((y0, -x0), (y1, -x1)),
        "FN": ((-x0, y0), (-x1, y1)), "FS": ((x0, -y0), (x1, -y1)),
        "FW": ((-y0, -x0), (-y1, -x1)), "FE": ((y0, x0), (y1, x1)),
    }[orient]
    (a, b), (c, d) = points
    return (min(a, c), min(b, d), max(a, c), max(b, d))


def read_design_vias(design, lef):
    vias = dict(lef["vias"])
    for words in design["sections"].get("VIAS", []):
        if len(words) < 3 or words[0] != "-":
            raise CheckError(f"{design['path']}: cannot read via {' '.join(words[:4])!r}")
        name = words[1]
        items = defaultdict(list)
        key = None
        for word in words[2:-1]:
            if word == "+":
                key = None
            elif key is None:
                key = word
                items.setdefault(key, [])
            else:
                items[key].append(word)
        shapes = []
        if "VIARULE" in items:
            try:
                cut_x, cut_y = (int(value) for value in items["CUTSIZE"])
                bottom, cut, top = items["LAYERS"]
                space_x, space_y = (int(value) for value in items["CUTSPACING"])
                enclosure = [int(value) for value in items["ENCLOSURE"]]
                rows, columns = (int(value) for value in items.get("ROWCOL", ["1", "1"]))
                origin = [int(value) for value in items.get("ORIGIN", ["0", "0"])]
                offset = [int(value) for value in items.get("OFFSET", ["0", "0", "0", "0"])]
            except (KeyError, ValueError) as error:
                raise CheckError(f"{design['path']}: via {name} cannot be read ({error})")
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
                    (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
                shapes.append((layer, origin[0] + shift_x - width // 2 - enclose_x, origin[1] + shift_y - height // 2 - enclose_y,
                               origin[0] + shift_x + width - width // 2 + enclose_x, origin[1] + shift_y + height - height // 2 + enclose_y))
            # A PATTERN leaves some cuts out; every cut is kept here, which can only mark more sites.
            for row in range(rows):
                for column in range(columns):
                    x = origin[0] - width // 2 + column * (cut_x + space_x)
                    y = origin[1] - height // 2 + row * (cut_y + space_y)
                    shapes.append((cut, x, y, x + cut_x, y + cut_y))
        else:
            index = 2
            while index < len(words) - 1:
                if words[index] == "+" and words[index + 1] == "RECT":
                    layer = words[index + 2]
                    numbers = [int(value) for value in words[index + 3:index + 11] if value not in "()"]
                    if len(numbers) != 4:
                        raise CheckError(f"{design['path']}: via {name} has a RECT that cannot be read")
                    shapes.append((layer, min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                   max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
                    index += 11
                elif words[index] == "+" and words[index + 1] == "POLYGON":
                    layer = words[index + 2]
                    end = words.index("+", index + 3) if "+" in words[index + 3:] else len(words) - 1
                    numbers = [int(value) for value in words[index + 3:end] if value not in "()"]
                    xs, ys = numbers[0::2], numbers[1::2]
                    shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
                    index = end
                else:
                    raise CheckError(f"{design['path']}: via {name} has {words[index + 1]!r}, which cannot be read")
        vias[name] = shapes
    return vias


def read_rules(design):
    rules = {}
    for words in design["sections"].get("NONDEFAULTRULES", []):
        widths = {}
        for index, word in enumerate(words):
            if word == "LAYER" and index + 3 < len(words) and words[index + 2] == "WIDTH":
                widths[words[index + 1]] = int(words[index + 3])
        rules[words[1]] = widths
    return rules


def signal_shapes(design, lef, wanted=CLEAR_LAYERS):
    """Shapes on the wanted layers of every net of NETS: wires with their extensions, patches and vias."""
    vias = read_design_vias(design, lef)
    rules = read_rules(design)
    order = lef["layers"]
    path = design["path"]
    shapes = []
    connections = {}
    for words in design["sections"]["NETS"]:
        if len(words) < 3 or words[0] != "-":
            raise CheckError(f"{path}: cannot read net {' '.join(words[:4])!r}")
        name = words[1]
        index = 2
        terminals = []
        while index < len(words) and words[index] == "(":
            if index + 3 >= len(words) or words[index + 3] != ")":
                raise CheckError(f"{path}: net {name} has a connection that cannot be read")
            terminals.append((words[index + 1], words[index + 2]))
            index += 4
        connections[name] = terminals
        rule = {}
        routing = []
        while index < len(words) - 1:
            if words[index] != "+":
                raise CheckError(f"{path}: net {name} has {words[index]!r} where an attribute should start")
            key = words[index + 1]
            end = index + 2
            while end < len(words) - 1 and words[end] != "+":
                end += 1
            if key in ROUTING_KEYS:
                routing.append(words[index + 2:end])
            elif key == "NONDEFAULTRULE":
                if words[index + 2] not in rules:
                    raise CheckError(f"{path}: net {name} uses rule {words[index + 2]}, which the DEF does not define")
                rule = rules[words[index + 2]]
            elif key not in NET_KEYS:
                raise CheckError(f"{path}: net {name} has + {key}, which cannot be read")
            index = end
        for part in routing:
            statement = []
            for word in part:
                if word == "NEW":
                    wire_shapes(statement, name, rule, vias, lef, order, wanted, shapes)
                    statement = []
                else:
                    statement.append(word)
            wire_shapes(statement, name, rule, vias, lef, order, wanted, shapes)
    return shapes, connections


def wire_shapes(words, net, rule, vias, lef, order, wanted, shapes):
    if not words:
        raise CheckError(f"net {net} has an empty routing statement")
    layer = words[0]
    if layer not in order:
        raise CheckError(f"net {net} is routed on {layer}, which is no routing layer")
    width = rule.get(layer, lef["widths"].get(layer))
    index = 1
    point = None
    while index < len(words):
        word = words[index]
        if word == "TAPER":
            width = lef["widths"].get(layer)
            index += 1
        elif word == "MASK":
            index += 2
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) not in (2, 3) or point is None and "*" in values[:2]:
                raise CheckError(f"net {net} has a point that cannot be read: {' '.join(words[index:close + 1])}")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) == 3 else None
            if point is not None and layer in wanted:
                if width is None:
                    raise CheckError(f"no wire width for {layer}")
                half = width // 2
                start_extension = half if point[2] is None else point[2]
                end_extension = half if extension is None else extension
                if point[0] == x:
                    low, high = sorted(((point[1], start_extension), (y, end_extension)))
                    shapes.append((layer, x - half, low[0] - low[1], x + width - half, high[0] + high[1], net))
                elif point[1] == y:
                    low, high = sorted(((point[0], start_extension), (x, end_extension)))
                    shapes.append((layer, low[0] - low[1], y - half, high[0] + high[1], y + width - half, net))
                else:
                    raise CheckError(f"net {net} has a diagonal wire on {layer}")
            point = (x, y, extension)
            index = close + 1
        elif word == "RECT":
            if point is None or words[index + 1] != "(" or words[index + 6] != ")":
                raise CheckError(f"net {net} has a RECT that cannot be read")
            dx0, dy0, dx1, dy1 = (int(value) for value in words[index + 2:index + 6])
            if layer in wanted:
                shapes.append((layer, point[0] + min(dx0, dx1), point[1] + min(dy0, dy1),
                               point[0] + max(dx0, dx1), point[1] + max(dy0, dy1), net))
            index += 7
        elif word == "VIRTUAL":
            if words[index + 1] != "(" or words[index + 4] != ")":
                raise CheckError(f"net {net} has a VIRTUAL point that cannot be read")
            point = (int(words[index + 2]) if words[index + 2] != "*" else point[0],
                     int(words[index + 3]) if words[index + 3] != "*" else point[1], None)
            index += 5
        elif word in vias:
            if point is None:
                raise CheckError(f"net {net} places via {word} before any point")
            orient = "N"
            if index + 1 < len(words) and words[index + 1] in ORIENTS:
                orient = words[index + 1]
                index += 1
            via = vias[word]
            for shape_layer, *box in via:
                if shape_layer in wanted:
                    x0, y0, x1, y1 = orient_box(box, orient)
                    shapes.append((shape_layer, point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1, net))
            metals = [shape_layer for shape_layer, *_ in via if shape_layer in order]
            others = [metal for metal in metals if metal != layer]
            if layer not in metals or not others:
                raise CheckError(f"net {net} places via {word} on {layer}, which it does not touch")
            layer = others[0]
            width = rule.get(layer, lef["widths"].get(layer))
            point = (point[0], point[1], None)
            index += 1
        else:
            raise CheckError(f"net {net} has {word!r} in its routing, which cannot be read")


def mark_unclear(shapes, sites, clear):
    """Set blocked[row][site] for every site within clear of a shape (dbu, Euclidean)."""
    blocked = [bytearray(row["count"]) for row in sites.rows]
    limit = clear * clear
    for _, x0, y0, x1, y1, _ in shapes:
        for row in sites.rows_across(y0 - clear, y1 + clear):
            base = sites.rows[row]
            row_y0, row_y1 = base["y"], base["y"] + base["height"]
            dy = max(0, row_y0 - y1, y0 - row_y1)
            for site in sites.span(row, x0 - clear, x1 + clear):
                site_x0 = base["x"] + site * base["step"]
                dx = max(0, site_x0 - x1, x0 - site_x0 - base["step"])
                if dx * dx + dy * dy < limit:
                    blocked[row][site] = 1
    return blocked


# Checks
def check(start_path, final_path, results, metal_only=False, max_run=SHORTEST_RUN - 1, min_decap_nf=None):
    """Without a start the final is a fresh layout, and only its own sites, clear runs and decap are judged."""
    final = read_def(final_path)
    final_components = read_components(final)
    start_components = {}
    if start_path:
        start = read_def(start_path, sections=("COMPONENTS",))
        start_components = read_components(start)
    lef = load_lefs([c["master"] for c in start_components.values()] + [c["master"] for c in final_components.values()])
    sites = Sites(final["rows"], lef)
    kinds, counts, off_grid = occupy(final_components, lef, sites)
    start_kinds = []
    if start_path:
        start_kinds, _, start_off = occupy(start_components, lef, Sites(start["rows"], lef))
        if start_off:
            results.fail(f"start: {len(start_off)} cells are off the site grid, such as {start_off[0]}")

    # Fillers kept or replaced
    same_rows = start_path and [(r["x"], r["y"], r["count"], r["step"]) for r in start["rows"]] == \
        [(r["x"], r["y"], r["count"], r["step"]) for r in final["rows"]]
    if start_path and not same_rows:
        results.fail("fillers kept: the final DEF's rows differ from the start's")
    lost = []
    if same_rows:
        for row, row_kinds in enumerate(start_kinds):
            for site, kind in enumerate(row_kinds):
                if kind == FILLER and kinds[row][site] not in (FILLER, DECAP, SPARE):
                    lost.append((row, site))
        if lost:
            row, site = lost[0]
            results.fail(f"fillers kept: {len(lost)} filler sites of the start are empty or held by another cell in the final, "
                         f"first {sites.where(row, site)}, held by {holders(final_components, lef, sites, row, site)}")
    if start_path:
        results.figure("filler_sites_lost", len(lost))

    # Fillers and decaps of a metal-only change, each as it was
    if metal_only:
        fill = {name: component for name, component in start_components.items()
                if component["master"] in FILLERS | DECAPS}
        now = {name: component for name, component in final_components.items()
               if component["master"] in FILLERS | DECAPS}
        changed = [f"{name} ({fill[name]['master']}) of the start is not in the final" for name in sorted(set(fill) - set(now))]
        changed += [f"{name} ({now[name]['master']}) is new in the final" for name in sorted(set(now) - set(fill))]
        for name in sorted(set(fill) & set(now)):
            before, after = fill[name], now[name]
            if after["master"] != before["master"]:
                changed.append(f"{name} is {after['master']}, was {before['master']}")
            elif (after["x"], after["y"], after["orient"]) != (before["x"], before["y"], before["orient"]):
                changed.append(f"{name} ({after['master']}) is at ({after['x']} {after['y']}) {after['orient']}, "
                               f"was at ({before['x']} {before['y']}) {before['orient']}")
        if changed:
            results.fail(f"fillers and decaps kept: {len(changed)} filler and decap cells differ from the start, "
                         f"first {changed[0]}")
        for kind, masters in (("filler", FILLERS), ("decap", DECAPS)):
            results.figure(f"{kind}_cells_start", sum(1 for c in fill.values() if c["master"] in masters))
            results.figure(f"{kind}_cells_final", sum(1 for c in now.values() if c["master"] in masters))
        results.figure("filler_and_decap_cells_changed", len(changed))

    # Every site held once
    empty, twice = [], []
    for row, row_counts in enumerate(counts):
        for site, count in enumerate(row_counts):
            if count == 0:
                empty.append((row, site))
            elif count > 1:
                twice.append((row, site))
    if empty:
        results.fail(f"sites held: {len(empty)} sites are empty, first {sites.where(*empty[0])}")
    if twice:
        row, site = twice[0]
        results.fail(f"sites held: {len(twice)} sites are held more than once, first {sites.where(row, site)} "
                     f"by {holders(final_components, lef, sites, row, site)}")
    if off_grid:
        results.fail(f"sites held: {len(off_grid)} cells are off the rows or the site grid, such as {off_grid[0]}")
    results.figure("sites", sites.total)
    results.figure("sites_empty", len(empty))
    results.figure("sites_held_twice", len(twice))

    # Clear runs of fillers
    shapes, _ = signal_shapes(final, lef)
    if not any(shape[0] == "Metal1" for shape in shapes):
        results.fail("clear runs: the final DEF has no signal Metal1, so it is not routed")
    blocked = mark_unclear(shapes, sites, round(CLEAR_UM * final["dbu"]))
    runs = []
    clear_fillers = unclear_fillers = unclear_decaps = 0
    for row, row_kinds in enumerate(kinds):
        length = 0
        row_blocked = blocked[row]
        for site in range(len(row_kinds) + 1):
            filler = site < len(row_kinds) and row_kinds[site] == FILLER
            if filler and not row_blocked[site]:
                clear_fillers += 1
                length += 1
                continue
            if filler:
                unclear_fillers += 1
            elif site < len(row_kinds) and row_kinds[site] == DECAP and row_blocked[site]:
                unclear_decaps += 1
            if length:
                runs.append((length, row, site - length))
            length = 0
    shortest = max_run + 1
    long_runs = [run for run in runs if run[0] >= shortest]
    longest = max(runs) if runs else (0, 0, 0)
    if long_runs and metal_only:
        # A metal-only change cannot place a decap, so what the router cleared is reported for the next change.
        results.note(f"clear runs: {len(long_runs)} runs of {shortest} or more clear sites hold fillers alone "
                     f"({sum(run[0] for run in long_runs)} sites), left as they are")
        for length, row, site in sorted(long_runs, reverse=True)[:RUNS_SHOWN]:
            results.note(f"clear run: {length} sites from {sites.where(row, site)}")
    elif long_runs:
        results.fail(f"clear runs: {len(long_runs)} runs of {shortest} or more clear sites hold fillers alone "
                     f"({sum(run[0] for run in long_runs)} sites), the longest {longest[0]} sites from {sites.where(longest[1], longest[2])}")
    results.figure("signal_shapes_metal1", sum(1 for shape in shapes if shape[0] == "Metal1"))
    results.figure("signal_shapes_via1", sum(1 for shape in shapes if shape[0] == "Via1"))
    results.figure("filler_sites_clear", clear_fillers)
    results.figure("filler_sites_not_clear", unclear_fillers)
    results.figure(f"clear_filler_runs_{shortest}_or_more", len(long_runs))
    results.figure(f"clear_filler_run_sites_{shortest}_or_more", sum(run[0] for run in long_runs))
    results.figure("longest_clear_filler_run_sites", longest[0])

    # Figures
    decaps = Counter(c["master"] for c in final_components.values() if c["master"] in DECAPS)
    for master in sorted(DECAPS):
        results.figure(f"decap_cells_{master}", decaps.get(master, 0))
    decap_sites = sum(row.count(DECAP) for row in kinds)
    results.figure("decap_sites", decap_sites)
    results.figure("decap_sites_not_clear", unclear_decaps)
    if start_path:
        start_fillers = sum(row.count(FILLER) for row in start_kinds)
        results.figure("decap_share_of_start_filler_sites_pct", f"{100 * decap_sites / start_fillers:.2f}" if start_fillers else "n/a")
    results.figure("spare_sites", sum(row.count(SPARE) for row in kinds))
    if start_path:
        results.figure("filler_sites_start", start_fillers)
    results.figure("filler_sites_final", sum(row.count(FILLER) for row in kinds))
    if start_path and not start_fillers:
        results.fail("fillers kept: the start DEF has no fillers")

    # Capacitance by the oxide upper bound of each decap master
    capacitance_nf = sum(CELL_FF[master] * count for master, count in decaps.items()) / 1e6
    results.figure("decap_nf", f"{capacitance_nf:.4f}")
    if min_decap_nf is not None and capacitance_nf < min_decap_nf:
        results.fail(f"decap: {capacitance_nf:.4f} nF in {sum(decaps.values())} decap cells, below {min_decap_nf:g} nF")
    return decap_sites, clear_fillers, longest[0], capacitance_nf


class Results:
    def __init__(self):
        self.figures = []
        self.failures = []
        self.notes = []

    def figure(self, name, value):
        self.figures.append((name, value))

    def fail(self, text):
        self.failures.append(text)

    def note(self, text):
        self.notes.append(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", help="routed DEF before the ECO (revision 1.1, or 1.2 with --metal-only); "
                        "leave it out for a fresh layout")
    parser.add_argument("--final", required=True, help="DEF after the ECO, or the fresh layout")
    parser.add_argument("--metal-only", action="store_true",
                        help="every filler and decap must be as in the start, and clear runs are reported, not failed")
    parser.add_argument("--max-filler-run", type=int, default=SHORTEST_RUN - 1,
                        help="longest run of clear sites that fillers alone may hold")
    parser.add_argument("--min-decap-nf", type=float, help="least decap capacitance, in nF by the oxide upper bound")
    args = parser.parse_args()
    if args.metal_only and not args.start:
        parser.error("--metal-only needs --start")
    if not args.start and args.min_decap_nf is None:
        parser.error("a fresh layout (no --start) needs --min-decap-nf")
    started = time.time()
    results = Results()
    summary = None
    try:
        summary = check(args.start, args.final, results, args.metal_only, args.max_filler_run, args.min_decap_nf)
    except CheckError as error:
        results.fail(f"check: {error}")
    except Exception as error:
        results.fail(f"check: {type(error).__name__}: {error}")

    results.figure("run_time_s", f"{time.time() - started:.1f}")
    for name, value in results.figures:
        print(f"FIGURE {name} {value}")
    for text in results.notes:
        print(f"note {text}")
    for text in results.failures:
        print(f"FAIL {text}")
    if results.failures or summary is None:
        return 1
    decap_sites, clear_fillers, longest, capacitance_nf = summary
    if not args.start:
        print(f"PASS decap fill: every site held once, {decap_sites} decap sites with {capacitance_nf:.4f} nF, at least "
              f"{args.min_decap_nf:g} nF, no clear filler run longer than {longest} sites")
        return 0
    if args.metal_only:
        print(f"PASS decap fill: every filler and decap cell as in the start, every site held once, {decap_sites} decap sites, "
              f"longest clear filler run {longest} sites")
        return 0
    print(f"PASS decap fill: every filler site kept or taken by a decap or spare cell, every site held once, "
          f"{decap_sites} decap sites, no clear filler run longer than {longest} sites")
    return 0


if __name__ == "__main__":
    sys.exit(main())
