read_db $::env(CHECK_ODB)
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
if {[info exists ::env(CHECK_EXTRA)] && $::env(CHECK_EXTRA) ne ""} {
  source $::env(CHECK_EXTRA)
}

set corner $::env(CHECK_CORNER)
set window $::env(CHECK_WINDOW_PS)
set slew_limit $::env(CHECK_SLEW_PS)
set report [open $::env(CHECK_REPORT) w]
set failures 0

# clock gates are no sinks of the tree, so they stand outside the window
proc clock_pin_of {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return {}
  }
  return [get_pins -quiet [$inst getName]/CLK]
}

# port registers: the first register behind each input and the last ahead of each output
# The timers name the walks differently.
set fanout [expr {[llength [info commands all_fanout]] ? "all_fanout" : "get_fanout"}]
set fanin [expr {[llength [info commands all_fanin]] ? "all_fanin" : "get_fanin"}]
set registers {}
foreach pin [$fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
  foreach clock_pin [clock_pin_of $pin] {
    dict set registers [get_full_name $clock_pin] $clock_pin
  }
}
foreach pin [$fanin -to [all_outputs] -startpoints_only -flat] {
  foreach clock_pin [clock_pin_of $pin] {
    dict set registers [get_full_name $clock_pin] $clock_pin
  }
}
if {[dict size $registers] < 1000} {
  error "clock check: only [dict size $registers] port registers found"
}

# clock arrival of each port register against the mean of its clock
foreach clock {core_clk cfg_clk} {
  set mean [mean_clock_arrival $clock]
  set count 0
  set worst 0.0
  set worst_pin {}
  dict for {name pin} $registers {
    set clocks [get_property $pin clocks]
    if {[lsearch -exact [lmap c $clocks {get_name $c}] $clock] < 0} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      error "clock check: $name has no arrival"
    }
    set arrival [expr {($late + $early) / 2.0}]
    set gap [expr {$arrival - $mean}]
    incr count
    if {abs($gap) > abs($worst)} {
      set worst $gap
      set worst_pin $name
    }
    if {abs($gap) > $window} {
      incr failures
      puts $report [format "FAIL %s port register %s arrives %.1f ps from the mean of %s" $corner $name $gap $clock]
    }
  }
  if {!$count} {
    error "clock check: no port register on $clock"
  }
  puts $report [format "%s %s: %d port registers, mean arrival %.1f ps, farthest %.1f ps from it (%s), window %.0f ps" \
    $corner $clock $count $mean $worst $worst_pin $window]
}

# clock pin slew, judged at the typical corner
if {$slew_limit ne ""} {
  set worst 0.0
  set worst_pin {}
  set count 0
  set unjudged 0
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin clocks] eq ""} {
      incr unjudged
      puts $report [format "FAIL %s clock pin %s has no clock" $corner [get_full_name $pin]]
    }
    foreach transition {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $transition]
      if {$slew eq ""} {
        incr unjudged
        puts $report [format "FAIL %s clock pin %s has no %s" $corner [get_full_name $pin] $transition]
        continue
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $slew_limit} {
        incr failures
        puts $report [format "FAIL %s clock pin %s has %.1f ps of slew" $corner [get_full_name $pin] $slew]
        break
      }
    }
    incr count
  }
  set failures [expr {$failures + $unjudged}]
  puts $report [format "%s: %d clock pins, worst slew %.1f ps (%s), limit %.0f ps, %d without a clock or a slew" \
    $corner $count $worst $worst_pin $slew_limit $unjudged]
}

puts $report "$corner: $failures failures"
close $report
if {$failures} {
  exit 1
}
