set root $::env(PROJECT_ROOT)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# libraries
# The first library sets the units, so the macros come last.
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# sources
# A relative path in the file list counts from the project root, else from the list's own folder.
set list_file $::env(SYNTH_FILE_LIST)
set sources {}
set includes {}
set channel [open $list_file r]
foreach line [split [read $channel] "\n"] {
  set line [string trim [regsub {//.*$} $line ""]]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[regexp {^\+incdir\+(.+)$} $line -> folder]} {
    foreach dir [split [string trimright $folder +] +] { lappend includes $dir }
    continue
  }
  lappend sources $line
}
close $channel
set resolved {}
foreach path [concat $sources $includes] {
  if {[file pathtype $path] ne "relative" || [file exists [file join $root $path]]} {
    lappend resolved [file join $root $path]
  } else {
    lappend resolved [file join [file dirname $list_file] $path]
  }
}
set sources [lrange $resolved 0 [expr {[llength $sources] - 1}]]
set include_args {}
foreach dir [lrange $resolved [llength $sources] end] { lappend include_args -include $dir }
# Each bank stays a module of its own, so that its write data muxes and copy select are not merged into
# the logic that feeds them or reads them, and can stand in the bank's channel.
set_keep_hierarchy -in_place svu_vrf_bank
read_rtl -top $::env(SYNTH_TOP) {*}$include_args {*}$sources

# design rules
set_flatten_separator /
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT)

report_results > $reports/synth_results.rpt
report_cell_usage > $reports/synth_cell_usage.rpt
report_checks -path_count 20 > $reports/synth_checks.rpt
report_design_area > $reports/synth_area.rpt
write_netlist $::env(SYNTH_NETLIST)
