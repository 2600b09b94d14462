dar_clk_div2.sv
dar_clk_gate.sv
dar_clk_mux.sv
dar_pad_in.sv
dar_pad_iovdd.sv
dar_pad_iovss.sv
dar_pad_out.sv
dar_pad_vdd.sv
dar_pad_vss.sv
dar_ram_bank.sv
dar_ram_dir.sv
dar_ram_hist.sv
dar_ram_queue.sv
dar_ram_ring.sv
