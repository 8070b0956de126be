-f sim/kit_models.f
model/trk_model_pkg.sv
rtl/trk_sync.sv
rtl/trk_clock_gate.sv
rtl/trk_sram_512x64.sv
rtl/trk_march.sv
rtl/trk_part_bist.sv
rtl/trk_code_mem.sv
rtl/trk_lane.sv
rtl/trk_replay.sv
rtl/trk_part_regs.sv
rtl/trk_part_dump.sv
rtl/trk_part.sv
tests/unit/trk_part_tb.sv
