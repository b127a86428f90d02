set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

# L2 bus repeaters
# Each bit of the bus passes one inverter between the stages, which stand at the west and east edges.
# The inverter moves into the gap between the bank columns, halfway across the north bank block, so that
# it repeats the wire there. The inverter and its two nets are then kept from repair, which would
# otherwise move the inverter again and add buffers on the bus in the bank channels (placement-rtl-13).
# The stage-to-stage path has most of a cycle in hand. Each half of the wire is about 125 um, which a
# one-fold inverter or flop drove with 527 ps of slew at the slow corner (signoff-1, limit 320 ps), so
# the inverter is made four-fold and the stage 1 register the strongest scan flop.
set stage1 {}
foreach cell [get_cells -quiet u_l2_stage1/bus_q*] {
  dict set stage1 [[sta::sta_to_db_inst $cell] getName] 1
}
set stage2 [get_cells -quiet u_l2_stage2/bus_q*]
if {![dict size $stage1] || ![llength $stage2]} {
  error "l2: found [dict size $stage1] stage 1 and [llength $stage2] stage 2 registers"
}
set gap_x [expr {([$core xMin] + [$core xMax]) / 2}]
set moved 0
foreach cell $stage2 {
  set inst [sta::sta_to_db_inst $cell]
  set driver {}
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match INV* [[$driver getMaster] getName]]} continue
  set source {}
  foreach iterm [[[$driver findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [$iterm getInst]
    }
  }
  if {$source eq "" || ![dict exists $stage1 [$source getName]]} continue
  set flavour [lindex [split [[$driver getMaster] getName] _] end]
  $driver swapMaster [$db findMaster INVx4_ASAP7_75t_$flavour]
  set source_flavour [lindex [split [[$source getMaster] getName] _] end]
  $source swapMaster [$db findMaster SDFHx4_ASAP7_75t_$source_flavour]
  set y [expr {([lindex [$source getLocation] 1] + [lindex [$inst getLocation] 1]) / 2}]
  $driver setLocation [expr {$gap_x - [[$driver getMaster] getWidth] / 2}] $y
  $driver setDoNotTouch 1
  [[$driver findITerm A] getNet] setDoNotTouch 1
  [[$driver findITerm Y] getNet] setDoNotTouch 1
  incr moved
}
if {$moved < [llength $stage2] * 9 / 10} {
  error "l2: only $moved of [llength $stage2] stage 2 registers are fed by an inverter from stage 1"
}
puts "l2: $moved bus inverters moved into the gap between the bank columns"

source [file join [file dirname [info script]] scan_held_links.tcl]
puts "l2: [buffer_held_scan_links $block scan_held_link] scan links from held nets buffered"
