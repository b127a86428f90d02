#!/usr/bin/env python3
"""Turn an output port of a flat netlist into an internal wire, for an equivalence run in which
the reference lacks that port (scan outputs are stitched after synthesis)."""
import re
import sys

source, target, port = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

header_end = text.index(");")
header = text[:header_end]
header, count = re.subn(r"\b%s\b\s*,\s*" % re.escape(port), "", header, count=1)
if count != 1:
    header, count = re.subn(r",\s*\b%s\b" % re.escape(port), "", header, count=1)
if count != 1:
    sys.exit("port %s not in the module header of %s" % (port, source))

body = text[header_end:]
body, count = re.subn(r"\boutput\s+(\[[^\]]+\]\s*)?%s\s*;" % re.escape(port),
                      lambda match: "wire %s%s;" % (match.group(1) or "", port), body, count=1)
if count != 1:
    sys.exit("no output declaration of %s in %s" % (port, source))

open(target, "w").write(header + body)
