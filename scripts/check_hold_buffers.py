#!/usr/bin/env python3
"""Hold buffers (cells named hold*) of a final DEF against a bound, and with --trace each of them traced to a group."""

import argparse
import csv
import re
import sys

import check_decap_fill as layout

PREFIX = "hold"
TRACE_COLUMNS = ("hold_cell", "group")
SHOWN = 6


def check(def_path, bound, trace_path, results):
    design = layout.read_def(def_path, sections=("COMPONENTS",))
    components = layout.read_components(design)
    buffers = sorted((layout.plain(name) for name in components if layout.plain(name).startswith(PREFIX)),
                     key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    results.figure("components", len(components))
    results.figure("hold_buffers", len(buffers))
    results.figure("hold_buffer_bound", bound)
    if len(buffers) > bound:
        results.fail(f"hold buffers: {len(buffers)} in the DEF, more than {bound}")

    if trace_path:
        try:
            stream = open(trace_path, newline="", encoding="utf-8")
        except OSError as error:
            raise layout.CheckError(f"trace {trace_path!r} cannot be read: {error}")
        with stream:
            reader = csv.DictReader(stream)
            missing = [column for column in TRACE_COLUMNS if column not in (reader.fieldnames or [])]
            if missing:
                raise layout.CheckError(f"trace {trace_path} has no column {', '.join(missing)}")
            groups = {}
            for row in reader:
                name = (row["hold_cell"] or "").replace("\\", "").strip()
                if not name:
                    raise layout.CheckError(f"trace {trace_path} line {reader.line_num} has no hold cell")
                groups[name] = (row["group"] or "").strip()
        untraced = [name for name in buffers if name not in groups]
        ungrouped = [name for name in buffers if name in groups and not groups[name]]
        for name in untraced[:SHOWN]:
            results.fail(f"trace: {name} is not in {trace_path}")
        for name in ungrouped[:SHOWN]:
            results.fail(f"trace: {name} has no group")
        if len(untraced) + len(ungrouped) > SHOWN:
            results.fail(f"trace: {len(untraced)} hold buffers untraced and {len(ungrouped)} without a group in all")
        stale = sorted(set(groups) - set(buffers))
        if stale:
            results.note(f"trace: {len(stale)} rows name no hold buffer of the DEF, such as {stale[0]}")
        counts = {}
        for name in buffers:
            if groups.get(name):
                counts[groups[name]] = counts.get(groups[name], 0) + 1
        for group, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
            results.figure("hold_buffers_group", f"{count} {group}")
    return len(buffers)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--max", type=int, required=True, help="most hold buffers allowed")
    parser.add_argument("--trace", help="CSV of traced hold buffers (scripts/hold_trace.tcl) with the columns hold_cell and group, the group naming the cause")
    args = parser.parse_args()
    results = layout.Results()
    count = None
    try:
        count = check(args.def_file, args.max, args.trace, results)
    except layout.CheckError as error:
        results.fail(f"check: {error}")
    except Exception as error:
        results.fail(f"check: {type(error).__name__}: {error}")
    for name, value in results.figures:
        print(f"FIGURE {name} {value}")
    for text in results.notes:
        print(f"note {text}")
    for text in results.failures:
        print(f"FAIL {text}")
    if results.failures or count is None:
        return 1
    print(f"PASS hold buffers: {count} in the DEF, at most {args.max}" + (", each traced to a group" if args.trace else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
