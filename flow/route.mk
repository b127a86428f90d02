# clock tree
# The tree is bounded in skew, since the builder otherwise spends skew on data paths, and the port
# registers must lie within 30 ps of the mean arrival. Repair after the tree runs in the hook, once the
# constraints have been read again with the tree's arrivals.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree_pre.tcl
export CTS_ARGS = -max_skew 25 -max_slew 45 -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx16f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree_post.tcl
export SVU_FLOW_SDC = $(abspath $(FLOW_DIR)/../constraints/svu_flow.sdc)
# The tree stage's repair keeps 10 ps of hold in hand at the fast corner. The repair after global
# routing keeps none and mends only what misses (global_route_pre.tcl), and the repair of the routed
# database keeps 10 ps again (make repair). With 15 here, most of the 6,553 hold buffers of route-11
# went to scan links that had between 10 and 15 ps already.
export HOLD_SLACK_MARGIN = 10

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_pre.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -verbose

# detailed route
# The router's violations fell from 336,849 to about 500 in 21 iterations of about two minutes each on
# eight threads and then by a few percent an iteration (route-15); signoff-1 had 1,071 left after 12
# iterations and 944 after 24. With the channel mouths kept clear, 16 iterations left 65 (mouth-30) and
# 218 (signoff-4), still falling by about a tenth an iteration. The route ends after 24 iterations, and
# what is left is for the routed database's repair.
export DETAILED_ROUTE_END_ITERATION = 24
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route_post.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report_pre.tcl
