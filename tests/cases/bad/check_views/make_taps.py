#!/usr/bin/env python3
"""Supply tap table of a DEF, as check_views writes it, with the third south tap 1 um east of its pin."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../../scripts"))
import check_views

SHIFT_UM = 1.0


def main():
    def_file, out = sys.argv[1:3]
    layout = check_views.read_def(def_file)
    rows = check_views.tap_rows(layout["pins"], layout["die"][3] - layout["die"][1])
    south = [row for row in rows if row["edge"] == "south"]
    south[2]["x"] += SHIFT_UM
    with open(out, "w") as stream:
        stream.write(check_views.format_taps(rows, check_views.display_path(def_file)))
    print(f"make_taps: {out}, {south[2]['net']} south tap moved to x {south[2]['x']:.2f}")


if __name__ == "__main__":
    main()
