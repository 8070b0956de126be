include = "signoff/trk_top.limits.toml"
design = "design.json"

[files]
synth = "build/trk_top/synth/trk_top.v"
def = "build/trk_top/final/trk_top.def"
gds = "build/trk_top/final/trk_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/trk_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trk_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/trk_top_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/trk_top_mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "trk_part"
lef = "build/trk_part/views/trk_part.lef"
gds = "build/trk_part/final/trk_part.gds"
lib = { slow = "build/trk_part/views/trk_part_slow.lib", typical = "build/trk_part/views/trk_part_typ.lib", fast = "build/trk_part/views/trk_part_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and lockup latches are added by the layout flow after synthesis"
