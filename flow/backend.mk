# Back-end stages: scan chains, clock tree, routing, final layout and views

include tools/backend.mk

BACKEND_THREADS := 4

# Constraints: the layout stages leave scan_en free (flow/timing.tcl)
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
FLOW_SDC := flow/timing.tcl

# Clock tree
CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
# The strongest clock gate, whose delay into a macro clock pin is closest to
# a leaf buffer's. It hangs three buffer levels above the register leaf
# nearest its macro, so that the macro is clocked ahead of the registers
# that write it: every macro input needs 50 ps of hold behind a data path of
# one inverter, and one or two levels up left 1,410 and 780 hold buffers at
# the macro inputs of release 1.0 where three levels left 190.
SRAM_CLOCK_GATE := ICGx8DC_ASAP7_75t_L
SRAM_GATE_LEVELS := 3
CTS_MAX_SKEW := 40
# Hold margin of the global route stage's repair. The routed, extracted hold
# slack of release 1.4 came within -5.1 ps (FF) and -5.8 ps (SS) of that
# stage's estimate at the 2nd percentile; a 6 ps margin moved 480 buffers
# into the post-route ECO and saved 29.
HOLD_MARGIN := 10

# Routing. M2's followpin rails already block their tracks, so a derate there
# counts them twice. Derates of 0.05 to 0.25 on M3 to M7 always left one to
# sixteen gcell edges over the derated capacity, all with free tracks, at the
# sample buffers' pin faces where every M4 track carries a pin. The route is
# held to the real tracks, and the detailed route shows the margin.
ROUTE_ADJUSTMENTS := M2 0.0 M3 0.0 M4 0.0 M5 0.0 M6 0.0 M7 0.0
ROUTE_SETUP_LIMIT := 47
ROUTE_HOLD_LIMIT := 5
ROUTE_END_ITERATION := 64

# Post-route ECO margins, on the router's extraction. That reads setup about
# 10 ps below sign-off's and hold about 1 ps above it, so setup needs no
# margin and hold keeps 2 ps. Slew and capacitance margins are percent.
ECO_SETUP_MARGIN := 0
ECO_HOLD_MARGIN := 2
ECO_SLEW_MARGIN := 0
ECO_CAP_MARGIN := 0

# Final layout and views
VIEWS_COMMAND := make $(if $(VARIANT),VARIANT=$(VARIANT) )views
FILL_CELLS := $(foreach vt,$(VTS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
CELL_GDS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
TYPICAL_LIBS := $(call corner_libs,TT) $(MACRO_LIBS)
VIEW_CORNERS := ss tt ff
view_libs = $(if $(filter ss,$(1)),$(SLOW_LIBS),$(if $(filter ff,$(1)),$(FAST_LIBS),$(TYPICAL_LIBS)))

# Own checks; the SLVT share is the specification's limit
SLVT_PERCENT := 35
CONTROL_OUTPUTS := eq_request apb_pready apb_pslverr irq scan_out
MACRO_MODELS := $(foreach macro,$(MACROS),tb/models/$(macro).sv)

STITCH_DIR := $(BUILD)/stitch
CTS_DIR := $(BUILD)/cts
GLOBAL_ROUTE_DIR := $(BUILD)/global_route
ROUTE_DIR := $(BUILD)/route
ECO_DIR := $(BUILD)/eco
FINAL_DIR := $(BUILD)/final
VIEWS_DIR := $(BUILD)/views
CHECKS_DIR := $(BUILD)/checks

STITCH_DB := $(STITCH_DIR)/$(DESIGN).odb
CHAINS := $(STITCH_DIR)/chains.json
CTS_DB := $(CTS_DIR)/$(DESIGN).odb
GLOBAL_ROUTE_DB := $(GLOBAL_ROUTE_DIR)/$(DESIGN).odb
ROUTE_DB := $(ROUTE_DIR)/$(DESIGN).odb
ECO_DB := $(ECO_DIR)/$(DESIGN).odb
FINAL_DB := $(FINAL_DIR)/$(DESIGN).odb
FINAL_DEF := $(FINAL_DIR)/$(DESIGN).def
FINAL_NETLIST := $(FINAL_DIR)/$(DESIGN).v
FINAL_GDS := $(FINAL_DIR)/$(DESIGN).gds
ABSTRACT := $(VIEWS_DIR)/$(DESIGN).lef
LIBERTY_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)

export BACKEND_THREADS FUNC_SDC SHIFT_SDC FLOW_SDC CTS_BUFFERS CTS_ROOT_BUFFER SRAM_CLOCK_GATE SRAM_GATE_LEVELS CTS_MAX_SKEW HOLD_MARGIN \
	ROUTE_ADJUSTMENTS ROUTE_SETUP_LIMIT ROUTE_HOLD_LIMIT ROUTE_END_ITERATION FILL_CELLS \
	ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_CAP_MARGIN VIEWS_COMMAND

.PHONY: stitch cts global_route detail_route eco finish views backend \
	chains scan_shift reset_x vt_share overflow backend_checks

stitch: $(STITCH_DB)
cts: $(CTS_DB)
global_route: $(GLOBAL_ROUTE_DB)
detail_route: $(ROUTE_DB)
eco: $(ECO_DB)
finish: $(FINAL_GDS)
views: $(ABSTRACT) $(LIBERTY_VIEWS) $(VIEWS_DIR)/chains.json $(VIEWS_DIR)/spares.csv
backend: finish views backend_checks

# Scan chains by location on the placed design
$(STITCH_DIR)/inputs.sha: $(SPARES_DB) FORCE
	@$(call stamp,$< $(FUNC_SDC) $(SDC_FILES) flow/stitch.tcl,$(CORE_PERIOD) $(SLOW_LIBS) $(DONT_USE))

$(STITCH_DB): $(STITCH_DIR)/inputs.sha
	@echo "scan chains: $(DESIGN)"
	@IN=$(SPARES_DB) OUT=$(STITCH_DIR) $(call backend_layout_command,flow/stitch.tcl,$(STITCH_DIR)/stitch.log)

$(CHAINS): $(STITCH_DB)

# The floorplan and scan check on the stitched layout traces every chain
chains: $(STITCH_DB)
	python3 scripts/check_floorplan.py --scan $(SCAN_DIR)/$(DESIGN).def --placed $(STITCH_DIR)/$(DESIGN).def \
		$(foreach file,$(SETTINGS_FILES),--settings $(file)) --outline $(OUTLINE) \
		$(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),--lef $(lef))

# Clock tree and repair at both corners
$(CTS_DIR)/inputs.sha: $(STITCH_DB) FORCE
	@$(call stamp,$< $(SDC_FILES) $(FLOW_SDC) flow/cts.tcl flow/reports.tcl,$(CORE_PERIOD) $(SLOW_LIBS) $(FAST_LIBS) $(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(SRAM_CLOCK_GATE) $(SRAM_GATE_LEVELS) $(CTS_MAX_SKEW) $(HOLD_MARGIN))

$(CTS_DB): $(CTS_DIR)/inputs.sha
	@echo "clock tree: $(DESIGN)"
	@IN=$(STITCH_DB) OUT=$(CTS_DIR) $(call backend_layout_command,flow/cts.tcl,$(CTS_DIR)/cts.log)

# Global route
$(GLOBAL_ROUTE_DIR)/inputs.sha: $(CTS_DB) FORCE
	@$(call stamp,$< $(SDC_FILES) $(FLOW_SDC) flow/global_route.tcl flow/reports.tcl,$(CORE_PERIOD) $(ROUTE_ADJUSTMENTS) $(HOLD_MARGIN) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER))

$(GLOBAL_ROUTE_DB): $(GLOBAL_ROUTE_DIR)/inputs.sha
	@echo "global route: $(DESIGN)"
	@IN=$(CTS_DB) OUT=$(GLOBAL_ROUTE_DIR) $(call backend_layout_command,flow/global_route.tcl,$(GLOBAL_ROUTE_DIR)/global_route.log)

# Detailed route, only from a global route without overflow
$(ROUTE_DIR)/inputs.sha: $(GLOBAL_ROUTE_DB) FORCE
	@$(call stamp,$< $(SDC_FILES) $(FLOW_SDC) flow/detail_route.tcl,$(CORE_PERIOD) $(ROUTE_SETUP_LIMIT) $(ROUTE_HOLD_LIMIT) $(ROUTE_END_ITERATION))

$(ROUTE_DB): $(ROUTE_DIR)/inputs.sha $(CHECKS_DIR)/overflow.pass
	@echo "detailed route: $(DESIGN)"
	@IN=$(GLOBAL_ROUTE_DB) OUT=$(ROUTE_DIR) $(call backend_layout_command,flow/detail_route.tcl,$(ROUTE_DIR)/detail_route.log)

# Timing of one mode at one corner: label, database, mode, corner
mode_timing = LABEL=$(1) IN=$(2) MODE_SDC=constraints/$(3).sdc CORNER=$(4) VIEW_LIBS='$(call view_libs,$(4))' \
	REPORT=$(ECO_DIR)/modes.rpt $(call backend_layout_command,flow/mode_timing.tcl,$(ECO_DIR)/$(1)_$(3)_$(4).log)

# ECO on the extracted routed database, then the timing of each mode at
# each corner in a session of its own, before and after
$(ECO_DIR)/inputs.sha: $(ROUTE_DB) FORCE
	@$(call stamp,$< $(SDC_FILES) $(FLOW_SDC) flow/eco.tcl flow/mode_timing.tcl,$(CORE_PERIOD) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SLEW_MARGIN) $(ECO_CAP_MARGIN) $(ROUTE_END_ITERATION))

$(ECO_DB): $(ECO_DIR)/inputs.sha
	@echo "ECO: $(DESIGN)"
	@IN=$(ROUTE_DB) OUT=$(ECO_DIR) $(call backend_layout_command,flow/eco.tcl,$(ECO_DIR)/eco.log)
	@rm -f $(ECO_DIR)/modes.rpt
	@$(foreach label,before after,$(foreach mode,func shift,$(foreach corner,ss ff,\
		$(call mode_timing,$(label),$(if $(filter before,$(label)),$(ROUTE_DB),$@),$(mode),$(corner)) &&))) \
		cat $(ECO_DIR)/modes.rpt

# Fill, final database, netlist and GDS
$(FINAL_DIR)/inputs.sha: $(ECO_DB) FORCE
	@$(call stamp,$< flow/finish.tcl scripts/merge_gds.py,$(FILL_CELLS) $(CELL_GDS))

$(FINAL_DB): $(FINAL_DIR)/inputs.sha
	@echo "final layout: $(DESIGN)"
	@IN=$(ECO_DB) OUT=$(FINAL_DIR) $(call backend_layout_command,flow/finish.tcl,$(FINAL_DIR)/finish.log)

$(FINAL_DEF) $(FINAL_NETLIST): $(FINAL_DB)

$(FINAL_GDS): $(FINAL_DB)
	@echo "GDS merge: $(DESIGN)"
	@$(PYTHON_EXE) scripts/merge_gds.py --def $(FINAL_DEF) --lyt $(KLAYOUT_TECH) --top $(DESIGN) \
		$(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--gds $(gds)) \
		--allow-empty 'fakeram.*' -o $@ > $(FINAL_DIR)/merge_gds.log 2>&1 || (tail -5 $(FINAL_DIR)/merge_gds.log; exit 1)
	@tail -1 $(FINAL_DIR)/merge_gds.log

# Hand-off views: abstract, scan netlist and constraints by mode in one
# session, then each corner's Liberty and parasitics in a session of its own
$(ABSTRACT): $(FINAL_DB) flow/views.tcl $(SDC_FILES)
	@echo "views: abstract, netlist and constraints"
	@mkdir -p $(VIEWS_DIR)
	@VIEW=abstract IN=$(FINAL_DB) OUT=$(VIEWS_DIR) $(call backend_layout_command,flow/views.tcl,$(VIEWS_DIR)/abstract.log)

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(ABSTRACT)
	@echo "views: $* corner"
	@VIEW=$* VIEW_LIBS='$(call view_libs,$*)' IN=$(FINAL_DB) OUT=$(VIEWS_DIR) \
		$(call backend_layout_command,flow/views.tcl,$(VIEWS_DIR)/$*.log)

$(VIEWS_DIR)/chains.json: $(CHAINS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Spare cell table for a later metal-only change; the spares stay locked
# from the spare stage on, so its places are those of the final layout
$(VIEWS_DIR)/spares.csv: $(SPARES_TABLE)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Routed layout picture for the run records
ROUTED_PICTURE := runs/$(NAME)_routed.png
.PHONY: routed_picture
routed_picture: $(ROUTED_PICTURE)

$(ROUTED_PICTURE): $(FINAL_DEF) flow/picture.tcl
	@DEF=$(FINAL_DEF) PNG=$@ $(call picture_command,flow/picture.tcl,$(FINAL_DIR)/picture.log,$@)

# Congestion map of the global route for the run records, with the use by
# layer in the escape channel and the array (um)
CONGESTION_WINDOWS ?= channel:34.3,40,42.4,95 array:60,1,180,137
CONGESTION_PICTURE := runs/$(NAME)_congestion.png
.PHONY: congestion_picture
congestion_picture: $(CONGESTION_PICTURE)

$(CONGESTION_PICTURE): $(GLOBAL_ROUTE_DB) scripts/congestion_map.py
	python3 scripts/congestion_map.py $(GLOBAL_ROUTE_DIR)/gcell_usage.txt --def $(GLOBAL_ROUTE_DIR)/$(DESIGN).def \
		$(foreach lef,$(MACRO_LEFS),--lef $(lef)) $(foreach window,$(CONGESTION_WINDOWS),--window $(window)) \
		-o $@ | tee $(GLOBAL_ROUTE_DIR)/congestion_map.rpt

# The project's own checks
backend_checks: chains scan_shift reset_x vt_share overflow

scan_shift: $(CHECKS_DIR)/scan_shift.pass
reset_x: $(CHECKS_DIR)/reset_x.pass
vt_share: $(CHECKS_DIR)/vt_share.pass
overflow: $(CHECKS_DIR)/overflow.pass

$(CHECKS_DIR)/scan_shift.pass: $(FINAL_NETLIST) $(CHAINS) scripts/scan_shift_sim.py scripts/cell_models.py
	@rm -f $@
	python3 scripts/scan_shift_sim.py --chains $(CHAINS) --netlist $(FINAL_NETLIST) --top $(DESIGN) \
		$(foreach lib,$(SLOW_LIBS),--lib $(lib)) $(foreach model,$(MACRO_MODELS),--model $(model)) \
		--run '$(simulate_command)' --out $(CHECKS_DIR)/scan_shift
	@touch $@

$(CHECKS_DIR)/reset_x.pass: $(DESIGN_JSON) $(RTL_FILES) $(MACRO_MODELS) scripts/reset_x_sim.py scripts/cell_models.py
	@rm -f $@
	python3 scripts/reset_x_sim.py --design $(DESIGN_JSON) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
		$(foreach model,$(MACRO_MODELS),--model $(model)) --outputs '$(CONTROL_OUTPUTS)' \
		--run '$(simulate_command)' --out $(CHECKS_DIR)/reset_x
	@touch $@

$(CHECKS_DIR)/vt_share.pass: $(FINAL_NETLIST) scripts/check_vt_share.py
	@rm -f $@
	python3 scripts/check_vt_share.py $(FINAL_NETLIST) --max-percent $(SLVT_PERCENT)
	@mkdir -p $(CHECKS_DIR) && touch $@

$(CHECKS_DIR)/overflow.pass: $(GLOBAL_ROUTE_DB) scripts/check_overflow.py
	@rm -f $@
	python3 scripts/check_overflow.py $(GLOBAL_ROUTE_DIR)/global_route.log
	@mkdir -p $(CHECKS_DIR) && touch $@

# Hold ends of the routed layout on extracted wires, and the census of cells
# and hold buffers, for the run records
HOLD_DIR := $(BUILD)/hold
.PHONY: hold_ends hold_census
hold_ends: $(ROUTE_DB) flow/hold_ends.tcl flow/reports.tcl
	@mkdir -p $(HOLD_DIR)
	@LABEL=routed PARASITICS=extracted IN=$(ROUTE_DB) OUT=$(HOLD_DIR) \
		$(call backend_layout_command,flow/hold_ends.tcl,$(HOLD_DIR)/routed.log)

hold_census: hold_ends scripts/hold_census.py
	python3 scripts/hold_census.py --build $(BUILD) --design $(DESIGN) --margin $(HOLD_MARGIN) \
		$(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) -o $(HOLD_DIR)/census.rpt
