set block [ord::get_db_block]

# Leaf nets below a clock net, through the buffers of the tree, each with the registers that it clocks.
proc register_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $inst
      }
    }
    if {[llength $registers]} {
      lappend leaves [list $net $registers]
    }
  }
  return $leaves
}

# SRAM clock pins onto the register tree
# The registers nearest to the north banks sit behind clock gates, and the nearest free leaf is up to
# 145 um away. Each SRAM therefore gets a leaf buffer of its own at its clock pin, fed from the net above
# the nearest free leaf buffer, so that it is clocked at the depth of the registers. The buffer stands at
# the pin because the long wire is better carried by the tree's net than behind the leaf: placed beside
# the leaf buffer it left 340 ps of slew and 150 ps of wire at the pin, and 20,000 hold buffers (route-3).
# It has the leaf buffer's size: a BUFx16f there left 8,830 hold misses after the tree where the leaf's size
# left 6,870, and repair took 17,571 hold buffers in place of 9,804 (route-6, route-5).
set leaf_buffers {}
foreach leaf [register_leaves [$block findNet core_clk]] {
  set driver [[lindex $leaf 0] getFirstOutput]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    lappend leaf_buffers [$driver getInst]
  }
}
if {![llength $leaf_buffers]} {
  error "clock tree: core_clk has no leaf buffer that reaches a register without a gate"
}
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry name net_name
  if {$net_name ne "core_clk"} {
    error "clock tree: $name was clocked by $net_name, not core_clk"
  }
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found x y
  set nearest {}
  set nearest_distance {}
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$nearest_distance eq "" || $distance < $nearest_distance} {
      set nearest $buffer
      set nearest_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s clocked from %s, %.1f um away" $name [[[$nearest findITerm A] getNet] getName] \
    [expr {$nearest_distance / double([$block getDbUnitsPerMicron])}]]
  incr index
}
global_connect

source [file join [file dirname [info script]] scan_restitch.tcl]

# timing repair against the built tree
# The port budgets count from the registers' mean clock arrival, which exists only once the tree does,
# so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(SVU_FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper -setup

# The platform bars every cell with a fractional drive, the kit's delay cells among them. Hold repair
# may use those: the inputs from ports need about 30 ps at the fast corner, which one delay cell gives
# where it took two or three buffers (route-8: 4,094 hold buffers for 2,028 endpoints). Setup repair
# must not: given them it buffered long nets with delay cells and ended 24 ps short (route-9).
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
