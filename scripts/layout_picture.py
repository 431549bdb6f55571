#!/usr/bin/env python3
"""Picture of a DEF of sfb: standard cells coloured by unit, the SRAMs, and the Metal5 and TopMetal1 straps."""

import argparse
import csv
import io
import math
import os
import re
import struct
import sys
import time
import zlib
from collections import Counter, defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_LEF = os.path.join(FLOW_HOME, "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
SRAM_LEF_DIR = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/lef")

# Units and their colours
ENGINE_UNITS = ("u_dct", "u_history", "u_polyphase", "u_scheduler")
TOP_UNITS = ("u_input_link", "u_merge_gain", "u_regport_core", "u_regport_reg", "u_mbist")
COLLARS = "u_*_ram* collars"
OTHER = "other (clock tree, buffers)"
UNTRACED = "not traced"
MARKED = (0, 0, 0)
DECAP = (238, 214, 150)
USED = (220, 20, 30)
COLOURS = {
    "u_input_link": (230, 159, 0),
    "u_merge_gain": (204, 121, 167),
    "u_dct": (0, 114, 178),
    "u_history": (86, 180, 233),
    "u_polyphase": (0, 158, 115),
    "u_scheduler": (225, 210, 40),
    "u_regport_core": (213, 94, 0),
    "u_regport_reg": (140, 70, 20),
    "u_mbist": (125, 75, 200),
    COLLARS: (150, 205, 70),
    OTHER: (95, 95, 95),
    UNTRACED: (255, 0, 255),
}
BACKGROUND = (255, 255, 255)
ROW_COLOUR = (236, 236, 236)
MACRO_FILL = (205, 212, 226)
MACRO_EDGE = (60, 70, 100)
METAL5 = (30, 30, 30)
TOPMETAL1 = (20, 40, 160)
CONGESTION = (230, 0, 0)
STRAP_LAYERS = ("Metal5", "TopMetal1")

# Clock, reset and scan pins join cells of every unit, so the trace ignores them, and nets wider than this.
IGNORED_PINS = {"CLK", "RESET_B", "SCE", "SCD", "GCLK"}
MAX_NET_CELLS = 32

# 5x8 bitmap font, one base-32 digit a row with the high bit on the left
FONT_TABLE = (
    "a00e1fhf0 bgguhhhu0 c00eggge0 d11fhhhf0 e00ehvge0 f68s88880 g00fhhf1e hgguhhhh0 i40c444e0 j2062222c "
    "kggikoki0 lc44444e0 m00qllll0 n00uhhhh0 o00ehhhe0 p00uhhugg q00fhhf11 r00mpggg0 s00fge1u0 t88s88960 "
    "u00hhhhf0 v00hhha40 w00hhlla0 x00ha4ah0 y00hhhf1e z00v248v0 0ehjlphe0 14c4444e0 2eh1248v0 3u11e11u0 "
    "426aiv220 5vgu11he0 668guhhe0 7v1248880 8ehhehhe0 9ehhf12c0 Aehhvhhh0 Cehggghe0 Duhhhhhu0 Evgguggv0 "
    "Fvgguggg0 Gehgnhhe0 Mhrllhhh0 Puhhuggg0 Ruhhukih0 Sfgge11u0 Tv4444440 Vhhhhha40 _0000000v *04lel400 "
    ".00000cc0 ,00000c48 (24888420 )84222480 -000e0000 /11248gg0 :0cc0cc00 %op248j30 =00v0v000 +044v4400"
)
FONT = {entry[0]: [int(digit, 32) for digit in entry[1:]] for entry in FONT_TABLE.split()}


class PictureError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default=os.path.join(ROOT, "build/layout/final.def"))
    parser.add_argument("--out", help="PNG to write; default the DEF's name with _units.png")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    parser.add_argument("--congestion", help="global router's congestion report, drawn as red boxes")
    parser.add_argument("--mark", help="plan of an ECO stage, whose added cells are drawn on top in black")
    parser.add_argument("--spares", help="spare cell table of revision 1.2, whose cells are drawn on top in black")
    parser.add_argument("--decap", help="decap list of revision 1.2, whose cells are drawn under the logic")
    parser.add_argument("--used", help="spare cells that a metal-only change uses, drawn on top in red")
    parser.add_argument("--cell-lef", default=CELL_LEF)
    parser.add_argument("--sram-lef-dir", default=SRAM_LEF_DIR)
    return parser.parse_args()


def read_text(path, what):
    if not path or not os.path.isfile(path):
        raise PictureError(f"{what} {path!r} is missing")
    with open(path) as handle:
        return handle.read()


# LEF sizes
def read_masters(text, masters):
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"CLASS\s+([^;]+);", body)
        if size and kind:
            masters[name] = (float(size.group(1)), float(size.group(2)), kind.group(1).split())


def section(text, name, path, required=True):
    start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
    end = re.search(rf"^END\s+{name}\b", text, re.M)
    if not (start and end) and not required:
        return ""
    if not start or not end:
        raise PictureError(f"{path} has no {name} section")
    return text[start.end():end.start()]


# DEF contents
def read_def(path):
    text = read_text(path, "DEF")
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not (design and units and die):
        raise PictureError(f"{path} lacks DESIGN, UNITS or a rectangular DIEAREA")
    scale = 1.0 / int(units.group(1))
    layout = {
        "design": design.group(1),
        "die": [int(value) * scale for value in die.groups()],
        "rows": [],
        "components": [],
        "straps": [],
        "nets": [],
    }

    for site, x, y, count, _, step, _ in re.findall(
        r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M
    ):
        layout["rows"].append((site, int(x) * scale, int(y) * scale, int(count) * int(step) * scale))

    placement = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", re.S)
    for statement in section(text, "COMPONENTS", path).split(";"):
        found = placement.search(statement)
        if found:
            name, master, x, y, orient = found.groups()
            layout["components"].append((name, master, int(x) * scale, int(y) * scale, orient))
    if not layout["components"]:
        raise PictureError(f"{path} places no components")

    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    for statement in section(text, "SPECIALNETS", path, required=False).split(";"):
        if not re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
            continue
        for piece in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
            wire = re.match(r"\s*(\S+)\s+(\d+)\s*\+\s*SHAPE\s+STRIPE\s+(.*)", piece, re.S)
            if not wire or wire.group(1) not in STRAP_LAYERS:
                continue
            points = point.findall(wire.group(3))
            if len(points) != 2:
                continue
            (x0, y0), (x1, y1) = points
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            x0, y0, x1, y1 = (int(value) * scale for value in (x0, y0, x1, y1))
            half = int(wire.group(2)) * scale / 2
            if y0 == y1:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            else:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            layout["straps"].append((wire.group(1), box))

    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for statement in section(text, "NETS", path).split(";"):
        head = statement.split("+", 1)[0]
        pins = [(cell, pin) for cell, pin in connection.findall(head) if cell != "PIN" and pin not in IGNORED_PINS]
        if pins:
            layout["nets"].append(pins)
    return layout


# Units
def named_unit(name):
    parts = re.split(r"[./]", name.replace("\\", ""))
    if len(parts) < 2:
        return None
    if parts[0] == "u_engine" and parts[1] in ENGINE_UNITS:
        return parts[1]
    if parts[0] in TOP_UNITS:
        return parts[0]
    if re.fullmatch(r"u_\w+_ram\d*", parts[0]):
        return COLLARS
    return None


def trace_units(cells, seeds, nets):
    """Give every cell without a unit the unit that most of its neighbours carry, one ring of neighbours a round."""
    index = {name: number for number, name in enumerate(cells)}
    labels = [seeds.get(name) for name in cells]
    members = []
    cell_nets = defaultdict(list)
    for pins in nets:
        net = sorted({index[cell] for cell, _ in pins if cell in index})
        if 2 <= len(net) <= MAX_NET_CELLS:
            for cell in net:
                cell_nets[cell].append(len(members))
            members.append(net)

    candidates = {
        cell for number in range(len(cells)) if labels[number] for net in cell_nets[number]
        for cell in members[net] if labels[cell] is None
    }
    rounds = 0
    while candidates:
        rounds += 1
        found = {}
        for cell in candidates:
            votes = Counter()
            for net in cell_nets[cell]:
                weight = 1.0 / (len(members[net]) - 1)
                for other in members[net]:
                    if labels[other]:
                        votes[labels[other]] += weight
            if votes:
                found[cell] = max(sorted(votes), key=votes.get)
        for cell, label in found.items():
            labels[cell] = label
        candidates = {
            other for cell in found for net in cell_nets[cell] for other in members[net] if labels[other] is None
        }
    return dict(zip(cells, labels)), rounds


def classify(layout, masters):
    missing = sorted({master for _, master, _, _, _ in layout["components"] if master not in masters})
    if missing:
        raise PictureError(f"no LEF size for {', '.join(missing[:5])}")
    macros, fill, logic = [], 0, []
    for component in layout["components"]:
        kind = masters[component[1]][2]
        if kind[0] == "BLOCK":
            macros.append(component)
        elif kind[:2] == ["CORE", "SPACER"]:
            fill += 1
        else:
            logic.append(component)

    seeds = {}
    for name, *_ in logic:
        unit = named_unit(name)
        if unit:
            seeds[name] = unit
    wrappers = {name: COLLARS for name, *_ in macros}
    traced, rounds = trace_units([name for name, *_ in logic + macros], {**seeds, **wrappers}, layout["nets"])

    colouring = []
    for component in logic:
        name = component[0]
        if name in seeds:
            unit = seeds[name]
        elif re.fullmatch(r"_\d+_", name):
            unit = traced[name] or UNTRACED
        else:
            unit = OTHER
        colouring.append((unit, component))
    anonymous = sum(1 for name, *_ in logic if re.fullmatch(r"_\d+_", name))
    return macros, fill, colouring, anonymous, rounds


def read_congestion(path):
    text = read_text(path, "congestion report")
    boxes, violations = [], 0
    number = r"(-?[\d.]+)"
    for line_number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith(("srcs:", "comment:")):
            continue
        if stripped.startswith("no gcell edge over the adjusted capacity"):
            # the routing stage's line for a route that stored no congestion marker
            continue
        if stripped.startswith("violation type:"):
            violations += 1
            continue
        box = re.fullmatch(rf"bbox = \({number}, {number}\) - \({number}, {number}\) on Layer \S+", stripped)
        if not box:
            raise PictureError(f"{path}:{line_number}: unexpected line {stripped[:60]!r}")
        boxes.append(tuple(float(value) for value in box.groups()))
    if len(boxes) != violations:
        raise PictureError(f"{path}: {violations} violations but {len(boxes)} boxes")
    return boxes


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = [float(channel) for _ in range(width * height) for channel in BACKGROUND]

    def fill(self, x0, y0, x1, y1, colour, alpha=1.0):
        """Blends a rectangle in pixel units, weighting each pixel by the share of it covered."""
        x0, x1 = max(x0, 0.0), min(x1, float(self.width))
        y0, y1 = max(y0, 0.0), min(y1, float(self.height))
        if x1 <= x0 or y1 <= y0:
            return
        red, green, blue = colour
        columns = [(column, min(x1, column + 1) - max(x0, column)) for column in range(int(x0), math.ceil(x1))]
        for row in range(int(y0), math.ceil(y1)):
            height = (min(y1, row + 1) - max(y0, row)) * alpha
            base = row * self.width
            for column, width in columns:
                share = width * height
                keep = 1.0 - share
                offset = 3 * (base + column)
                pixels = self.pixels
                pixels[offset] = pixels[offset] * keep + red * share
                pixels[offset + 1] = pixels[offset + 1] * keep + green * share
                pixels[offset + 2] = pixels[offset + 2] * keep + blue * share

    def outline(self, x0, y0, x1, y1, colour, alpha=1.0):
        self.fill(x0, y0, x1, y0 + 1, colour, alpha)
        self.fill(x0, y1 - 1, x1, y1, colour, alpha)
        self.fill(x0, y0 + 1, x0 + 1, y1 - 1, colour, alpha)
        self.fill(x1 - 1, y0 + 1, x1, y1 - 1, colour, alpha)

    def text(self, x, y, string, colour, scale=1):
        for character in string:
            for row, bits in enumerate(FONT.get(character, [])):
                for column in range(5):
                    if bits & (16 >> column):
                        left, top = x + column * scale, y + row * scale
                        self.fill(left, top, left + scale, top + scale, colour)
            x += 6 * scale
        return x

    def write_png(self, path):
        raw = bytearray()
        for row in range(self.height):
            raw.append(0)
            start = 3 * row * self.width
            raw.extend(min(255, max(0, round(value))) for value in self.pixels[start:start + 3 * self.width])

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
            handle.write(chunk(b"IEND", b""))


def cell_box(masters, master, x, y, orient):
    width, height = masters[master][:2]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def read_marked(path):
    """Cells that an ECO plan lists as added."""
    text = read_text(path, "ECO plan")
    names = {line.split()[1] for line in text.splitlines() if line.startswith("added ")}
    if not names:
        raise PictureError(f"{path} lists no added cell")
    return names


def read_placed(path, what):
    """Cells of a table with name, master, x_um and y_um columns, and orient where it has one."""
    text = read_text(path, what)
    # Tables of scripts/layout_tables.py open with a line that names their source
    text = "\n".join(line for line in text.splitlines() if not line.startswith("#"))
    rows = list(csv.DictReader(io.StringIO(text)))
    if not rows or not {"name", "master", "x_um", "y_um"} <= set(rows[0]):
        raise PictureError(f"{path} has no name, master, x_um and y_um columns")
    cells = []
    for row in rows:
        try:
            cells.append((row["name"], row["master"], float(row["x_um"]), float(row["y_um"]), row.get("orient", "N"),
                          row.get("cluster", "")))
        except ValueError:
            raise PictureError(f"{path}: cannot read the place of {row['name']}")
    return cells


def draw(layout, masters, macros, colouring, congestion, width, title, marked=None, spares=None, decaps=None,
         used=None):
    die_x0, die_y0, die_x1, die_y1 = layout["die"]
    margin = 6
    scale = (width - 2 * margin) / (die_x1 - die_x0)
    die_height = round((die_y1 - die_y0) * scale)

    def pixels(box):
        x0, y0, x1, y1 = box
        return (margin + (x0 - die_x0) * scale, margin + (die_y1 - y1) * scale,
                margin + (x1 - die_x0) * scale, margin + (die_y1 - y0) * scale)

    # Legend layout
    counts = Counter(unit for unit, _ in colouring)
    entries = [(unit, COLOURS[unit], f"{unit} {counts[unit]:,}") for unit in ENGINE_UNITS + TOP_UNITS + (COLLARS, OTHER)]
    if counts[UNTRACED]:
        entries.append((UNTRACED, COLOURS[UNTRACED], f"{UNTRACED} {counts[UNTRACED]:,}"))
    entries.append(("macro", MACRO_FILL, f"SRAM macros {len(macros)}"))
    entries.append(("TopMetal1", TOPMETAL1, "TopMetal1 straps"))
    entries.append(("Metal5", METAL5, "Metal5 straps"))
    if congestion is not None:
        entries.append(("congestion", CONGESTION, f"congested gcells {len(congestion)}"))
    if marked:
        entries.append(("marked", MARKED, f"cells added by the revision 1.1 patch {len(marked):,}"))
    if decaps:
        entries.append(("decap", DECAP, f"decap cells {len(decaps):,}"))
    if spares:
        clusters = len({cluster for *_, cluster in spares})
        entries.append(("spares", MARKED, f"spare and tie cells {len(spares):,} in {clusters} clusters"))
    if used:
        entries.append(("used", USED, f"spare cells used by revision 1.3 {len(used):,}"))
    columns = 3
    legend_top = margin + die_height + 30
    canvas = Canvas(width, legend_top + 20 * math.ceil(len(entries) / columns) + margin)

    # Rows and cells
    site_height = {name: box[1] for name, box in masters.items() if box[2] == ["SITE"]}
    for site, x, y, length in layout["rows"]:
        canvas.fill(*pixels((x, y, x + length, y + site_height.get(site, 3.78))), ROW_COLOUR)
    for name, master, x, y, orient, _ in decaps or []:
        canvas.fill(*pixels(cell_box(masters, master, x, y, orient)), DECAP)
    for unit, (name, master, x, y, orient) in colouring:
        canvas.fill(*pixels(cell_box(masters, master, x, y, orient)), COLOURS[unit])

    # Macros
    for name, master, x, y, orient in macros:
        box = pixels(cell_box(masters, master, x, y, orient))
        canvas.fill(*box, MACRO_FILL)
        canvas.outline(*box, MACRO_EDGE)

    # Supply straps
    for layer, box in layout["straps"]:
        if layer == "Metal5":
            canvas.fill(*pixels(box), METAL5, 0.45)
    for layer, box in layout["straps"]:
        if layer == "TopMetal1":
            canvas.outline(*pixels(box), TOPMETAL1, 0.45)

    # ECO cells, at least two pixels wide so that they show at this scale
    for unit, (name, master, x, y, orient) in colouring:
        if marked and name in marked:
            x0, y0, x1, y1 = pixels(cell_box(masters, master, x, y, orient))
            grow = max(0.0, 2.0 - (x1 - x0)) / 2
            canvas.fill(x0 - grow, y0 - grow, x1 + grow, y1 + grow, MARKED)

    # Spare cells, at least three pixels wide
    for name, master, x, y, orient, _ in spares or []:
        x0, y0, x1, y1 = pixels(cell_box(masters, master, x, y, orient))
        grow = max(0.0, 3.0 - (x1 - x0)) / 2
        canvas.fill(x0 - grow, y0 - grow, x1 + grow, y1 + grow, MARKED)

    # Used spare cells, at least five pixels wide
    for name, master, x, y, orient, _ in used or []:
        x0, y0, x1, y1 = pixels(cell_box(masters, master, x, y, orient))
        grow = max(0.0, 5.0 - (x1 - x0)) / 2
        canvas.fill(x0 - grow, y0 - grow, x1 + grow, y1 + grow, USED)

    # Congestion and names
    for box in congestion or []:
        x0, y0, x1, y1 = pixels(box)
        grow = max(0.0, 2.0 - (x1 - x0)) / 2
        canvas.fill(x0 - grow, y0 - grow, x1 + grow, y1 + grow, CONGESTION, 0.85)
    for name, master, x, y, orient in macros:
        x0, y0, _, _ = pixels(cell_box(masters, master, x, y, orient))
        label = name.replace("\\", "").split(".")[0].removeprefix("u_")
        canvas.text(x0 + 3, y0 + 3, label, MACRO_EDGE)
    canvas.outline(margin - 1, margin - 1, width - margin + 1, margin + die_height + 1, (0, 0, 0))

    # Legend
    canvas.text(margin, margin + die_height + 10, title, (0, 0, 0))
    column_width = (width - 2 * margin) // columns
    for number, (_, colour, label) in enumerate(entries):
        x = margin + (number % columns) * column_width
        y = legend_top + (number // columns) * 20
        canvas.fill(x, y, x + 24, y + 12, colour)
        canvas.text(x + 30, y + 2, label, (0, 0, 0))
    return canvas


def main():
    arguments = parse_arguments()
    started = time.time()
    out = arguments.out or os.path.splitext(arguments.def_path)[0] + "_units.png"
    try:
        masters = {}
        cell_text = read_text(arguments.cell_lef, "cell LEF")
        read_masters(cell_text, masters)
        for site, width, height in re.findall(r"^SITE\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", cell_text, re.M | re.S):
            masters[site] = (float(width), float(height), ["SITE"])
        layout = read_def(arguments.def_path)
        for master in sorted({master for _, master, *_ in layout["components"]} - set(masters)):
            lef = os.path.join(arguments.sram_lef_dir, master + ".lef")
            if os.path.isfile(lef):
                read_masters(read_text(lef, "SRAM LEF"), masters)
        macros, fill, colouring, anonymous, rounds = classify(layout, masters)
        congestion = read_congestion(arguments.congestion) if arguments.congestion else None
        marked = read_marked(arguments.mark) if arguments.mark else None
        spares = read_placed(arguments.spares, "spare cell table") if arguments.spares else None
        decaps = read_placed(arguments.decap, "decap list") if arguments.decap else None
        used = read_placed(arguments.used, "used spare cells") if arguments.used else None
    except PictureError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    counts = Counter(unit for unit, _ in colouring)
    traced = anonymous - counts[UNTRACED]
    title = (f"{layout['design']} {os.path.basename(arguments.def_path)}: {len(colouring):,} cells, "
             f"{anonymous:,} unnamed ones given the unit of their neighbours")
    canvas = draw(layout, masters, macros, colouring, congestion, arguments.width, title, marked, spares, decaps, used)
    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    canvas.write_png(out)

    print(f"{len(colouring)} cells, {len(macros)} macros, {fill} fill cells not drawn, {len(layout['straps'])} straps")
    print(f"{anonymous} unnamed cells: {traced} traced in {rounds} rounds, {counts[UNTRACED]} not traced")
    for unit in ENGINE_UNITS + TOP_UNITS + (COLLARS, OTHER, UNTRACED):
        print(f"  {unit:28} {counts[unit]:6}")
    if congestion is not None:
        print(f"{len(congestion)} congested gcells from {arguments.congestion}")
    print(f"wrote {out} ({canvas.width} x {canvas.height}) in {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
