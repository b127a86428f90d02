# The flow's synthesis, run again to write its stages, which guide the equivalence check. They do not
# change the netlist.
rename synthesize synthesize_flow
proc synthesize {args} {
  synthesize_flow {*}$args -stages $::env(SYNTH_STAGES)
}
source [file join [file dirname [info script]] synth.tcl]
