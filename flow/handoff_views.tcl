read_db $::env(HANDOFF_ODB)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
source $::env(HANDOFF_RC)
set_wire_rc -clock -layer M5

# The parasitics are sign-off's extraction, written by the stage after the final one, so that the views
# time the block as sign-off does (runs/timing-correlation.rst).
read_spef $::env(HANDOFF_SPEF)

# The model is written without the input driver of the constraints, whose delay the neighbours' own
# cells give; the timing model would otherwise count it into every arc from an input.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

set corner $::env(HANDOFF_CORNER)
set folder $::env(HANDOFF_DIR)
write_timing_model -library_name svu_top_$corner -cell_name svu_top $folder/svu_top_$corner.lib
file copy -force $::env(HANDOFF_SPEF) $folder/svu_top_$corner.spef

# mean clock arrival at the registers, from which the port budgets count; the view holds only its own
# clock tree delay, so the cluster balances its tree to these
set arrival_file [open $folder/svu_top_$corner.arrival w]
foreach clock {core_clk cfg_clk} {
  puts $arrival_file [format "%s %.1f" $clock [mean_clock_arrival $clock]]
}
close $arrival_file

# corner-free views, once
if {$::env(HANDOFF_FIRST)} {
  write_abstract_lef -bloat_occupied_layers $folder/svu_top.lef
  write_verilog $folder/svu_top.v
  write_sdc $folder/svu_top_func.sdc
}
