# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]

# cfg_clk
# The generated clock goes on the output of the divider's clock gate, since one on the toggle register
# itself stops the tree builder. The gate is found by its instance, which the RTL names u_cfg_clock_gate.
set cfg_gate {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  if {[string match u_cfg_clock_gate/* [get_full_name $gate]]} {
    lappend cfg_gate $gate
  }
}
if {[llength $cfg_gate] != 1} {
  error "expected one clock gate in u_cfg_clock_gate, found [llength $cfg_gate]"
}
set cfg_gate_output [get_pins -of_objects [lindex $cfg_gate 0] -filter "direction == output && name == GCLK"]
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by $cfg_divide $cfg_gate_output

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
