rtl/dar_pkg.sv
rtl/kit/ihp/dar_clk_gate.sv
rtl/kit/ihp/dar_ram_bank.sv
rtl/kit/ihp/dar_ram_ring.sv
rtl/part/dar_lane.sv
rtl/part/dar_seq.sv
rtl/part/dar_loop.sv
rtl/part/dar_fmt.sv
rtl/part/dar_handq.sv
rtl/dar_part.sv
-F rtl/kit/ihp/sim.f
tests/unit/dar_part_cases_tb.sv
