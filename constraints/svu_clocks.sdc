# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]

# cfg_clk
# The cfg clock gate is the one whose enable comes straight from the divider's toggle register, a register
# whose data input is made from its own output. The generated clock goes on that gate's output, since one
# on the register itself stops the tree builder. The cone is walked net by net, because a fan-in query
# crashed the sign-off timer before its timing graph existed.
set cfg_gate {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set net [get_nets -of_objects [get_pins -of_objects $gate -filter "name == ENA"]]
  set path_nets {}
  for {set step 0} {$step < 4 && [llength $net]} {incr step} {
    lappend path_nets [get_full_name $net]
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    set data [get_pins -of_objects $driver -filter "name == D"]
    if {[llength $data]} {
      set data_driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $data] -filter "direction == output"]]
      foreach input [get_pins -of_objects $data_driver -filter "direction == input"] {
        set input_net [get_nets -quiet -of_objects $input]
        if {[llength $input_net] && [get_full_name $input_net] in $path_nets} {
          lappend cfg_gate $gate
          break
        }
      }
      break
    }
    set inputs [get_pins -of_objects $driver -filter "direction == input"]
    if {[llength $inputs] != 1} break
    set net [get_nets -quiet -of_objects $inputs]
  }
}
# Before synthesis the logic has no cells, so the walk finds nothing there and the fan-in query decides.
if {![llength $cfg_gate]} {
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set sources [get_fanin -to [get_pins -of_objects $gate -filter "name == ENA"] -startpoints_only -only_cells]
    if {[llength $sources] != 1} continue
    set toggle_data [get_pins -of_objects $sources -filter "name == D"]
    if {[get_full_name $sources] in [lmap cell [get_fanin -to $toggle_data -startpoints_only -only_cells] {get_full_name $cell}]} {
      lappend cfg_gate $gate
    }
  }
}
if {[llength $cfg_gate] != 1} {
  error "expected one clock gate behind the cfg_clk divider, found [llength $cfg_gate]"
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
