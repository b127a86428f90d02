source $::env(SVU_BUILD)/floorplan/regions.tcl
source $::env(FLOW_DIR)/bank_write.tcl
