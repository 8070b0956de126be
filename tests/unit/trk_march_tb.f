-f sim/kit_models.f
rtl/trk_sram_512x64.sv
rtl/trk_sram_256x32.sv
rtl/trk_march.sv
tests/unit/trk_march_tb.sv
