source [file join [file dirname [info script]] flat_names.tcl]

# dont-use list
# The flow's timing repair at the floorplan runs before any stage sets the dont-use list, and it picked
# the barred xp33 inverters until this set it first.
set_dont_use $::env(DONT_USE_CELLS)
