include = ["signoff/autonoe_pre_compact.limits.toml", "signoff/eco1_common.toml", "signoff/eco1_faults.toml"]
design = "designs/autonoe_pre_eco1.json"

# Modes, with the configuration's core period in ps
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "941" }

# The patched RTL synthesized, and the layout that the ECO script made from
# release 1.5's final layout of autonoe_pre_compact
[files]
synth = "build/autonoe_pre_compact_eco1/synth/autonoe_pre.v"
def = "build/autonoe_pre_compact_eco1/final/autonoe_pre.def"
gds = "build/autonoe_pre_compact_eco1/final/autonoe_pre.gds"

[frozen]
start = "build/autonoe_pre_compact/final/autonoe_pre.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_registers.overflow_event*", "u_registers.irq_overflow*",
    "u_bank_writer._05958_", "u_bank_writer._05959_", "u_bank_writer._05964_", "u_bank_writer._05965_",
    "u_bank_writer._06212_", "u_bank_writer._06213_", "u_bank_writer._06737_", "u_bank_writer._06738_",
    "u_bank_writer._06743_", "u_bank_writer._06744_", "u_bank_writer._06882_", "u_bank_writer._06883_",
    "u_registers._449_", "u_registers._464_", "u_registers._467_", "u_registers._511_",
    "u_registers._527_", "u_registers._528_", "u_registers._575_", "u_sequencer._0725_"]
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
committed = "views/compact/eco1/autonoe_pre.lef"
built = "build/autonoe_pre_compact_eco1/views/autonoe_pre.lef"

[[rebuilt]]
committed = "views/compact/eco1/autonoe_pre_ss.lib"
built = "build/autonoe_pre_compact_eco1/views/autonoe_pre_ss.lib"

[[rebuilt]]
committed = "views/compact/eco1/autonoe_pre_tt.lib"
built = "build/autonoe_pre_compact_eco1/views/autonoe_pre_tt.lib"

[[rebuilt]]
committed = "views/compact/eco1/autonoe_pre_ff.lib"
built = "build/autonoe_pre_compact_eco1/views/autonoe_pre_ff.lib"

[[rebuilt]]
committed = "views/compact/eco1/autonoe_pre_func.sdc"
built = "build/autonoe_pre_compact_eco1/views/autonoe_pre_func.sdc"

[[rebuilt]]
committed = "views/compact/eco1/autonoe_pre_shift.sdc"
built = "build/autonoe_pre_compact_eco1/views/autonoe_pre_shift.sdc"

[[rebuilt]]
committed = "views/compact/eco1/chains.json"
built = "build/autonoe_pre_compact_eco1/views/chains.json"
