-f sim/kit_models.f
rtl/trk_sync.sv
rtl/trk_clock_gate.sv
rtl/trk_clock_mux.sv
rtl/trk_clk_rst.sv
rtl/trk_sram_512x64.sv
rtl/trk_sram_256x32.sv
rtl/trk_march.sv
rtl/trk_part_bist.sv
rtl/trk_mbist.sv
rtl/trk_tap.sv
tests/unit/trk_tap_tb.sv
