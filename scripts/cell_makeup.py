#!/usr/bin/env python3
"""Count the cells of a placed or routed svu_top DEF by what put them there."""

import argparse
import re
import sys
from pathlib import Path

# Each class is found by the names that its step gives and, for the L2 repeaters, by connection. The
# first rule that matches decides. Fill, decap and macros are counted apart and stand outside the total,
# as in the sign-off size check.
CLASSES = [
    ("taps and end caps", lambda name, master: master.startswith("TAPCELL") or name.startswith(("PHY_", "TAP_"))),
    ("registers", lambda name, master: master.startswith(("SDFH", "DFF"))),
    ("clock gates", lambda name, master: master.startswith("ICG")),
    ("scan lockup latches", lambda name, master: name.startswith("scan_lockup_leaf_")),
    ("scan enable tree", lambda name, master: name.startswith("scan_enable_tree_")),
    ("scan link buffers", lambda name, master: name.startswith(("scan_held_link_", "scan_restitch_held_link_"))),
    ("bank exit buffers", lambda name, master: re.match(r"^bank_exit_\d+$", name) is not None),
    ("clock tree buffers", lambda name, master: name.startswith(("clkbuf_", "clkload", "sram_clock_buffer_", "cts"))),
    ("hold buffers", lambda name, master: name.startswith("hold")),
    ("port buffers", lambda name, master: re.match(r"^(input|output)\d+$", name) is not None),
    ("repair buffers", lambda name, master: name.startswith(("rebuffer", "load_slew", "split", "wire", "max_length", "max_cap", "fanout"))),
    ("logic rebuilt by repair", lambda name, master: name.startswith(("remap", "clone"))),
]
LOGIC = "synthesized logic"
REPEATERS = "L2 bus repeaters"
ORDER = ["registers", "clock gates", LOGIC, "logic rebuilt by repair", "repair buffers", "port buffers",
         "hold buffers", "clock tree buffers", "bank exit buffers", REPEATERS, "scan enable tree", "scan link buffers",
         "scan lockup latches", "taps and end caps"]


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.MULTILINE | re.DOTALL)
    if not match:
        sys.exit(f"cell make-up: no {section} section")
    return [s.strip() for s in match.group(1).split(";") if s.strip()]


def count(path):
    text = Path(path).read_text()
    masters = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        if words[0] == "-":
            masters[words[1].replace("\\", "")] = words[2]

    # the inverter between the two L2 stages on each bit of the bus
    repeaters = set()
    for statement in statements(text, "NETS"):
        connections = [(inst.replace("\\", ""), pin) for inst, pin in
                       re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])]
        if any(inst.startswith("u_l2_stage2/bus_q") and pin == "D" for inst, pin in connections):
            for inst, pin in connections:
                if pin == "Y" and masters.get(inst, "").startswith("INV"):
                    repeaters.add(inst)

    counts = {name: 0 for name in ORDER}
    fill = macros = 0
    for name, master in masters.items():
        if master.startswith(("FILLER", "DECAP")):
            fill += 1
        elif master.startswith("fakeram"):
            macros += 1
        elif name in repeaters:
            counts[REPEATERS] += 1
        else:
            found = next((label for label, rule in CLASSES if rule(name, master)), LOGIC)
            counts[found] += 1
    if counts[REPEATERS] != 576:
        sys.exit(f"cell make-up: found {counts[REPEATERS]} L2 bus repeaters in {path}, not 576")
    return counts, fill, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", metavar="LABEL=DEF")
    args = parser.parse_args()
    columns = []
    for item in args.defs:
        label, _, path = item.partition("=")
        if not path:
            sys.exit(f"cell make-up: give LABEL=DEF, not {item}")
        columns.append((label, count(path)))

    width = max(len(name) for name in ORDER + ["cells, fill and macros aside"])
    print("class".ljust(width) + "".join(f"{label:>12}" for label, _ in columns))
    for name in ORDER:
        print(name.ljust(width) + "".join(f"{counts[name]:>12,}" for _, (counts, _, _) in columns))
    print("cells, fill and macros aside".ljust(width)
          + "".join(f"{sum(counts.values()):>12,}" for _, (counts, _, _) in columns))
    print("fill and decap".ljust(width) + "".join(f"{fill:>12,}" for _, (_, fill, _) in columns))
    print("macros".ljust(width) + "".join(f"{macros:>12,}" for _, (_, _, macros) in columns))


if __name__ == "__main__":
    main()
