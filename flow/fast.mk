# Speed grade: 1.25 GHz in release 1.0's outline

# Design description with the 800 ps clock and the define that selects the
# speed grade's pipeline
DESIGN_JSON := designs/autonoe_pre_fast.json

# Release 1.0's outline, core and keep-out
DIE_SIZE := 207.765 138.510
CORE_SIZE := 205.362 136.350
KEEPOUT_SIZE := 34.628

