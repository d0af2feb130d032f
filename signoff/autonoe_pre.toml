include = ["signoff/autonoe_pre.limits.toml", "signoff/common.toml", "signoff/faults.toml"]
design = "design.json"

# Modes, with the configuration's core period in ps
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "941" }

[files]
synth = "build/autonoe_pre/synth/autonoe_pre.v"
def = "build/autonoe_pre/final/autonoe_pre.def"
gds = "build/autonoe_pre/final/autonoe_pre.gds"

# Committed hand-off views, each equal to the one that make views builds
[[rebuilt]]
committed = "views/autonoe_pre.lef"
built = "build/autonoe_pre/views/autonoe_pre.lef"

[[rebuilt]]
committed = "views/autonoe_pre_ss.lib"
built = "build/autonoe_pre/views/autonoe_pre_ss.lib"

[[rebuilt]]
committed = "views/autonoe_pre_tt.lib"
built = "build/autonoe_pre/views/autonoe_pre_tt.lib"

[[rebuilt]]
committed = "views/autonoe_pre_ff.lib"
built = "build/autonoe_pre/views/autonoe_pre_ff.lib"

[[rebuilt]]
committed = "views/autonoe_pre_func.sdc"
built = "build/autonoe_pre/views/autonoe_pre_func.sdc"

[[rebuilt]]
committed = "views/autonoe_pre_shift.sdc"
built = "build/autonoe_pre/views/autonoe_pre_shift.sdc"

[[rebuilt]]
committed = "views/chains.json"
built = "build/autonoe_pre/views/chains.json"

[[rebuilt]]
committed = "views/spares.csv"
built = "build/autonoe_pre/views/spares.csv"
