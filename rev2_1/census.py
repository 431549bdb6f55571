#!/usr/bin/env python3
"""Group the rows of rev2_1/census.tcl by path group and write the census tables (reStructuredText).

Each setup row is one endpoint's worst path. Groups: SRAM reads (from a macro), SRAM writes (into a macro), the link
ports (sb_*), the output ports (out_*), the other ports, scan_en, the BIST compare, crossings (paths between clocks or
under a set_max_delay), and register to register by start and end unit. For every group the table gives the endpoints
under the bound, those under zero, and the worst path split into clock skew and the common-path credit, the derate's
share (an estimate: 5% of each late and early delay), clock-to-output, cell delay, wire delay, logic depth and the
largest fanout. Fails on a row that it cannot read or a file with no header.
"""
import argparse
import re
import sys

COLUMNS = ("check mode corner slack start end start_clock end_clock launch_latency launch_step capture_latency crpr "
           "clk_skew data_delay cell_delay wire_delay depth max_fanout").split()


def strip_index(name):
    return re.sub(r"\\?\[[0-9]+\\?\]", "", name)


def unit(pin):
    """Unit of a register pin, in the terms of the plan"""
    name = strip_index(pin.rsplit("/", 1)[0])
    name = re.sub(r"\$.*", "", name)
    if re.search(r"\.u_lane[01]?\.(product_q|low_q|high_q)$", name):
        return "polyphase lane product" if "u_polyphase" in name else "DCT lane product"
    if re.search(r"\.u_lane[01]?\.(acc_q|first_sum_q|first_q)$", name):
        return "polyphase accumulate" if "u_polyphase" in name else "DCT accumulate"
    if re.search(r"\.u_lane[01]?\.sample_q$", name):
        return "polyphase lane sample"
    if re.search(r"u_dct\.(lane_sample_q|broadcast_q|lane_first_sum_q|lane_first_q)$", name):
        return "DCT broadcast"
    if name.startswith("u_merge_gain."):
        return "merge"
    parts = name.split(".")
    if re.match(r"u_\w+_ram\d$", parts[0]):
        return "SRAM wrapper " + parts[0]
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0]


def is_port(pin):
    return "/" not in pin


def is_macro(pin):
    return ".u_macro/" in pin


def group(row):
    start, end = row["start"], row["end"]
    if row["end_clock"] == "-" or row["start_clock"] not in ("-", row["end_clock"]):
        return "crossing"
    if is_port(start) and start.startswith("scan_en"):
        return "scan_en"
    if (is_port(start) and start.startswith("sb_")) or (is_port(end) and end.startswith("sb_")):
        return "sb_* link"
    if is_port(end) and end.startswith("out_"):
        return "out_* port"
    if is_port(start) or is_port(end):
        return "other port"
    if is_macro(start):
        return "SRAM read"
    if is_macro(end):
        return "SRAM write"
    if "u_mbist." in start or "u_mbist." in end or ".bist_fail" in end:
        return "BIST compare"
    return f"{unit(start)} -> {unit(end)}"


def read(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            sys.exit(f"census.py: {path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                sys.exit(f"census.py: {path}:{number}: {len(fields)} fields")
            row = dict(zip(COLUMNS, fields))
            try:
                for key in ("slack", "launch_step", "capture_latency", "crpr", "clk_skew", "data_delay", "cell_delay",
                            "wire_delay"):
                    row[key] = float(row[key])
                row["depth"] = int(row["depth"])
                row["max_fanout"] = int(row["max_fanout"])
                row["launch_latency"] = None if row["launch_latency"] == "-" else float(row["launch_latency"])
            except ValueError as error:
                sys.exit(f"census.py: {path}:{number}: {error}")
            rows.append(row)
    return rows


def table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    out += ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)) for line in lines]
    out.append(rule)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bound", type=float, default=0.14)
    parser.add_argument("--out", required=True)
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    rows = []
    for path in args.reports:
        rows += read(path)
    setup = [row for row in rows if row["check"] == "setup"]
    hold = [row for row in rows if row["check"] == "hold"]
    if not setup:
        sys.exit("census.py: no setup rows")

    out = [f"Setup endpoints under +{args.bound:.2f} ns by path group", "-" * 60, "",
           "Worst path of each group kept up to +1 ns; n is the endpoints under the bound, neg those under zero. skew is",
           "capture minus launch clock arrival; ocv is the derates' share, estimated as 5% of the launch clock, clock-to-output",
           "and data delays and of the capture clock, less the common-path credit crpr. All in ns.", ""]
    lines = []
    by_group = {}
    for row in setup:
        by_group.setdefault((row["mode"], row["corner"], group(row)), []).append(row)
    for (mode, corner, name), members in sorted(by_group.items(), key=lambda item: min(r["slack"] for r in item[1])):
        worst = min(members, key=lambda r: r["slack"])
        under = sum(1 for r in members if r["slack"] < args.bound)
        negative = sum(1 for r in members if r["slack"] < 0)
        launch = worst["launch_latency"] if worst["launch_latency"] is not None else 0.0
        skew = worst["capture_latency"] - launch
        ocv = 0.05 / 1.05 * (launch + worst["launch_step"] + worst["data_delay"]) \
            + 0.05 / 0.95 * worst["capture_latency"] - worst["crpr"]
        lines.append([mode, corner, name, under, negative, f"{worst['slack']:+.3f}", f"{skew:+.3f}", f"{worst['crpr']:.3f}",
                      f"{ocv:.3f}", f"{worst['launch_step']:.3f}", f"{worst['cell_delay']:.3f}",
                      f"{worst['wire_delay']:.3f}", worst["depth"], worst["max_fanout"]])
    out += table(["mode", "corner", "group", "n", "neg", "worst", "skew", "crpr", "ocv", "clk-q", "cell", "wire", "depth",
                  "fanout"], lines)
    out += ["", "Worst endpoint of each group under the bound", ""]
    lines = []
    for (mode, corner, name), members in sorted(by_group.items(), key=lambda item: min(r["slack"] for r in item[1])):
        worst = min(members, key=lambda r: r["slack"])
        if worst["slack"] < args.bound:
            lines.append([mode, corner, name, f"{worst['slack']:+.3f}", worst["start"], worst["end"]])
    out += table(["mode", "corner", "group", "worst", "start", "end"], lines) if lines else ["(none)"]

    out += ["", f"Hold endpoints under +{args.bound:.2f} ns by path group", "-" * 60, ""]
    lines = []
    hold_groups = {}
    for row in hold:
        hold_groups.setdefault((row["mode"], row["corner"], group(row)), []).append(row)
    for (mode, corner, name), members in sorted(hold_groups.items(), key=lambda item: min(r["slack"] for r in item[1])):
        worst = min(members, key=lambda r: r["slack"])
        lines.append([mode, corner, name, len(members), sum(1 for r in members if r["slack"] < 0), f"{worst['slack']:+.3f}"])
    out += table(["mode", "corner", "group", "n", "neg", "worst"], lines) if lines else ["(none)"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out))


if __name__ == "__main__":
    main()
