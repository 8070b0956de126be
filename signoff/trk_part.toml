include = "signoff/trk_part.limits.toml"
design = "designs/trk_part.json"

[files]
synth = "build/trk_part/synth/trk_part.v"
def = "build/trk_part/final/trk_part.def"
gds = "build/trk_part/final/trk_part.gds"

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

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# the partition is tested where it stands, in the top, which also holds these
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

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

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition has no reset bypass or clock multiplexer, because the top's bypass drives its rst_n in scan mode, and the port stays so that the partition keeps the specified port list"

# rst_n needs no [[crossing]] here. It is the top's synchronized reset, or in
# scan mode the tester's through the top's bypass, and the partition's
# constraints time it against clk.
