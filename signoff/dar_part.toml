include = "signoff/dar_part.limits.toml"
design = "designs/dar_part.json"

[files]
synth = "build/synth/ihp/dar_part/netlist.v"
def = "build/dar_part/final.def"
gds = "build/dar_part/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/dar_part.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/dar_part.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# PORTS
# Every partition port is registered on both sides, so each side gets a fifth of the period.
[[timing.port]]
name = "*"
input_ns = [0.1, 1.953]
output_ns = [-0.1, 1.953]
driver = "sg13g2_buf_4"
load_ff = 50
