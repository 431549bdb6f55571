#!/usr/bin/env python3
"""From a DEF with decaps, writes one without its first 100 sg13g2_decap_8 and one whose first sg13g2_decap_4 is four
sg13g2_fill_1: python make_defs.py DEF OUT"""

import os
import re
import sys

SITE = 480
REMOVED = 100

source, out = sys.argv[1], sys.argv[2]
os.makedirs(out, exist_ok=True)
with open(source) as stream:
    text = stream.read()
count = re.search(r"^COMPONENTS (\d+) ;$", text, re.M)
if count is None:
    sys.exit(f"make_defs: {source} has no COMPONENTS section")

decaps = list(re.finditer(r"^    - \S+ sg13g2_decap_8 .*\n", text, re.M))[:REMOVED]
if len(decaps) < REMOVED:
    sys.exit(f"make_defs: {source} has fewer than {REMOVED} sg13g2_decap_8")
kept = []
position = 0
for match in decaps:
    kept.append(text[position:match.start()])
    position = match.end()
removed = "".join(kept) + text[position:]
removed = removed.replace(count.group(0), f"COMPONENTS {int(count.group(1)) - REMOVED} ;", 1)
with open(os.path.join(out, "decap_removed.def"), "w") as stream:
    stream.write(removed)

decap = re.search(r"^    - (\S+) sg13g2_decap_4 (.*?)PLACED \( (\d+) (\d+) \) (\w+) ;\n", text, re.M)
if decap is None:
    sys.exit(f"make_defs: {source} has no sg13g2_decap_4")
name, attributes, x, y, orient = decap.groups()
fillers = "".join(f"    - {name}_fill{index} sg13g2_fill_1 {attributes}PLACED ( {int(x) + index * SITE} {y} ) {orient} ;\n"
                  for index in range(4))
run = text[:decap.start()] + fillers + text[decap.end():]
run = run.replace(count.group(0), f"COMPONENTS {int(count.group(1)) + 3} ;", 1)
with open(os.path.join(out, "filler_run.def"), "w") as stream:
    stream.write(run)
print(f"make_defs: decap_removed.def lacks the first {REMOVED} sg13g2_decap_8, filler_run.def has {name} as four "
      f"sg13g2_fill_1 at ({x} {y}), in {out}")
