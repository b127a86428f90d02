# The platform estimates clock wires at 51 ohm/um, nearly three times the M5 on which the tree is routed.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would give the SRAMs a tree of their own, clocked well ahead of the registers that
# feed them. Their clock pins leave the clock net here and join the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "clock tree: SRAM [$inst getName] has no clock net"
  }
  lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
if {[llength $::sram_clock_pins] != 18} {
  error "clock tree: found [llength $::sram_clock_pins] SRAM clock pins, not 18"
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins held off the tree"
