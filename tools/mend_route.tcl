read_db $::env(MEND_INPUT_ODB)
set reports $::env(MEND_REPORTS)
file mkdir $reports
set summary [open $reports/summary.txt w]
set block [ord::get_db_block]

# markers that the repair's last route left
remove_fillers
set_routing_layers -signal $::env(MEND_LAYERS)
lassign [split $::env(MEND_LAYERS) -] bottom_layer top_layer
set left [finish_route]
puts $summary "markers_before $left"
flush $summary

# The markers left by the repair are shorts where more nets meet than there are tracks, and another call
# of the router's mending leaves them as they are. The nets of each marker therefore lose their wires
# and are routed again from a new guide; each round starts from what the one before left. The supply
# nets are left alone, since the router does not route them, and the rounds stop once one leaves more
# markers than it found.
set round 0
while {$left > 0 && $round < $::env(MEND_ROUNDS)} {
  incr round
  set report $reports/markers_$round.rpt
  drt::check_drc -output_file $report
  set report_file [open $report]
  set names [lsort -unique [lmap {-> name} [regexp -all -inline {net:(\S+)} [read $report_file]] { set name }]]
  close $report_file
  if {![llength $names]} {
    error "mend: $left markers, but no net named in $report"
  }

  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "mend: no net $name, named in $report"
    }
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  if {![llength $nets]} {
    puts $summary "markers_round_$round $left on supply nets alone, not routed again"
    break
  }

  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -droute_end_iter 10
  set found $left
  set left [finish_route]
  puts $summary "markers_after_round_$round $left ([llength $nets] nets routed again: [join [lmap net $nets { $net getName }] { }])"
  flush $summary
  if {$left > $found} {
    puts $summary "markers_round_$round rose from $found to $left, no further round"
    break
  }
}

# fill and supplies
filler_placement $::env(MEND_FILL_CELLS)
global_connect
check_placement -verbose
puts $summary "wiring_faults [check_wiring]"
drt::check_drc -output_file $reports/drc.rpt
puts $summary "markers_left $left"
close $summary

write_db $::env(MEND_OUTPUT_ODB)
