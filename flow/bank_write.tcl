# Bank write data reaches the write muxes of all sixteen bank copies from one driver for each bit (the
# pipe result, and the two side channels of multiply-add results and load beats). Placement left those
# drivers in the south-west of the middle band, and the tree that repair built from there to the north
# banks went once straight (signoff-5) and once through the north-east corner (signoff-6), 40 ps apart.
# The drivers are therefore held in a region at the centre of the middle band, from which every bank
# copy is about equally far.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the write muxes: drivers of the write data pins, with the bank copy of each
set copy_of {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  foreach iterm [$inst getITerms] {
    if {![string match wd_in* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        dict set copy_of [[$other getInst] getName] [$inst getName]
      }
    }
  }
}
if {[dict size $copy_of] < 16 * 256} {
  error "bank write region: found [dict size $copy_of] write muxes, fewer than the 4,096 write data pins"
}

# The write muxes of each bank gather beyond the end of its channel's mouth blockage, under the
# horizontal buses of the middle band, and global routing overflowed there by one track on one to eight
# gcell edges (signoff-6, region-1, region-2). Global placement keeps a site free on each side of every
# write mux, so that the cluster spreads and its pins stand further apart.
set_placement_padding -instances [lmap name [dict keys $copy_of] {get_cells $name}] -left 1 -right 1

# drivers of the nets that reach the muxes of eight copies or more
set copies {}
dict for {name copy} $copy_of {
  foreach iterm [[$block findInst $name] getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    dict set copies [$net getName] $copy 1
  }
}
set drivers {}
set area 0.0
dict for {net_name reached} $copies {
  if {[dict size $reached] < 8} continue
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $drivers [$inst getName]]} continue
    dict set drivers [$inst getName] $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
if {[dict size $drivers] < 256} {
  error "bank write region: only [dict size $drivers] drivers reach eight bank copies or more"
}

# a square at the centre of the middle band, filled to 30% because each driver has sixteen loads
lassign $::middle_band_centre centre_x centre_y
set side [expr {sqrt($area / 0.3)}]
set x [expr {$centre_x - $side / 2}]
set y [expr {$centre_y - $side / 2}]
set region [odb::dbRegion_create $block bank_write]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] \
  [expr {round(($x + $side) * $dbu)}] [expr {round(($y + $side) * $dbu)}]
set group [odb::dbGroup_create $region bank_write]
dict for {name inst} $drivers {
  $group addInst $inst
}
puts [format "floorplan: region bank_write holds %d write data drivers of %.0f um2 in %.1f um square at %.1f %.1f" \
  [dict size $drivers] $area $side $centre_x $centre_y]
