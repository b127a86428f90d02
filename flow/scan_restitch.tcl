# Scan chains are first stitched by place, before the clock tree exists. Neighbours in that order sit on
# different leaves of the tree in most links, and the leaves' skew at the fast corner then made 5,087 of
# 5,160 shift links miss hold or come within the repair margin (route-5). Each chain keeps its flops, and
# is ordered again so that it walks through one leaf's registers before it moves to the next leaf.

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

proc restitch_is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# driver of a pin, through buffers, inverters and lockup latches; a port or a scan flop
proc restitch_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[restitch_is_scan_flop $inst]} {
      return [list inst [$inst getName]]
    }
    if {[regexp {^(BUF|INV|HB|CKBUF|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^DLL} $master]} {
      set net [[$inst findITerm D] getNet]
    } else {
      return [list other [$inst getName]]
    }
  }
  return {}
}

# present chains, from each scan input to its scan output
set flops {}
set next {}
set first {}
foreach inst [$block getInsts] {
  if {![restitch_is_scan_flop $inst]} continue
  lappend flops $inst
  lassign [restitch_source [$inst findITerm SI]] kind name
  switch $kind {
    port {
      if {![regexp {^scan_in\[(\d+)\]$} $name -> k]} {
        error "scan restitch: [$inst getName] is fed by port $name"
      }
      dict set first $k [$inst getName]
    }
    inst {
      if {[dict exists $next $name]} {
        error "scan restitch: $name feeds two scan inputs"
      }
      dict set next $name [$inst getName]
    }
    default {
      error "scan restitch: scan input of [$inst getName] is not driven by a chain"
    }
  }
}
set chains {}
set taken 0
for {set k 0} {$k < $chain_count} {incr k} {
  if {![dict exists $first $k]} {
    error "scan restitch: no flop behind scan_in\[$k\]"
  }
  set chain {}
  set name [dict get $first $k]
  while {1} {
    lappend chain $name
    if {![dict exists $next $name]} break
    set name [dict get $next $name]
  }
  lappend chains $chain
  incr taken [llength $chain]
}
if {$taken != [llength $flops]} {
  error "scan restitch: [llength $flops] scan flops, $taken of them found in chains"
}

# the port side of each chain: the net into its first scan input, and the pin that takes its last
# flop's output towards scan_out, behind whatever buffers repair has put there
# The pin is the input of the buffer nearest to the flop that still serves scan_out alone. Repair
# shares buffers between the scan path and the flop's own loads, and a link moved at a shared buffer
# moved those loads with it: the routed netlist of signoff-3 drove st_data[240] from another chain's
# last flop, and 206 registers differed from the synthesized netlist.
set in_nets {}
set out_pins {}
for {set k 0} {$k < $chain_count} {incr k} {
  set head [$block findInst [lindex $chains $k 0]]
  lappend in_nets [[$head findITerm SI] getNet]
  set tail [lindex $chains $k end]
  set net [[$block findBTerm "scan_out\[$k\]"] getNet]
  set out_pin {}
  set scan_only 1
  set found 0
  while {$net ne "NULL" && !$found} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB|CKBUF|CKINV)} [[$driver getMaster] getName]]} {
      error "scan restitch: scan_out\[$k\] is not driven through buffers from its chain"
    }
    set input [$driver findITerm A]
    if {$scan_only} {
      set out_pin $input
    }
    set net [$input getNet]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        if {[[$iterm getInst] getName] eq $tail} {
          set found 1
        }
      } else {
        incr loads
      }
    }
    if {$loads + [llength [$net getBTerms]] > 1} {
      set scan_only 0
    }
  }
  if {!$found} {
    error "scan restitch: scan_out\[$k\] is not driven by the end of its chain"
  }
  lappend out_pins $out_pin
}

# synchronizer pairs stay together, the first stage ahead of the second
set second_stage {}
foreach chain $chains {
  foreach name $chain {
    set inst [$block findInst $name]
    lassign [restitch_source [$inst findITerm D]] kind source
    if {$kind ne "port" || $source ni $::env(SCAN_ASYNC_INPUTS)} continue
    set position [lsearch -exact $chain $name]
    set follower [lindex $chain [expr {$position + 1}]]
    if {$follower eq ""} {
      error "scan restitch: chain ends on synchronizer first stage $name"
    }
    dict set second_stage $name $follower
  }
}
set held [dict values $second_stage]

set cfg_domain {}
foreach cell [all_registers -clock cfg_clk -cells] {
  dict set cfg_domain [[sta::sta_to_db_inst $cell] getName] 1
}
if {![dict size $cfg_domain]} {
  error "scan restitch: no register on cfg_clk"
}

# old links
# The L2 stage's nets to its repeaters are held against repair; the hold is lifted while the links
# change and put back afterwards.
set held_nets {}
foreach inst $flops {
  foreach pin {SI QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held_nets [$net getName]
    }
  }
}
foreach inst $flops {
  [$inst findITerm SI] disconnect
}
foreach pin $out_pins {
  $pin disconnect
}

# order: leaf by leaf, each leaf entered at its flop nearest to where the chain stands. A link into a
# leaf that the clock reaches later than the one it leaves keeps less hold, and after global routing
# the leaves' arrivals move by some picoseconds, which cost 2,545 hold buffers on such links (route-8).
# The next leaf is therefore chosen by its distance plus a cost for each picosecond that its fast-corner
# arrival comes after the present leaf's, less a guard.
proc restitch_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc restitch_arrival {inst} {
  return [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] arrival_min_rise]
}

set late_cost [expr {10.0 * [$block getDbUnitsPerMicron]}]
set late_guard 8.0

# Both ends of a chain are port registers (behind scan_in and ahead of scan_out), which sign-off holds
# within 30 ps of the mean clock arrival at every corner; in signoff-6 two chain ends were clocked
# 41.5 ps after it at SS. Each chain therefore starts and ends at the register, among the 32 nearest to
# its present end, whose clock comes nearest the mean of core_clk.
set total 0.0
set counted 0
foreach inst $flops {
  if {[dict exists $cfg_domain [$inst getName]]} continue
  set total [expr {$total + [restitch_arrival $inst]}]
  incr counted
}
set mean_arrival [expr {$total / $counted}]

proc restitch_near_mean {block origin names skip mean} {
  set at [[$block findInst $origin] getLocation]
  set ranked {}
  foreach name $names {
    if {$name ne $skip} {
      lappend ranked [list [restitch_distance $at [[$block findInst $name] getLocation]] $name]
    }
  }
  set best {}
  set best_gap {}
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 31] {
    set name [lindex $entry 1]
    set gap [expr {abs([restitch_arrival [$block findInst $name]] - $mean)}]
    if {$best_gap eq "" || $gap < $best_gap} {
      set best $name
      set best_gap $gap
    }
  }
  return $best
}
set end_gaps {}

set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set lockups 0
set leaf_changes 0
set link_length 0
set new_chains {}
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  set ends {}
  foreach name $chain {
    if {$name ni $held && ![dict exists $second_stage $name] && ![dict exists $cfg_domain $name]} {
      lappend ends $name
    }
  }
  set start [restitch_near_mean $block [lindex $chain 0] $ends {} $mean_arrival]
  set end [restitch_near_mean $block [lindex $chain end] $ends $start $mean_arrival]
  if {$start eq "" || $end eq ""} {
    error "scan restitch: chain $k has no register to start or end at"
  }
  foreach name [list $start $end] {
    lappend end_gaps [expr {[restitch_arrival [$block findInst $name]] - $mean_arrival}]
  }

  set leaves {}
  set places {}
  foreach name $chain {
    if {$name in $held || $name eq $end} continue
    set inst [$block findInst $name]
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $name
    dict set places $name [$inst getLocation]
  }
  set arrivals {}
  dict for {leaf members} $leaves {
    dict set arrivals $leaf [restitch_arrival [$block findInst [lindex $members 0]]]
  }
  set here [dict get $places $start]
  set here_arrival {}
  set order {}
  while {[dict size $leaves]} {
    set best_leaf {}
    set best_flop {}
    set best_cost {}
    dict for {leaf members} $leaves {
      set late 0.0
      if {$here_arrival ne ""} {
        set late [expr {max(0.0, [dict get $arrivals $leaf] - $here_arrival + $late_guard)}]
      }
      foreach name $members {
        set cost [expr {[restitch_distance $here [dict get $places $name]] + $late_cost * $late}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best_leaf $leaf
          set best_flop $name
          set best_cost $cost
        }
      }
    }
    set here_arrival [dict get $arrivals $best_leaf]
    set members [dict get $leaves $best_leaf]
    dict unset leaves $best_leaf
    set name $best_flop
    while {1} {
      lappend order $name
      if {[dict exists $second_stage $name]} {
        lappend order [dict get $second_stage $name]
      }
      set here [dict get $places $name]
      set position [lsearch -exact $members $name]
      set members [lreplace $members $position $position]
      if {![llength $members]} break
      set name {}
      set best_distance {}
      foreach other $members {
        set distance [restitch_distance $here [dict get $places $other]]
        if {$best_distance eq "" || $distance < $best_distance} {
          set name $other
          set best_distance $distance
        }
      }
    }
  }
  if {[lindex $order 0] ne $start} {
    error "scan restitch: chain $k starts at [lindex $order 0], not at $start"
  }
  lappend order $end
  if {[llength $order] != [llength $chain]} {
    error "scan restitch: chain $k had [llength $chain] flops and now has [llength $order]"
  }
  lappend new_chains $order

  # stitch
  set current_net [lindex $in_nets $k]
  set previous {}
  foreach name $order {
    set inst [$block findInst $name]
    if {$previous ne ""} {
      set output [$previous findITerm QN]
      set current_net [$output getNet]
      if {$current_net eq "NULL"} {
        set current_net [odb::dbNet_create $block "scan_[$previous getName]_qn"]
        $output connect $current_net
      }
      if {[[[$previous findITerm CLK] getNet] getName] ne [[[$inst findITerm CLK] getNet] getName]} {
        incr leaf_changes
      }
      set link_length [expr {$link_length + [restitch_distance [$previous getLocation] [$inst getLocation]]}]
      # A lockup latch holds the data for half a cycle where the chain passes between core_clk and cfg_clk.
      if {[dict exists $cfg_domain [$previous getName]] != [dict exists $cfg_domain $name]} {
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_leaf_$k\_$lockups"]
        [$latch findITerm D] connect $current_net
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        # The net is named apart from the latch: the sign-off reader of the routed netlist refuses a
        # cell and a net of one name (signoff-2).
        set current_net [odb::dbNet_create $block "scan_lockup_leaf_net_$k\_$lockups"]
        [$latch findITerm Q] connect $current_net
        $latch setLocation {*}[$previous getLocation]
        $latch setPlacementStatus PLACED
        incr lockups
      }
    }
    [$inst findITerm SI] connect $current_net
    set previous $inst
  }
  set last_output [$previous findITerm QN]
  set last_net [$last_output getNet]
  if {$last_net eq "NULL"} {
    set last_net [odb::dbNet_create $block "scan_[$previous getName]_qn"]
    $last_output connect $last_net
  }
  [lindex $out_pins $k] connect $last_net
}

set lengths [lmap chain $new_chains {llength $chain}]
puts [format "scan restitch: chain ends clocked %.1f to %.1f ps from the mean at this corner" \
  [tcl::mathfunc::min {*}$end_gaps] [tcl::mathfunc::max {*}$end_gaps]]
puts "scan restitch: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops,\
  $leaf_changes links between clock leaves, $lockups lockup latches,\
  [format %.0f [expr {$link_length / double([$block getDbUnitsPerMicron])}]] um of links"
# buffers and lockup latches that fed only the old links
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB|CKBUF|CKINV|DLL)} $master]} continue
    if {[$inst isDoNotTouch]} continue
    set output [expr {[regexp {^DLL} $master] ? [$inst findITerm Q] : [$inst findITerm Y]}]
    set net [$output getNet]
    set loads 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      incr loads [llength [$net getBTerms]]
    }
    if {$loads} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set again 1
  }
}
puts "scan restitch: $removed buffers and lockup latches of the old links removed"
foreach name $held_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
source [file join [file dirname [info script]] scan_held_links.tcl]
puts "scan restitch: [buffer_held_scan_links $block scan_restitch_held_link] links from held nets buffered"
global_connect
detailed_placement
