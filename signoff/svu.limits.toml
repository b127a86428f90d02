kind = "block"
kit = "asap7"

# twice the planned 50,000 placed cells, because synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

# macro power assumed for the static IR-drop analysis
[power]
macro_mw.fakeram7_64x256 = 8.0
macro_mw.fakeram7_256x32 = 2.0

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# west edge
[[timing.port]]
name = ["disp_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["ld_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["st_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

[[timing.port]]
name = ["l2_in_*"]
modes = ["func"]
input_ns = [0.0, 0.450]

# east edge
[[timing.port]]
name = ["mac_op_*"]
modes = ["func"]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["mac_res_*"]
modes = ["func"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = ["chain_*"]
modes = ["func"]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["l2_out_*"]
modes = ["func"]
output_ns = [0.0, 0.410]

# every port, every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# sustained workload: beats issued per 1,000 cycles with sources in different banks
[[goal]]
figure = "bench_sustained_beats_per_kcycle"
min = 1000

# op accepted to first beat at the multiply-add operand pins, without bank conflicts
[[goal]]
figure = "bench_max_accept_to_array_cycles"
max = 8

# outline frozen with the base revision's RTL: die 253.10 x 354.24 um, 44% utilization, 1.4:1, east and west long
[[goal]]
figure = "die_area_um2"
max = 89658
