-f sim/kit_models.f
rtl/trk_aes.sv
rtl/trk_sram_256x32.sv
rtl/trk_chip_gen.sv
tests/unit/trk_aes_tb.sv
