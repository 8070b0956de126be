model/trk_model_pkg.sv
tb/trk_tb_pkg.sv
tb/trk_tb.sv
