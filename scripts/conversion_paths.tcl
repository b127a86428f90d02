read_db $::env(PATHS_ODB)
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
source $::env(PATHS_RC)
set_wire_rc -clock -layer M5
# the placed design has no tree yet, so its clocks stay ideal
if {$::env(PATHS_SPEF) eq ""} {
  estimate_parasitics -placement
} else {
  read_spef $::env(PATHS_SPEF)
  set ::clock_tree_built 1
}
read_sdc $::env(PATHS_SDC)

# the conversion stage's registers and the port registers that it feeds
set stage [get_cells -hierarchical u_fp8_widen/cv_*]
if {![llength $stage]} {
  error "conversion paths: no register u_fp8_widen/cv_* in $::env(PATHS_ODB)"
}
set stage_pins [get_pins -of_objects $stage -filter "direction == input && name == D"]
set ports [get_cells -hierarchical {u_mac_port/mac_op_* u_chain/chain_*}]
if {![llength $ports]} {
  error "conversion paths: no mac_op_ or chain_ port register in $::env(PATHS_ODB)"
}

set table [open $::env(PATHS_REPORT) w]
proc worst_path {table label args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    error "conversion paths: no path $label"
  }
  set path [lindex $paths 0]
  puts $table [format "%-26s %8.1f ps  %s to %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
worst_path $table "EX1 to CV" -to $stage_pins
worst_path $table "CV to the port registers" -from $stage -to $ports
close $table
report_checks -path_delay max -through $stage_pins -digits 1 > $::env(PATHS_REPORT).into.rpt
report_checks -path_delay max -from $stage -to $ports -digits 1 > $::env(PATHS_REPORT).out.rpt
