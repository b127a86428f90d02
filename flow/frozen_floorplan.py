"""Print the outline, macros and pins that a later revision takes from a base revision's final DEF."""
import sys

from floorplan import read_base

if len(sys.argv) != 2:
    sys.exit("usage: frozen_floorplan.py DEF")
die, macros, pins = read_base(sys.argv[1])
print("die", *die)
for macro in macros:
    print("macro", *macro)
for pin in pins:
    print("pin", *pin)
