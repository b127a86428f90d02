read_db $::env(CLOCK_ODB)
define_corners slow fast
foreach lib $::env(CLOCK_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(CLOCK_FAST_LIBS) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source $::env(CLOCK_RC)
set_wire_rc -clock -layer M5
if {[info exists ::env(CLOCK_SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(CLOCK_SPEF)
  }
} else {
  estimate_parasitics -placement
}

set path $::env(CLOCK_REPORT)
close [open $path w]
foreach clock {core_clk cfg_clk} {
  if {![llength [get_clocks -quiet $clock]]} {
    error "clock report: no clock $clock"
  }
  foreach corner {slow fast} {
    set report [open $path a]
    puts $report "$clock at the $corner corner"
    close $report
    report_clock_latency -clock $clock -corner $corner -digits 1 >> $path
    report_clock_skew -clock $clock -corner $corner -digits 1 >> $path
  }
}
