set reports $::env(CHECK_REPORTS)
file mkdir $reports
set summary [open $reports/place_summary.txt w]

read_db $::env(PLACED_ODB)
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_sdc $::env(CHECK_SDC)
source $::env(CHECK_RC)
estimate_parasitics -placement

set block [ord::get_db_block]
set core [$block getCoreArea]

# timing at the slow corner
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold_paths.rpt
puts $summary "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [worst_slack -min]]"
check_setup -verbose > $reports/check_setup.rpt

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal 0
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "macro $name lies outside the core"
    incr illegal
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "macro $name is off the manufacturing grid"
    incr illegal
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "macro $name is not fixed ([$inst getPlacementStatus])"
    incr illegal
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      puts "macros $name and [$other getName] overlap"
      incr illegal
    }
  }
}
puts $summary "macros [llength $macros]"
puts $summary "illegal_macros $illegal"

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/power_grid_$net.rpt} message]} {
    puts "supply $net: $message"
    incr unconnected
  }
}
puts $summary "unconnected_supplies $unconnected"

# placement
if {[catch {check_placement -verbose} message]} {
  puts "placement: $message"
  puts $summary "placement_legal 0"
} else {
  puts $summary "placement_legal 1"
}

# cells, area and flavours
set cells 0
set flavours {L 0 R 0 SL 0}
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_um2 [expr {double($cell_area) / $dbu / $dbu}]
set macro_um2 [expr {double($macro_area) / $dbu / $dbu}]
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f $cell_um2]"
puts $summary "macro_area_um2 [format %.1f $macro_um2]"
puts $summary "core_area_um2 [format %.1f $core_area]"
puts $summary "utilization_pct [format %.2f [expr {100 * ($cell_um2 + $macro_um2) / $core_area}]]"
dict for {flavour count} $flavours {
  puts $summary "cells_$flavour $count"
}
puts $summary "slvt_share_pct [format %.2f [expr {100.0 * [dict get $flavours SL] / $cells}]]"

# cells that synthesis did not make
# Each step names the cells that it adds, so the names tell where the placed cells beyond the netlist
# came from. A buffer or inverter under a name that no step gives is counted as unknown.
set origins {
  port_buffers {^(input|output)[0-9]+$}
  timing_buffers {^(rebuffer|split|clone|gain)[0-9]+$}
  rebuilt_logic {^remap[0-9]+$}
  design_buffers {^(load_slew|max_cap|max_length|wire|fanout|slew)[0-9]+$}
  scan_enable_tree {^scan_enable_(tree|trunk)_}
  scan_out_buffers {^scan_out_buffer_}
  lockup_latches {^scan_lockup_}
  bank_exit_buffers {^bank_exit_[0-9]+$}
}
set counts [dict create unknown_buffers 0 tie_cells 0]
dict for {origin pattern} $origins {
  dict set counts $origin 0
}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match TIE* $master_name]} {
    dict incr counts tie_cells
    continue
  }
  set found 0
  dict for {origin pattern} $origins {
    if {[regexp $pattern $name]} {
      dict incr counts $origin
      set found 1
      break
    }
  }
  if {!$found && [regexp {^(BUF|INV|HB)} $master_name] && ![regexp {^_[0-9]+_$} $name]} {
    dict incr counts unknown_buffers
  }
}
dict for {origin count} $counts {
  puts $summary "added_$origin $count"
}

# congestion
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose

write_def $::env(PLACED_DEF)
close $summary
