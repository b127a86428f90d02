# Sourced by the floorplan's regions.tcl before global placement. The regions serve global placement
# only, and place_repair.tcl removes them before legalisation.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set channel_width [expr {round(20.0 * $dbu)}]
set mouth_margin [expr {round(10.0 * $dbu)}]
set mouth_depth [expr {round(30.0 * $dbu)}]

# The drivers of the write data shared by all banks stand in a strip between the mouths, halfway
# between the south bank block and the predicate pair. In a square at the centre at 30%, their pins
# overflowed global routing around it (bank-hier-8).
set driver_density 0.15

# banks and channels
set bank_channel [dict create]
set channel_span [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {bank\[(\d+)\]\.u_bank/u_copy(\d)/} $name -> bank copy]} {
    error "bank logic: $name is not a bank copy"
  }
  if {$copy != 0} continue
  set box [$inst getBBox]
  set side [expr {[$box yMin] > $middle ? "north" : "south"}]
  set channel "[$box xMax] $side"
  dict set bank_channel $bank $channel
  if {[dict exists $channel_span $channel]} {
    lassign [dict get $channel_span $channel] low high
    dict set channel_span $channel [list [expr {min($low, [$box yMin])}] [expr {max($high, [$box yMax])}]]
  } else {
    dict set channel_span $channel [list [$box yMin] [$box yMax]]
  }
}
if {[dict size $bank_channel] != 8 || [dict size $channel_span] != 4} {
  error "bank logic: found [dict size $bank_channel] banks in [dict size $channel_span] channels, not 8 in 4"
}

proc bank_group {name x0 y0 x1 y1} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  return [odb::dbGroup_create $region $name]
}

# channel regions and the boxes beyond the mouths
set mux_group [dict create]
set exit_box [dict create]
set index 0
dict for {channel span} $channel_span {
  lassign $channel left side
  lassign $span low high
  set right [expr {$left + $channel_width}]
  dict set mux_group $channel [bank_group bank_mux_$index $left $low $right $high]
  if {$side eq "north"} {
    set exit_y [expr {$low - $mouth_depth}]
  } else {
    set exit_y [expr {$high + $mouth_depth}]
  }
  dict set exit_box $channel [list [expr {$left - $mouth_margin}] $exit_y [expr {$right + $mouth_margin}]]
  incr index
}

# write data muxes
# The drivers of the macros' write data pins stand in their bank's channel. Held at its exit end, they
# drove up to 90 um of wire to the pins of the outer row, and routing cost 126 ps (bank-hier-11).
set muxes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  regexp {bank\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> bank
  set group [dict get $mux_group [dict get $bank_channel $bank]]
  foreach iterm [$inst getITerms] {
    if {![string match wd_in* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      set cell [$other getInst]
      if {[$cell getGroup] ne "NULL"} continue
      $group addInst $cell
      incr muxes
    }
  }
}

# nets into the bank logic of more than one channel
set branches [dict create]
set net_banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {![regexp {^bank\[(\d+)\]\.u_bank/} [string map {\\ {}} [$inst getName]] -> bank]} continue
  set channel [dict get $bank_channel $bank]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    dict lappend branches [$net getName] $channel $iterm
    dict set net_banks [$net getName] $bank 1
  }
}
set shared {}
dict for {net_name entries} $branches {
  set channels [dict create]
  foreach {channel iterm} $entries {
    dict set channels $channel 1
  }
  if {[dict size $channels] < 2} continue
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [string match bank* [$driver getName]]} continue
  lappend shared $net $driver
}

# driver strip
# It takes the drivers of the nets that reach four banks or more.
set west_mouth ""
set east_mouth ""
dict for {channel span} $channel_span {
  lassign $channel left side
  if {$side ne "north"} continue
  if {$left < $centre_x} {
    set west_mouth [expr {$left + $channel_width + $mouth_margin}]
  } else {
    set east_mouth [expr {$left - $mouth_margin}]
  }
}
set north_edge ""
set south_edge ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] > $middle} {
    set north_edge [expr {$north_edge eq "" ? [$box yMin] : min($north_edge, [$box yMin])}]
  } else {
    set south_edge [expr {$south_edge eq "" ? [$box yMax] : max($south_edge, [$box yMax])}]
  }
}
set area 0.0
set drivers {}
foreach {net driver} $shared {
  if {[dict size [dict get $net_banks [$net getName]]] < 4} continue
  if {[lsearch -exact $drivers $driver] >= 0} continue
  if {[regexp {^(DFF|SDF|ICG)} [[$driver getMaster] getName]]} continue
  lappend drivers $driver
  set master [$driver getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set strip_width [expr {double($east_mouth - $west_mouth) / $dbu}]
set strip_height [expr {$area / $driver_density / $strip_width}]
set strip_y [expr {($north_edge + $south_edge) / 2.0 / $dbu}]
set group [bank_group bank_drivers $west_mouth [expr {round(($strip_y - $strip_height / 2) * $dbu)}] \
  $east_mouth [expr {round(($strip_y + $strip_height / 2) * $dbu)}]]
foreach driver $drivers {
  $group addInst $driver
}

# exit buffers
# Each shared net gets a buffer beyond each channel's mouth, which drives that channel's loads. Their
# horizontal runs then stay inside the middle band, and no tree branches along the edge of a bank
# block, where global routing overflowed (bank-hier-4, bank-hier-7). They are kept from repair, which would take
# them out again.
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set exit_group [dict create]
set index 0
dict for {channel box} $exit_box {
  lassign $box x0 y x1
  lassign $channel left side
  set band [expr {round(8.0 * $dbu)}]
  if {$side eq "north"} {
    dict set exit_group $channel [bank_group bank_exit_$index $x0 [expr {$y - $band}] $x1 $y]
  } else {
    dict set exit_group $channel [bank_group bank_exit_$index $x0 $y $x1 [expr {$y + $band}]]
  }
  incr index
}
set buffers 0
foreach {net driver} $shared {
  set by_channel [dict create]
  foreach {channel iterm} [dict get $branches [$net getName]] {
    dict lappend by_channel $channel $iterm
  }
  dict for {channel iterms} $by_channel {
    set buffer [odb::dbInst_create $block $buffer_master bank_exit_$buffers]
    set branch [odb::dbNet_create $block bank_exit_net_$buffers]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $buffer setDoNotTouch 1
    [dict get $exit_group $channel] addInst $buffer
    incr buffers
  }
}
global_connect

puts "floorplan: the bank channels hold $muxes write data muxes"
puts [format "floorplan: %d drivers of %d shared bank nets in a strip of %.1f x %.1f um, %d exit buffers" \
  [llength $drivers] [expr {[llength $shared] / 2}] $strip_width $strip_height $buffers]
