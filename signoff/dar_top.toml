include = "signoff/dar_top.limits.toml"
design = "design.json"

[files]
synth = "build/synth/ihp/dar_top/netlist.v"
def = "build/dar_top/final.def"
gds = "build/dar_top/final.gds"

# CORNERS
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "dar_part"
lef = "build/dar_part/views/dar_part.lef"
gds = "build/dar_part/final.gds"
lib = { slow = "build/dar_part/views/dar_part_slow.lib", typical = "build/dar_part/views/dar_part_typ.lib", fast = "build/dar_part/views/dar_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/dar_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/dar_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }
