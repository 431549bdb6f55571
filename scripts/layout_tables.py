#!/usr/bin/env python3
"""Pin, macro and spare-cell tables of a released layout, for the floorplan of revision 2.0."""
import argparse
import csv
import re
import sys


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = re.search(rf"^END {name}", text, re.M)
    if not start or not end:
        sys.exit(f"no {name} section in the DEF")
    return text[start.end():end.start()]


def statements(body):
    return [s.strip() for s in body.split(";") if s.strip().startswith("-")]


def def_units(text):
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        sys.exit("no UNITS line in the DEF")
    return int(match.group(1))


def pins(text, units):
    rows = []
    for item in statements(section(text, "PINS")):
        if "+ SPECIAL" in item:
            continue
        name = item.split()[1]
        direction = re.search(r"\+ DIRECTION (\w+)", item)
        layer = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", item)
        if not direction or len(layer) != 1 or len(place) != 1:
            sys.exit(f"pin {name}: expected one direction, one shape and one place")
        layer_name, *box = layer[0]
        x, y, orient = place[0]
        if orient != "N":
            sys.exit(f"pin {name}: orientation {orient}, only N is handled")
        x0, y0, x1, y1 = (int(v) for v in box)
        rows.append({
            "name": name,
            "direction": direction.group(1),
            "layer": layer_name,
            "x_um": (int(x) + (x0 + x1) / 2) / units,
            "y_um": (int(y) + (y0 + y1) / 2) / units,
            "width_um": (x1 - x0) / units,
            "height_um": (y1 - y0) / units,
        })
    return rows


def components(text):
    found = []
    for item in statements(section(text, "COMPONENTS")):
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", item, re.S)
        if match:
            found.append(match.groups())
    return found


def macros(text, units):
    rows = []
    for name, master, _, x, y, orient in components(text):
        if master.startswith("RM_IHPSG13"):
            rows.append({"name": name, "master": master, "x_um": int(x) / units, "y_um": int(y) / units,
                         "orient": orient})
    if not rows:
        sys.exit("no SRAM macro in the DEF")
    return rows


def spares(text, units, prefix):
    cells = {name: (master, int(x) / units, int(y) / units, orient)
             for name, master, _, x, y, orient in components(text) if name.startswith(prefix)}
    if not cells:
        sys.exit(f"no cell named {prefix}* in the DEF")
    pins_of = {name: [] for name in cells}
    for item in statements(section(text, "NETS")):
        net = item.split()[1]
        members = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
        spare_members = [(inst, pin) for inst, pin in members if inst in cells]
        if not spare_members:
            continue
        # Nets shared with the rest of the design are the ECO's; the table keeps only the spares' own ties.
        if len(spare_members) != len(members):
            continue
        for inst, pin in spare_members:
            pins_of[inst].append(f"{pin}={net}")
    rows = []
    for name, (master, x, y, orient) in sorted(cells.items()):
        cluster = re.match(rf"({prefix}c\d+)", name)
        if not cluster:
            sys.exit(f"spare cell {name} has no cluster in its name")
        rows.append({"name": name, "master": master, "cluster": cluster.group(1), "x_um": x, "y_um": y,
                     "orient": orient, "pins": " ".join(sorted(pins_of[name]))})
    return rows


def move_cluster(rows, text, units, cluster, prefix, halo):
    """Moves a spare cluster, whole rows and sites at a time, to the nearest clear spot by the centre of the cells
    whose names start with prefix."""
    members = [row for row in rows if row["cluster"] == cluster]
    if not members:
        sys.exit(f"no spare cluster {cluster}")
    placed = components(text)
    logic = [(int(x) / units, int(y) / units) for name, master, _, x, y, _ in placed if name.startswith(prefix)]
    if not logic:
        sys.exit(f"no cell named {prefix}* in the DEF")
    target_x = sum(x for x, _ in logic) / len(logic)
    target_y = sum(y for _, y in logic) / len(logic)
    sizes = {}
    master_name = None
    for line in open(LEF).read().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            master_name = words[1]
        elif words[:1] == ["SIZE"] and master_name:
            sizes[master_name] = (float(words[1]), float(words[3]))
            master_name = None
    blocked = []
    for name, master, _, x, y, _ in placed:
        if master.startswith("RM_IHPSG13"):
            match = re.search(rf"MACRO {master}.*?SIZE ([\d.]+) BY ([\d.]+)", open(sram_lef(master)).read(), re.S)
            width, height = float(match.group(1)), float(match.group(2))
            x0, y0 = int(x) / units, int(y) / units
            blocked.append((x0 - halo, y0 - halo, x0 + width + halo, y0 + height + halo))
    others = [row for row in rows if row["cluster"] != cluster]
    for row in others:
        width, height = sizes[row["master"]]
        blocked.append((row["x_um"] - 5, row["y_um"] - 5, row["x_um"] + width + 5, row["y_um"] + height + 5))
    core = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text, re.M)
    die_x, die_y = int(core.group(1)) / units, int(core.group(2)) / units
    box = (min(r["x_um"] for r in members), min(r["y_um"] for r in members),
           max(r["x_um"] + sizes[r["master"]][0] for r in members), max(r["y_um"] + sizes[r["master"]][1] for r in members))
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    best = None
    for rows_up in range(-40, 41, 2):
        for sites in range(-400, 401, 5):
            dx, dy = sites * 0.48, rows_up * 3.78 + round((target_y - centre[1]) / 7.56) * 7.56
            dx += round((target_x - centre[0]) / 0.48) * 0.48
            moved = (box[0] + dx, box[1] + dy, box[2] + dx, box[3] + dy)
            if moved[0] < 40 or moved[1] < 20 or moved[2] > die_x - 40 or moved[3] > die_y - 20:
                continue
            if any(moved[0] < b[2] and b[0] < moved[2] and moved[1] < b[3] and b[1] < moved[3] for b in blocked):
                continue
            distance = abs(centre[0] + dx - target_x) + abs(centre[1] + dy - target_y)
            if best is None or distance < best[0]:
                best = (distance, dx, dy)
    if best is None:
        sys.exit(f"no clear spot for {cluster}")
    for row in members:
        row["x_um"] = round(row["x_um"] + best[1], 3)
        row["y_um"] = round(row["y_um"] + best[2], 3)
    print(f"{cluster}: moved by {best[1]:.2f}, {best[2]:.2f} um, centre {best[0]:.1f} um from the {prefix}* cells' centre "
          f"({target_x:.1f}, {target_y:.1f})")


LEF = "/opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"


def sram_lef(master):
    return f"/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{master}.lef"


def write(rows, path, note):
    with open(path, "w", newline="") as handle:
        handle.write(f"# {note}\n")
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        for row in rows:
            writer.writerow({key: (f"{value:.3f}" if isinstance(value, float) else value) for key, value in row.items()})


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pins")
    parser.add_argument("--macros")
    parser.add_argument("--spares")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--move-cluster", help="spare cluster to move into the logic of --logic-def")
    parser.add_argument("--logic-def", help="DEF whose cells of --logic-prefix set the moved cluster's place")
    parser.add_argument("--logic-prefix", default="u_regport_reg")
    args = parser.parse_args()
    text = open(args.def_file).read()
    units = def_units(text)
    note = f"written by scripts/layout_tables.py from {args.def_file}"
    if args.pins:
        write(pins(text, units), args.pins, note)
    if args.macros:
        write(macros(text, units), args.macros, note)
    if args.spares:
        rows = spares(text, units, args.spare_prefix)
        if args.move_cluster:
            logic_text = open(args.logic_def).read()
            move_cluster(rows, logic_text, def_units(logic_text), args.move_cluster, args.logic_prefix, 10.0)
            note += f", with {args.move_cluster} moved to the {args.logic_prefix} cells of {args.logic_def}"
        write(rows, args.spares, note)


if __name__ == "__main__":
    main()
