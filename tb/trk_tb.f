model/trk_model_pkg.sv
tb/trk_tb_pkg.sv
tb/sram_512x64_model.sv
tb/sram_256x32_model.sv
tb/trk_tb.sv
