name,figure,value
svu,bench_accept_to_array_cycles,7
svu,bench_held_load_beats_per_kcycle,1000
svu,bench_sustained_beats_per_kcycle,1000
svu,cell_area_um2,15042.6
svu,core_area_um2,88350.3
svu,die_area_um2,89657.4
svu,hold_slack_ns,0.006951
svu,period_ns,0.909
svu,power_mw,236.286
svu,setup_slack_ns,0.04145
svu,synth_cells,75991
svu,wire_length_um,2.38192e+06
svu_fp8,bench_accept_to_array_cycles,8
svu_fp8,bench_held_load_beats_per_kcycle,1000
svu_fp8,bench_sustained_beats_per_kcycle,1000
svu_fp8,cell_area_um2,16119.3
svu_fp8,core_area_um2,88350.3
svu_fp8,die_area_um2,89657.4
svu_fp8,hold_slack_ns,0.009794
svu_fp8,period_ns,0.909
svu_fp8,power_mw,238.415
svu_fp8,setup_slack_ns,0.037994
svu_fp8,synth_cells,81619
svu_fp8,wire_length_um,2.48901e+06
