set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# scan enable loads
set port [$block findBTerm scan_en]
if {$port eq "NULL"} {
  error "scan: no scan_en port"
}
set port_net [$port getNet]
$port_net setDoNotTouch 0
set items {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    error "scan: scan_en is already buffered at [$inst getName]"
  }
  lassign [$inst getLocation] x y
  lappend items [list $x $y $iterm]
}
if {[llength $items] < 1000} {
  error "scan: scan_en reaches only [llength $items] pins"
}
set sink_count [llength $items]

# Loads are cut across their longer side, in proportion to the number of groups that each part will
# hold, until a group is small enough and no wider than its span. Every buffer then drives a compact
# group of about the same size, also where the loads lie sparse.
proc split_groups {items size span} {
  set count [llength $items]
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set groups [expr {($count + $size - 1) / $size}]
  if {$groups <= 1} {
    if {$count == 1 || $width + $height <= $span} {
      return [list $items]
    }
    set groups 2
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set cut [expr {round(double($count) * ($groups / 2) / $groups)}]
  return [concat [split_groups [lrange $sorted 0 $cut-1] $size $span] [split_groups [lrange $sorted $cut end] $size $span]]
}

proc place_inside {value low high} {
  return [expr {max($low, min($high, $value))}]
}

# tree levels
# Leaves drive up to 16 scan enable pins within 30 um (half the perimeter of their box), and every level
# above drives up to six buffers over a wider span.
set levels {
  {16 30 BUFx6f_ASAP7_75t_L}
  {6 60 BUFx6f_ASAP7_75t_L}
  {6 120 BUFx12f_ASAP7_75t_L}
  {6 100000 BUFx12f_ASAP7_75t_L}
}
set level 0
set buffers 0
foreach entry $levels {
  lassign $entry size span master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "scan: no cell $master_name"
  }
  set next {}
  set index 0
  foreach group [split_groups $items $size [expr {round($span * $dbu)}]] {
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
    set x [place_inside $x [$core xMin] [expr {[$core xMax] - [$master getWidth]}]]
    set y [place_inside $y [$core yMin] [expr {[$core yMax] - [$master getHeight]}]]
    set buffer [odb::dbInst_create $block $master "scan_enable_tree_${level}_$index"]
    set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
    foreach item $group {
      set iterm [lindex $item 2]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list $x $y [$buffer findITerm A]]
    incr index
    incr buffers
  }
  set items $next
  incr level
  if {[llength $items] == 1} break
}

# root and trunk
# The root stands at the centre of the top buffers, and a chain of strong buffers brings scan_en to it
# from the pin, one every 70 um, because a single wire across the core is too slow at the slow corner.
set master [$db findMaster BUFx12f_ASAP7_75t_L]
set centre_x [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / double([llength $items]))}]
set centre_y [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / double([llength $items]))}]
set root [odb::dbInst_create $block $master scan_enable_tree_root]
$root setLocation $centre_x $centre_y
$root setPlacementStatus PLACED
set top_net [odb::dbNet_create $block scan_enable_top]
foreach item $items {
  [lindex $item 2] connect $top_net
}
[$root findITerm Y] connect $top_net
incr buffers

set pin_box [$port getBBox]
set pin_x [place_inside [$pin_box xMin] [$core xMin] [expr {[$core xMax] - [$master getWidth]}]]
set pin_y [place_inside [$pin_box yMin] [$core yMin] [expr {[$core yMax] - [$master getHeight]}]]
set distance [expr {abs($centre_x - $pin_x) + abs($centre_y - $pin_y)}]
set stages [expr {int(ceil($distance / (70.0 * $dbu)))}]
set load [$root findITerm A]
for {set k [expr {$stages - 1}]} {$k >= 1} {incr k -1} {
  set trunk [odb::dbInst_create $block $master "scan_enable_trunk_$k"]
  $trunk setLocation [expr {round($pin_x + ($centre_x - $pin_x) * $k / double($stages))}] \
    [expr {round($pin_y + ($centre_y - $pin_y) * $k / double($stages))}]
  $trunk setPlacementStatus PLACED
  set net [odb::dbNet_create $block "scan_enable_trunk_net_$k"]
  $load connect $net
  [$trunk findITerm Y] connect $net
  set load [$trunk findITerm A]
  incr buffers
}
$load connect $port_net
global_connect
puts "scan: scan_en drives $sink_count pins through $buffers buffers in [expr {$level + 1}] levels"
