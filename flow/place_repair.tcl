# timing repair on the settled placement
# Global placement keeps none of its own repairs, whose buffers were put in while the cells were still
# far from their places and ended as long chains. Repair runs here once, after the design rules.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

# The bank regions serve global placement only. Legalisation would move every repair buffer on a bank
# net out of them, so they go first.
foreach group [[ord::get_db_block] getGroups] {
  if {[string match bank_* [$group getName]]} {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}

# Repair gives each new buffer the group of the cell that drives it, and legalisation would then pull the
# buffer back into that cell's region, up to 180 um from its loads (placement-rtl-9). The groups keep
# their registers and clock gates only.
foreach group [[ord::get_db_block] getGroups] {
  foreach inst [$group getInsts] {
    if {![regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]} {
      $group removeInst $inst
    }
  }
}
