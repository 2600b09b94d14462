kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.765625
uncertainty_ns = [0.05, 0.293]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# OUTLINE
[[goal]]
figure = "die_area_um2"
max = 2190000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.38
max = 1.42
