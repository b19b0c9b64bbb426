# dmu_fast: the released function (dmu_mask_guard's) at 833 ps, a new
# implementation in the base's outline and pins

# The grade is judged inside its tree (build/fast, made by make fast-tree):
# the dmu_mask_guard copy with the grade's own design JSON, constraints and
# flow settings laid over it. Its layout is in the tree's build/flow.
include = "signoff/dmu_fast.limits.toml"
name = "dmu_fast"
design = "design.json"
related_clocks = [["clk", "aclk"]]
patience = 4

# The flow's build folder inside the tree; give -D flow=FOLDER to judge
# another copy
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/dmu_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/dmu_scan_shift.sdc"]

# macros
[[macro]]
name = "fakeram7_256x34"
model = ["rtl/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# A commit that completes in the clock before rst_n falls must not be
# counted after the release.
[[fault]]
patch = "tests/cases/commit_completed_reset.diff"
fails = "bench:run/test=core_reset"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after global placement, and each chain reaches its scan_out through an AND with scan_en added ahead of global routing"

# unread inputs
[[allow]]
what = "unread_input"
names = [
    "s_axi_araddr[0]",
    "s_axi_araddr[1]",
    "s_axi_awaddr[0]",
    "s_axi_awaddr[1]",
    "s_axi_wdata[16]",
    "s_axi_wdata[17]",
    "s_axi_wdata[18]",
    "s_axi_wdata[19]",
    "s_axi_wdata[20]",
    "s_axi_wdata[21]",
    "s_axi_wdata[22]",
    "s_axi_wdata[23]",
    "s_axi_wdata[24]",
    "s_axi_wdata[25]",
    "s_axi_wdata[26]",
    "s_axi_wdata[27]",
    "s_axi_wdata[28]",
    "s_axi_wdata[29]",
    "s_axi_wdata[30]",
]
reason = "registers are 32-bit words, so the two low address bits are not decoded (any write strobe but 0xF is refused), and no register field is written in data bits 30 to 16"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through their own two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["scan_shift"]
reason = "test_mode bypasses the reset synchronizers in scan shift"

# port drivers and loads, both modes
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# scan ports in functional mode, 30% of their clock's period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2499]
output_ns = [0.0, 0.2499]

# scan shift: functional ports keep their budgets, scan ports get 30% of 10 ns
[[timing.port]]
name = "wr_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "rd*"
modes = ["scan_shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "tx_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "rx*"
modes = ["scan_shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "cycle_start"
modes = ["scan_shift"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "commit_done"
modes = ["scan_shift"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "s_axi_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

[[timing.port]]
name = "err_irq"
modes = ["scan_shift"]
output_ns = [0.0, 0.940]

[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# The tester drives the resets straight into the registers in scan shift,
# bounded by the constraints' maximum delay.
[[timing.port]]
name = "rst_n"
modes = ["scan_shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "aresetn"
modes = ["scan_shift"]
input_ns = [0.0, 3.0]
