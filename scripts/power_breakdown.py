#!/usr/bin/env python3
"""Power of a signed-off layout by class, unit and cell class, and the clocking of its flops."""

import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict, deque

CLASS_FIGURES = [("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
                 ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw")]
KIND_FIGURES = [("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
                ("leakage", "leakage_power_mw")]
TOTAL_FIGURE = "power_mw"
CLOCK_PORTS = ("clk", "reg_clk")
# Units whose submodules are large enough to be shown one by one
SPLIT_UNITS = ("u_engine",)
# A flop counts as clocked every cycle when its clock pin toggles at 99% of its root clock's rate or more.
EVERY_CYCLE = 0.99
# A flop loads new data rarely when its D pin changes in fewer than one cycle in ten.
RARE_LOAD = 0.1

FLOW_GROUPS = [
    (r"^clkbuf_", "clkbuf_* (clock tree)"),
    (r"^clk_lead\d+$", "clk_lead* (SRAM lead)"),
    (r"^sram_clock_root$", "sram_clock_root"),
    (r"^rebuffer\d+$", "rebuffer*"),
    (r"^fanout\d+$", "fanout*"),
    (r"^load_slew\d+$", "load_slew*"),
    (r"^max_cap\d+$", "max_cap*"),
    (r"^split\d+$", "split*"),
    (r"^hold\d+$", "hold*"),
    (r"^(input|output)\d+$", "input*/output*"),
    (r"^\w+_port\d+$", "*_port"),
    (r"^spare_", "spare_*"),
    (r"^eco_", "eco_*"),
    (r"^decap_", "decap_*"),
    (r"^FILLER_", "FILLER_*"),
    (r"^_\d+_$", "synthesis cells without a unit name"),
]
# Flow buffers on data nets, which the unit estimate walks through
PASS_GROUPS = {"rebuffer*", "fanout*", "load_slew*", "max_cap*", "split*", "hold*", "input*/output*", "*_port"}


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_text(path, what):
    if not path or not os.path.isfile(path):
        raise InputError(f"{what} {path!r} is missing")
    with open(path, encoding="utf-8") as stream:
        return stream.read()


def read_lefs(paths):
    macros = {}
    for path in paths:
        text = read_text(path, "LEF")
        found = re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S)
        if not found:
            raise InputError(f"{path}: no cells")
        for name, body in found:
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                raise InputError(f"{path}: cell {name} has no SIZE")
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                if not direction:
                    raise InputError(f"{path}: pin {pin} of {name} has no direction")
                pins[pin] = direction.group(1)
            macros[name] = {"area": float(size.group(1)) * float(size.group(2)), "pins": pins}
    return macros


def read_def(path, with_nets=True):
    """Components by name, and with_nets the connections of each net and the direction of each port."""
    if not os.path.isfile(path):
        raise InputError(f"DEF {path!r} is missing")
    components = {}
    nets = {}
    ports = {}
    declared = {}
    section = None
    connections = None
    port = None
    with open(path, encoding="utf-8") as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3 and words[2] == ";":
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    if len(words) < 3:
                        raise InputError(f"{path}:{number}: cannot read the component {line.strip()!r}")
                    components[plain(words[1])] = words[2]
                elif words[0] != "+":
                    raise InputError(f"{path}:{number}: cannot read {line.strip()!r}")
            elif section == "PINS" and with_nets:
                if words[0] == "-":
                    port = plain(words[1])
                    ports[port] = None
                if "DIRECTION" in words:
                    if port is None or words.index("DIRECTION") + 1 >= len(words):
                        raise InputError(f"{path}:{number}: cannot read the pin {line.strip()!r}")
                    ports[port] = words[words.index("DIRECTION") + 1]
            elif section == "NETS" and with_nets:
                if words[0] == "-":
                    if len(words) < 2:
                        raise InputError(f"{path}:{number}: cannot read the net {line.strip()!r}")
                    connections = []
                    nets[plain(words[1])] = connections
                    words = words[2:]
                if connections is None:
                    continue
                index = 0
                while index < len(words):
                    if words[index] == "(":
                        if index + 3 >= len(words) or words[index + 3] != ")":
                            raise InputError(f"{path}:{number}: cannot read a connection in {line.strip()!r}")
                        connections.append((plain(words[index + 1]), plain(words[index + 2])))
                        index += 4
                    elif words[index] in ("+", ";"):
                        connections = None
                        break
                    else:
                        raise InputError(f"{path}:{number}: cannot read {words[index]!r} in a net")
    for name, count in (("COMPONENTS", len(components)), ("NETS", len(nets)), ("PINS", len(ports))):
        if name == "COMPONENTS" or with_nets:
            if name not in declared:
                raise InputError(f"{path}: no {name} section")
            if declared[name] != count:
                raise InputError(f"{path}: {name} declares {declared[name]} and holds {count}")
    if with_nets and None in ports.values():
        raise InputError(f"{path}: a pin has no direction")
    return {"path": path, "components": components, "nets": nets, "ports": ports}


class Netlist:
    """Drivers, loads and pins of the design, with the pin directions of the LEF."""

    def __init__(self, design, lef):
        self.components = design["components"]
        self.ports = design["ports"]
        self.driver = {}
        self.loads = defaultdict(list)
        self.pins = defaultdict(dict)
        for master in set(self.components.values()):
            if master not in lef:
                raise InputError(f"{design['path']}: cell {master} is in no LEF given")
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    if pin not in self.ports:
                        raise InputError(f"{design['path']}: net {net} names the unknown port {pin}")
                    output = self.ports[pin] == "INPUT"
                else:
                    if inst not in self.components:
                        raise InputError(f"{design['path']}: net {net} names the unknown cell {inst}")
                    direction = lef[self.components[inst]]["pins"].get(pin)
                    if direction is None:
                        raise InputError(f"{design['path']}: cell {inst} has no pin {pin}")
                    self.pins[inst][pin] = net
                    output = direction == "OUTPUT"
                if output:
                    if net in self.driver:
                        raise InputError(f"{design['path']}: net {net} has two drivers")
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        self.lef = lef

    def outputs(self, inst):
        pins = self.lef[self.components[inst]]["pins"]
        return [net for pin, net in self.pins[inst].items() if pins[pin] == "OUTPUT"]

    def inputs(self, inst):
        pins = self.lef[self.components[inst]]["pins"]
        return [(pin, net) for pin, net in self.pins[inst].items() if pins[pin] == "INPUT"]


def is_buffer(master):
    return re.match(r"^sg13g2_(buf|inv)_\d+$", master) is not None


def is_flop(master):
    return re.match(r"^sg13g2_s?df", master) is not None


def is_clock_gate(master):
    return re.match(r"^sg13g2_s?lgcp_", master) is not None


def trace_clocks(netlist, roots):
    """Flops reached from each clock port through buffers and clock gates, and the cells of the trees."""
    flops = {}
    tree = {}
    gates = {}
    seen = set()
    queue = deque()
    for root in roots:
        nets = [net for net, (inst, pin) in netlist.driver.items() if inst == "PIN" and pin == root]
        if len(nets) != 1:
            raise InputError(f"clock port {root} drives {len(nets)} nets")
        queue.append((root, nets[0], None))
    while queue:
        root, net, gate = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in netlist.loads[net]:
            if inst == "PIN":
                continue
            master = netlist.components[inst]
            if is_buffer(master):
                tree[inst] = root
                queue.extend((root, output, gate) for output in netlist.outputs(inst))
            elif is_clock_gate(master) and pin == "CLK":
                gates[inst] = root
                queue.extend((root, output, inst) for output in netlist.outputs(inst))
            elif is_flop(master) and pin == "CLK":
                flops[inst] = {"root": root, "gate": gate}
    return flops, tree, gates, seen


def unit_of(name):
    if "." in name:
        parts = name.split(".")
        unit = parts[0]
        if unit in SPLIT_UNITS and len(parts) > 2:
            unit = f"{parts[0]}.{parts[1]}"
        return re.sub(r"\d+$", "*", unit)
    for pattern, group in FLOW_GROUPS:
        if re.search(pattern, name):
            return group
    return re.sub(r"\d+", "N", name)


def cell_class(name, master, clock_tree):
    if name.startswith("spare_"):
        return "spare cells"
    if master.startswith("RM_"):
        return "macros"
    if is_flop(master):
        return "scan flops"
    if is_clock_gate(master):
        return "clock gates"
    if name in clock_tree:
        return "clock-tree buffers"
    if re.match(r"^sg13g2_tie", master):
        return "tie cells"
    if re.match(r"^sg13g2_(decap|fill)_", master) or master == "sg13g2_antennanp":
        return "decap and fill"
    if re.match(r"^sg13g2_buf_", master):
        return "other buffers"
    if re.match(r"^sg13g2_dlygate", master):
        return "delay cells"
    if re.match(r"^sg13g2_inv_", master):
        return "inverters"
    return "combinational logic"


def read_report(path):
    try:
        report = json.loads(read_text(path, "report"))
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: not JSON: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise InputError(f"{path}: no figures")
    values = {}
    for _, key in CLASS_FIGURES + KIND_FIGURES + [("total", TOTAL_FIGURE)]:
        value = figures.get(key)
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise InputError(f"{path}: figure {key} is missing or not a number")
        values[key] = float(value)
    return values


def read_instances(path):
    if not os.path.isfile(path):
        raise InputError(f"instance power {path!r} is missing")
    rows = {}
    with open(path, encoding="utf-8") as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: {len(fields)} fields")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: a power that is not a number")
            if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-9):
                raise InputError(f"{path}:{number}: the parts do not add up to the total")
            if fields[0] in rows:
                raise InputError(f"{path}:{number}: {fields[0]} is there twice")
            rows[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching,
                               "leakage": leakage, "total": total}
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_activity(path):
    """Toggle rate (per second) and duty of each pin and port, keyed as NAME.PIN with plain names."""
    if not os.path.isfile(path):
        raise InputError(f"activity {path!r} is missing")
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(path, encoding="utf-8") as stream:
        for number, line in enumerate(stream, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                raise InputError(f"{path}:{number}: cannot read {line.strip()!r}")
            try:
                rate, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise InputError(f"{path}:{number}: a rate or duty that is not a number")
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, duty)
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


def attribute_units(netlist, clock_nets):
    """Estimate: each synthesis cell without a unit name goes to the unit of the nearest named cell that it feeds,
    or failing that, of the nearest that feeds it. Flow buffers on the way carry the unit on and keep their group."""
    anonymous = "synthesis cells without a unit name"
    owner = {inst: unit_of(inst) for inst in netlist.components if "." in inst}
    carried = {}
    walks = (
        (lambda inst: [net for _, net in netlist.inputs(inst)],
         lambda net: [netlist.driver[net][0]] if net in netlist.driver else []),
        (netlist.outputs, lambda net: [inst for inst, _ in netlist.loads[net]]),
    )
    for nets_of, neighbours in walks:
        carried.clear()
        queue = deque(sorted(owner))
        while queue:
            inst = queue.popleft()
            unit = owner.get(inst) or carried[inst]
            for net in nets_of(inst):
                if net in clock_nets:
                    continue
                for other in neighbours(net):
                    if other == "PIN" or other in owner or other in carried:
                        continue
                    group = unit_of(other)
                    if group == anonymous:
                        owner[other] = unit
                    elif group in PASS_GROUPS:
                        carried[other] = unit
                    else:
                        continue
                    queue.append(other)
    return {inst: unit for inst, unit in owner.items() if "." not in inst}


def write_table(folder, name, title, header, rows):
    path = os.path.join(folder, name)
    with open(path, "w", newline="", encoding="utf-8") as stream:
        writer = csv.writer(stream)
        writer.writerow(header)
        writer.writerows(rows)
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    print(f"\n{title} ({path})")
    for row in [header] + rows:
        print("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                        for index, (cell, width) in enumerate(zip(row, widths))))


def mw(watts):
    return f"{watts * 1e3:.3f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "0.0"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--instances", required=True, help="per-instance power (instances.tsv)")
    parser.add_argument("--activity", required=True, help="pin activity that the power was computed with")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the layout")
    parser.add_argument("--lef", action="append", required=True, help="cell and SRAM LEF, once a file")
    parser.add_argument("--out", required=True, help="folder for the tables")
    args = parser.parse_args()

    figures = read_report(args.report)
    instances = read_instances(args.instances)
    activity = read_activity(args.activity)
    lef = read_lefs(args.lef)
    design = read_def(args.def_path)
    netlist = Netlist(design, lef)
    os.makedirs(args.out, exist_ok=True)

    missing = sorted(set(netlist.components) ^ set(instances))
    if missing:
        raise InputError(f"{len(missing)} cells differ between the DEF and the instance power, such as {missing[0]}")
    for name, row in instances.items():
        if row["cell"] != netlist.components[name]:
            raise InputError(f"{name} is {row['cell']} in the instance power and {netlist.components[name]} in the DEF")

    total_mw = figures[TOTAL_FIGURE]
    summed_w = {kind: sum(row[kind] for row in instances.values())
                for kind in ("internal", "switching", "leakage", "total")}

    # Power by class, as the report gives it
    rows = []
    for title, figures_of in (("class", CLASS_FIGURES), ("kind", KIND_FIGURES)):
        for name, key in figures_of:
            rows.append([title, name, f"{figures[key]:.3f}", share(figures[key], total_mw)])
        part_sum = sum(figures[key] for _, key in figures_of)
        rows.append([title, "sum", f"{part_sum:.3f}", share(part_sum, total_mw)])
    rows.append(["total", "power_mw", f"{total_mw:.3f}", "100.0"])
    rows.append(["total", "sum of instances", mw(summed_w["total"]), share(summed_w["total"] * 1e3, total_mw)])
    write_table(args.out, "power_by_class.csv", "Power by class from the sign-off report",
                ["group", "name", "mw", "percent"], rows)
    difference = summed_w["total"] * 1e3 - total_mw
    print(f"\nInstances sum to {summed_w['total'] * 1e3:.6f} mW against power_mw {total_mw:.6f} mW: "
          f"difference {difference:+.6f} mW ({100.0 * difference / total_mw:+.4f}%)")
    for name, key in KIND_FIGURES:
        print(f"  {name}: instances {summed_w[name] * 1e3:.6f} mW, report {figures[key]:.6f} mW")

    for root in CLOCK_PORTS:
        if root not in activity:
            raise InputError(f"{args.activity}: no activity of the clock port {root}")
    flops, clock_tree, gates, clock_nets = trace_clocks(netlist, CLOCK_PORTS)

    # Power by unit, named cells only
    units = defaultdict(lambda: {"cells": 0, "flops": 0, "macros": 0, "macro_w": 0.0, "internal": 0.0,
                                 "switching": 0.0, "leakage": 0.0, "total": 0.0})
    classes = defaultdict(lambda: {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0})
    for name, row in instances.items():
        master = row["cell"]
        unit = units[unit_of(name)]
        unit["cells"] += 1
        unit["flops"] += is_flop(master)
        if master.startswith("RM_"):
            unit["macros"] += 1
            unit["macro_w"] += row["total"]
        kind = classes[cell_class(name, master, clock_tree)]
        kind["cells"] += 1
        for part in ("internal", "switching", "leakage", "total"):
            unit[part] += row[part]
            kind[part] += row[part]
    order = sorted(units, key=lambda name: -units[name]["total"])
    rows = [[name, units[name]["cells"], units[name]["flops"], units[name]["macros"], mw(units[name]["macro_w"]),
             mw(units[name]["internal"]), mw(units[name]["switching"]), mw(units[name]["leakage"]),
             mw(units[name]["total"]), share(units[name]["total"], summed_w["total"])] for name in order]
    write_table(args.out, "power_by_unit.csv", "Power by unit (instance name)",
                ["unit", "cells", "flops", "macros", "macro_mw", "internal_mw", "switching_mw", "leakage_mw",
                 "total_mw", "percent"], rows)

    # Estimate: the synthesis cells without a unit name go to the units they feed
    owners = attribute_units(netlist, clock_nets)
    attributed = defaultdict(lambda: [0, 0.0])
    for inst, unit in owners.items():
        attributed[unit][0] += 1
        attributed[unit][1] += instances[inst]["total"]
    anonymous = units.get("synthesis cells without a unit name", {"cells": 0, "total": 0.0})
    rows = []
    for name in order:
        if name == "synthesis cells without a unit name":
            left_cells = anonymous["cells"] - len(owners)
            left_power = anonymous["total"] - sum(value[1] for value in attributed.values())
            rows.append([name + " (not reached)", left_cells, mw(left_power), 0, mw(0.0), mw(left_power),
                         share(left_power, summed_w["total"])])
            continue
        cells, power = attributed.get(name, (0, 0.0))
        whole = units[name]["total"] + power
        rows.append([name, units[name]["cells"], mw(units[name]["total"]), cells, mw(power), mw(whole),
                     share(whole, summed_w["total"])])
    rows.sort(key=lambda row: -float(row[5]))
    write_table(args.out, "power_by_unit_estimate.csv",
                "Power by unit with the unnamed synthesis cells given to the unit they feed (estimate)",
                ["unit", "named_cells", "named_mw", "added_cells", "added_mw", "total_mw", "percent"], rows)

    rows = [[name, value["cells"], mw(value["internal"]), mw(value["switching"]), mw(value["leakage"]),
             mw(value["total"]), share(value["total"], summed_w["total"])]
            for name, value in sorted(classes.items(), key=lambda item: -item[1]["total"])]
    write_table(args.out, "power_by_cell_class.csv", "Power by cell class",
                ["class", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "percent"], rows)

    # Flops by unit: gating, power and how often they load new data
    table = defaultdict(lambda: {"flops": 0, "gated": 0, "ungated": 0, "every_cycle": 0, "ungated_w": 0.0,
                                 "gated_w": 0.0, "rare": 0, "rare_w": 0.0})
    unclocked = [name for name, master in netlist.components.items() if is_flop(master) and name not in flops]
    for name, flop in flops.items():
        root_rate = activity[flop["root"]][0]
        for pin in ("CLK", "D"):
            if f"{name}.{pin}" not in activity:
                raise InputError(f"{args.activity}: no activity of {name}/{pin}")
        entry = table[unit_of(name)]
        entry["flops"] += 1
        power = instances[name]["total"]
        every_cycle = activity[f"{name}.CLK"][0] >= EVERY_CYCLE * root_rate
        entry["every_cycle"] += every_cycle
        if flop["gate"]:
            entry["gated"] += 1
            entry["gated_w"] += power
            continue
        entry["ungated"] += 1
        entry["ungated_w"] += power
        if activity[f"{name}.D"][0] / (root_rate / 2.0) < RARE_LOAD:
            entry["rare"] += 1
            entry["rare_w"] += power
    rows = []
    totals = defaultdict(float)
    for name in sorted(table, key=lambda name: -table[name]["ungated_w"]):
        entry = table[name]
        for key, value in entry.items():
            totals[key] += value
        rows.append(flop_row(name, entry))
    rows.append(flop_row("all", totals))
    write_table(args.out, "flops_by_unit.csv",
                f"Flops by unit: gating from the clock nets, clocked every cycle from the clock pin's activity, "
                f"rare loads under {RARE_LOAD:g} D toggles per cycle",
                ["unit", "flops", "gated", "ungated", "every_cycle", "ungated_mw", "ungated_mean_uw", "gated_mean_uw",
                 "ungated_rare", "ungated_rare_percent", "ungated_rare_mw"], rows)
    print(f"\nFlops without a clock (spare or tied): {len(unclocked)}; clock gates on the trees: {len(gates)}; "
          f"clock-tree buffers and inverters: {len(clock_tree)}")


def flop_row(name, entry):
    ungated = entry["ungated"]
    gated = entry["gated"]
    return [name, int(entry["flops"]), int(gated), int(ungated), int(entry["every_cycle"]), mw(entry["ungated_w"]),
            f"{entry['ungated_w'] * 1e6 / ungated:.2f}" if ungated else "",
            f"{entry['gated_w'] * 1e6 / gated:.2f}" if gated else "",
            int(entry["rare"]), share(entry["rare"], ungated), mw(entry["rare_w"])]


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError) as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        sys.exit(1)
