include = ["signoff/autonoe_pre_fast.limits.toml", "signoff/eco1_common.toml"]
design = "designs/autonoe_pre_fast_eco1.json"

# Modes, with the configuration's core period in ps
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "800" }

# The patched RTL synthesized, and the layout that the ECO script made from
# release 1.5's final layout of autonoe_pre_fast
[files]
synth = "build/autonoe_pre_fast_eco1/synth/autonoe_pre.v"
def = "build/autonoe_pre_fast_eco1/final/autonoe_pre.def"
gds = "build/autonoe_pre_fast_eco1/final/autonoe_pre.gds"

[frozen]
start = "build/autonoe_pre_fast/final/autonoe_pre.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["eco1_*", "u_registers.overflow_event*", "u_registers.irq_overflow*", "FILLER_*"]
reason = "ECO 1 adds the cells of eco1_* (the copied input logic of the changed registers and the repair of its paths) and the two new scan flops, which join a clock leaf and a scan chain each; it takes out the old input logic of the four changed registers, listed in the ECO report, and the fillers of the row gaps that took new cells, which are filled again and renamed by site"

# The ECO's own targets, derived in the specification (section ECO 1)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[rebuilt]]
committed = "views/fast/eco1/autonoe_pre.lef"
built = "build/autonoe_pre_fast_eco1/views/autonoe_pre.lef"

[[rebuilt]]
committed = "views/fast/eco1/autonoe_pre_ss.lib"
built = "build/autonoe_pre_fast_eco1/views/autonoe_pre_ss.lib"

[[rebuilt]]
committed = "views/fast/eco1/autonoe_pre_tt.lib"
built = "build/autonoe_pre_fast_eco1/views/autonoe_pre_tt.lib"

[[rebuilt]]
committed = "views/fast/eco1/autonoe_pre_ff.lib"
built = "build/autonoe_pre_fast_eco1/views/autonoe_pre_ff.lib"

[[rebuilt]]
committed = "views/fast/eco1/autonoe_pre_func.sdc"
built = "build/autonoe_pre_fast_eco1/views/autonoe_pre_func.sdc"

[[rebuilt]]
committed = "views/fast/eco1/autonoe_pre_shift.sdc"
built = "build/autonoe_pre_fast_eco1/views/autonoe_pre_shift.sdc"

[[rebuilt]]
committed = "views/fast/eco1/chains.json"
built = "build/autonoe_pre_fast_eco1/views/chains.json"
