#!/usr/bin/env python3
"""Spare cell table of the revision 1.3 plan, from the mapping, the revision 1.2 DEF and the spare cell list."""
import argparse
import csv
import re
import sys


def read_def(path):
    text = open(path).read()
    start = text.index("\nCOMPONENTS")
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+(.*?);", text[start:text.index("END COMPONENTS", start)], re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        if place:
            places[name.replace("\\", "")] = (master, int(place.group(1)) / 1000, int(place.group(2)) / 1000)
    nets = {}
    start = text.index("\nNETS")
    for match in re.finditer(r"-\s+(\S+)(.*?);", text[start:text.index("END NETS", start)], re.S):
        name, body = match.groups()
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+ ROUTED")[0])
        nets[name.replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in pins if inst != "PIN"]
    return places, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mapping", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True)
    args = parser.parse_args()

    places, nets = read_def(args.def_file)
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    spares = {row["name"]: row for row in csv.DictReader(open(args.spares))}

    def place(inst):
        if inst not in places:
            sys.exit(f"plan_table: {inst} is not in {args.def_file}")
        return places[inst][1:]

    def nearest(inst, net):
        x, y = place(inst)
        others = [place(other) for other, _ in nets[net] if other != inst and not other.startswith("spare_")]
        return min(abs(x - ox) + abs(y - oy) for ox, oy in others)

    rows = []
    for line in open(args.mapping):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if fields[0] == "pin" and fields[2] == "net":
            spare, pin = fields[1].rsplit("/", 1)
            inst, source_pin = fields[3].rsplit("/", 1)
            if (inst, source_pin) not in pin_net:
                sys.exit(f"plan_table: {fields[3]} is on no net")
            net = pin_net[(inst, source_pin)]
            rows.append((spare, pin, "taps", net, nearest(spare, net)))
        elif fields[0] == "move":
            inst, pin = fields[1].rsplit("/", 1)
            rows.append((fields[2], "", "breaks", f"{inst}/{pin} (was on {pin_net[(inst, pin)]})", None))
    print(".. list-table:: Spare inputs on revision 1.2 nets (written by eco/rev1_3/plan_table.py)")
    print("   :header-rows: 1\n")
    print("   * - spare pin\n     - cluster\n     - master\n     - net\n     - to its nearest pin (um)")
    for spare, pin, kind, net, distance in rows:
        if kind != "taps":
            continue
        row = spares[spare]
        print(f"   * - ``{spare}/{pin}``\n     - {row['cluster']}\n     - ``{row['master']}``\n     - ``{net}``\n     - {distance:.0f}")
    print()
    print(".. list-table:: Existing inputs moved to new nets")
    print("   :header-rows: 1\n")
    print("   * - input\n     - new net")
    for net, _, kind, what, _ in rows:
        if kind == "breaks":
            print(f"   * - ``{what}``\n     - ``{net}``")


if __name__ == "__main__":
    main()
