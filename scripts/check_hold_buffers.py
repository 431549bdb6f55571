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

# Table of inserted cells that the layout flow writes (inserted_cells.tsv)
INSERTED_HEADER = "step\tinstance\tmaster"
HOLD_STEP_SUFFIX = "_hold"
HOLD_STEPS = ("cts_hold", "route_hold", "eco_hold")
STEP_NAME = re.compile(r"[A-Za-z]\w*")
FIELD = re.compile(r"\S+")
# The repair tool's own name for a hold buffer, which a complete table must list
HOLD_NAME = re.compile(r"hold\d+")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_inserted(path, results):
    try:
        with open(path, encoding="utf-8", newline="") as stream:
            text = stream.read()
    except (OSError, UnicodeDecodeError) as error:
        raise layout.CheckError(f"inserted cells {path!r} cannot be read: {error}")
    lines = text.split("\n")
    if lines[-1] == "":
        lines.pop()
    if not lines or lines[0] != INSERTED_HEADER:
        header = repr(lines[0]) if lines else "missing"
        raise layout.CheckError(f"inserted cells {path}: the header is {header}, not step, instance and master "
                                "separated by tabs")
    # A later stage can reuse the name of a cell that an earlier one removed, so the last row of a name counts.
    rows = {}
    lines_of = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if (len(fields) != 3 or not STEP_NAME.fullmatch(fields[0])
                or not all(FIELD.fullmatch(field) for field in fields[1:])):
            raise layout.CheckError(f"inserted cells {path} line {number} is not a step, an instance and a master: {line!r}")
        step, instance, master = fields
        name = layout.plain(instance)
        rows[name] = (step, name, master)
        lines_of.setdefault(name, []).append(number)
    again = [name for name, numbers in lines_of.items() if len(numbers) > 1]
    if again:
        results.note(f"inserted cells: names inserted again by a later row, of which the last counts: {len(again)}, "
                     f"such as {again[0]} on lines {', '.join(str(number) for number in lines_of[again[0]])}")
    return list(rows.values())


def hold_cells_by_step(inserted_path, components, results):
    """Hold cells of the table that the final DEF still holds, and their steps."""
    rows = read_inserted(inserted_path, results)
    masters = {layout.plain(name): component["master"] for name, component in components.items()}
    steps = {}
    removed = []
    resized = []
    for step, name, master in rows:
        if not step.endswith(HOLD_STEP_SUFFIX):
            continue
        if name not in masters:
            removed.append(name)
            continue
        steps[name] = step
        if masters[name] != master:
            resized.append(name)
    listed = {name for _, name, _ in rows}
    unlisted = sorted((name for name in masters if HOLD_NAME.fullmatch(name) and name not in listed), key=natural)
    other_step = sorted((name for name in masters if HOLD_NAME.fullmatch(name) and name in listed and name not in steps),
                        key=natural)

    results.figure("inserted_rows", len(rows))
    if removed:
        results.note(f"inserted cells: cells of hold steps no longer in the DEF: {len(removed)}, such as {removed[0]}")
    if resized:
        results.note(f"inserted cells: hold cells with another master in the DEF: {len(resized)}, such as {resized[0]}")
    for name in other_step[:SHOWN]:
        results.note(f"inserted cells: {name} is named as a hold buffer and was inserted by another step")
    for name in unlisted[:SHOWN]:
        results.fail(f"inserted cells: {name} of the DEF is named as a hold buffer and is in no row of {inserted_path}")
    if len(unlisted) > SHOWN:
        results.fail(f"inserted cells: {len(unlisted)} cells named as hold buffers are in no row in all")
    return sorted(steps, key=natural), steps


def check(def_path, bound, trace_path, results, inserted_path=None):
    design = layout.read_def(def_path, sections=("COMPONENTS",))
    components = layout.read_components(design)
    results.figure("components", len(components))
    if inserted_path:
        buffers, steps = hold_cells_by_step(inserted_path, components, results)
        results.figure("hold_cells", len(buffers))
        results.figure("hold_cell_bound", bound)
        counts = {step: 0 for step in HOLD_STEPS}
        for step in steps.values():
            counts[step] = counts.get(step, 0) + 1
        for step, count in counts.items():
            results.figure("hold_cells_step", f"{count} {step}")
        if len(buffers) > bound:
            results.fail(f"hold cells: {len(buffers)} of the hold steps in the DEF, more than {bound}")
    else:
        buffers = sorted((layout.plain(name) for name in components if layout.plain(name).startswith(PREFIX)), key=natural)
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
        kind = "hold cells" if inserted_path else "hold buffers"
        if len(untraced) + len(ungrouped) > SHOWN:
            results.fail(f"trace: {len(untraced)} {kind} untraced and {len(ungrouped)} without a group in all")
        stale = sorted(set(groups) - set(buffers))
        if stale:
            results.note(f"trace: {len(stale)} rows name no {kind[:-1]} of the DEF, such as {stale[0]}")
        counts = {}
        for name in buffers:
            if groups.get(name):
                counts[groups[name]] = counts.get(groups[name], 0) + 1
        for group, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
            results.figure("hold_cells_group" if inserted_path else "hold_buffers_group", f"{count} {group}")
    return len(buffers)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--max", type=int, required=True, help="most hold buffers allowed")
    parser.add_argument("--trace", help="CSV of traced hold buffers (scripts/hold_trace.tcl) with the columns hold_cell and group, the group naming the cause")
    parser.add_argument("--inserted", help="tab-separated table with the header step, instance and master, a row for each "
                        "cell a repair step inserted; the hold cells are the rows of steps named *_hold still in the DEF")
    args = parser.parse_args()
    results = layout.Results()
    count = None
    try:
        count = check(args.def_file, args.max, args.trace, results, args.inserted)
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
    if args.inserted:
        print(f"PASS hold cells: {count} of the hold steps in the DEF, at most {args.max}"
              + (", each traced to a group" if args.trace else ""))
        return 0
    print(f"PASS hold buffers: {count} in the DEF, at most {args.max}" + (", each traced to a group" if args.trace else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
