#!/usr/bin/env python3
"""Nets that cross the macro spine of a placed sfb, counted by the units of their driver and sinks."""

import argparse
import collections
import os
import re
import sys

# Unit of an instance from its hierarchical name
UNIT_PATTERN = re.compile(r"^(u_engine\.u_[a-z]+|u_[a-z_]+?)\d*(?:[./\[]|$)")


def unit_of(name):
    match = UNIT_PATTERN.match(name.replace("\\", ""))
    if not match:
        return None
    unit = match.group(1)
    return unit.rstrip("_")


def pin_directions(lef_files):
    directions = {}
    master = pin = None
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[(master, pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions


def macro_heights(lef_files):
    heights = {}
    master = None
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    heights[master] = float(words[3])
    return heights


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section, re.M):
        components[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    ports = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for block in section.split(";\n"):
        name = re.search(r"- (\S+) \+ NET", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        direction = re.search(r"\+ DIRECTION (\w+)", block)
        if name and place:
            ports[name.group(1)] = (int(place.group(1)) / units, int(place.group(2)) / units,
                                    direction.group(1) if direction else "INOUT")
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for block in re.split(r"\n\s*- ", section)[1:]:
        head = block.split("\n", 1)[0]
        name = head.split()[0]
        if "+ USE CLOCK" in block or "+ USE POWER" in block or "+ USE GROUND" in block:
            continue
        pins = re.findall(r"\( (\S+) (\S+) \)", block.split("+ ROUTED")[0])
        nets[name] = pins
    return components, ports, nets


def propagate(components, nets, directions, fanout_limit):
    """Units of the named cells, spread to unnamed cells by majority over their neighbours"""
    labels = {}
    for name, (master, _, _) in components.items():
        unit = unit_of(name)
        if unit:
            labels[name] = unit
    neighbours = collections.defaultdict(list)
    for name, pins in nets.items():
        cells = [inst for inst, _ in pins if inst != "PIN" and inst in components]
        if len(cells) > fanout_limit:
            continue
        hint = unit_of(name)
        for inst in cells:
            neighbours[inst].extend(other for other in cells if other != inst)
            if hint:
                neighbours[inst].append(("net", hint))
    for _ in range(20):
        changed = 0
        for name in components:
            if unit_of(name):
                continue
            votes = collections.Counter()
            for other in neighbours.get(name, []):
                if isinstance(other, tuple):
                    votes[other[1]] += 1
                elif other in labels:
                    votes[labels[other]] += 1
            if votes:
                best = votes.most_common(1)[0][0]
                if labels.get(name) != best:
                    labels[name] = best
                    changed += 1
        if not changed:
            break
    return labels


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/layout/place.def")
    parser.add_argument("--spine", type=float, help="y of the spine's middle in um (default: between R3 and R2)")
    parser.add_argument("--lef", nargs="+", default=None)
    parser.add_argument("--fanout-limit", type=int, default=16)
    parser.add_argument("--top", type=int, default=25)
    args = parser.parse_args()

    lefs = args.lef
    if lefs is None:
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
        sram = f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_sram/lef"
        lefs = [f"{flow_home}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]
        lefs += [os.path.join(sram, name) for name in sorted(os.listdir(sram)) if name.endswith("_bm_bist.lef")]
    directions = pin_directions(lefs)
    components, ports, nets = read_def(args.def_file)
    if not components or not nets:
        sys.exit("FAIL no components or nets in " + args.def_file)
    labels = propagate(components, nets, directions, args.fanout_limit)
    if args.spine is None:
        heights = macro_heights(lefs)
        try:
            r2_master, _, r2_y = components["u_frame_ram1.u_macro"]
            r3_master, _, r3_y = components["u_hist_ram0.u_macro"]
        except KeyError as missing:
            sys.exit(f"FAIL no macro {missing} in {args.def_file}")
        args.spine = (r2_y + r3_y + heights[r3_master]) / 2

    def side(y):
        return "upper" if y > args.spine else "lower"

    pairs = collections.Counter()
    by_driver = collections.Counter()
    crossing = 0
    unknown = 0
    for name, pins in nets.items():
        driver = None
        sinks = []
        for inst, pin in pins:
            if inst == "PIN":
                if pin not in ports:
                    continue
                x, y, direction = ports[pin]
                end = ("port", side(y))
                if direction == "INPUT":
                    driver = end
                else:
                    sinks.append(end)
                continue
            if inst not in components:
                continue
            master, x, y = components[inst]
            end = (labels.get(inst, "unlabelled"), side(y))
            if directions.get((master, pin)) == "OUTPUT":
                driver = end
            else:
                sinks.append(end)
        if driver is None:
            unknown += 1
            continue
        across = {sink for sink in sinks if sink[1] != driver[1]}
        if not across:
            continue
        crossing += 1
        by_driver[driver] += 1
        for sink in across:
            pairs[(driver, sink)] += 1

    print(f"nets crossing the spine at y = {args.spine:.2f} um: {crossing} (nets without a driver: {unknown})")
    print("by driver unit and band:")
    for (unit, band), count in by_driver.most_common(args.top):
        print(f"  {count:5d}  {unit} ({band})")
    print("by driver and sink unit:")
    for ((unit, band), (sink, sink_band)), count in pairs.most_common(args.top):
        print(f"  {count:5d}  {unit} ({band}) -> {sink} ({sink_band})")
    placed = collections.defaultdict(lambda: [0, 0])
    for name, (master, x, y) in components.items():
        unit = labels.get(name, "unlabelled")
        placed[unit][0 if y > args.spine else 1] += 1
    print("cells by unit, upper and lower band:")
    for unit, (upper, lower) in sorted(placed.items(), key=lambda item: -sum(item[1])):
        print(f"  {unit:24s} {upper:6d} {lower:6d}")


if __name__ == "__main__":
    main()
