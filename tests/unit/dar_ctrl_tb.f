rtl/dar_pkg.sv
rtl/dar_sync.sv
rtl/kit/ihp/dar_clk_gate.sv
rtl/kit/ihp/dar_ram_dir.sv
rtl/top/dar_apb.sv
rtl/top/dar_regs.sv
rtl/top/dar_alloc.sv
rtl/top/dar_dir.sv
rtl/top/dar_recport.sv
rtl/top/dar_ctrl.sv
-F rtl/kit/ihp/sim.f
tests/unit/dar_ctrl_tb.sv
