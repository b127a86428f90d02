#!/usr/bin/env python3
"""Count the cells of a flat netlist by the top-level unit that their instance names begin with."""
import argparse
import collections
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", default="svu_top")
args = parser.parse_args()

instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
cells = collections.Counter()
flops = collections.Counter()
in_top = False
for line in open(args.netlist):
    if line.startswith("module "):
        in_top = line.split()[1].split("(")[0] == args.top
        continue
    if not in_top:
        continue
    match = instance.match(line)
    if not match or match.group(1) in keywords:
        continue
    cell, name = match.group(1), match.group(2).lstrip("\\")
    unit = re.split(r"[/.\[]", name, maxsplit=1)[0] if "/" in name else "(top)"
    cells[unit] += 1
    if cell.startswith(("DFF", "SDF", "DHL", "DLL")):
        flops[unit] += 1

if not cells:
    raise SystemExit(f"no cells of module {args.top} found in {args.netlist}")

print(f"{'unit':<24}{'cells':>10}{'flops':>10}")
for unit, count in sorted(cells.items(), key=lambda item: -item[1]):
    print(f"{unit:<24}{count:>10}{flops[unit]:>10}")
print(f"{'total':<24}{sum(cells.values()):>10}{sum(flops.values()):>10}")
