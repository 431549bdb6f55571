#!/usr/bin/env python3
"""From a final DEF of revision 3.0, writes the DEFs that check_outline.py must fail on, each with one fault; with
--floorplan a floorplan with a 16th SRAM, with --channels a channel table with a channel widened into its macro and the
DEF without the TopMetal1 straps of the narrowest channel, and with --pin-table a copy of a pin table with the row of
clk 1 um east: python make_defs.py DEF OUT [--floorplan DEF] [--channels CSV] [--pin-table CSV]"""

import argparse
import csv
import os
import re
import sys

# Where the tap and pin faults go, in DEF units (1000 to the um)
STRAP_PAIR_PITCH = 31680
PIN_SHIFT = 480
WIDER = 0.02
HALO_CELL_OFFSET = (-4800, 18900)
CHANNEL_WIDENED_UM = 15.0
TABLE_SHIFT_UM = 1.0


def fail(text):
    sys.exit(f"make_defs: {text}")


def section_span(text, name):
    match = re.search(rf"^{name} \d+ ;\n.*?^END {name}\n", text, re.M | re.S)
    if match is None:
        fail(f"the DEF has no {name} section")
    return match.span()


def replace_once(text, pattern, replacement, what, flags=re.M, span=None):
    start, end = span or (0, len(text))
    part = text[start:end]
    match = re.search(pattern, part, flags)
    if match is None:
        fail(f"the DEF has no {what}")
    new = part[:match.start()] + (replacement(match) if callable(replacement) else replacement) + part[match.end():]
    return text[:start] + new + text[end:]


def pin_place(text, name):
    """Span and value of the FIXED point of a signal pin with one port."""
    span = section_span(text, "PINS")
    match = re.compile(rf"^    - {re.escape(name)} \+ NET .*?\+ FIXED \( (-?\d+) (-?\d+) \) N ;$", re.M | re.S).search(text, *span)
    if match is None:
        fail(f"the DEF has no placed pin {name}")
    return match.start(1), match.end(2), int(match.group(1)), int(match.group(2))


def move_pin(text, name, x, y):
    start, end, _, _ = pin_place(text, name)
    return text[:start] + f"{x} {y}" + text[end:]


def write(out, name, text, what, written):
    with open(os.path.join(out, name), "w") as stream:
        stream.write(text)
    written.append(f"{name} ({what})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--floorplan", help="floorplan DEF to copy with a 16th SRAM")
    parser.add_argument("--channels", help="channel table of the floorplan")
    parser.add_argument("--pin-table", help="pin table to copy with the row of clk 1 um east")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    with open(args.def_file) as stream:
        text = stream.read()
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;$", text, re.M)
    if die is None:
        fail(f"{args.def_file} has no DIEAREA from the origin")
    width, height = int(die.group(1)), int(die.group(2))
    written = []

    # Pins: scan_en to the east edge, reg_ack one site north, reg_req and reg_write swapped
    _, _, _, y = pin_place(text, "scan_en")
    write(args.out, "pin_east.def", move_pin(text, "scan_en", width - 360, y), "scan_en on the east edge", written)
    _, _, x, y = pin_place(text, "reg_ack")
    write(args.out, "pin_shifted.def", move_pin(text, "reg_ack", x, y + PIN_SHIFT), "reg_ack 0.48 um north", written)
    _, _, x0, y0 = pin_place(text, "reg_req")
    _, _, x1, y1 = pin_place(text, "reg_write")
    write(args.out, "pins_swapped.def", move_pin(move_pin(text, "reg_req", x1, y1), "reg_write", x0, y0),
          "reg_req and reg_write swapped", written)

    # Macros: u_hist_ram3 turned to FN (MY)
    components = section_span(text, "COMPONENTS")
    write(args.out, "macro_fn.def",
          replace_once(text, r"^(    - u_hist_ram3\.u_macro \S+ \+ FIXED \( -?\d+ -?\d+ \) )\w+ ;$",
                       lambda m: m.group(1) + "FN ;", "macro u_hist_ram3.u_macro", span=components),
          "u_hist_ram3.u_macro FN", written)

    # Halos: the first sg13g2_fill_2 moved into the west halo of u_tap_ram
    tap_ram = re.compile(r"^    - u_tap_ram\.u_macro \S+ \+ FIXED \( (-?\d+) (-?\d+) \) \w+ ;$", re.M).search(text, *components)
    if tap_ram is None:
        fail("the DEF has no macro u_tap_ram.u_macro")
    x = int(tap_ram.group(1)) + HALO_CELL_OFFSET[0]
    y = int(tap_ram.group(2)) + HALO_CELL_OFFSET[1]
    write(args.out, "halo_cell.def",
          replace_once(text, r"^(    - \S+ sg13g2_fill_2 (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED) )\( -?\d+ -?\d+ \) \w+ ;$",
                       lambda m: m.group(1) + f"( {x} {y} ) N ;", "sg13g2_fill_2", span=components),
          f"the first sg13g2_fill_2 at ({x} {y}), in the halo of u_tap_ram.u_macro", written)

    # Taps: the first north VDD tap one strap pair east, on the next VDD strap; the first north VDD and VSS taps swapped
    pins = section_span(text, "PINS")
    first = {}
    for net in ("VDD", "VSS"):
        match = re.compile(rf"^    - {net} \+ NET {net} .*?\+ FIXED \( (\d+) ({height - 5000}) \) N(?: ;)?$", re.M | re.S).search(text, *pins)
        if match is None:
            fail(f"the DEF has no north tap of {net}")
        first[net] = match
    vdd, vss = first["VDD"], first["VSS"]
    moved = text[:vdd.start(1)] + str(int(vdd.group(1)) + STRAP_PAIR_PITCH) + text[vdd.end(1):]
    write(args.out, "tap_moved.def", moved, f"the first north VDD tap at x {int(vdd.group(1)) + STRAP_PAIR_PITCH}", written)
    spots = sorted([(vdd.start(1), vdd.end(1), vss.group(1)), (vss.start(1), vss.end(1), vdd.group(1))])
    swapped = text
    for start, end, value in reversed(spots):
        swapped = swapped[:start] + value + swapped[end:]
    write(args.out, "taps_swapped.def", swapped, "the first north VDD and VSS taps swapped", written)

    # Layers: a signal wire on TopMetal1, a supply shape on TopMetal2
    nets = section_span(text, "NETS")
    write(args.out, "signal_topmetal1.def",
          replace_once(text, r"^(      NEW )Metal5( \( )", lambda m: m.group(1) + "TopMetal1" + m.group(2),
                       "Metal5 wire in NETS", span=nets),
          "the first Metal5 wire of NETS on TopMetal1", written)
    special = section_span(text, "SPECIALNETS")
    write(args.out, "topmetal2.def",
          replace_once(text, r"^      NEW TopMetal1 \d+ \+ SHAPE STRIPE \( (\d+) 0 \) \( \1 \d+ \)\n",
                       lambda m: m.group(0) + f"      NEW TopMetal2 2000 + SHAPE STRIPE ( {m.group(1)} 0 ) ( {m.group(1)} {height} )\n",
                       "TopMetal1 strap", span=special),
          "a TopMetal2 strap over the first TopMetal1 strap", written)

    # Outline: the die 2% wider
    wide = round(width * (1 + WIDER))
    write(args.out, "die_wide.def", text.replace(die.group(0), f"DIEAREA ( 0 0 ) ( {wide} {height} ) ;", 1),
          f"the die {wide / 1000:.2f} um wide", written)

    # Channels: the TopMetal1 straps of the narrowest channel removed; a table with the narrowest west channel widened
    if args.channels:
        with open(args.channels) as stream:
            rows = [row for row in csv.DictReader(line for line in stream if not line.startswith("#"))]
        if not rows:
            fail(f"{args.channels} has no channels")
        box = lambda row: [round(float(row[key]) * 1000) for key in ("x0_um", "y0_um", "x1_um", "y1_um")]
        narrowest = min(rows, key=lambda row: box(row)[2] - box(row)[0])
        x0, _, x1, _ = box(narrowest)
        strap = re.compile(r"^      NEW TopMetal1 (\d+) \+ SHAPE STRIPE \( (\d+) 0 \) \( \2 \d+ \)\n", re.M)
        inside = [m for m in strap.finditer(text, *special)
                  if x0 <= int(m.group(2)) - int(m.group(1)) // 2 and int(m.group(2)) + int(m.group(1)) // 2 <= x1]
        if not inside:
            fail(f"no TopMetal1 strap lies within the channel {narrowest}")
        removed, position = [], 0
        for match in inside:
            removed.append(text[position:match.start()])
            position = match.end()
        write(args.out, "channel_straps.def", "".join(removed) + text[position:],
              f"{len(inside)} TopMetal1 straps of the {narrowest['row']} channel at x {x0 / 1000:.2f} to {x1 / 1000:.2f} "
              "removed", written)
        west = min(box(row)[0] for row in rows)
        widened = min((row for row in rows if box(row)[0] == west), key=lambda row: box(row)[2] - box(row)[0])
        with open(os.path.join(args.out, "channels_widened.csv"), "w", newline="") as stream:
            writer = csv.DictWriter(stream, fieldnames=["row", "x0_um", "y0_um", "x1_um", "y1_um"])
            writer.writeheader()
            for row in rows:
                if row is widened:
                    row = dict(row, x1_um=f"{float(row['x1_um']) + CHANNEL_WIDENED_UM:.2f}")
                writer.writerow(row)
        written.append(f"channels_widened.csv (the {widened['row']} channel at x {west / 1000:.2f} {CHANNEL_WIDENED_UM:g} um "
                       "wider)")

    # Utilization: the floorplan with one more 256x64 SRAM
    if args.floorplan:
        with open(args.floorplan) as stream:
            start = stream.read()
        count = re.search(r"^COMPONENTS (\d+) ;$", start, re.M)
        macro = re.search(r"^    - \S+ (RM_IHPSG13_1P_256x64_c2_bm_bist) .*\n", start, re.M)
        if count is None or macro is None:
            fail(f"{args.floorplan} has no COMPONENTS section or no 256x64 SRAM")
        extra = f"    - u_extra_ram.u_macro {macro.group(1)} + PLACED ( 0 0 ) N ;\n"
        start = start[:macro.end()] + extra + start[macro.end():]
        start = start.replace(count.group(0), f"COMPONENTS {int(count.group(1)) + 1} ;", 1)
        write(args.out, "floorplan_extra_macro.def", start, "the floorplan with a 16th SRAM", written)

    # Pin table: the row of clk 1 um east
    if args.pin_table:
        with open(args.pin_table, newline="") as stream:
            lines = stream.read().splitlines(keepends=True)
        shifted = 0
        for index, line in enumerate(lines):
            body = line.rstrip("\r\n")
            fields = body.split(",")
            if fields[0] == "clk" and len(fields) == 7:
                fields[3] = f"{float(fields[3]) + TABLE_SHIFT_UM:.3f}"
                lines[index] = ",".join(fields) + line[len(body):]
                shifted += 1
        if shifted != 1:
            fail(f"{args.pin_table} has {shifted} rows of clk, expected one")
        with open(os.path.join(args.out, "pins_shifted.csv"), "w", newline="") as stream:
            stream.write("".join(lines))
        written.append("pins_shifted.csv (clk 1 um east)")
    print(f"make_defs: in {args.out}: " + "; ".join(written))


if __name__ == "__main__":
    main()
