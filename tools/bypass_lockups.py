#!/usr/bin/env python3
"""Join D to Q of each scan lockup latch in a copy of a flat netlist, for an equivalence run with
scan_en held at 0. A latch may be bypassed only when every load of its output is the scan input of
a scan flop, which nothing reads in that mode; any other load stops the script."""
import re
import sys

LATCH = re.compile(r"^(DLL|DHL)x\d+_ASAP7_75t_(L|R|SL)$")
SCAN_FLOP = re.compile(r"^SDF")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

header_end = text.index(");")
ports = set(re.findall(r"\boutput\s+(?:\[[^\]]+\]\s*)?(\w+)", text))

latches = []
loads = {}
for match in INSTANCE.finditer(text, header_end):
    master, name, body = match.groups()
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    pins = dict(PIN.findall(body))
    if LATCH.match(master):
        latches.append((match, master, name, pins))
        continue
    for pin, net in pins.items():
        loads.setdefault(net, []).append((master, name, pin))

faults = []
for match, master, name, pins in latches:
    if set(pins) != {"CLK", "D", "Q"}:
        faults.append("%s %s has pins %s" % (master, name, sorted(pins)))
        continue
    output = pins["Q"]
    if output in ports or output.split("[")[0] in ports:
        faults.append("%s drives the output port %s" % (name, output))
    for load_master, load_name, load_pin in loads.get(output, []):
        if not (SCAN_FLOP.match(load_master) and load_pin == "SI"):
            faults.append("%s drives %s of %s (%s), not a scan input" % (name, load_pin, load_name, load_master))
if faults:
    for fault in faults[:20]:
        print("lockup: " + fault)
    sys.exit("lockup: %d latches cannot be bypassed" % len(faults))

pieces = []
last = 0
for match, master, name, pins in latches:
    flavour = LATCH.match(master).group(2)
    pieces.append(text[last:match.start()])
    pieces.append("  BUFx2_ASAP7_75t_%s %s (.A(%s),\n    .Y(%s));" % (flavour, name, pins["D"], pins["Q"]))
    last = match.end()
pieces.append(text[last:])
open(target, "w").write("".join(pieces))
print("lockup: %d latches bypassed, each feeding scan inputs only" % len(latches))
