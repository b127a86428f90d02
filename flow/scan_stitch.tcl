set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

# first placement
# The chains are cut by place, so the cells need places before any chain is stitched. The later
# global placement starts afresh from the stitched netlist.
global_placement -density $::env(PLACE_DENSITY)

# Single-input cells that the trace passes through on its way back from a data pin.
proc driver_through_buffers {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterm_driven 0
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
    if {![regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
      return [list inst [$inst getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# scan flops and their clocks
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {![llength $flops]} {
  error "scan: no scan flop to stitch"
}
set cfg_domain {}
foreach cell [all_registers -clock cfg_clk -cells] {
  dict set cfg_domain [[sta::sta_to_db_inst $cell] getName] 1
}
if {![dict size $cfg_domain]} {
  error "scan: no register on cfg_clk"
}

# synchronizers
# A first stage must be followed in its chain by its own second stage, or its output would also feed
# the next chain element and the synchronizer would no longer be a plain pair.
set second_stage {}
set first_stages {}
foreach inst $flops {
  set source [driver_through_buffers [$inst findITerm D]]
  if {[lindex $source 0] eq "port" && [lindex $source 1] in $::env(SCAN_ASYNC_INPUTS)} {
    lappend first_stages [$inst getName]
  }
}
foreach port $::env(SCAN_ASYNC_INPUTS) {
  set found 0
  foreach name $first_stages {
    set source [driver_through_buffers [[$block findInst $name] findITerm D]]
    if {[lindex $source 1] eq $port} {
      set found 1
    }
  }
  if {!$found} {
    error "scan: no synchronizer first stage behind $port"
  }
}
foreach inst $flops {
  set source [driver_through_buffers [$inst findITerm D]]
  if {[lindex $source 0] eq "inst" && [lindex $source 1] in $first_stages} {
    dict set second_stage [lindex $source 1] [$inst getName]
  }
}
foreach name $first_stages {
  if {![dict exists $second_stage $name]} {
    error "scan: synchronizer first stage $name has no second stage"
  }
}
puts "scan: [llength $first_stages] synchronizer first stages kept next to their second stages"

# order by place
# Flops are taken in bands of rows, west to east and back, so that neighbours in a chain are neighbours
# on the die. Second stages of synchronizers follow their first stage instead.
set band_height 5.4
set keyed {}
set held [dict values $second_stage]
foreach inst $flops {
  set name [$inst getName]
  if {$name in $held} continue
  lassign [$inst getLocation] x y
  set band [expr {int([ord::dbu_to_microns $y] / $band_height)}]
  set along [expr {$band % 2 ? -$x : $x}]
  lappend keyed [list $band $along $name]
}
set order {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  set name [lindex $entry 2]
  lappend order $name
  if {[dict exists $second_stage $name]} {
    lappend order [dict get $second_stage $name]
  }
}

# cut into chains
# Lengths differ by one flop at most. Where a cut would leave a chain ending on a first stage, the
# longer share moves to that chain so that the pair stays whole.
set total [llength $order]
set base [expr {$total / $chain_count}]
set longer [expr {$total % $chain_count}]
set chains {}
set start 0
for {set k 0} {$k < $chain_count} {incr k} {
  set length [expr {$base + ($k < $longer ? 1 : 0)}]
  set last [lindex $order [expr {$start + $length - 1}]]
  if {$last in $first_stages} {
    if {$length == $base && $longer > $k + 1} {
      incr length
      incr longer -1
    } elseif {$length == $base + 1} {
      incr length -1
      incr longer
    } else {
      error "scan: chain $k ends on first stage $last and cannot be rebalanced"
    }
  }
  lappend chains [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length
}
if {$start != $total} {
  error "scan: $total flops but $start taken into chains"
}

# stitch
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set lockups 0
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  set in_net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set out_bterm [$block findBTerm "scan_out\[$k\]"]
  if {$in_net eq "NULL" || $out_bterm eq "NULL"} {
    error "scan: scan_in\[$k\] or scan_out\[$k\] is missing"
  }
  set previous {}
  set current_net $in_net
  foreach name $chain {
    set inst [$block findInst $name]
    if {$previous ne ""} {
      set output [$previous findITerm QN]
      set current_net [$output getNet]
      if {$current_net eq "NULL"} {
        set current_net [odb::dbNet_create $block "scan_[$previous getName]_qn"]
        $output connect $current_net
      }
      # A lockup latch holds the data for half a cycle where the chain passes between core_clk and cfg_clk.
      if {[dict exists $cfg_domain [$previous getName]] != [dict exists $cfg_domain $name]} {
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_$k\_$lockups"]
        [$latch findITerm D] connect $current_net
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        set current_net [odb::dbNet_create $block "scan_lockup_$k\_$lockups"]
        [$latch findITerm Q] connect $current_net
        $latch setLocation {*}[$previous getLocation]
        $latch setPlacementStatus PLACED
        incr lockups
      }
    }
    [$inst findITerm SI] connect $current_net
    set previous $inst
  }

  # scan_out is tied low in the RTL; its tie cell goes and a buffer drives the port from the last flop.
  set out_net [$out_bterm getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  set last_output [$previous findITerm QN]
  set last_net [$last_output getNet]
  if {$last_net eq "NULL"} {
    set last_net [odb::dbNet_create $block "scan_[$previous getName]_qn"]
    $last_output connect $last_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
  [$buffer findITerm A] connect $last_net
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[$previous getLocation]
  $buffer setPlacementStatus PLACED
}

foreach inst $flops {
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    error "scan: [$inst getName] has no scan input"
  }
}
set lengths [lmap chain $chains {llength $chain}]
puts "scan: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $lockups lockup latches"
global_connect
