read_db $::env(STAGE_ODB)
define_corners slow fast
foreach lib $::env(STAGE_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(STAGE_FAST_LIBS) {
  read_liberty -corner fast $lib
}
source $::env(STAGE_RC)
set_wire_rc -clock -layer M5

switch $::env(STAGE_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extraction {
    extract_parasitics -ext_model_file $::env(STAGE_RCX)
  }
  default {
    error "stage timing: unknown parasitics $::env(STAGE_PARASITICS)"
  }
}

# The port budgets refer to a register whose clock arrival lies at the mean, and the constraints pick it
# when they are read, so they are read once the wires are estimated or extracted.
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)

set summary [open $::env(STAGE_SUMMARY) w]
foreach corner {slow fast} {
  puts $summary "setup_wns_ps_$corner [format %.1f [worst_slack -max -corner $corner]]"
  puts $summary "setup_tns_ps_$corner [format %.1f [total_negative_slack -max -corner $corner]]"
  puts $summary "hold_wns_ps_$corner [format %.1f [worst_slack -min -corner $corner]]"
  puts $summary "hold_tns_ps_$corner [format %.1f [total_negative_slack -min -corner $corner]]"
}
set cells 0
set cell_area 0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f [expr {$cell_area / $dbu / $dbu}]]"
close $summary

set reports [file dirname $::env(STAGE_SUMMARY)]
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $reports/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/hold_fast.rpt
