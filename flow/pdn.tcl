# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# A pair of M6 straps blocks about 12 signal tracks, so a pitch of 10.8 um keeps the grid to 7% of the
# M6 tracks, within the 10% that the middle band's track budget allows; at 5.4 um it took 14%.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
# M7 straps join M6 to the M8 mesh. Stacked vias from M5 to M8 left M6 pads as tall as the M8 straps,
# over the 640 nm width limit of M6, and M7 pads too narrow to enclose their V7 cuts (signoff-1).
# The pairs stand over the bank macros, at a quarter, a half and three quarters of each column, over
# the gap between the two middle columns, and at a third and two thirds of the west and east strips.
# They keep 8 um from the bank channels, whose mouths carry the bank buses out on M5 and M7: at a fixed
# pitch two pairs fell into channels, and global routing overflowed there on 49 vertical gcell edges,
# and at a sixth and five sixths of each column (5.5 um away) the router left 420 violations after 24
# iterations, most at the mouths' inner corners, against 11 with the same netlist here (pdn-sixths,
# signoff-5). With two pairs a column and none over the gap, the macros and cells beside the gap, 13 um
# from the nearest pair, dropped 29.4 mV on VDD (signoff-4).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bank_columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set box [$inst getBBox]
  dict set bank_columns [$box xMin] [$box xMax]
}
set bank_columns [lsort -integer -stride 2 -index 0 $bank_columns]
if {[llength $bank_columns] != 8} {
  error "power grid: found [expr {[llength $bank_columns] / 2}] bank columns, not 4"
}
set west_strip [expr {[lindex $bank_columns 0] - [$core xMin]}]
set east_strip [expr {[$core xMax] - [lindex $bank_columns end]}]
set strap_centres [list [expr {[$core xMin] + $west_strip / 3}] [expr {[$core xMin] + 2 * $west_strip / 3}]]
foreach {left right} $bank_columns {
  foreach quarters {1 2 3} {
    lappend strap_centres [expr {$left + $quarters * ($right - $left) / 4}]
  }
}
lappend strap_centres [expr {([lindex $bank_columns 3] + [lindex $bank_columns 4]) / 2}]
lappend strap_centres [expr {[$core xMax] - 2 * $east_strip / 3}] [expr {[$core xMax] - $east_strip / 3}]
set pair_width [expr {2 * 0.288 + 0.096}]
foreach centre [lsort -integer $strap_centres] {
  set offset [expr {double($centre - [$core xMin]) / $dbu - $pair_width / 2}]
  add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 40.0 -offset [format %.3f $offset] \
    -number_of_straps 1
}

# M8 and M9 carry no signals, so their pitch is set by the drop alone. On signoff-4's layout and power,
# with the M7 pairs above, a pitch of 20 um left 19.7 mV (2.82%) on VDD at the bank macros, and 10 um
# left 14.5 mV (2.07%).
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# wider cut pitches than pdngen's default arrays, which break the via spacing rules of V6 to V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macro grids
# The M5 straps of the core grid pass over the SRAMs, whose obstructions stop at M4, and join their M4 rails.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram7_256x32} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
