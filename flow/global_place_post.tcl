source $::env(FLOW_DIR)/scan_enable_tree.tcl
source $::env(FLOW_DIR)/l2_repeaters.tcl
