#!/usr/bin/env python3
"""GDS of a finished DEF: wires and pins by the kit's layer map, cells and SRAMs from the kit's GDS files."""

import argparse
import os
import re
import sys

import klayout.db as db

# The SRAM GDS files hold these cells empty on purpose.
EMPTY_ALLOWED = re.compile(
    r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")


def macro_masters(def_file):
    with open(def_file) as text:
        return sorted(set(re.findall(r"^\s*-\s+\S+\s+(RM_IHPSG13_\w+)", text.read(), re.M)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="sfb")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    masters = macro_masters(args.def_file)
    lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", f"{name}.lef") for name in masters]
    gds_files = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
    gds_files += [os.path.join(kit, "sg13g2_sram", "gds", f"{name}.gds") for name in masters]
    for path in lefs + gds_files:
        if not os.path.isfile(path):
            sys.exit(f"merge_gds: missing {path}")

    # Cells are left empty by the DEF reader, so that the GDS files fill them
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.join(platform, "sg13g2.map")
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: the DEF has no cell {args.top}")
    for path in gds_files:
        layout.read(path)

    used = set(top.called_cells())
    empty = [layout.cell(index).name for index in used
             if layout.cell(index).is_empty() and not EMPTY_ALLOWED.fullmatch(layout.cell(index).name)]
    if empty:
        sys.exit("merge_gds: no layout for " + ", ".join(sorted(empty)))

    # Library cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # No time stamps, so that a rebuild of the same DEF gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"merge_gds: {args.out}, {len(used)} cells under {args.top}, macros {' '.join(masters)}")


if __name__ == "__main__":
    main()
