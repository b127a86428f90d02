set core_period 909
set cfg_divide 2
source [file join [file dirname [info script]] svu_clocks.sdc]

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

set scan_budget 450
source [file join [file dirname [info script]] svu_ports.sdc]
