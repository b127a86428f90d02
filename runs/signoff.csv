name,figure,value
svu,bench_accept_to_array_cycles,5
svu,bench_held_load_beats_per_kcycle,1000
svu,bench_sustained_beats_per_kcycle,1000
svu,cell_area_um2,14404.4
svu,core_area_um2,88350.3
svu,die_area_um2,89657.4
svu,hold_slack_ns,0.006397
svu,period_ns,0.909
svu,power_mw,233.218
svu,setup_slack_ns,0.003145
svu,synth_cells,73911
svu,wire_length_um,2.47383e+06
svu_fp8,bench_accept_to_array_cycles,6
svu_fp8,bench_held_load_beats_per_kcycle,1000
svu_fp8,bench_sustained_beats_per_kcycle,1000
svu_fp8,cell_area_um2,15812.2
svu_fp8,core_area_um2,88350.3
svu_fp8,die_area_um2,89657.4
svu_fp8,hold_slack_ns,0.007956
svu_fp8,period_ns,0.909
svu_fp8,power_mw,236.027
svu_fp8,setup_slack_ns,0.017165
svu_fp8,synth_cells,80723
svu_fp8,wire_length_um,2.57984e+06
