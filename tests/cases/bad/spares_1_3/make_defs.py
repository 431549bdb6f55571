#!/usr/bin/env python3
"""From the final DEF of revision 1.2, writes a stand-in for a revision 1.3 DEF that check_spares.py --used-table passes,
and the variants that it must fail: python make_defs.py FINAL_1_2.def OUT"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../../scripts"))
import check_decap_fill as layout
import check_spares as spares

USED = "spare_c00_nand2_0"
UNTIED = ("spare_c01_inv0", "A")
MOVED = "spare_c02_xor2"
PROBE = "eco_r13_probe"


def pick_nets(path):
    design = layout.read_def(path, sections=("COMPONENTS", "NETS"))
    components = layout.read_components(design)
    nets = spares.read_connections(design)
    lef = layout.load_lefs(c["master"] for c in components.values())
    by_loads = {}
    for name in sorted(nets):
        terminals = nets[name]
        if name.startswith(layout.SPARE_PREFIX) or any(owner == "PIN" for owner, _ in terminals):
            continue
        drivers = [t for t in terminals if lef["macros"][components[t[0]]["master"]]["pins"].get(t[1], ("INOUT",))[0] == "OUTPUT"]
        if len(drivers) == 1:
            loads = [t for t in terminals if t not in drivers]
            by_loads.setdefault(len(loads), []).append((name, loads))
    return by_loads[2][0], by_loads[2][1], by_loads[8][0]


def net_statements(text):
    head, rest = re.split(r"^NETS \d+ ;\n", text, maxsplit=1, flags=re.M)
    body, tail = rest.split("END NETS\n", 1)
    statements = []
    for line in body.splitlines(keepends=True):
        if line.startswith("    - ") or not statements:
            statements.append(line)
        else:
            statements[-1] += line
    return head, statements, tail


def edit(text, target, donor, variant):
    head, statements, tail = net_statements(text)
    used_pin = f"( {USED} A )"
    donor_pin = f"( {donor[1][0][0]} {donor[1][0][1]} )"
    for index, statement in enumerate(statements):
        name = statement.split()[1]
        if used_pin in statement:
            statement = statement.replace(used_pin, "")
        if name == donor[0]:
            statement = statement.replace(donor_pin, "")
        if name == target:
            statement = statement.replace(f"    - {name} ", f"    - {name} {used_pin} ", 1)
        if variant == "untied" and f"( {UNTIED[0]} {UNTIED[1]} )" in statement:
            statement = statement.replace(f"( {UNTIED[0]} {UNTIED[1]} )", "")
        statements[index] = statement
    statements.append(f"    - {PROBE} ( {USED} Y ) {donor_pin} + USE SIGNAL ;\n")
    text = f"{head}NETS {len(statements)} ;\n{''.join(statements)}END NETS\n{tail}"
    if variant == "grid":
        text = re.sub(r"^(SPECIALNETS .*?\(\s*)(\d+)", lambda m: f"{m.group(1)}{int(m.group(2)) + 100}", text, count=1,
                      flags=re.M | re.S)
    if variant == "moved":
        text = re.sub(rf"^(    - {MOVED} \S+ \+ PLACED \( )(\d+)", lambda m: f"{m.group(1)}{int(m.group(2)) + 480}", text,
                      count=1, flags=re.M)
    return text


def main():
    source, out = sys.argv[1], sys.argv[2]
    os.makedirs(out, exist_ok=True)
    light, donor, full = pick_nets(source)
    with open(source) as stream:
        text = stream.read()
    for variant, target in (("good", light[0]), ("untied", light[0]), ("fanout9", full[0]), ("moved", light[0]),
                            ("grid", light[0])):
        with open(os.path.join(out, f"{variant}.def"), "w") as stream:
            stream.write(edit(text, target, donor, variant))
    print(f"make_defs: {USED} A on {light[0]} (2 loads; {full[0]}, 8 loads, in fanout9.def), its Y drives "
          f"{donor[1][0][0]} {donor[1][0][1]} taken from {donor[0]}; untied.def leaves {' '.join(UNTIED)} on no net, "
          f"moved.def moves {MOVED} one site east, grid.def moves the first point of the grid by 0.1 um; in {out}")


if __name__ == "__main__":
    main()
