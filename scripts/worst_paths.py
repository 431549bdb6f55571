#!/usr/bin/env python3
"""Worst path of each path group in the sign-off timing reports: setup at the slow corner, hold at the fast corner."""

import argparse
import os
import re
import sys

MODES = ["func", "shift", "mbist"]
CORNERS = {"setup": "slow_1p08V_125C", "hold": "fast_1p32V_m40C"}


def paths(text):
    """Yields (group, startpoint, endpoint, slack, cells) for every path of a report."""
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (\S+)", block, re.M)
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and group and slack):
            continue
        arrival = block.split("data arrival time")[0]
        # The data path starts at the launching flop's output, or at the port
        port = f" {start.group(1)} (in)"
        launch = arrival.split(port)[0] if port in arrival else arrival.split("/Q (")[0] if "/Q (" in arrival else ""
        cells = re.findall(r"\s\S+/\S+ \((sg13g2_\w+|RM_\w+)\)", arrival[len(launch):])
        yield group.group(1), start.group(1), end.group(1), float(slack.group(1)), cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", default="build/signoff/sfb/timing", help="sign-off's timing folder")
    args = parser.parse_args()

    missing = 0
    for check, corner in CORNERS.items():
        for mode in MODES:
            report = os.path.join(args.timing, mode, corner, f"{check}.rpt")
            if not os.path.isfile(report):
                print(f"FAIL {report} is missing")
                missing += 1
                continue
            worst = {}
            with open(report) as handle:
                for group, start, end, slack, cells in paths(handle.read()):
                    if group not in worst or slack < worst[group][2]:
                        worst[group] = (start, end, slack, cells)
            if not worst:
                print(f"FAIL no path in {report}")
                missing += 1
                continue
            for group, (start, end, slack, cells) in sorted(worst.items(), key=lambda item: item[1][2]):
                chain = " ".join(cell.replace("sg13g2_", "") for cell in cells)
                print(f"{check} {mode} {corner} {group}: {slack:+.3f} ns, {start} -> {end}, {len(cells)} cells: {chain}")
    if missing:
        sys.exit(1)


if __name__ == "__main__":
    main()
