# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# dispatch
set_input_delay {*}$core_outside -max 500 [get_ports {disp_valid disp_ctx* disp_op*}]
set_input_delay {*}$core_outside -min 0 [get_ports {disp_valid disp_ctx* disp_op*}]
set_output_delay {*}$core_outside -max 500 [get_ports disp_ready*]
set_output_delay {*}$core_outside -min 0 [get_ports disp_ready*]

# load data
set_input_delay {*}$core_outside -max 450 [get_ports {ld_valid ld_ctx* ld_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {ld_valid ld_ctx* ld_data*}]
set_output_delay {*}$core_outside -max 450 [get_ports ld_ready*]
set_output_delay {*}$core_outside -min 0 [get_ports ld_ready*]

# store data
set_input_delay {*}$core_outside -max 450 [get_ports st_ready]
set_input_delay {*}$core_outside -min 0 [get_ports st_ready]
set_output_delay {*}$core_outside -max 450 [get_ports {st_valid st_ctx* st_tag* st_beat* st_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {st_valid st_ctx* st_tag* st_beat* st_data*}]

# configuration, on cfg_clk
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$cfg_outside -max 900 $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max 900 $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs
set_output_delay {*}$core_outside -max 450 [get_ports cfg_clken]
set_output_delay {*}$core_outside -min 0 [get_ports cfg_clken]

# L2 array load bus
set_input_delay {*}$core_outside -max 450 [get_ports l2_in_*]
set_input_delay {*}$core_outside -min 0 [get_ports l2_in_*]
set_output_delay {*}$core_outside -max 410 [get_ports l2_out_*]
set_output_delay {*}$core_outside -min 0 [get_ports l2_out_*]

# multiply-add row and chain
set_output_delay {*}$core_outside -max 320 [get_ports mac_op_*]
set_output_delay {*}$core_outside -min 0 [get_ports mac_op_*]
set_input_delay {*}$core_outside -max 360 [get_ports mac_res_*]
set_input_delay {*}$core_outside -min 0 [get_ports mac_res_*]
set_output_delay {*}$core_outside -max 320 [get_ports chain_*]
set_output_delay {*}$core_outside -min 0 [get_ports chain_*]

# scan
set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# resets
# Both resets are asserted asynchronously and enter two-stage synchronizers on core_clk. The input delay only
# gives the pins a clock for the timer; the bound keeps each pin's wire to its first stage within one core_clk
# period, and the hold check goes because the pins change with no relation to the clock.
set_input_delay {*}$core_outside 0 [get_ports {core_rst_n cfg_rst_n}]
set_max_delay 909 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
