set core_period 909
set cfg_divide 2
source [file join [file dirname [info script]] svu_clocks.sdc]

set scan_budget 450
source [file join [file dirname [info script]] svu_ports.sdc]

# scan_en is left free for placement and repair, so that the shift paths get hold repair beside the
# functional ones. Sign-off holds it by case analysis in each mode.
set_input_delay {*}$core_outside -max 450 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
