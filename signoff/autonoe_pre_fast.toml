include = ["signoff/autonoe_pre_fast.limits.toml", "signoff/common.toml", "signoff/faults.toml"]
design = "designs/autonoe_pre_fast.json"

# Modes, with the configuration's core period in ps
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "800" }

[files]
synth = "build/autonoe_pre_fast/synth/autonoe_pre.v"
def = "build/autonoe_pre_fast/final/autonoe_pre.def"
gds = "build/autonoe_pre_fast/final/autonoe_pre.gds"

# Committed hand-off views, each equal to the one that make views builds
[[rebuilt]]
committed = "views/fast/autonoe_pre.lef"
built = "build/autonoe_pre_fast/views/autonoe_pre.lef"

[[rebuilt]]
committed = "views/fast/autonoe_pre_ss.lib"
built = "build/autonoe_pre_fast/views/autonoe_pre_ss.lib"

[[rebuilt]]
committed = "views/fast/autonoe_pre_tt.lib"
built = "build/autonoe_pre_fast/views/autonoe_pre_tt.lib"

[[rebuilt]]
committed = "views/fast/autonoe_pre_ff.lib"
built = "build/autonoe_pre_fast/views/autonoe_pre_ff.lib"

[[rebuilt]]
committed = "views/fast/autonoe_pre_func.sdc"
built = "build/autonoe_pre_fast/views/autonoe_pre_func.sdc"

[[rebuilt]]
committed = "views/fast/autonoe_pre_shift.sdc"
built = "build/autonoe_pre_fast/views/autonoe_pre_shift.sdc"

[[rebuilt]]
committed = "views/fast/chains.json"
built = "build/autonoe_pre_fast/views/chains.json"

[[rebuilt]]
committed = "views/fast/spares.csv"
built = "build/autonoe_pre_fast/views/spares.csv"
