# Compact derivative: release 1.0's netlist in three quarters of its outline

# Outline from the die-area ceiling, with release 1.0's keep-out
DIE_AREA := 21583
DIE_SIZE :=
CORE_SIZE :=
KEEPOUT_SIZE := 34.628

# Macros
MACRO_ARRANGEMENT := compact
BANK_ARRANGEMENT := staggered
BANK_ROW_CHANNEL := 8.1
SOUTH_PIN_SPAN := 0.50 0.85

# Placement
PLACE_DENSITY := 0.70

# Run records: escape channel and array windows of the congestion map, um
CONGESTION_WINDOWS := channel:34.3,37,42.4,83 array:60,1,127,119

# Spare cells: a finer grid of candidate sites, since the staggered tap banks
# leave pockets of registers that the 4 um grid misses by its clearance, and
# sites only in 5 um bins up to 70% full. At 80% legalization spread a
# cluster 5.2 um from its site, and in 10 um bins at 70% a packed corner of
# a bin still pushed one cell 4.8 um away.
SPARE_GRID := 2
SPARE_BIN := 5
SPARE_MAX_DENSITY := 0.7
