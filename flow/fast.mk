# Speed grade: 1.25 GHz in release 1.0's outline

# Design description with the 800 ps clock and the define that selects the
# speed grade's pipeline
DESIGN_JSON := designs/autonoe_pre_fast.json

# Release 1.0's outline, core and keep-out
DIE_SIZE := 207.765 138.510
CORE_SIZE := 205.362 136.350
KEEPOUT_SIZE := 34.628

# Power grid: the SRAMs draw 18% more at 1.25 GHz. Their current reaches the
# M9 straps through single-cut stacks from their M5 straps up to M8 and along
# the narrow M8 straps, so the speed grade doubles the M5 straps over the
# SRAMs, the M8 straps and the M9 straps.
PDN_M8_PITCH := 2.7
PDN_M9_PITCH := 5.4
PDN_SRAM_PITCH := 1.08
