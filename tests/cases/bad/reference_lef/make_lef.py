#!/usr/bin/env python3
"""Copies a LEF abstract with the shapes of its first pin 1 um east: python make_lef.py LEF OUT"""

import os
import re
import sys

source, out = sys.argv[1], sys.argv[2]
os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
with open(source) as stream:
    text = stream.read()

pin = re.search(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.M | re.S)
if pin is None or "RECT" not in pin.group(0):
    sys.exit(f"make_lef: {source} has no pin with a shape")


def shifted(match):
    x0, y0, x1, y1 = (float(value) for value in match.group(1).split())
    return f"RECT  {x0 + 1:g} {y0:g} {x1 + 1:g} {y1:g} ;"


moved = re.sub(r"RECT\s+([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)\s*;", shifted, pin.group(0))
with open(out, "w") as stream:
    stream.write(text[:pin.start()] + moved + text[pin.end():])
print(f"make_lef: {out} has pin {pin.group(1)} 1 um east")
