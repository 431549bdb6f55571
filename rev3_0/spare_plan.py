#!/usr/bin/env python3
"""Spare clusters of revision 3.0 over the rows of its floorplan, run by rev3_0/flow/floorplan.tcl.

Every cluster repeats the first cluster of revision 2.0 (rev2_0/spares.csv: its cells, their offsets, rows and tie
connections). Clusters go, one at a time, where they bring the most uncovered row length within the reach
(Manhattan distance from the cluster's centre, as the spare check measures it), until every row is covered, no
place adds any, or the given number stands; a cluster that adds nothing to the others is then dropped. Row
stretches that stay out of reach are written as gaps, which the floorplan blocks, so that no cell can stand there. The sampling step (half a cluster's width) is the margin between the reach and the check's limit."""

import argparse
import csv
import sys

import numpy as np

SAMPLE_STEP = 9.6
CANDIDATE_STEP = 19.2
BIN = 2.0
# Weight of a row sample in front of an SRAM's pins against one elsewhere
PIN_WEIGHT = 10.0


def read_pattern(path):
    with open(path) as table:
        rows = [row for row in csv.DictReader(line for line in table if not line.startswith("#"))]
    cells = [row for row in rows if row["cluster"] == "spare_c00"]
    if not cells:
        sys.exit(f"spare_plan.py: {path} has no cluster spare_c00")
    x0 = min(float(row["x_um"]) for row in cells)
    y0 = min(float(row["y_um"]) for row in cells)
    return [dict(row, dx=float(row["x_um"]) - x0, dy=float(row["y_um"]) - y0) for row in cells]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rows", required=True, help="row boxes, one 'x0 y0 x1 y1' a line, in um")
    parser.add_argument("--pattern", required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--site", type=float, required=True)
    parser.add_argument("--row-height", type=float, required=True)
    parser.add_argument("--core", type=float, nargs=2, required=True, help="core's south-west corner")
    parser.add_argument("--keep-clear", type=float, nargs="*", default=[], help="boxes x0 y0 x1 y1 ... kept free")
    parser.add_argument("--cell-width", type=float, default=2.4, help="widest single cell of the pattern's rows")
    parser.add_argument("--clusters", type=int, required=True, help="most clusters; what they leave is blocked")
    parser.add_argument("--macros", type=float, nargs="*", default=[],
                        help="SRAM boxes x0 y0 x1 y1 and pin side (1 north, 0 south), five numbers each")
    parser.add_argument("--pin-reach", type=float, default=20.0,
                        help="rows this close to an SRAM's pin edge must be covered, since the antenna diodes stand there")
    parser.add_argument("--spares", required=True)
    parser.add_argument("--gaps", required=True)
    args = parser.parse_args()

    pattern = read_pattern(args.pattern)
    width = max(cell["dx"] for cell in pattern) + args.cell_width
    pattern_rows = int(round(max(cell["dy"] for cell in pattern) / args.row_height)) + 1
    keep = [args.keep_clear[i:i + 4] for i in range(0, len(args.keep_clear), 4)]

    rows = {}
    with open(args.rows) as text:
        for line in text:
            x0, y0, x1, y1 = (float(value) for value in line.split())
            index = int(round((y0 - args.core[1]) / args.row_height))
            rows.setdefault(index, []).append((x0, x1))
    if not rows:
        sys.exit("spare_plan.py: no rows")

    # Samples along every row
    samples = []
    for index, segments in rows.items():
        y = args.core[1] + (index + 0.5) * args.row_height
        for x0, x1 in segments:
            x = x0 + SAMPLE_STEP / 2
            while x < x1:
                samples.append((x, y, index))
                x += SAMPLE_STEP
    samples = np.array(samples)

    # Rows in front of the SRAM pins weigh most: the routing's antenna diodes are placed at those pins, after the
    # blockages of the gaps are gone.
    weights = np.ones(len(samples))
    near_pins = np.zeros(len(samples), dtype=bool)
    for i in range(0, len(args.macros), 5):
        x0, y0, x1, y1, north = args.macros[i:i + 5]
        edge = y1 if north else y0
        near_pins |= ((samples[:, 0] >= x0 - args.pin_reach) & (samples[:, 0] <= x1 + args.pin_reach)
                      & (np.abs(samples[:, 1] - edge) <= args.pin_reach))
    weights[near_pins] = PIN_WEIGHT

    # Candidate corners: even rows (the pattern starts in an unflipped row), whole pattern on rows, clear of keeps
    candidates = []
    for index in sorted(rows):
        if index % 2:
            continue
        y = args.core[1] + index * args.row_height
        for x0, x1 in rows[index]:
            steps = int(np.ceil((x0 - args.core[0]) / CANDIDATE_STEP - 1e-9))
            x = args.core[0] + steps * CANDIDATE_STEP
            while x + width <= x1 + 1e-6:
                fits = all(any(a <= x + 1e-6 and x + width <= b + 1e-6 for a, b in rows.get(index + k, []))
                           for k in range(pattern_rows))
                top = y + pattern_rows * args.row_height
                clear = all(x + width <= k[0] or k[2] <= x or top <= k[1] or k[3] <= y for k in keep)
                if fits and clear:
                    candidates.append((x, y))
                x += CANDIDATE_STEP
    if not candidates:
        sys.exit("spare_plan.py: no place takes a cluster")
    candidates = np.array(candidates)
    centre_dx = np.mean([cell["dx"] for cell in pattern]) + args.cell_width / 2
    centre_dy = np.mean([cell["dy"] for cell in pattern]) + args.row_height / 2
    centres = candidates + np.array([centre_dx, centre_dy])

    # Manhattan reach is a square in (x + y, x - y); count uncovered samples in it by prefix sums
    su = samples[:, 0] + samples[:, 1]
    sv = samples[:, 0] - samples[:, 1]
    cu = centres[:, 0] + centres[:, 1]
    cv = centres[:, 0] - centres[:, 1]
    u0, v0 = min(su.min(), cu.min()) - args.reach - BIN, min(sv.min(), cv.min()) - args.reach - BIN
    nu = int((max(su.max(), cu.max()) + args.reach - u0) / BIN) + 3
    nv = int((max(sv.max(), cv.max()) + args.reach - v0) / BIN) + 3
    iu = ((su - u0) / BIN).astype(int)
    iv = ((sv - v0) / BIN).astype(int)
    lo_u = np.clip(np.ceil((cu - args.reach - u0) / BIN).astype(int), 0, nu - 1)
    hi_u = np.clip(np.floor((cu + args.reach - u0) / BIN).astype(int), 0, nu - 1)
    lo_v = np.clip(np.ceil((cv - args.reach - v0) / BIN).astype(int), 0, nv - 1)
    hi_v = np.clip(np.floor((cv + args.reach - v0) / BIN).astype(int), 0, nv - 1)

    uncovered = np.ones(len(samples), dtype=bool)
    usable = np.ones(len(candidates), dtype=bool)
    chosen = []
    while uncovered.any() and len(chosen) < args.clusters:
        grid = np.zeros((nu + 1, nv + 1))
        np.add.at(grid, (iu[uncovered] + 1, iv[uncovered] + 1), weights[uncovered])
        grid = grid.cumsum(0).cumsum(1)
        gain = (grid[hi_u + 1, hi_v + 1] - grid[lo_u, hi_v + 1] - grid[hi_u + 1, lo_v] + grid[lo_u, lo_v])
        gain[~usable] = -1
        best = int(np.argmax(gain))
        if gain[best] <= 0:
            break
        chosen.append(best)
        reach = np.abs(samples[:, 0] - centres[best, 0]) + np.abs(samples[:, 1] - centres[best, 1]) <= args.reach
        uncovered &= ~reach
        # no other cluster overlaps this one
        bx, by = candidates[best]
        overlap = ((np.abs(candidates[:, 0] - bx) < width + args.site)
                   & (np.abs(candidates[:, 1] - by) < pattern_rows * args.row_height))
        usable &= ~overlap

    # Each cluster in turn moves to where it reaches the most samples that no other cluster reaches, for as long as
    # a pass gains
    def reached(item):
        return np.abs(samples[:, 0] - centres[item, 0]) + np.abs(samples[:, 1] - centres[item, 1]) <= args.reach

    def overlaps(item, others):
        return any(abs(candidates[item, 0] - candidates[other, 0]) < width + args.site
                   and abs(candidates[item, 1] - candidates[other, 1]) < pattern_rows * args.row_height
                   for other in others)

    counts = np.zeros(len(samples), dtype=int)
    for item in chosen:
        counts += reached(item)
    for _ in range(8):
        before = weights[counts > 0].sum()
        for position, item in enumerate(list(chosen)):
            counts -= reached(item)
            alone = counts == 0
            grid = np.zeros((nu + 1, nv + 1))
            np.add.at(grid, (iu[alone] + 1, iv[alone] + 1), weights[alone])
            grid = grid.cumsum(0).cumsum(1)
            gain = (grid[hi_u + 1, hi_v + 1] - grid[lo_u, hi_v + 1] - grid[hi_u + 1, lo_v] + grid[lo_u, lo_v])
            others = chosen[:position] + chosen[position + 1:]
            for best in np.argsort(-gain, kind="stable")[:200]:
                if not overlaps(best, others):
                    break
            else:
                best = item
            if gain[best] > gain[item]:
                chosen[position] = int(best)
            counts += reached(chosen[position])
        if weights[counts > 0].sum() <= before:
            break
    uncovered = counts == 0

    # A cluster whose every sample another cluster also reaches is dropped
    for item in list(chosen):
        others = [other for other in chosen if other != item]
        mine = np.abs(samples[:, 0] - centres[item, 0]) + np.abs(samples[:, 1] - centres[item, 1]) <= args.reach
        if not others:
            continue
        near = np.zeros(len(samples), dtype=bool)
        for other in others:
            near |= np.abs(samples[:, 0] - centres[other, 0]) + np.abs(samples[:, 1] - centres[other, 1]) <= args.reach
        if not (mine & ~near).any():
            chosen.remove(item)
    uncovered = np.ones(len(samples), dtype=bool)
    for item in chosen:
        uncovered &= ~reached(item)
    # Spares, clusters numbered south to north, west to east
    order = sorted(chosen, key=lambda item: (candidates[item][1], candidates[item][0]))
    with open(args.spares, "w") as out:
        out.write("# written by rev3_0/spare_plan.py from the floorplan's rows, in the pattern of spare_c00 of "
                  f"{args.pattern}\n")
        out.write("name,master,cluster,x_um,y_um,orient,pins\n")
        for number, item in enumerate(order):
            label = f"spare_c{number:02d}"
            bx, by = candidates[item]
            for cell in pattern:
                name = cell["name"].replace("spare_c00", label)
                pins = cell["pins"].replace("spare_c00", label)
                out.write(f"{name},{cell['master']},{label},{bx + cell['dx']:.3f},{by + cell['dy']:.3f},"
                          f"{cell['orient']},{pins}\n")

    # Gaps: runs of uncovered samples along a row
    gaps = []
    for index in sorted(rows):
        y0 = args.core[1] + index * args.row_height
        xs = sorted(samples[(samples[:, 2] == index) & uncovered][:, 0])
        run = None
        for x in xs:
            a, b = x - SAMPLE_STEP / 2, x + SAMPLE_STEP / 2
            if run and abs(a - run[1]) < 1e-6:
                run[1] = b
            else:
                if run:
                    gaps.append((run[0], y0, run[1], y0 + args.row_height))
                run = [a, b]
        if run:
            gaps.append((run[0], y0, run[1], y0 + args.row_height))
    with open(args.gaps, "w") as out:
        out.write("x0_um,y0_um,x1_um,y1_um\n")
        for gap in gaps:
            out.write(",".join(f"{value:.3f}" for value in gap) + "\n")
    if (uncovered & near_pins).any():
        x, y, _ = samples[uncovered & near_pins][0]
        sys.exit(f"spare_plan.py: {int((uncovered & near_pins).sum())} row samples in front of the SRAM pins are out of "
                 f"reach, the first at ({x:.1f}, {y:.1f}) um")
    covered = 100.0 * (1 - uncovered.mean())
    print(f"Spares: {len(chosen)} clusters of {len(pattern)} cells, {covered:.2f}% of the row samples within "
          f"{args.reach:g} um, {len(gaps)} gaps")


if __name__ == "__main__":
    main()
