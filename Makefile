# Autonoe-PRE build

include flow/settings.mk
include tools/tools.mk

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RTL_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("defines") or []))')
CORE_PERIOD := $(shell python3 -c 'import json; print(round(1000 * json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"]))')
SDC_FILES := $(sort $(wildcard constraints/*.sdc))

# Settings of the outline, for the floorplan check
SETTINGS_FILES := flow/settings.mk $(if $(VARIANT),flow/$(VARIANT).mk)
OUTLINE := $(if $(VARIANT),$(VARIANT),release)

BUILD := build/$(NAME)
SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
SCAN_DIR := $(BUILD)/scan
PDN_DIR := $(BUILD)/pdn
PLACE_DIR := $(BUILD)/place
EQUIV_DIR := $(BUILD)/equiv
EARLY_DIR := build/flow/$(NAME)_early

SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
FLOORPLAN_DB := $(FLOORPLAN_DIR)/$(DESIGN).odb
SCAN_DB := $(SCAN_DIR)/$(DESIGN).odb
PDN_DB := $(PDN_DIR)/$(DESIGN).odb
PLACE_DB := $(PLACE_DIR)/$(DESIGN).odb
PLACE_DEF := $(PLACE_DIR)/$(DESIGN).def
PLACE_NETLIST := $(PLACE_DIR)/$(DESIGN).v
SPARES_DIR := $(BUILD)/spares
SPARES_DB := $(SPARES_DIR)/$(DESIGN).odb
SPARES_DEF := $(SPARES_DIR)/$(DESIGN).def
SPARES_NETLIST := $(SPARES_DIR)/$(DESIGN).v
SPARES_TABLE := $(SPARES_DIR)/spares.csv
PICTURE := runs/$(NAME)_placed.png

export DESIGN DESIGN_JSON CORE_PERIOD RTL_DEFINES THREADS PLATFORM_DIR SLOW_LIBS FAST_LIBS TECH_LEF CELL_LEFS MACRO_LEFS \
	DONT_USE SYNTH_DONT_USE SYNTH_KEEP_MODULES SYNTH_DONT_TOUCH RTL_FILES SYNTH_DIR \
	CORE_UTILIZATION DIE_AREA DIE_SIZE CORE_SIZE DIE_ASPECT CORE_MARGIN KEEPOUT_SHARE KEEPOUT_SIZE MACRO_HALO MACRO_ARRANGEMENT \
	BANK_ARRANGEMENT BANK_ROW_CHANNEL ESCAPE_CHANNEL SOUTH_PIN_SPAN TAP_DISTANCE \
	PDN_M8_PITCH PDN_M9_PITCH PDN_SRAM_PITCH PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER \
	SPARE_CELLS SPARE_TIE_HIGH SPARE_TIE_LOW SPARE_DISTANCE SPARE_SPREAD SPARE_GRID SPARE_BIN SPARE_MAX_DENSITY SPARE_MACRO_CLEARANCE

stamp = python3 scripts/stamp.py $@ $(1) --text '$(2)'

.PHONY: all synth floorplan scan pdn place spares check early equiv picture formal ci versions clean FORCE
.DELETE_ON_ERROR:

all: place check

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
scan: $(SCAN_DB)
pdn: $(PDN_DB)
place: $(SPARES_DB)
spares: $(SPARES_DB)
picture: $(PICTURE)

# Synthesis
$(SYNTH_DIR)/inputs.sha: FORCE
	@$(call stamp,$(DESIGN_JSON) $(RTL_FILES) $(SDC_FILES) tools/synth.tcl,$(CORE_PERIOD) $(RTL_DEFINES) $(SLOW_LIBS) $(SYNTH_DONT_USE) $(SYNTH_KEEP_MODULES) $(SYNTH_DONT_TOUCH) $(THREADS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@echo "synthesis: $(DESIGN)"
	@rm -rf $(SYNTH_DIR)/stages
	@$(call synth_command,$(SYNTH_DIR)/synth.log) || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@python3 scripts/unit_report.py $@ $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
		$(foreach macro,$(MACROS),--macro $(macro)) -o $(SYNTH_DIR)/units.rpt

# Floorplan: outline, keep-out, macros, pins and taps
$(FLOORPLAN_DIR)/inputs.sha: $(SYNTH_NETLIST) FORCE
	@$(call stamp,$< $(SDC_FILES) flow/floorplan.tcl flow/macros.tcl flow/macros_$(MACRO_ARRANGEMENT).tcl,$(CORE_PERIOD) $(CORE_UTILIZATION) $(DIE_AREA) $(DIE_SIZE) $(CORE_SIZE) $(DIE_ASPECT) $(CORE_MARGIN) $(KEEPOUT_SHARE) $(KEEPOUT_SIZE) $(MACRO_HALO) $(MACRO_ARRANGEMENT) $(BANK_ARRANGEMENT) $(BANK_ROW_CHANNEL) $(ESCAPE_CHANNEL) $(SOUTH_PIN_SPAN) $(TAP_DISTANCE))

$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/inputs.sha
	@echo "floorplan: $(DESIGN)"
	@IN=$(SYNTH_NETLIST) OUT=$(FLOORPLAN_DIR) $(call layout_command,flow/floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log)

# Scan flops in place of plain ones
$(SCAN_DIR)/inputs.sha: $(FLOORPLAN_DB) FORCE
	@$(call stamp,$< flow/scan.tcl,)

$(SCAN_DB): $(SCAN_DIR)/inputs.sha
	@echo "scan: $(DESIGN)"
	@IN=$(FLOORPLAN_DB) OUT=$(SCAN_DIR) $(call layout_command,flow/scan.tcl,$(SCAN_DIR)/scan.log)

# Power grid
$(PDN_DIR)/inputs.sha: $(SCAN_DB) FORCE
	@$(call stamp,$< flow/pdn.tcl,$(PDN_M8_PITCH) $(PDN_M9_PITCH) $(PDN_SRAM_PITCH))

$(PDN_DB): $(PDN_DIR)/inputs.sha
	@echo "power grid: $(DESIGN)"
	@IN=$(SCAN_DB) OUT=$(PDN_DIR) $(call layout_command,flow/pdn.tcl,$(PDN_DIR)/pdn.log)

# Global and detailed placement
$(PLACE_DIR)/inputs.sha: $(PDN_DB) FORCE
	@$(call stamp,$< $(SDC_FILES) flow/place.tcl,$(CORE_PERIOD) $(SLOW_LIBS) $(DONT_USE) $(PLACE_DENSITY) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER))

$(PLACE_DB): $(PLACE_DIR)/inputs.sha
	@echo "placement: $(DESIGN)"
	@IN=$(PDN_DB) OUT=$(PLACE_DIR) $(call layout_command,flow/place.tcl,$(PLACE_DIR)/place.log)
	@python3 scripts/unit_report.py $(PLACE_NETLIST) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
		$(foreach macro,$(MACROS),--macro $(macro)) -o $(PLACE_DIR)/units.rpt

$(PLACE_DEF) $(PLACE_NETLIST): $(PLACE_DB)

# Spare cell clusters and the revision ties, on the placed design
$(SPARES_DIR)/inputs.sha: $(PLACE_DB) FORCE
	@$(call stamp,$< flow/spares.tcl,$(SPARE_CELLS) $(SPARE_TIE_HIGH) $(SPARE_TIE_LOW) $(SPARE_DISTANCE) $(SPARE_SPREAD) $(SPARE_GRID) $(SPARE_BIN) $(SPARE_MAX_DENSITY) $(SPARE_MACRO_CLEARANCE))

$(SPARES_DB): $(SPARES_DIR)/inputs.sha
	@echo "spare cells: $(DESIGN)"
	@IN=$(PLACE_DB) OUT=$(SPARES_DIR) $(call layout_command,flow/spares.tcl,$(SPARES_DIR)/spares.log)
	@cat $(SPARES_DIR)/spares.rpt

$(SPARES_DEF) $(SPARES_NETLIST) $(SPARES_TABLE): $(SPARES_DB)

# Floorplan and scan targets
check: $(SPARES_DB)
	@python3 scripts/check_floorplan.py --scan $(SCAN_DIR)/$(DESIGN).def --placed $(SPARES_DEF) \
		$(foreach file,$(SETTINGS_FILES),--settings $(file)) --outline $(OUTLINE) \
		$(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),--lef $(lef))

# Constraints and taps before routing
early: $(SPARES_DB)
	signoff run signoff/$(NAME).toml --early $(SPARES_DEF) --out $(EARLY_DIR) -j $(THREADS)

# Equivalence of the placed netlist with the RTL
equiv: $(EQUIV_DIR)/equiv.pass

$(EQUIV_DIR)/equiv.pass: $(SPARES_DB)
	@echo "equivalence: $(SPARES_NETLIST)"
	@rm -f $@
	@$(call equiv_command,$(SPARES_NETLIST),$(EQUIV_DIR))
	@touch $@

# Scan chains, clock tree, routing, final layout and views
include flow/backend.mk

# Equivalence of the final netlist with the RTL, clock tree, repair and ECO
# cells included
EQUIV_FINAL_DIR := $(BUILD)/equiv_final
# The rule follows the include that defines the final netlist, so that a
# new netlist is proved again
.PHONY: equiv_final
equiv_final: $(EQUIV_FINAL_DIR)/equiv.pass

$(EQUIV_FINAL_DIR)/equiv.pass: $(FINAL_NETLIST)
	@echo "equivalence: $(FINAL_NETLIST)"
	@rm -f $@
	@$(call equiv_command,$(FINAL_NETLIST),$(EQUIV_FINAL_DIR))
	@touch $@

# Own checks on bad inputs
include scripts/bad_inputs.mk

# Hand-off folder and committed views
include scripts/handoff.mk

# Layout picture for the run records, cells coloured by unit. The clock tree
# is built after placement, so the picture is drawn from the clock tree's DEF.
CTS_DEF := $(CTS_DIR)/$(DESIGN).def

$(CTS_DEF): $(CTS_DB)

$(PICTURE): $(CTS_DEF) scripts/unit_picture.py
	@$(PYTHON_EXE) scripts/unit_picture.py --def $(CTS_DEF) $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
		--note 'Cells after clock tree synthesis, clock cells enlarged' -o $@

# Picture of the final layout with the spare clusters and revision ties in
# white
SPARES_PICTURE := runs/$(NAME)_spares.png
.PHONY: spares_picture
spares_picture: $(SPARES_PICTURE)

$(SPARES_PICTURE): $(FINAL_DEF) scripts/unit_picture.py
	@$(PYTHON_EXE) scripts/unit_picture.py --def $(FINAL_DEF) $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
		--note 'Cells of the routed layout, spare clusters and revision ties in white' -o $@

# Whole sign-off of one configuration (VARIANT): every stage, the hand-off
# views, the project's own checks and the sign-off command, which goes on
# after a failed own check so that every miss of a run is known. Only the
# verdict SIGNOFF PASS passes; OPEN, with every miss on the pending list,
# still fails here.
SIGNOFF_DIR := build/signoff/$(NAME)
SIGNOFF_THREADS := 4
# SIGNOFF_FLAGS=--record renews the figures in runs/signoff.csv
SIGNOFF_FLAGS ?=
OWN_CHECKS := check chains scan_shift reset_x vt_share overflow equiv_final bad_inputs
SIGNOFF_VARIANTS := release compact fast

.PHONY: signoff signoff_one
signoff_one: finish views
	@mkdir -p $(dir $(SIGNOFF_DIR)); failed=""; \
	for target in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	signoff run signoff/$(NAME).toml --out $(SIGNOFF_DIR) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) | tee $(SIGNOFF_DIR).log; \
	tail -1 $(SIGNOFF_DIR).log | grep -q '^SIGNOFF PASS' || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "make signoff_one: $(NAME) failed:$$failed"; exit 1; fi; \
	echo "make signoff_one: $(NAME): every own check and the sign-off command passed"

# Whole sign-off of the three configurations, one after the other
signoff:
	@failed=""; \
	for variant in $(SIGNOFF_VARIANTS); do \
		$(MAKE) --no-print-directory VARIANT=$$(echo $$variant | sed 's/^release$$//') signoff_one \
			SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)' || failed="$$failed $$variant"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every configuration signed off"

# Every bench run at core periods from the speed grade's to release 1.0's,
# on the selection of DESIGN_JSON
BENCH_PERIODS := 0.800 0.810 0.820 0.840 0.860 0.880 0.900 0.941
BENCH_PERIODS_DIR := $(BUILD)/bench_periods
BENCH_JOBS := 8

.PHONY: bench_periods
bench_periods:
	rm -rf $(BENCH_PERIODS_DIR)
	python3 scripts/bench_periods.py --design $(DESIGN_JSON) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
		--periods '$(BENCH_PERIODS)' --run '$(bench_command)' --jobs $(BENCH_JOBS) --out $(BENCH_PERIODS_DIR)

# Power by unit, kind, clock gate, SRAM and clock-tree level, from the
# per-instance table and activity of a sign-off power run on the final layout
POWER_RUN_DIR ?= $(SIGNOFF_DIR)

.PHONY: power_breakdown
power_breakdown:
	@mkdir -p $(BUILD)/power
	python3 scripts/power_breakdown.py --instances $(POWER_RUN_DIR)/power/instances.tsv \
		--activity $(POWER_RUN_DIR)/activity/activity.tcl --netlist $(FINAL_NETLIST) \
		--period-ps $(CORE_PERIOD) --json $(BUILD)/power/breakdown.json | tee $(BUILD)/power/breakdown.txt

# Proof of the saturating adder
formal:
	$(MAKE) -C tests/formal prove

ci:
	scripts/ci.sh

versions:
	@$(versions_command)

clean:
	rm -rf $(BUILD) $(EARLY_DIR) $(HANDOFF_DIR)

