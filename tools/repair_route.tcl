read_db $::env(REPAIR_INPUT_ODB)
define_corners slow fast
foreach lib $::env(REPAIR_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(REPAIR_FAST_LIBS) {
  read_liberty -corner fast $lib
}
source $::env(REPAIR_RC)
set_wire_rc -clock -layer M5
set_dont_use $::env(REPAIR_DONT_USE)
set rcx $::env(REPAIR_RCX)
set reports $::env(REPAIR_REPORTS)
file mkdir $reports

set summary [open $reports/summary.txt w]

# router markers left by the route stage
remove_fillers
puts $summary "markers_left_by_mending [finish_route]"
flush $summary

# Extraction refuses a layout with shorts unless told to keep them, which it is here, so that the repair
# still sees the other nets' wires; sign-off judges the markers that stay. The port budgets refer to the
# register at the mean clock arrival, which the constraints pick when they are read, so they are read
# once the wires are extracted.
extract_parasitics -for_timing -ext_model_file $rcx -allow_connection_faults
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)
proc timing_lines {summary when} {
  foreach corner {slow fast} {
    puts $summary "${when}_setup_wns_ps_$corner [format %.1f [worst_slack -max -corner $corner]]"
    puts $summary "${when}_setup_tns_ps_$corner [format %.1f [total_negative_slack -max -corner $corner]]"
    puts $summary "${when}_hold_wns_ps_$corner [format %.1f [worst_slack -min -corner $corner]]"
  }
  flush $summary
}
timing_lines $summary after_markers
report_checks -path_delay max -corner slow -group_path_count 20 -digits 1 > $reports/setup_before.rpt

# repair on extracted wires
# The repair routes each round and undoes rounds that lose. Its margins allow for the gap between this
# extraction and sign-off's, which the stage after the final one measures.
repair_routed_timing -extract_args [list -ext_model_file $rcx -allow_connection_faults] \
  -setup_margin $::env(REPAIR_SETUP_MARGIN) -hold_margin $::env(REPAIR_HOLD_MARGIN) -all_gains -more_rounds
puts $summary "markers_left_after_repair [finish_route]"

# SLVT share, by swaps that keep every wire
set vt_target $::env(REPAIR_SLVT_TARGET)
set vt_slack_floor $::env(REPAIR_VT_SLACK_FLOOR)
source $::env(REPAIR_VT_RECOVER)
puts $summary [format "slvt_share_before %.2f" $vt_share_before]
puts $summary [format "slvt_share_after %.2f" $vt_share_after]
puts $summary "slvt_swapped_to_lvt $vt_swapped"
flush $summary

# fill and supplies
filler_placement $::env(REPAIR_FILL_CELLS)
global_connect
check_placement -verbose
puts $summary "wiring_faults [check_wiring]"
drt::check_drc -output_file $reports/drc.rpt

extract_parasitics -for_timing -ext_model_file $rcx -allow_connection_faults
read_sdc $::env(REPAIR_SDC)
timing_lines $summary after
close $summary
report_checks -path_delay max -corner slow -group_path_count 20 -digits 1 > $reports/setup_after.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/hold_after.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/limits_after.rpt

write_db $::env(REPAIR_OUTPUT_ODB)
