rtl/dar_pkg.sv
rtl/dar_sync.sv
rtl/kit/ihp/dar_clk_div2.sv
rtl/kit/ihp/dar_clk_gate.sv
rtl/kit/ihp/dar_clk_mux.sv
rtl/kit/ihp/dar_ram_queue.sv
rtl/top/dar_clkrst.sv
rtl/top/dar_capture.sv
rtl/top/dar_bcast.sv
rtl/top/dar_symq.sv
-F rtl/kit/ihp/sim.f
tests/unit/tb_datapath.sv
