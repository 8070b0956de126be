-f sim/kit_models.f
rtl/trk_sync.sv
rtl/trk_clock_gate.sv
rtl/trk_clock_mux.sv
rtl/trk_sram_512x64.sv
rtl/trk_sram_256x32.sv
rtl/trk_march.sv
rtl/trk_part_bist.sv
rtl/trk_code_mem.sv
rtl/trk_lane.sv
rtl/trk_replay.sv
rtl/trk_part_regs.sv
rtl/trk_part_dump.sv
rtl/trk_part.sv
rtl/trk_clk_rst.sv
rtl/trk_tap.sv
rtl/trk_mbist.sv
rtl/trk_smp_in.sv
rtl/trk_snapshot.sv
rtl/trk_aes.sv
rtl/trk_chip_gen.sv
rtl/trk_rec_merge.sv
rtl/trk_rd_merge.sv
rtl/trk_dump.sv
rtl/trk_axi.sv
rtl/trk_regs.sv
rtl/trk_top.sv
tests/unit/trk_top_smoke_tb.sv
