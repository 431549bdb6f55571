#!/usr/bin/env python3
"""Pin, macro and spare-cell tables of a released layout, for the floorplan of revision 2.0."""
import argparse
import csv
import math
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


def cell_sizes():
    sizes = {}
    master_name = None
    for line in open(LEF).read().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            master_name = words[1]
        elif words[:1] == ["SIZE"] and master_name:
            sizes[master_name] = (float(words[1]), float(words[3]))
            master_name = None
    return sizes


def def_rows(text, units):
    rows = []
    for name, x, y, orient, count, step in re.findall(
            r"^ROW (\S+) \S+ (\d+) (\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        rows.append((int(x) / units, int(y) / units, int(count) * int(step) / units, orient))
    if not rows:
        sys.exit("no ROW statements in the DEF")
    return rows


def cover_rows(rows, text, units, first_prefix, first_cluster, reach):
    """Places the clusters of the table anew over the rows of a layout, so that every row site lies within the reach
    of a cluster, measured as the router goes (x plus y). The first cluster goes to the centre of the cells named
    first_prefix. The others go to a lattice of the diamonds that the reach draws, at the spacing and offset that
    leave the farthest row point nearest. Each cluster's cells are packed into four rows round its point."""
    import numpy

    sizes = cell_sizes()
    row_list = def_rows(text, units)
    row_height = 3.78
    site = 0.48
    points = []
    for x0, y, width, _ in row_list:
        steps = max(1, int(width // 10))
        points.extend((x0 + (i + 0.5) * width / steps, y + row_height / 2) for i in range(steps))
    grid = numpy.array(points)
    sample = grid[::5]
    row_spans = {}
    for x0, y, width, orient in row_list:
        row_spans.setdefault(round(y, 3), []).append((x0, x0 + width, orient))

    placed = components(text)
    logic = [(int(x) / units, int(y) / units) for name, _, _, x, y, _ in placed if name.startswith(first_prefix)]
    if not logic:
        sys.exit(f"no cell named {first_prefix}* in the DEF")
    target = (sum(x for x, _ in logic) / len(logic), sum(y for _, y in logic) / len(logic))

    clusters = []
    for row in rows:
        if row["cluster"] not in clusters:
            clusters.append(row["cluster"])
    clusters.remove(first_cluster)
    clusters.insert(0, first_cluster)

    def farthest(goals, where):
        centres = numpy.array(goals)
        gaps = numpy.abs(where[:, None, 0] - centres[None, :, 0]) + numpy.abs(where[:, None, 1] - centres[None, :, 1])
        return float(gaps.min(axis=1).max())

    def on_rows(x, y):
        gaps = numpy.abs(grid[:, 0] - x) + numpy.abs(grid[:, 1] - y)
        index = int(gaps.argmin())
        return (float(grid[index, 0]), float(grid[index, 1])), float(gaps[index])

    low_x, high_x = grid[:, 0].min(), grid[:, 0].max()
    low_y, high_y = grid[:, 1].min(), grid[:, 1].max()
    best = None
    for spacing in numpy.arange(0.80 * reach, reach + 1e-6, 0.02 * reach):
        for ox in numpy.arange(0, 2 * spacing, spacing / 6):
            for oy in numpy.arange(0, spacing, spacing / 6):
                goals = [target]
                for j in range(-1, int((high_y - low_y) / spacing) + 2):
                    y = low_y + oy + j * spacing
                    for i in range(-1, int((high_x - low_x) / (2 * spacing)) + 2):
                        x = low_x + ox + (spacing if j % 2 else 0) + i * 2 * spacing
                        if not (low_x - spacing <= x <= high_x + spacing and low_y - spacing <= y <= high_y + spacing):
                            continue
                        near, gap = on_rows(x, y)
                        if gap < spacing and abs(near[0] - target[0]) + abs(near[1] - target[1]) > spacing / 2:
                            goals.append(near)
                if len(goals) > len(clusters):
                    continue
                while len(goals) < len(clusters):
                    centres = numpy.array(goals)
                    gaps = (numpy.abs(sample[:, None, 0] - centres[None, :, 0])
                            + numpy.abs(sample[:, None, 1] - centres[None, :, 1])).min(axis=1)
                    goals.append(tuple(float(v) for v in sample[int(gaps.argmax())]))
                result = farthest(goals, sample)
                if best is None or result < best[0]:
                    best = (result, goals)
    if best is None:
        sys.exit(f"no lattice fits {len(clusters)} clusters")
    goals = [tuple(goal) for goal in best[1]]

    # Local moves: the goal nearest the farthest row point steps toward it while the farthest distance shrinks
    current = farthest(goals, sample)
    for _ in range(400):
        centres = numpy.array(goals)
        gaps = numpy.abs(sample[:, None, 0] - centres[None, :, 0]) + numpy.abs(sample[:, None, 1] - centres[None, :, 1])
        far_point = sample[int(gaps.min(axis=1).argmax())]
        order = numpy.argsort(numpy.abs(centres[:, 0] - far_point[0]) + numpy.abs(centres[:, 1] - far_point[1]))
        improved = False
        for index in order[:3]:
            if index == 0:
                continue
            gx, gy = goals[index]
            for step in (20.0, 10.0, 5.0):
                moved, _ = on_rows(gx + step * numpy.sign(far_point[0] - gx), gy + step * numpy.sign(far_point[1] - gy))
                trial = list(goals)
                trial[index] = moved
                result = farthest(trial, sample)
                if result < current - 1e-3:
                    goals, current, improved = trial, result, True
                    break
            if improved:
                break
        if not improved:
            break

    # Cells of a cluster packed into four rows, widest first
    def packed(cells):
        order = sorted(cells, key=lambda c: -sizes[c["master"]][0])
        widths = [0.0] * 4
        spots = []
        for cell in order:
            line = min(range(4), key=lambda k: widths[k])
            spots.append((cell, widths[line], line))
            widths[line] += round(sizes[cell["master"]][0] / site) * site
        return spots, max(widths)

    def place(spots, width, goal, taken):
        base_x = round((goal[0] - width / 2 - row_list[0][0]) / site) * site + row_list[0][0]
        base_y = round((goal[1] - 2 * row_height - row_list[0][1]) / row_height) * row_height + row_list[0][1]
        for ring in range(0, 80):
            for step_y in range(-ring, ring + 1):
                for step_x in ((range(-ring, ring + 1)) if abs(step_y) == ring else (-ring, ring)):
                    x = base_x + 4 * step_x * site
                    y = round(base_y + step_y * row_height, 3)
                    boxes = []
                    for cell, offset, line in spots:
                        width_cell, height_cell = sizes[cell["master"]]
                        cell_y = round(y + line * row_height, 3)
                        spans = [span for span in row_spans.get(cell_y, [])
                                 if span[0] - 1e-6 <= x + offset and x + offset + width_cell <= span[1] + 1e-6]
                        box = (x + offset, cell_y, x + offset + width_cell, cell_y + height_cell)
                        if not spans or any(box[0] < t[2] + 2 and t[0] - 2 < box[2] and box[1] < t[3] and t[1] < box[3]
                                            for t in taken):
                            boxes = None
                            break
                        boxes.append((cell, box, spans[0][2]))
                    if boxes:
                        centre = (sum((b[0] + b[2]) / 2 for _, b, _ in boxes) / len(boxes),
                                  sum((b[1] + b[3]) / 2 for _, b, _ in boxes) / len(boxes))
                        return boxes, centre
        return None, None

    # The link registers of sb_* and out_* fill the rows of their pins from the core edge inwards, so no cluster goes
    # within 60 um of the edge beside those pins.
    core_x0 = min(x0 for x0, _, _, _ in row_list)
    core_x1 = max(x0 + width for x0, _, width, _ in row_list)
    edges = []
    for prefix, west in (("sb_", True), ("out_", False)):
        ys = [pin["y_um"] for pin in pins(text, units) if pin["name"].startswith(prefix)]
        if ys:
            x0, x1 = (core_x0 - 10, core_x0 + 60) if west else (core_x1 - 60, core_x1 + 10)
            edges.append((x0, min(ys) - 8, x1, max(ys) + 8))

    packing = {}
    placed_boxes = {}
    centres = {}
    for cluster, goal in zip(clusters, goals):
        packing[cluster] = packed([row for row in rows if row["cluster"] == cluster])
        taken = edges + [box for boxes in placed_boxes.values() for _, box, _ in boxes]
        boxes, centre = place(*packing[cluster], goal, taken)
        if boxes is None:
            sys.exit(f"no room on the rows for {cluster} near ({goal[0]:.1f}, {goal[1]:.1f})")
        placed_boxes[cluster] = boxes
        centres[cluster] = centre

    # Clusters step toward the farthest row point while that shortens the farthest distance
    current = farthest(list(centres.values()), grid)
    for _ in range(1000):
        names = list(centres)
        array = numpy.array([centres[name] for name in names])
        gaps = numpy.abs(grid[:, None, 0] - array[None, :, 0]) + numpy.abs(grid[:, None, 1] - array[None, :, 1])
        far_point = grid[int(gaps.min(axis=1).argmax())]
        order = numpy.argsort(numpy.abs(array[:, 0] - far_point[0]) + numpy.abs(array[:, 1] - far_point[1]))
        improved = False
        for index in order[:6]:
            name = names[index]
            if name == first_cluster:
                continue
            cx, cy = centres[name]
            sx, sy = numpy.sign(far_point[0] - cx), numpy.sign(far_point[1] - cy)
            for step, kx, ky in [(step, kx, ky) for step in (36.0, 24.0, 12.0, 6.0) for kx, ky in ((1, 1), (1, 0), (0, 1))]:
                goal = (cx + step * kx * sx, cy + step * ky * sy)
                taken = edges + [box for other, boxes in placed_boxes.items() if other != name for _, box, _ in boxes]
                boxes, centre = place(*packing[name], goal, taken)
                if boxes is None:
                    continue
                trial = dict(centres)
                trial[name] = centre
                result = farthest(list(trial.values()), grid)
                if result < current - 1e-3:
                    centres, current, improved = trial, result, True
                    placed_boxes[name] = boxes
                    break
            if improved:
                break
        if not improved:
            break

    for boxes in placed_boxes.values():
        for cell, box, orient in boxes:
            cell["x_um"] = round(box[0], 3)
            cell["y_um"] = round(box[1], 3)
            cell["orient"] = orient
    centres = list(centres.values())
    # Row stretches still beyond the reach, less a margin, are kept free of cells by placement blockages
    array = numpy.array(centres)
    gaps = []
    for x0, y, width, _ in row_list:
        xs = numpy.arange(x0 + 0.5, x0 + width, 1.0)
        if not len(xs):
            continue
        distance = (numpy.abs(xs[:, None] - array[None, :, 0])
                    + numpy.abs(y + row_height / 2 - array[None, :, 1])).min(axis=1)
        outside = distance > reach - 0.5
        start = None
        for index, flag in enumerate(list(outside) + [False]):
            if flag and start is None:
                start = index
            elif not flag and start is not None:
                gaps.append((round(max(x0, xs[start] - 1.5), 3), round(y, 3),
                             round(min(x0 + width, xs[index - 1] + 1.5), 3), round(y + row_height, 3)))
                start = None
    worst = farthest(centres, grid)
    blocked = sum((g[2] - g[0]) * (g[3] - g[1]) for g in gaps)
    print(f"{len(clusters)} clusters over {len(points)} row points, farthest row point {worst:.1f} um from a cluster "
          f"centre (x plus y); {len(gaps)} row stretches of {blocked:.0f} um2 beyond {reach - 0.5:g} um are blocked")
    return gaps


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
    parser.add_argument("--cover-rows", action="store_true",
                        help="place the clusters anew over the rows of --logic-def, --move-cluster first")
    parser.add_argument("--reach", type=float, default=150.0)
    parser.add_argument("--gaps", help="CSV of the row stretches beyond the reach, for placement blockages")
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
        if args.cover_rows:
            logic_text = open(args.logic_def).read()
            gaps = cover_rows(rows, logic_text, def_units(logic_text), args.logic_prefix, args.move_cluster, args.reach)
            if not args.gaps:
                sys.exit("--cover-rows needs --gaps for the row stretches beyond the reach")
            write([{"x0_um": g[0], "y0_um": g[1], "x1_um": g[2], "y1_um": g[3]} for g in gaps] or
                  [{"x0_um": 0.0, "y0_um": 0.0, "x1_um": 0.0, "y1_um": 0.0}], args.gaps, note)
            note += (f", clusters placed anew over the rows of {args.logic_def}, {args.move_cluster} at its "
                     f"{args.logic_prefix} cells")
        elif args.move_cluster:
            logic_text = open(args.logic_def).read()
            move_cluster(rows, logic_text, def_units(logic_text), args.move_cluster, args.logic_prefix, 10.0)
            note += f", with {args.move_cluster} moved to the {args.logic_prefix} cells of {args.logic_def}"
        write(rows, args.spares, note)


if __name__ == "__main__":
    main()
