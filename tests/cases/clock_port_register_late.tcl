# the clock of one mac_op_a port register reaches it 60 ps late, as a wrongly balanced tree leaf would
set sink [get_pins {u_mac_port/mac_op_a[0]$_DFF_P_/CLK}]
set driver [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $sink 60
