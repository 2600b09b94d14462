kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.765625
uncertainty_ns = [0.05, 0.293]

[[timing.clock]]
name = "smp_clk"
modes = ["func"]
period_ns = 19.53125
uncertainty_ns = [0.05, 0.586]

[[timing.clock]]
name = "sym_clk"
modes = ["func"]
period_ns = 19.53125
uncertainty_ns = [0.05, 0.586]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PORTS
[[timing.port]]
name = ["smp_frame", "smp_data*"]
modes = ["func"]
input_ns = [1.0, 8.8]
against = "pin"

[[timing.port]]
name = ["sym_valid", "sym_data*"]
modes = ["func"]
output_ns = [0.0, 9.0]
against = "pin"

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr", "irq"]
modes = ["func"]
input_ns = [2.0, 18.0]
output_ns = [0.0, 28.0]
against = "pin"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 16.0]
output_ns = [0.0, 16.0]
against = "pin"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

[[goal]]
figure = "bench_full_rate_users"
min = 64
