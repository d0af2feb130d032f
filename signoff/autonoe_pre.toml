include = "signoff/autonoe_pre.limits.toml"
design = "design.json"

[files]
synth = "build/autonoe_pre/synth/autonoe_pre.v"
def = "build/autonoe_pre/final/autonoe_pre.def"
gds = "build/autonoe_pre/final/autonoe_pre.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
