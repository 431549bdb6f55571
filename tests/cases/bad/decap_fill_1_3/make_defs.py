#!/usr/bin/env python3
"""From a DEF with decaps, writes one with its first decap one site east and one without its first filler:
python make_defs.py DEF OUT"""

import os
import re
import sys

SITE = 480

source, out = sys.argv[1], sys.argv[2]
os.makedirs(out, exist_ok=True)
with open(source) as stream:
    text = stream.read()

decap = re.search(r"^    - (\S+) sg13g2_decap_\d .*?PLACED \( (\d+) ", text, re.M)
if decap is None:
    sys.exit(f"make_defs: {source} has no decap")
start, end = decap.span(2)
with open(os.path.join(out, "decap_moved.def"), "w") as stream:
    stream.write(text[:start] + str(int(decap.group(2)) + SITE) + text[end:])

filler = re.search(r"^    - (\S+) sg13g2_fill_\d .*\n", text, re.M)
if filler is None:
    sys.exit(f"make_defs: {source} has no filler")
count = re.search(r"^COMPONENTS (\d+) ;$", text, re.M)
removed = text[:filler.start()] + text[filler.end():]
removed = removed.replace(count.group(0), f"COMPONENTS {int(count.group(1)) - 1} ;", 1)
with open(os.path.join(out, "filler_removed.def"), "w") as stream:
    stream.write(removed)
print(f"make_defs: decap_moved.def has {decap.group(1)} one site east, filler_removed.def lacks {filler.group(1)}, in {out}")
