include = ["signoff/autonoe_pre_fast.limits.toml", "signoff/eco1_common.toml", "signoff/eco1_faults.toml"]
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
except = ["u_registers.overflow_event*", "u_registers.irq_overflow*",
    "u_bank_writer._06069_", "u_bank_writer._06070_", "u_bank_writer._06079_", "u_bank_writer._06080_",
    "u_bank_writer._06094_", "u_bank_writer._06095_", "u_bank_writer._06554_", "u_bank_writer._06555_",
    "u_bank_writer._06559_", "u_bank_writer._06560_", "u_bank_writer._06572_", "u_bank_writer._06692_",
    "u_registers._427_", "u_registers._482_", "u_registers._483_", "u_registers._525_",
    "u_registers._526_", "u_registers._573_", "u_registers._574_", "u_sequencer._0794_"]
reason = "the two new scan flops of ECO 1 join a clock leaf each, so the clock tree gains two sinks; the other cells listed are the old input logic of the four registers whose next state ECO 1 changes, which drives nothing once the copied logic replaces it (the ECO report lists them). Added cells and fillers are not start cells and need no entry"

# The ECO's own targets, derived in the specification (section ECO 1)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_removed"
max = 74

[[goal]]
figure = "nets_rerouted"
max = 450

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
