include = "signoff/trk_part.limits.toml"
name = "trk_part-$variant"
design = "$design"

[files]
synth = "$build/trk_part/synth/trk_part.v"
def = "$build/trk_part/final/trk_part.def"
gds = "$build/trk_part/final/trk_part.gds"

[[mode]]
name = "func"
sdc = ["constraints/trk_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trk_part_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/trk_part_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/trk_part_mbist.sdc"]

# The SRAMs' simulation models are the kit's behavioural core, with a read
# bit that the testbench can hold stuck to see the memory test fail.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/sram_512x64_model.sv"]

# the partition is tested where it stands, in the top, which also holds these
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/sram_256x32_model.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and lockup latches are added by the layout flow after synthesis"

# Partition ports are registered on both sides, so each path between the top's
# middle-band register and the partition's boundary register is given the
# constraints' budget: 3 ns of the 8 ns period on each side (20 ns in shift).
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "the top's synchronized reset, asserted asynchronously and released once more through the partition's own two-flop synchronizer on clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in scan mode the partition's bypass hands every reset to the tester, which drives rst_n as a test input, so no synchronizer is wanted there"

# The configuration of LANES = 3 by default; make's signoff sets these for
# the others, whose design descriptions add the define that selects them.
[vars]
variant = "lanes3"
build = "build"
design = "designs/trk_part.json"
