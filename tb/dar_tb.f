model/dar_model_pkg.sv
tb/dar_tb.sv
