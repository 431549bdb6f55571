#!/usr/bin/env python3
"""Spare cell clusters of a revision 1.2 DEF: reach, share and tie nets, and with --start what the ECO kept. With --used-table,
the metal-only change of revision 1.3 through the spares against the final DEF of revision 1.2. With --cluster-near, one
cluster must also stand by a given part of the logic, as that of reg_clk does in revision 2.0."""

import argparse
import csv
import re
import sys
import time
from collections import defaultdict

import check_decap_fill as layout

REACH_UM = 150.0
SHARE_PCT = 3.0
TIE_CELLS = {"sg13g2_tielo", "sg13g2_tiehi"}
MAX_TIE_LOADS = 8
SPARE_NAME = re.compile(r"^spare_c(\d+)_\S+$")
CLUSTER_NAME = re.compile(r"^spare_c(\d+)$")
SHOWN = 6
# The release's fanout limit, which a net that the change touches must keep
MAX_CHANGED_LOADS = 8
ORIENT_NAMES = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


def read_connections(design):
    nets = {}
    for words in design["sections"]["NETS"]:
        if len(words) < 3 or words[0] != "-":
            raise layout.CheckError(f"{design['path']}: cannot read net {' '.join(words[:4])!r}")
        terminals = []
        index = 2
        while index < len(words) and words[index] == "(":
            if index + 3 >= len(words) or words[index + 3] != ")":
                raise layout.CheckError(f"{design['path']}: net {words[1]} has a connection that cannot be read")
            terminals.append((words[index + 1], words[index + 2]))
            index += 4
        if words[index] not in ("+", ";"):
            raise layout.CheckError(f"{design['path']}: net {words[1]} has {words[index]!r} after its connections")
        nets[words[1]] = terminals
    return nets


def centre(component, lef):
    box = layout.component_box(component, lef)
    return ((box[0] + box[2]) / 2000, (box[1] + box[3]) / 2000)


def fail_list(results, what, items):
    for item in items[:SHOWN]:
        results.fail(f"{what}: {item}")
    if len(items) > SHOWN:
        results.fail(f"{what}: {len(items) - SHOWN} more")


def check(def_path, start_path, results, near=None):
    final = layout.read_def(def_path, sections=("COMPONENTS", "NETS"))
    components = layout.read_components(final)
    nets = read_connections(final)
    start_components = None
    if start_path:
        start_components = layout.read_components(layout.read_def(start_path, sections=("COMPONENTS",)))
    lef = layout.load_lefs(c["master"] for c in components.values())

    # Standard cells, spare cells and clusters
    cells = {name: component for name, component in components.items()
             if layout.kind_of(name, component["master"]) in (layout.CELL, layout.SPARE)}
    spares = {name: component for name, component in components.items() if layout.plain(name).startswith(layout.SPARE_PREFIX)}
    clusters = defaultdict(list)
    misnamed = set()
    for name, component in spares.items():
        match = SPARE_NAME.match(layout.plain(name))
        if not match or layout.kind_of(name, component["master"]) != layout.SPARE:
            misnamed.add(name)
        else:
            clusters[match.group(1)].append(name)
    fail_list(results, "spare names", [f"{name} ({spares[name]['master']}) is not named spare_cNN_ or is no logic cell"
                                       for name in sorted(misnamed)])
    ties = {name for name in spares if spares[name]["master"] in TIE_CELLS and name not in misnamed}
    logic = set(spares) - ties - misnamed
    cluster_of = {name: number for number, members in clusters.items() for name in members}
    if not clusters:
        results.fail("clusters: the DEF has no spare_cNN_ cells")

    # Reach of the clusters
    points = {}
    for number, members in clusters.items():
        centres = [centre(components[name], lef) for name in members]
        points[number] = (sum(x for x, _ in centres) / len(centres), sum(y for _, y in centres) / len(centres))
    worst = (0.0, None, None)
    far = []
    if points:
        for name, component in cells.items():
            x, y = centre(component, lef)
            distance, number = min((abs(x - px) + abs(y - py), number) for number, (px, py) in points.items())
            if distance > worst[0]:
                worst = (distance, name, number)
            if distance > REACH_UM:
                far.append((distance, name))
    if far:
        far.sort(reverse=True)
        results.fail(f"reach: cells beyond {REACH_UM:g} um of every cluster: {len(far)}, the farthest {far[0][1]} "
                     f"at {far[0][0]:.1f} um")
    results.figure("largest_distance_um", f"{worst[0]:.1f}")
    results.figure("largest_distance_cell", f"{worst[1]} (cluster c{worst[2]})" if worst[1] else "none")

    # One cluster by a given part of the logic, measured to the centre of that logic's cells
    if near:
        cluster, prefix = near
        match = CLUSTER_NAME.match(cluster)
        if not match:
            raise layout.CheckError(f"--cluster-near takes a cluster such as spare_c02, not {cluster!r}")
        logic_centres = [centre(component, lef) for name, component in cells.items()
                         if layout.plain(name).startswith(prefix)]
        if match.group(1) not in points:
            results.fail(f"cluster near logic: {cluster} has no cells")
        elif not logic_centres:
            results.fail(f"cluster near logic: no cell is named {prefix}*")
        else:
            px, py = points[match.group(1)]
            cx = sum(x for x, _ in logic_centres) / len(logic_centres)
            cy = sum(y for _, y in logic_centres) / len(logic_centres)
            gap = abs(px - cx) + abs(py - cy)
            reached = sum(1 for x, y in logic_centres if abs(x - px) + abs(y - py) <= REACH_UM)
            results.figure("near_cluster_logic_cells", len(logic_centres))
            results.figure("near_cluster_distance_um", f"{gap:.1f}")
            results.figure("near_cluster_logic_cells_within_reach", reached)
            if gap > REACH_UM:
                results.fail(f"cluster near logic: {cluster} at ({px:.1f}, {py:.1f}) um is {gap:.1f} um from the centre "
                             f"({cx:.1f}, {cy:.1f}) of the {len(logic_centres)} {prefix}* cells, more than {REACH_UM:g} um")

    # Share
    share = 100 * len(spares) / len(cells) if cells else 100.0
    if share > SHARE_PCT:
        results.fail(f"share: {len(spares)} spare and tie cells are {share:.2f}% of the {len(cells)} standard cells, "
                     f"more than {SHARE_PCT:g}%")
    results.figure("clusters", len(clusters))
    results.figure("spare_cells", len(logic))
    results.figure("tie_cells", len(ties))
    results.figure("standard_cells", len(cells))
    results.figure("spare_share_pct", f"{share:.2f}")

    # Tie nets
    pin_net = {}
    for net, terminals in nets.items():
        for terminal in terminals:
            pin_net[terminal] = net

    def way(owner, pin):
        if owner == "PIN" or owner not in components:
            return None
        return lef["macros"][components[owner]["master"]]["pins"].get(pin, (None, None))[0]

    untied, foreign, crowded, driven = [], [], [], []
    tie_nets = {}
    for name in sorted(ties):
        for pin, (direction, use) in lef["macros"][spares[name]["master"]]["pins"].items():
            if direction == "OUTPUT" and (name, pin) in pin_net:
                tie_nets[pin_net[(name, pin)]] = (name, pin)
    for net, (tie, tie_pin) in sorted(tie_nets.items()):
        loads = [terminal for terminal in nets[net] if terminal != (tie, tie_pin)]
        if len(loads) > MAX_TIE_LOADS:
            crowded.append(f"{net} of {tie} has {len(loads)} loads")
        for owner, pin in loads:
            if owner == "PIN" or not layout.plain(owner).startswith(layout.SPARE_PREFIX):
                foreign.append(f"{net} of {tie} reaches {'port' if owner == 'PIN' else 'cell'} {owner} {pin}")
    for name in sorted(logic):
        for pin, (direction, use) in lef["macros"][spares[name]["master"]]["pins"].items():
            if use in ("POWER", "GROUND"):
                continue
            net = pin_net.get((name, pin))
            if direction == "INPUT":
                if net is None:
                    untied.append(f"{name} {pin} is on no net")
                    continue
                drivers = [owner for owner, other in nets[net] if way(owner, other) == "OUTPUT"]
                if len(drivers) != 1 or drivers[0] not in ties or cluster_of[drivers[0]] != cluster_of[name]:
                    untied.append(f"{name} {pin} is on {net}, driven by {', '.join(drivers) or 'nothing'}, "
                                  f"not by one tie cell of c{cluster_of[name]}")
            elif direction == "OUTPUT" and net is not None and len(nets[net]) > 1:
                driven.append(f"{name} {pin} drives {net} ({len(nets[net]) - 1} other pins)")
    fail_list(results, "tied inputs", untied)
    fail_list(results, "tie loads", crowded)
    fail_list(results, "tie nets", foreign)
    fail_list(results, "open outputs", driven)
    results.figure("tie_nets", len(tie_nets))
    results.figure("most_tie_loads", max((len(nets[net]) - 1 for net in tie_nets), default=0))

    # The start's cells kept
    if start_components is not None:
        early = sorted(name for name in start_components if layout.plain(name).startswith(layout.SPARE_PREFIX))
        fail_list(results, "start", [f"{name} is a spare cell in the start" for name in early])
        lost, changed, moved = [], [], 0
        for name, component in start_components.items():
            if component["master"] in layout.FILLERS:
                continue
            now = components.get(name)
            if now is None:
                lost.append(name)
            elif now["master"] != component["master"]:
                changed.append(f"{name} is {now['master']}, was {component['master']}")
            elif (now["x"], now["y"], now["orient"]) != (component["x"], component["y"], component["orient"]):
                moved += 1
        fail_list(results, "start cells kept", [f"{name} of the start is not in the final" for name in lost] + changed)
        results.figure("start_cells_lost", len(lost))
        results.figure("start_cells_moved", moved)
    return len(clusters), worst[0], share


def port_directions(design):
    directions = {}
    for words in design["sections"]["PINS"]:
        if len(words) < 2 or words[0] != "-" or "DIRECTION" not in words:
            raise layout.CheckError(f"{design['path']}: cannot read the direction of pin {' '.join(words[:4])!r}")
        directions[words[1]] = words[words.index("DIRECTION") + 1]
    return directions


def check_metal_only(def_path, start_path, table_path, results):
    sections = ("COMPONENTS", "NETS", "PINS")
    final = layout.read_def(def_path, sections=sections)
    start = layout.read_def(start_path, sections=sections)
    components = layout.read_components(final)
    start_components = layout.read_components(start)
    nets = read_connections(final)
    start_nets = read_connections(start)
    ports = port_directions(final)
    lef = layout.load_lefs([c["master"] for c in components.values()] + [c["master"] for c in start_components.values()])

    # Every cell of the start in its place
    kept = []
    for name, component in sorted(start_components.items()):
        now = components.get(name)
        if now is None:
            kept.append(f"{name} of the start is not in the final")
        elif now["master"] != component["master"]:
            kept.append(f"{name} is {now['master']}, was {component['master']}")
        elif (now["x"], now["y"], now["orient"]) != (component["x"], component["y"], component["orient"]):
            kept.append(f"{name} is at ({now['x']} {now['y']}) {now['orient']}, was at "
                        f"({component['x']} {component['y']}) {component['orient']}")
    kept += [f"{name} ({components[name]['master']}) is new in the final" for name in sorted(set(components) - set(start_components))]
    fail_list(results, "cells kept", kept)
    results.figure("cells_compared", len(start_components))
    results.figure("cells_changed", len(kept))

    # The supply grid is left as it was: its special nets read the same, line for line.
    grids = []
    for path in (start_path, def_path):
        match = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", open(path).read(), re.M | re.S)
        if match is None:
            raise layout.CheckError(f"{path} has no SPECIALNETS section")
        grids.append(match.group(1).splitlines())
    grid_changes = [f"line {number + 1} of SPECIALNETS differs: {line.strip()[:80]}"
                    for number, (line, other) in enumerate(zip(grids[1], grids[0])) if line != other]
    if len(grids[0]) != len(grids[1]):
        grid_changes.append(f"SPECIALNETS has {len(grids[1])} lines, {len(grids[0])} in the start")
    fail_list(results, "grid kept", grid_changes)
    results.figure("grid_lines_compared", len(grids[0]))

    # Spare and tie cells by cluster
    spares = {}
    for name, component in components.items():
        match = SPARE_NAME.match(layout.plain(name))
        if match and layout.kind_of(name, component["master"]) == layout.SPARE:
            spares[name] = match.group(1)
    ties = {name for name in spares if components[name]["master"] in TIE_CELLS}
    logic = sorted(set(spares) - ties)
    if not logic:
        results.fail("clusters: the DEF has no spare_cNN_ cells")

    def pins_of(name):
        return {pin: direction for pin, (direction, use) in lef["macros"][components[name]["master"]]["pins"].items()
                if use not in ("POWER", "GROUND")}

    def is_driver(owner, pin):
        if owner == "PIN":
            return ports.get(pin) == "INPUT"
        return lef["macros"][components[owner]["master"]]["pins"].get(pin, ("INOUT",))[0] == "OUTPUT"

    def loads(net):
        return [terminal for terminal in nets[net] if not is_driver(*terminal)]

    pin_net = {terminal: net for net, terminals in nets.items() for terminal in terminals}
    start_pin_net = {terminal: net for net, terminals in start_nets.items() for terminal in terminals}
    tie_net_of = {}
    for name in ties:
        for pin, direction in pins_of(name).items():
            if direction == "OUTPUT" and (name, pin) in pin_net:
                tie_net_of[pin_net[(name, pin)]] = name

    # Used and unused spares
    table, unused_faults, used_faults = [], [], []
    used_count = 0
    for name in logic:
        pins = pins_of(name)
        cluster = spares[name]
        left = [pin for pin, direction in pins.items() if direction == "INPUT"
                and (pin_net.get((name, pin)) != start_pin_net.get((name, pin)) or pin_net.get((name, pin)) not in tie_net_of)]
        driving = [pin for pin, direction in pins.items() if direction == "OUTPUT"
                   and (name, pin) in pin_net and len(nets[pin_net[(name, pin)]]) > 1]
        used = bool(left or driving)
        used_count += used
        for pin, direction in sorted(pins.items()):
            net = pin_net.get((name, pin))
            if used:
                if net is None:
                    used_faults.append(f"{name} {pin} is on no net")
                elif direction == "OUTPUT" and not loads(net):
                    used_faults.append(f"{name} {pin} drives {net}, which has no load")
                elif direction != "OUTPUT" and sum(1 for terminal in nets[net] if is_driver(*terminal)) != 1:
                    used_faults.append(f"{name} {pin} is on {net}, which has "
                                       f"{sum(1 for terminal in nets[net] if is_driver(*terminal))} drivers")
            elif direction == "INPUT":
                tie = tie_net_of.get(net)
                if net is None:
                    unused_faults.append(f"{name} {pin} is on no net")
                elif tie is None or spares[tie] != cluster:
                    unused_faults.append(f"{name} {pin} is on {net}, which is no tie net of c{cluster}")
            elif net is not None and len(nets[net]) > 1:
                unused_faults.append(f"{name} {pin} drives {net}")
        table.append((name, cluster, "yes" if used else "no", pins))
    table += [(name, spares[name], "tie", pins_of(name)) for name in sorted(ties)]
    fail_list(results, "unused spares", unused_faults)
    fail_list(results, "used spares", used_faults)
    results.figure("spare_cells", len(logic))
    results.figure("used_spares", used_count)
    results.figure("unused_spares", len(logic) - used_count)
    for name, _, used, _ in table:
        if used == "yes":
            results.figure("used_spare", f"{name} {components[name]['master']}")

    # Tie nets and every net that the change touched
    crowded = [f"{net} of {tie} has {len(loads(net))} loads" for net, tie in sorted(tie_net_of.items())
               if len(loads(net)) > MAX_TIE_LOADS]
    foreign = [f"{net} of {tie} reaches {'port' if owner == 'PIN' else 'cell'} {owner} {pin}"
               for net, tie in sorted(tie_net_of.items()) for owner, pin in nets[net]
               if owner == "PIN" or not layout.plain(owner).startswith(layout.SPARE_PREFIX)]
    fail_list(results, "tie loads", crowded)
    fail_list(results, "tie nets", foreign)
    changed = sorted(net for net, terminals in nets.items() if sorted(terminals) != sorted(start_nets.get(net, [])))
    removed = sorted(set(start_nets) - set(nets))
    heavy = [f"{net} has {len(loads(net))} loads" for net in changed if len(loads(net)) > MAX_CHANGED_LOADS]
    fail_list(results, "changed nets", heavy)
    results.figure("tie_nets", len(tie_net_of))
    results.figure("most_tie_loads", max((len(loads(net)) for net in tie_net_of), default=0))
    results.figure("changed_nets", len(changed))
    results.figure("removed_nets", len(removed))
    results.figure("most_changed_net_loads", max((len(loads(net)) for net in changed), default=0))

    with open(table_path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["name", "master", "cluster", "x_um", "y_um", "orient", "used", "nets"])
        for name, cluster, used, pins in table:
            component = components[name]
            writer.writerow([name, component["master"], f"spare_c{cluster}", component["x"] / 1000, component["y"] / 1000,
                             ORIENT_NAMES[component["orient"]], used,
                             " ".join(f"{pin}={pin_net.get((name, pin), '-')}" for pin in sorted(pins))])
    return len(logic), used_count, len(changed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF after the ECO")
    parser.add_argument("--start", help="routed DEF before the ECO (revision 1.1, or 1.2 with --used-table)")
    parser.add_argument("--used-table", help="metal-only change through the spares: write the spare table with a used column here")
    parser.add_argument("--cluster-near", nargs=2, metavar=("CLUSTER", "PREFIX"),
                        help="cluster (such as spare_c02) whose point must lie within the reach of the centre of the cells "
                        "named PREFIX*")
    args = parser.parse_args()
    if args.used_table and not args.start:
        parser.error("--used-table needs --start")
    if args.used_table and args.cluster_near:
        parser.error("--cluster-near does not go with --used-table")
    started = time.time()
    results = layout.Results()
    summary = None
    try:
        if args.used_table:
            summary = check_metal_only(args.def_file, args.start, args.used_table, results)
        else:
            summary = check(args.def_file, args.start, results, args.cluster_near)
    except layout.CheckError as error:
        results.fail(f"check: {error}")
    except Exception as error:
        results.fail(f"check: {type(error).__name__}: {error}")

    results.figure("run_time_s", f"{time.time() - started:.1f}")
    for name, value in results.figures:
        print(f"FIGURE {name} {value}")
    for text in results.failures:
        print(f"FAIL {text}")
    if results.failures or summary is None:
        return 1
    if args.used_table:
        spare_cells, used, changed = summary
        print(f"PASS spares: every cell of the start in place, the grid as in the start, {used} of {spare_cells} spare cells used and wired, "
              f"the rest tied in their clusters, {changed} changed nets within {MAX_CHANGED_LOADS} loads, table in {args.used_table}")
        return 0
    clusters, distance, share = summary
    print(f"PASS spares: {clusters} clusters within {distance:.1f} um of every cell, {share:.2f}% of the cells, "
          f"every spare input on a tie of its cluster" + (", the start's cells kept" if args.start else "")
          + (f", {args.cluster_near[0]} by the {args.cluster_near[1]}* cells" if args.cluster_near else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
