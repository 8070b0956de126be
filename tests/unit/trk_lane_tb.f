-f sim/kit_models.f
model/trk_model_pkg.sv
rtl/trk_clock_gate.sv
rtl/trk_sram_512x64.sv
rtl/trk_code_mem.sv
rtl/trk_lane.sv
tests/unit/trk_lane_tb.sv
