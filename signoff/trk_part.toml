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

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and lockup latches are added by the layout flow after synthesis"
