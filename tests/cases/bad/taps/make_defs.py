#!/usr/bin/env python3
"""From a final DEF, writes one with its first VDD tap 1 um east and one without its first full TopMetal1 strap:
python make_defs.py DEF OUT"""

import os
import re
import sys

source, out = sys.argv[1], sys.argv[2]
os.makedirs(out, exist_ok=True)
with open(source) as stream:
    text = stream.read()

tap = re.search(r"^    - VDD \+ NET VDD .*?\+ FIXED \( (\d+) ", text, re.M | re.S)
if tap is None:
    sys.exit(f"make_defs: {source} has no placed VDD tap")
start, end = tap.span(1)
with open(os.path.join(out, "tap_moved.def"), "w") as stream:
    stream.write(text[:start] + str(int(tap.group(1)) + 1000) + text[end:])

strap = re.search(r"^      NEW TopMetal1 \d+ \+ SHAPE STRIPE \( (\d+) 0 \) \( \1 \d+ \)\n", text, re.M)
if strap is None:
    sys.exit(f"make_defs: {source} has no TopMetal1 strap from the south edge after the first wire of a net")
with open(os.path.join(out, "strap_removed.def"), "w") as stream:
    stream.write(text[:strap.start()] + text[strap.end():])
print(f"make_defs: tap_moved.def has the first VDD tap at x {int(tap.group(1)) + 1000}, strap_removed.def lacks "
      f"'{strap.group(0).strip()}', in {out}")
