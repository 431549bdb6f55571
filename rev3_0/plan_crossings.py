#!/usr/bin/env python3
"""Floorplan plan of revision 3.0 from the revision 2.1 netlist and spares: the cell area of each unit, and for each
candidate row order the nets that cross each macro row, by the units on either side.

Reads the floorplan DEF of revision 2.1 (its netlist with scan flops and spare clusters, before any tree or chain).
Cells without a unit name get the unit that most of their neighbours carry (scripts/layout_picture.py's tracing),
counting the named units of the data path but not the SRAM collars.
A macro's pins count at the band that its pins face, a port at the band beside its pins. A net crosses a row when it
has pins both north and south of it. Only nets that a flop, an SRAM or an input port drives count, since the placer
chooses where the logic between registers goes and the unit tracing is uncertain there. Scan chains are stitched after placement, so they are added as an allowance."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import layout_picture as picture  # noqa: E402

SCAN_TWINS = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_1",
              "sg13g2_dfrbp_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbpq_1"}
# Chains cross a row up to twice each (down and back) in the location-ordered stitching
SCAN_ALLOWANCE = 16

UNITS = {
    "u_input_link": "input link", "u_merge_gain": "merge and gain", "u_regport_core": "register port",
    "u_regport_reg": "register port", "u_mbist": "BIST controller", "u_core_reset": "resets",
    "u_reg_reset": "resets", "u_mbist_mode_sync": "resets",
}
ENGINE = {"u_dct": "DCT", "u_history": "history", "u_polyphase": "polyphase", "u_scheduler": "scheduler"}

# Candidates, north to south: rows of (name, [macros]) and bands of units. A macro row faces the band that
# follows its orientation: R0 south, MX north.
CANDIDATES = {
    "A": {
        "title": "taps in R7 between history 3 and 7",
        "order": ["R1", "B1", "R2", "R3", "B2", "R4", "R5", "B3", "R6", "B4", "R7"],
        "rows": {
            "R1": ("R0", ["u_map_ram0", "u_map_ram1"]),
            "R2": ("MX", ["u_frame_ram0", "u_frame_ram1"]),
            "R3": ("R0", ["u_mod_ram0"]),
            "R4": ("MX", ["u_mod_ram1"]),
            "R5": ("R0", ["u_hist_ram0", "u_hist_ram1", "u_hist_ram2"]),
            "R6": ("MX", ["u_hist_ram4", "u_hist_ram5", "u_hist_ram6"]),
            "R7": ("MX", ["u_hist_ram3", "u_tap_ram", "u_hist_ram7"]),
        },
    },
    "B": {
        "title": "taps in R6 with history 4 and 5, banks 3, 6 and 7 in R7",
        "order": ["R1", "B1", "R2", "R3", "B2", "R4", "R5", "B3", "R6", "B4", "R7"],
        "rows": {
            "R1": ("R0", ["u_map_ram0", "u_map_ram1"]),
            "R2": ("MX", ["u_frame_ram0", "u_frame_ram1"]),
            "R3": ("R0", ["u_mod_ram0"]),
            "R4": ("MX", ["u_mod_ram1"]),
            "R5": ("R0", ["u_hist_ram0", "u_hist_ram1", "u_hist_ram2"]),
            "R6": ("MX", ["u_tap_ram", "u_hist_ram4", "u_hist_ram5"]),
            "R7": ("MX", ["u_hist_ram3", "u_hist_ram6", "u_hist_ram7"]),
        },
    },
}
UNIT_BANDS = {
    "input link": "B1", "merge and gain": "B1", "scheduler": "B1",
    "DCT": "B2", "register port": "B2", "BIST controller": "B2", "resets": "B2",
    "history": "B3", "polyphase": "B3", "output link": "B4",
}
PORT_BANDS = (("sb_", "B1"), ("out_", "B4"))
WEST_PORT_BAND = "B2"


def named_unit(name):
    parts = re.split(r"[./]", name.replace("\\", ""))
    if parts[0].startswith("spare_"):
        return "spares"
    if len(parts) < 2:
        return None
    if parts[0] == "u_engine" and parts[1] in ENGINE:
        return ENGINE[parts[1]]
    if parts[0] in UNITS:
        return UNITS[parts[0]]
    if re.fullmatch(r"u_\w+_ram\d*", parts[0]):
        return "collar " + parts[0]
    return None


def read_def(path):
    text = picture.read_text(path, "DEF")
    components = []
    placement = re.compile(r"-\s+(\S+)\s+(\S+)")
    for statement in picture.section(text, "COMPONENTS", path).split(";"):
        found = placement.search(statement)
        if found:
            components.append((found.group(1).replace("\\", ""), found.group(2)))
    nets = []
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for statement in picture.section(text, "NETS", path).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        head = statement.split("+", 1)[0]
        pins = [(cell.replace("\\", ""), pin.replace("\\", "")) for cell, pin in connection.findall(head)]
        if pins:
            nets.append((words[1], pins))
    if not components or not nets:
        raise SystemExit(f"plan_crossings.py: {path} has no components or no nets")
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="floorplan DEF of revision 2.1")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--density", type=float, default=0.65, help="placement density for the band area")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = {}
    for path in args.lef:
        picture.read_masters(picture.read_text(path, "LEF"), masters)
    components, nets = read_def(args.def_path)
    missing = sorted({master for _, master in components if master not in masters})
    if missing:
        raise SystemExit(f"plan_crossings.py: no LEF size for {', '.join(missing[:5])}")

    macros = {name.split(".")[0]: name for name, master in components if masters[master][2][0] == "BLOCK"}
    logic = [(name, master) for name, master in components if masters[master][2][0] != "BLOCK"]
    seeds = {name: named_unit(name) for name, _ in logic if named_unit(name)}
    for wrapper, name in macros.items():
        seeds[name] = "macro " + wrapper
    # Flops that drive an out_* port directly are the output link, placed at the south pins
    port_nets = {pin: name for name, pins in nets for cell, pin in pins if cell == "PIN"}
    for name, pins in nets:
        if any(cell == "PIN" and pin.startswith("out_") for cell, pin in pins):
            for cell, pin in pins:
                if cell != "PIN" and pin in ("Q", "Q_N"):
                    seeds[cell] = "output link"
    tracing_nets = [[(cell, pin) for cell, pin in pins if cell != "PIN" and pin not in picture.IGNORED_PINS]
                    for _, pins in nets]
    # Collars are named but do not spread: their few cells would otherwise take the logic that their read data feed.
    spreading = {name: unit for name, unit in seeds.items() if not unit.startswith(("collar ", "macro "))}
    traced, rounds = picture.trace_units([name for name, _ in logic], spreading, tracing_nets)
    unit_of = {}
    for name, _ in logic:
        unit_of[name] = seeds.get(name) or traced.get(name) or "untraced"
    for name in macros.values():
        unit_of[name] = seeds[name]

    master_of = dict(components)

    def registered(name, pins):
        """A net that a flop, an SRAM or an input port drives, or one of the reset and test nets"""
        for cell, pin in pins:
            if cell == "PIN":
                if name == pin and not pin.startswith(("out_", "reg_rdata", "reg_ack", "reg_irq", "scan_out", "mbist_d",
                                                       "mbist_f", "sb_ready")):
                    return True
                continue
            master = master_of[cell]
            if masters[master][2][0] == "BLOCK" and pin.startswith(("A_DOUT", "B_DOUT")):
                return True
            if re.match(r"sg13g2_s?df|sg13g2_dll", master) and pin in ("Q", "Q_N"):
                return True
        return False

    area = Counter()
    count = Counter()
    for name, master in logic:
        width, height, _ = masters[SCAN_TWINS.get(master, master)]
        unit = unit_of[name]
        if unit.startswith("collar "):
            unit = "collars"
        area[unit] += width * height
        count[unit] += 1

    lines = ["# written by rev3_0/plan_crossings.py from " + os.path.relpath(args.def_path), ""]
    lines.append(f"Cell area by unit (flops at their scan size), traced in {rounds} rounds")
    lines.append("")
    lines.append(f"{'unit':<20} {'cells':>7} {'area um2':>10} {'at density':>11}")
    for unit, value in sorted(area.items(), key=lambda item: -item[1]):
        lines.append(f"{unit:<20} {count[unit]:>7} {value:>10.0f} {value / args.density:>11.0f}")
    lines.append(f"{'total':<20} {sum(count.values()):>7} {sum(area.values()):>10.0f}")

    for label, candidate in CANDIDATES.items():
        position = {name: index for index, name in enumerate(candidate["order"])}
        band_of = {}
        for row, (orient, wrappers) in candidate["rows"].items():
            index = position[row]
            face = candidate["order"][index + 1] if orient == "R0" else candidate["order"][index - 1]
            for wrapper in wrappers:
                band_of["macro " + wrapper] = face
                band_of["collar " + wrapper] = face
        band_of.update(UNIT_BANDS)

        def pin_band(cell, pin):
            if cell == "PIN":
                for prefix, band in PORT_BANDS:
                    if pin.startswith(prefix):
                        return band
                return WEST_PORT_BAND
            unit = unit_of.get(cell)
            if unit in (None, "spares", "untraced"):
                return None
            return band_of[unit]

        crossing = defaultdict(Counter)
        totals = Counter()
        for name, pins in nets:
            if not registered(name, pins):
                continue
            bands = {pin_band(cell, pin) for cell, pin in pins} - {None}
            if len(bands) < 2:
                continue
            places = sorted(position[band] for band in bands)
            units = sorted({"ports" if cell == "PIN" else unit_of[cell].replace("macro ", "").replace("collar ", "")
                            for cell, pin in pins if pin_band(cell, pin)})
            for row in candidate["rows"]:
                if places[0] < position[row] < places[-1]:
                    totals[row] += 1
                    north = {unit_of[cell] if cell != "PIN" else "ports" for cell, pin in pins
                             if pin_band(cell, pin) and position[pin_band(cell, pin)] < position[row]}
                    south = {unit_of[cell] if cell != "PIN" else "ports" for cell, pin in pins
                             if pin_band(cell, pin) and position[pin_band(cell, pin)] > position[row]}
                    key = " / ".join([", ".join(sorted(kind_name(u) for u in north)),
                                      ", ".join(sorted(kind_name(u) for u in south))])
                    crossing[row][key] += 1
            del units
        lines.append("")
        lines.append(f"Candidate {label}: {candidate['title']}")
        for row, (orient, wrappers) in candidate["rows"].items():
            lines.append(f"  {row} {orient} {' '.join(wrappers)}: {totals[row]} nets, with {SCAN_ALLOWANCE} for the "
                         f"scan chains {totals[row] + SCAN_ALLOWANCE}")
            for key, value in crossing[row].most_common(8):
                lines.append(f"      {value:>4}  {key}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def kind_name(unit):
    unit = unit.replace("collar ", "").replace("macro ", "")
    return re.sub(r"u_(\w+?)_ram\d*", r"\1 RAMs", unit)


if __name__ == "__main__":
    main()
