#!/usr/bin/env python3
"""Views folder for check_views with the reg_irq clock-to-output tables of the slow model 10% slower."""

import os
import re
import sys

SCALE = 1.10
CORNER = "slow"


def block_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise SystemExit("make_model: unbalanced braces after reg_irq")


def scaled(match):
    values = re.sub(r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?", lambda number: f"{SCALE * float(number.group(0)):.5f}", match.group(2))
    return match.group(1) + values + match.group(3)


def main():
    views, out = sys.argv[1:3]
    name = f"sfb_{CORNER}.lib"
    text = open(os.path.join(views, name)).read()
    start = text.find('pin("reg_irq")')
    if start < 0:
        raise SystemExit(f"make_model: {views}/{name} has no reg_irq pin")
    end = block_end(text, start)
    pin, count = re.subn(r"(cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\()(.*?)(\);)", scaled, text[start:end], flags=re.S)
    if count == 0:
        raise SystemExit("make_model: reg_irq has no cell_rise or cell_fall table")

    # Other views are linked, so only the slow model differs from the source folder
    os.makedirs(out, exist_ok=True)
    for entry in sorted(os.listdir(views)):
        target = os.path.join(out, entry)
        if os.path.lexists(target):
            os.remove(target)
        if entry != name:
            os.symlink(os.path.abspath(os.path.join(views, entry)), target)
    with open(os.path.join(out, name), "w") as stream:
        stream.write(text[:start] + pin + text[end:])
    print(f"make_model: {out}/{name}, {count} reg_irq delay tables times {SCALE}")


if __name__ == "__main__":
    main()
