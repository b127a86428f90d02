foreach lef $::env(RC_LEFS) {
  read_lef $lef
}
foreach lib $::env(RC_LIBS) {
  read_liberty $lib
}
read_def $::env(RC_DEF)
read_spef $::env(RC_SPEF)
set ::clock_tree_built 1
read_sdc $::env(RC_SDC)

set name $::env(RC_NAME)
set summary [open $::env(RC_REPORTS)/$name.txt w]
puts $summary [format "%s setup_wns_ps %.1f" $name [worst_slack -max]]
puts $summary [format "%s setup_tns_ps %.1f" $name [total_negative_slack -max]]
puts $summary [format "%s hold_wns_ps %.1f" $name [worst_slack -min]]
puts $summary [format "%s hold_tns_ps %.1f" $name [total_negative_slack -min]]
close $summary
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $::env(RC_REPORTS)/$name.setup_ends.rpt
report_checks -path_delay min -group_path_count 200 -endpoint_path_count 1 -format end > $::env(RC_REPORTS)/$name.hold_ends.rpt
report_checks -path_delay min -digits 1 > $::env(RC_REPORTS)/$name.hold.rpt
report_checks -path_delay max -digits 1 > $::env(RC_REPORTS)/$name.setup.rpt
