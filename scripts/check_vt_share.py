#!/usr/bin/env python3
"""Hold the share of SLVT cells in a placed DEF to the specification's limit."""

import argparse
import re
import sys
from pathlib import Path

NOT_COUNTED = re.compile(r"^(fakeram|TAPCELL|FILLER|DECAP)")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--limit", type=float, default=28.0, help="percent of cells")
args = parser.parse_args()

text = Path(args.def_file).read_text()
section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
if not section:
    sys.exit(f"vt share: no COMPONENTS section in {args.def_file}")

flavours = {"L": 0, "R": 0, "SL": 0}
for statement in section.group(2).split(";"):
    words = statement.split()
    if len(words) < 3 or words[0] != "-" or NOT_COUNTED.match(words[2]):
        continue
    flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", words[2])
    if not flavour:
        sys.exit(f"vt share: cannot tell the flavour of {words[2]} ({words[1]})")
    flavours[flavour.group(1)] += 1

cells = sum(flavours.values())
if cells == 0:
    sys.exit("vt share: no standard cells counted")
share = 100.0 * flavours["SL"] / cells
print(f"cells {cells}: LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']} ({share:.1f}%)")
if share > args.limit:
    print(f"FAIL SLVT share {share:.1f}% is over the limit of {args.limit:.0f}%")
    sys.exit(1)
print("vt share: pass")
