# flat names
# Synthesis keeps the banks as modules, and linking joins their names to the bank's with a plain '/',
# which extraction writes into the SPEF as a hierarchy divider. Timing then found none of those nets
# in the flat layout and left them without wires (bank-hier-12 and -19). The divider is escaped here, as in the
# names that synthesis makes when it flattens. Repair names its new cells and nets after their
# load's module, so the final stage escapes them again before the DEF and netlist are written.
set block [ord::get_db_block]
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  set flat [regsub -all {([^\\])/} $name {\1\\/}]
  if {$flat ne $name} {
    $object rename $flat
    incr renamed
  }
}
puts "flat names: $renamed names of instances and nets made flat"

