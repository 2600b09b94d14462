rtl/dar_pkg.sv
rtl/kit/ihp/dar_clk_gate.sv
rtl/kit/ihp/dar_ram_hist.sv
rtl/top/dar_detect.sv
-F rtl/kit/ihp/sim.f
tests/unit/tb_detect.sv
