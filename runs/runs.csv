run,design,stage_reached,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow_tracks,drc_count,cell_area_um2,utilization_pct,cells
floorplan-1,stand-in,detailed placement (failed),,,,,,,,
floorplan-2,stand-in,detailed placement (failed),,,,,,,,
floorplan-3,stand-in,placement,-205.5,-78493.3,8.4,2386,,6415.9,40.65,47083
placement-rtl-1,rtl,placement,-298.1,-208346.6,17.8,4084,,13088.9,49.12,94512
placement-rtl-2,rtl,placement,-419.3,-126103.6,19.2,3294,,13144.9,49.20,93556
placement-rtl-3,rtl,placement,-255.4,-649128.9,20.6,7851,,13189.5,49.25,94218
