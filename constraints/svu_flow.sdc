set core_period 909
set cfg_divide 2
source [file join [file dirname [info script]] svu_clocks.sdc]

set scan_budget 450
source [file join [file dirname [info script]] svu_ports.sdc]

# scan_en is left free for placement and repair, so that the shift paths get hold repair beside the
# functional ones. Sign-off holds it by case analysis in each mode and never times it at speed, so its
# budget here only has to fit the placed fan-out tree, which takes about 550 ps at the slow corner from the
# west pin across the core.
set_input_delay {*}$core_outside -max 200 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
