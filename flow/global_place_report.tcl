# timing at global placement
# The flow has estimated the wires of the placement by now. These figures judge the floorplan before
# any repair or legalisation.
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/3_3_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/3_3_hold_paths.rpt
report_wns -digits 1 > $reports/3_3_slack.rpt
report_tns -digits 1 >> $reports/3_3_slack.rpt
report_worst_slack -min -digits 1 >> $reports/3_3_slack.rpt
report_design_area >> $reports/3_3_slack.rpt
