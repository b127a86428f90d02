# cells per unit: the same synthesis as synth.tcl, with every module kept as a group of cells
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

set sources {}
foreach line [split [read [open $::env(SYNTH_FILE_LIST) r]] "\n"] {
  set line [string trim $line]
  if {$line ne ""} { lappend sources [file join $::env(SYNTH_ROOT) $line] }
}

# Optimisation still crosses the module borders, so the total stays close to the flat run.
set_keep_hierarchy -all -across
set parameters {}
foreach setting $::env(SYNTH_PARAMETERS) { lappend parameters -parameter $setting }
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$sources

set_flatten_separator /
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT)

report_cell_usage > $reports/unit_cell_usage.rpt
report_results > $reports/unit_results.rpt
