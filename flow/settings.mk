# Flow settings

DESIGN := autonoe_pre
THREADS := 6

# Variant: empty for release 1.0, compact for the derivative in three
# quarters of its outline (flow/compact.mk), fast for the 1.25 GHz speed
# grade (flow/fast.mk)
VARIANT ?=
NAME := $(DESIGN)$(if $(VARIANT),_$(VARIANT))

# Design description: RTL files, defines and clock periods
DESIGN_JSON := design.json

# Platform
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
MACROS := fakeram7_64x256 fakeram7_128x64

# Threshold flavours, LVT first: the first library read sets the units
VTS := L R SL
vt_name = $(if $(filter SL,$(1)),SLVT,$(1)VT)
corner_libs = $(foreach vt,$(VTS),\
	$(LIB_DIR)/asap7sc7p5t_AO_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(call vt_name,$(vt))_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(call vt_name,$(vt))_$(1)_nldm_220123.lib)

# The SRAM views are typical only and serve every corner; they go last.
MACRO_LIBS := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
SLOW_LIBS := $(call corner_libs,SS) $(MACRO_LIBS)
FAST_LIBS := $(call corner_libs,FF) $(MACRO_LIBS)

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VTS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)

# Cell exclusions
# The platform's own list bars the scan flops and clock gates, so this one
# replaces it. Small-drive and fractional sizes stay barred to ease routing in
# the wire-bound array. DFFHQx4 has no scan twin, and the falling-edge,
# set/reset and latch cells have no use here. Flops and clock cells are LVT.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* \
	DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDFL* \
	DFF*_R DFF*_SL SDF*_R SDF*_SL ICG*_R ICG*_SL CKINV*_R CKINV*_SL

# Synthesis maps plain flops only; the scan step swaps them for SDFH cells, and
# the clock gates come from the RTL's wrapper.
SYNTH_DONT_USE := $(DONT_USE) SDF* ICG*
SYNTH_KEEP_MODULES := capture sequencer correlator bias_unit bank_writer registers apb_bridge
# The revision tie cells, both of each pair, for a later metal-only change
SYNTH_DONT_TOUCH := u_registers/u_revision

# Floorplan: the core from the starting utilization, or the outline from a
# die area when one is set
CORE_UTILIZATION := 0.46
DIE_AREA :=
# A frozen outline and core, um, in place of both: release 1.0's, which the
# starting utilization gave at RTL freeze
DIE_SIZE := 207.765 138.510
CORE_SIZE := 205.362 136.350
DIE_ASPECT := 1.5
CORE_MARGIN := 1.08
# Keep-out side as a share of the outline height, or in um when set
KEEPOUT_SHARE := 0.25
KEEPOUT_SIZE :=
MACRO_HALO := 1.08
# Macro arrangement (flow/macros_NAME.tcl)
MACRO_ARRANGEMENT := column
BANK_ARRANGEMENT :=
BANK_ROW_CHANNEL :=
# Channel between the sample buffers and the decision buffers, um
ESCAPE_CHANNEL := 8.1
# APB, interrupt and scan pins, as shares of the die width from the west
SOUTH_PIN_SPAN := 0.50 0.85
TAP_DISTANCE := 25

# Power grid pitches, um: M8 and M9 straps of the core grid, and the M5 straps
# over the SRAMs. Each pitch holds one strap of each net.
PDN_M8_PITCH := 5.4
PDN_M9_PITCH := 10.8
PDN_SRAM_PITCH := 2.16

# Placement
PLACE_DENSITY := 0.62
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7
MIN_CLOCK_LAYER := M4

# Spare cells: the cells of one cluster as kind:cell:count:tie, the tie
# that holds their inputs; the greatest Manhattan distance from any register
# to every cell of a cluster, and the greatest distance of a cluster's cells
# from its site after legalization, um; the pitch of the candidate sites,
# the bins and their greatest cell density, and the clearance from the
# macros, um
SPARE_CELLS := flop:SDFHx1_ASAP7_75t_L:2:low nand2:NAND2x1_ASAP7_75t_R:3:high nor2:NOR2x1_ASAP7_75t_R:3:low \
	inv:INVx2_ASAP7_75t_R:3:low aoi21:AOI21x1_ASAP7_75t_R:1:high oai21:OAI21x1_ASAP7_75t_R:1:low \
	xor2:XOR2x1_ASAP7_75t_R:1:low buf2:BUFx2_ASAP7_75t_R:1:low buf4:BUFx4_ASAP7_75t_R:1:low
SPARE_TIE_HIGH := TIEHIx1_ASAP7_75t_R
SPARE_TIE_LOW := TIELOx1_ASAP7_75t_R
SPARE_DISTANCE := 24
SPARE_SPREAD := 4
SPARE_GRID := 4
SPARE_BIN := 10
SPARE_MAX_DENSITY := 0.8
SPARE_MACRO_CLEARANCE := 3

# Settings of the variant replace those above
ifneq ($(VARIANT),)
include flow/$(VARIANT).mk
endif
