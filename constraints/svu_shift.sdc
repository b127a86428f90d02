set core_period 10000
# Every clock gate's test enable is open in shift, so cfg_clk runs at the core_clk rate.
set cfg_divide 1
source [file join [file dirname [info script]] svu_clocks.sdc]

# shift mode holds scan enable high
set_case_analysis 1 [get_ports scan_en]

set scan_budget 3000
source [file join [file dirname [info script]] svu_ports.sdc]
