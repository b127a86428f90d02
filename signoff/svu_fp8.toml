include = "signoff/svu_fp8.limits.toml"
# the design description of the patched copy that make fp8-src writes
design = "build/fp8/design.json"

# the layout's build folder, and the base revision's, whose final layout the drop starts from
[vars]
build = "build/svu_fp8"
base = "build/svu"

[files]
synth = "$build/synth/svu_top.v"
def = "$build/svu_final.def"
gds = "$build/svu_final.gds"

# Both revisions are delivered in one outline with identical pins and macro places, so the drop keeps
# the base's pins, their order along each edge, and its outline.
[frozen]
start = "$base/svu_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the final drop shares the base revision's outline, pins and pin order (Specification, section Final drop)"

[[mode]]
name = "func"
sdc = ["constraints/svu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/svu_shift.sdc"]

[timing]
max_delay_ns = 0.909

# the project's own port budgets: cfg_clken and the scan ports in func, and every port in shift at the
# budgets of func (scan ports 3 ns at the 10 ns shift clock)
[[timing.port]]
name = ["cfg_clken"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["disp_*"]
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["ld_*", "st_*", "l2_in_*"]
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

[[timing.port]]
name = ["mac_op_*", "chain_*"]
modes = ["shift"]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["mac_res_*"]
modes = ["shift"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = ["l2_out_*"]
modes = ["shift"]
output_ns = [0.0, 0.410]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by place after the first global placement; the RTL leaves scan_in unread and ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_leaf_*"]
reason = "lockup latches of the scan chains, placed where a chain passes between core_clk and cfg_clk; with scan_en at 0 only scan inputs read them"

[[allow]]
what = "unread_input"
names = ["disp_op[54]", "disp_op[55]", "disp_op[56]", "disp_op[57]", "disp_op[58]", "disp_op[59]", "disp_op[60]", "disp_op[61]", "disp_op[62]", "disp_op[63]"]
reason = "op word bits 63:54 are ignored (Interface, section Op word)"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously at the pins and each enters a two-stage synchronizer on core_clk"

[[coverage.exclude]]
module = "svu_store"
text = ["return (pointer >= 4'(DEPTH)) ? pointer - 4'(DEPTH) : pointer;"]
reason = "head and tail are reset to 0 and wrap to 0 after DEPTH - 1, and the RTL asserts that both stay below DEPTH, so the subtracting arm of the index wrap is reached by no input"
