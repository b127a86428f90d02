# SLVT share
# Setup repair after the clock tree swaps cells to SLVT on every short path, and took the share from
# 17.8% at placement to 34.2% of the cells in signoff-4 against the limit of 28%. Here, on extracted
# wires, the SLVT cells with the most setup slack are swapped back to their LVT twins, which have the
# same footprint and pins, so no wire moves. Clock tree cells keep their flavour, since a swap would
# move the skew. A round of swaps stands only if the worst and total setup slack at the slow corner
# stay where they were, and each swapped cell keeps vt_slack_floor of slack; otherwise it is undone
# and retried in smaller rounds.
# Expects: vt_target (percent of cells) and vt_slack_floor (ps); sets vt_share_before, vt_share_after
# and vt_swapped.

proc vt_counted_insts {block} {
  set counted {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(fakeram|TAPCELL|FILLER|DECAP)} $master]} continue
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $master]} {
      error "vt share: cannot tell the flavour of $master ([$inst getName])"
    }
    lappend counted $inst
  }
  return $counted
}

proc vt_slvt_share {insts} {
  set slvt 0
  foreach inst $insts {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  return [list $slvt [expr {100.0 * $slvt / [llength $insts]}]]
}

proc vt_on_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc vt_cell_slack {inst} {
  set slack 1e9
  foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == output"] {
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack ne "" && $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  return $slack
}

proc vt_swap {pairs to} {
  foreach pair $pairs {
    lassign $pair inst slvt lvt
    $inst swapMaster [expr {$to eq "lvt" ? $lvt : $slvt}]
  }
}

set db [ord::get_db]
set block [ord::get_db_block]
set counted [vt_counted_insts $block]
lassign [vt_slvt_share $counted] slvt_before vt_share_before
set needed [expr {$slvt_before - int(floor($vt_target / 100.0 * [llength $counted]))}]

# candidates, most setup slack first; none are timed when the share is already under the target
set candidates {}
foreach inst $counted {
  if {$needed <= 0} break
  set master [$inst getMaster]
  set name [$master getName]
  if {![string match *_ASAP7_75t_SL $name] || [vt_on_clock $inst]} continue
  set twin [$db findMaster [string range $name 0 end-2]L]
  if {$twin eq "NULL"} continue
  set slack [vt_cell_slack $inst]
  if {$slack < $vt_slack_floor} continue
  lappend candidates [list $inst $master $twin $slack]
}
set candidates [lsort -real -decreasing -index 3 $candidates]

set wns_start [worst_slack -max -corner slow]
set tns_start [total_negative_slack -max -corner slow]
set wns_floor [expr {min($wns_start, 0.0)}]
puts [format "vt share: %d of %d cells SLVT (%.1f%%), %d to swap, %d candidates, setup %.1f ps" \
  $slvt_before [llength $counted] $vt_share_before $needed [llength $candidates] $wns_start]

set vt_swapped 0
set index 0
set round 2000
while {$needed > 0 && $index < [llength $candidates]} {
  set size [expr {min($round, $needed)}]
  set pairs [lrange $candidates $index [expr {$index + $size - 1}]]
  incr index [llength $pairs]
  vt_swap $pairs lvt

  # Cells of one path share its slack, so a round can spend it several times: the swaps that left
  # their own cell under the floor are undone.
  set kept {}
  set undone {}
  foreach pair $pairs {
    if {[vt_cell_slack [lindex $pair 0]] < $vt_slack_floor} {
      lappend undone $pair
    } else {
      lappend kept $pair
    }
  }
  vt_swap $undone slvt

  set wns [worst_slack -max -corner slow]
  set tns [total_negative_slack -max -corner slow]
  if {$wns >= $wns_floor && $tns >= $tns_start - 0.5} {
    incr vt_swapped [llength $kept]
    incr needed -[llength $kept]
  } else {
    vt_swap $kept slvt
    if {$round > 25} {
      incr index -[llength $pairs]
      set round [expr {max(25, $round / 4)}]
    }
  }
}

lassign [vt_slvt_share $counted] slvt_after vt_share_after
puts [format "vt share: %d cells swapped to LVT, %d SLVT left (%.1f%%), setup %.1f ps" \
  $vt_swapped $slvt_after $vt_share_after [worst_slack -max -corner slow]]
