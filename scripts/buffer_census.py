#!/usr/bin/env python3
"""Buffers, inverters, delay and tie cells of a final layout, by the step that put each in and the stage where it
appeared."""

import argparse
import csv
import os
import re
import sys
from collections import Counter, defaultdict

from power_breakdown import InputError, Netlist, plain, read_def, read_lefs, write_table

CENSUS_MASTER = re.compile(r"^sg13g2_(buf|inv|dlygate4sd\d|tiehi|tielo)(_\d+)?$")
TREE_MASTER = re.compile(r"^sg13g2_(buf|inv|dlygate4sd\d)_\d+$")
PHYSICAL_MASTER = re.compile(r"^sg13g2_(fill|decap)_\d+$|^sg13g2_antennanp$")
CONTROL_PORTS = ("scan_en", "test_mode", "rst_n", "reg_rst_n")
# The reset bypass mux of each synchronizer carries the reset on its data inputs.
RESET_PORTS = ("rst_n", "reg_rst_n")
REPAIR_NAME = re.compile(r"^(fanout|load_slew|max_cap|split)\d+$")
STEPS = [
    "synthesis",
    "placement rebuffering (rebuffer*)",
    "design repair (fanout*, load_slew*, max_cap*, split*)",
    "control input trees",
    "tie cells added in layout",
    "port buffers (input*, output*, *_port)",
    "hold repair (hold*)",
    "clock tree (clkbuf_*)",
    "SRAM branch and lead",
    "revision 1.1 ECO (eco_*)",
    "revision 1.2 spare cells (spare_*)",
    "revision 1.3 ECO",
    "other",
]


def read_stages(pairs):
    stages = []
    for pair in pairs:
        if "=" not in pair:
            raise InputError(f"--stage {pair!r} is not NAME=DEF")
        name, path = pair.split("=", 1)
        stages.append((name, read_def(path, with_nets=False)["components"]))
    return stages


def read_netlist_names(path, masters):
    if not os.path.isfile(path):
        raise InputError(f"netlist {path!r} is missing")
    names = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\($")
    with open(path, encoding="utf-8") as stream:
        for line in stream:
            match = pattern.match(line.rstrip("\n"))
            if match and match.group(1) in masters:
                names[plain(match.group(2))] = match.group(1)
    if not names:
        raise InputError(f"{path}: no cell instances")
    return names


def kind_of(master):
    match = CENSUS_MASTER.match(master)
    kind = match.group(1)
    if kind.startswith("dlygate"):
        return "dlygate"
    if kind.startswith("tie"):
        return "tie"
    return kind


def control_trees(netlist):
    """Buffers, inverters and delay cells on the way from each control port to its loads."""
    member = {}
    for port in CONTROL_PORTS:
        nets = [net for net, (inst, pin) in netlist.driver.items() if inst == "PIN" and pin == port]
        if len(nets) != 1:
            raise InputError(f"control port {port} drives {len(nets)} nets")
        queue = list(nets)
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in netlist.loads[net]:
                if inst == "PIN":
                    continue
                master = netlist.components[inst]
                if TREE_MASTER.match(master):
                    member.setdefault(inst, port)
                    queue.extend(netlist.outputs(inst))
                elif port in RESET_PORTS and master.startswith("sg13g2_mux2_") and pin in ("A0", "A1"):
                    queue.extend(netlist.outputs(inst))
    return member


def root_driver(netlist, inst):
    """First driver behind a cell that is no buffer, inverter or delay cell: a port or a cell."""
    seen = set()
    while inst not in seen:
        seen.add(inst)
        inputs = netlist.inputs(inst)
        if len(inputs) != 1:
            return inst
        net = inputs[0][1]
        if net not in netlist.driver:
            return "undriven"
        driver, pin = netlist.driver[net]
        if driver == "PIN":
            return f"port {pin}"
        if not TREE_MASTER.match(netlist.components[driver]):
            return driver
        inst = driver
    return inst


def step_of(name, master, first_stage, stages, synthesis, control):
    if name in synthesis and first_stage == stages[0]:
        return "synthesis"
    if name.startswith("clkbuf_"):
        return "clock tree (clkbuf_*)"
    if name == "sram_clock_root" or re.match(r"^clk_lead\d+$", name):
        return "SRAM branch and lead"
    if re.match(r"^hold\d+$", name):
        return "hold repair (hold*)"
    if re.match(r"^(input|output)\d+$", name) or re.match(r"^\w+_port\d+$", name):
        return "port buffers (input*, output*, *_port)"
    if name.startswith("eco_"):
        return "revision 1.1 ECO (eco_*)"
    if name.startswith("spare_"):
        return "revision 1.2 spare cells (spare_*)"
    if first_stage == stages[-1]:
        return "revision 1.3 ECO"
    if name in control:
        return "control input trees"
    if kind_of(master) == "tie":
        return "tie cells added in layout"
    if REPAIR_NAME.match(name):
        return "design repair (fanout*, load_slew*, max_cap*, split*)"
    if re.match(r"^rebuffer\d+$", name):
        return "placement rebuffering (rebuffer*)"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the layout to count")
    parser.add_argument("--stage", action="append", required=True,
                        help="NAME=DEF of each earlier stage in flow order, the first the synthesis netlist's")
    parser.add_argument("--label", default="final", help="stage name of the layout to count")
    parser.add_argument("--synth", required=True, help="synthesis netlist that the layout was built from")
    parser.add_argument("--reference-synth", help="another synthesis netlist, only compared by name")
    parser.add_argument("--lef", action="append", required=True, help="cell and SRAM LEF, once a file")
    parser.add_argument("--out", required=True, help="folder for the tables")
    args = parser.parse_args()

    lef = read_lefs(args.lef)
    design = read_def(args.def_path)
    netlist = Netlist(design, lef)
    stages = read_stages(args.stage) + [(args.label, design["components"])]
    stage_names = [name for name, _ in stages]
    if len(set(stage_names)) != len(stage_names):
        raise InputError(f"stage names repeat: {' '.join(stage_names)}")
    synthesis = read_netlist_names(args.synth, lef)
    reference = read_netlist_names(args.reference_synth, lef) if args.reference_synth else None
    os.makedirs(args.out, exist_ok=True)

    first_stage = {}
    first_master = {}
    for stage, components in stages:
        for name, master in components.items():
            if name not in first_stage:
                first_stage[name] = stage
                first_master[name] = master
    control = control_trees(netlist)

    rows = []
    for name, master in sorted(design["components"].items()):
        if not CENSUS_MASTER.match(master):
            continue
        step = step_of(name, master, first_stage[name], stage_names, synthesis, control)
        rows.append({"name": name, "master": master, "kind": kind_of(master), "area": lef[master]["area"],
                     "step": step, "tree": control.get(name, ""), "stage": first_stage[name],
                     "first_master": first_master[name], "root": root_driver(netlist, name)})
    if not rows:
        raise InputError(f"{args.def_path}: no buffers, inverters, delay or tie cells")

    with open(os.path.join(args.out, "census_cells.csv"), "w", newline="", encoding="utf-8") as stream:
        writer = csv.writer(stream)
        writer.writerow(["cell", "master", "kind", "area_um2", "step", "control_port", "first_stage", "first_master",
                         "root_driver"])
        for row in rows:
            writer.writerow([row["name"], row["master"], row["kind"], f"{row['area']:.4f}", row["step"], row["tree"],
                             row["stage"], row["first_master"], row["root"]])

    # Count and area by step, and the split by kind
    by_step = defaultdict(list)
    for row in rows:
        by_step[row["step"]].append(row)
    table = []
    for step in STEPS:
        members = by_step.get(step, [])
        if not members:
            continue
        kinds = Counter(row["kind"] for row in members)
        table.append([step, len(members), f"{sum(row['area'] for row in members):.1f}", kinds["buf"], kinds["inv"],
                      kinds["dlygate"], kinds["tie"]])
    table.append(["all", len(rows), f"{sum(row['area'] for row in rows):.1f}",
                  *(sum(row["kind"] == kind for row in rows) for kind in ("buf", "inv", "dlygate", "tie"))])
    write_table(args.out, "census_by_step.csv", "Buffers, inverters, delay and tie cells by step",
                ["step", "cells", "area_um2", "buf", "inv", "dlygate", "tie"], table)

    # Split by cell size
    table = []
    for step in STEPS:
        masters = Counter(row["master"] for row in by_step.get(step, []))
        for master in sorted(masters, key=lambda master: (kind_of(master), lef[master]["area"])):
            table.append([step, master, masters[master], f"{masters[master] * lef[master]['area']:.1f}"])
    write_table(args.out, "census_by_master.csv", "Cells of each step by size",
                ["step", "master", "cells", "area_um2"], table)

    # Stage at which each cell appeared
    table = []
    for step in STEPS:
        stages_of = Counter(row["stage"] for row in by_step.get(step, []))
        if stages_of:
            table.append([step] + [stages_of[stage] for stage in stage_names])
    write_table(args.out, "census_by_stage.csv", "Cells of each step by the first stage that holds them",
                ["step"] + stage_names, table)

    # Control input trees by port and name
    table = []
    for port in CONTROL_PORTS:
        members = [row for row in rows if row["tree"] == port]
        for step, names in sorted(Counter((row["step"], re.sub(r"\d+", "N", row["name"])) for row in members).items()):
            area = sum(row["area"] for row in members if (row["step"], re.sub(r"\d+", "N", row["name"])) == step)
            table.append([port, step[0], step[1], names, f"{area:.1f}"])
    write_table(args.out, "census_control_trees.csv", "Cells on the trees of the control inputs",
                ["port", "step", "name", "cells", "area_um2"], table)

    # Cells of every kind whose master changed between stages
    changes = defaultdict(Counter)
    for (before_name, before), (stage, after) in zip(stages, stages[1:]):
        for name, master in after.items():
            old = before.get(name)
            if old is None or old == master or PHYSICAL_MASTER.match(old) or PHYSICAL_MASTER.match(master):
                continue
            growth = lef[master]["area"] - lef[old]["area"]
            kind = "buffer or inverter" if TREE_MASTER.match(old) else "other"
            changes[stage][(kind, "larger" if growth > 0 else "smaller" if growth < 0 else "same area")] += 1
    table = []
    for stage in stage_names[1:]:
        if changes[stage]:
            counts = changes[stage]
            table.append([stage] + [counts[(kind, size)] for kind in ("buffer or inverter", "other")
                                    for size in ("larger", "smaller", "same area")])
    write_table(args.out, "resized_by_stage.csv", "Cells whose master changed, by the stage that shows the change",
                ["stage", "buffers_larger", "buffers_smaller", "buffers_same_area", "gates_larger", "gates_smaller",
                 "gates_same_area"], table)

    logic_area = sum(lef[master]["area"] for name, master in design["components"].items()
                     if not master.startswith("RM_") and not PHYSICAL_MASTER.match(master) and not name.startswith("spare_"))
    census_area = sum(row["area"] for row in rows if not row["name"].startswith("spare_"))
    print(f"\nCell area without macros, fill, decap and spare cells: {logic_area:.1f} um2, of which the census holds "
          f"{census_area:.1f} um2 ({100.0 * census_area / logic_area:.1f}%)")

    synthesized = [row for row in rows if row["step"] == "synthesis"]
    print(f"\nSynthesis cells: {len(synthesized)} of the census, "
          f"{sum(row['master'] != synthesis[row['name']] for row in synthesized)} with another master than in "
          f"{args.synth}")
    if reference is not None:
        named = sum(row["name"] in reference for row in synthesized)
        same = sum(reference.get(row["name"]) == row["master"] for row in synthesized)
        print(f"Of these, {named} have a namesake in {args.reference_synth} and {same} a namesake of the same master")
    others = by_step.get("other", [])
    if others:
        print(f"\nNo step found for {len(others)} cells, such as {others[0]['name']}")


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError) as error:
        print(f"buffer_census: {error}", file=sys.stderr)
        sys.exit(1)
