model/trk_model_pkg.sv
tests/model/trk_model_tb.sv
