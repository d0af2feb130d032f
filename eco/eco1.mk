# ECO 1: overflow interrupt, on release 1.5's final layouts

ECO1_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch
ECO1_SOURCES := build/eco1
ECO1_NAME := $(NAME)_eco1
ECO1_BUILD := build/$(ECO1_NAME)
ECO1_DESIGN_JSON := designs/$(DESIGN)$(if $(filter fast,$(VARIANT)),_fast)_eco1.json
ECO1_RTL_FILES := $(addprefix $(ECO1_SOURCES)/,$(RTL_FILES))
ECO1_ORIGINALS := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py))

# Registers whose next state the change adds or alters; the equivalence
# proofs of the ECO netlist show that no other register changed
ECO1_NEW_REGISTERS := u_registers.overflow_event u_registers.irq_overflow
ECO1_REGISTERS := $(ECO1_NEW_REGISTERS) u_registers.irq_level \
	u_registers.response_data[3] u_registers.response_data[8] u_registers.response_data[16]

ECO1_SYNTH_DIR := $(ECO1_BUILD)/synth
ECO1_SYNTH_NETLIST := $(ECO1_SYNTH_DIR)/$(DESIGN).v
ECO1_CONES := $(ECO1_BUILD)/cones/cones.tcl
ECO1_DIR := $(ECO1_BUILD)/final
ECO1_DB := $(ECO1_DIR)/$(DESIGN).odb
ECO1_DEF := $(ECO1_DIR)/$(DESIGN).def
ECO1_NETLIST := $(ECO1_DIR)/$(DESIGN).v
ECO1_GDS := $(ECO1_DIR)/$(DESIGN).gds
ECO1_CHAINS := $(ECO1_DIR)/chains.json
ECO1_VIEWS_DIR := $(ECO1_BUILD)/views
ECO1_ABSTRACT := $(ECO1_VIEWS_DIR)/$(DESIGN).lef
ECO1_LIBERTY_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(ECO1_VIEWS_DIR)/$(DESIGN)_$(corner).lib)
ECO1_CHECKS_DIR := $(ECO1_BUILD)/checks
ECO1_VIEWS_COMMAND := make $(if $(VARIANT),VARIANT=$(VARIANT) )eco1_views

.PHONY: eco1_sources eco1_synth eco1_cones eco1 eco1_views eco1_checks eco1_equiv_final \
	eco1_scan_shift eco1_reset_x eco1_vt_share eco1_bench_periods eco1_signoff

eco1_sources: $(ECO1_SOURCES)/applied
eco1_synth: $(ECO1_SYNTH_NETLIST)
eco1_cones: $(ECO1_CONES)
eco1: $(ECO1_GDS) $(ECO1_DIR)/new_paths.rpt
eco1_views: $(ECO1_ABSTRACT) $(ECO1_LIBERTY_VIEWS) $(ECO1_VIEWS_DIR)/chains.json

# Patched copies of the RTL, testbench and model
$(ECO1_SOURCES)/inputs.sha: FORCE
	@$(call stamp,$(ECO1_ORIGINALS) $(ECO1_PATCHES),)

$(ECO1_SOURCES)/applied: $(ECO1_SOURCES)/inputs.sha
	@echo "ECO 1: patching copies of rtl, tb and model"
	@rm -rf $(ECO1_SOURCES)/rtl $(ECO1_SOURCES)/tb $(ECO1_SOURCES)/model
	@mkdir -p $(ECO1_SOURCES)/model
	@cp -r rtl tb $(ECO1_SOURCES)/
	@cp model/*.py $(ECO1_SOURCES)/model/
	@for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SOURCES) < $$patch || exit 1; done
	@touch $@

$(ECO1_RTL_FILES): $(ECO1_SOURCES)/applied

# Synthesis of the patched RTL, the reference of the proofs and the source
# of the new logic
$(ECO1_SYNTH_DIR)/inputs.sha: $(ECO1_SOURCES)/applied FORCE
	@$(call stamp,$(DESIGN_JSON) $(ECO1_RTL_FILES) $(SDC_FILES) tools/synth.tcl,$(CORE_PERIOD) $(RTL_DEFINES) $(SLOW_LIBS) $(SYNTH_DONT_USE) $(SYNTH_KEEP_MODULES) $(THREADS))

$(ECO1_SYNTH_NETLIST): $(ECO1_SYNTH_DIR)/inputs.sha
	@echo "synthesis: $(DESIGN) with ECO 1"
	@rm -rf $(ECO1_SYNTH_DIR)/stages
	@RTL_FILES='$(ECO1_RTL_FILES)' SYNTH_DIR=$(ECO1_SYNTH_DIR) $(call synth_command,$(ECO1_SYNTH_DIR)/synth.log) \
		|| (tail -20 $(ECO1_SYNTH_DIR)/synth.log; exit 1)

# Input cones of the changed registers, cut at registers and macros
$(ECO1_CONES): $(ECO1_SYNTH_NETLIST) scripts/eco_cones.py eco/eco1.mk
	@mkdir -p $(dir $@)
	@python3 scripts/eco_cones.py --netlist $< $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
		$(foreach register,$(ECO1_REGISTERS),--register '$(register)') -o $@

# The change on release 1.5's final database: new cells, incremental route,
# fill, DEF, netlist and chain file
$(ECO1_DIR)/inputs.sha: $(FINAL_DB) $(ECO1_CONES) FORCE
	@$(call stamp,$(FINAL_DB) $(CHAINS) $(ECO1_CONES) $(SDC_FILES) $(FLOW_SDC) eco/eco1.tcl flow/mode_timing.tcl,$(CORE_PERIOD) $(SLOW_LIBS) $(FAST_LIBS) $(DONT_USE) $(FILL_CELLS) $(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(ROUTE_END_ITERATION))

$(ECO1_DB): $(ECO1_DIR)/inputs.sha
	@echo "ECO 1: $(DESIGN) on $(FINAL_DB)"
	@IN=$(FINAL_DB) OUT=$(ECO1_DIR) CONES=$(ECO1_CONES) CHAINS=$(CHAINS) \
		$(call backend_layout_command,eco/eco1.tcl,$(ECO1_DIR)/eco1.log)
	@rm -f $(ECO1_DIR)/modes.rpt
	@$(foreach mode,func shift,$(foreach corner,ss ff,\
		LABEL=eco1 IN=$@ MODE_SDC=constraints/$(mode).sdc CORNER=$(corner) VIEW_LIBS='$(call view_libs,$(corner))' \
		REPORT=$(ECO1_DIR)/modes.rpt $(call backend_layout_command,flow/mode_timing.tcl,$(ECO1_DIR)/eco1_$(mode)_$(corner).log) &&)) \
		cat $(ECO1_DIR)/modes.rpt

# Slack of the new paths in each mode at each corner, for the records
$(ECO1_DIR)/new_paths.rpt: $(ECO1_DB) eco/new_paths.tcl
	@rm -f $@
	@$(foreach mode,func shift,$(foreach corner,ss ff,\
		IN=$(ECO1_DB) OUT=$(ECO1_DIR) MODE_SDC=constraints/$(mode).sdc CORNER=$(corner) VIEW_LIBS='$(call view_libs,$(corner))' \
		ECO_REGISTERS='$(ECO1_REGISTERS)' ECO_NEW_REGISTERS='$(ECO1_NEW_REGISTERS)' REPORT=$@ \
		$(call backend_layout_command,eco/new_paths.tcl,$(ECO1_DIR)/new_paths_$(mode)_$(corner).log) &&)) \
		cat $@

$(ECO1_DEF) $(ECO1_NETLIST) $(ECO1_CHAINS): $(ECO1_DB)

$(ECO1_GDS): $(ECO1_DB)
	@echo "GDS merge: $(DESIGN) with ECO 1"
	@$(PYTHON_EXE) scripts/merge_gds.py --def $(ECO1_DEF) --lyt $(KLAYOUT_TECH) --top $(DESIGN) \
		$(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--gds $(gds)) \
		--allow-empty 'fakeram.*' -o $@ > $(ECO1_DIR)/merge_gds.log 2>&1 || (tail -5 $(ECO1_DIR)/merge_gds.log; exit 1)
	@tail -1 $(ECO1_DIR)/merge_gds.log

# Hand-off views of the ECO layout, as for the base layout
$(ECO1_ABSTRACT): $(ECO1_DB) flow/views.tcl $(SDC_FILES)
	@echo "views: abstract, netlist and constraints with ECO 1"
	@mkdir -p $(ECO1_VIEWS_DIR)
	@VIEW=abstract IN=$(ECO1_DB) OUT=$(ECO1_VIEWS_DIR) VIEWS_COMMAND='$(ECO1_VIEWS_COMMAND)' \
		$(call backend_layout_command,flow/views.tcl,$(ECO1_VIEWS_DIR)/abstract.log)

$(ECO1_VIEWS_DIR)/$(DESIGN)_%.lib: $(ECO1_ABSTRACT)
	@echo "views: $* corner with ECO 1"
	@VIEW=$* VIEW_LIBS='$(call view_libs,$*)' IN=$(ECO1_DB) OUT=$(ECO1_VIEWS_DIR) VIEWS_COMMAND='$(ECO1_VIEWS_COMMAND)' \
		$(call backend_layout_command,flow/views.tcl,$(ECO1_VIEWS_DIR)/$*.log)

$(ECO1_VIEWS_DIR)/chains.json: $(ECO1_CHAINS)
	@mkdir -p $(ECO1_VIEWS_DIR)
	cp $< $@

# The project's own checks on the ECO layout and the patched RTL
eco1_checks: eco1_equiv_final eco1_scan_shift eco1_reset_x eco1_vt_share

eco1_equiv_final: $(ECO1_CHECKS_DIR)/equiv_final.pass
eco1_scan_shift: $(ECO1_CHECKS_DIR)/scan_shift.pass
eco1_reset_x: $(ECO1_CHECKS_DIR)/reset_x.pass
eco1_vt_share: $(ECO1_CHECKS_DIR)/vt_share.pass

# The proof takes the synthesis stages and RTL of the patched copies
$(ECO1_CHECKS_DIR)/equiv_final.pass: private SYNTH_DIR := $(ECO1_SYNTH_DIR)
$(ECO1_CHECKS_DIR)/equiv_final.pass: private RTL_FILES := $(ECO1_RTL_FILES)
$(ECO1_CHECKS_DIR)/equiv_final.pass: $(ECO1_NETLIST) $(ECO1_SYNTH_NETLIST)
	@echo "equivalence: $(ECO1_NETLIST) with the patched RTL"
	@rm -f $@
	@$(call equiv_command,$(ECO1_NETLIST),$(ECO1_BUILD)/equiv_final)
	@mkdir -p $(ECO1_CHECKS_DIR) && touch $@

$(ECO1_CHECKS_DIR)/scan_shift.pass: $(ECO1_NETLIST) $(ECO1_CHAINS) scripts/scan_shift_sim.py scripts/cell_models.py
	@rm -f $@
	python3 scripts/scan_shift_sim.py --chains $(ECO1_CHAINS) --netlist $(ECO1_NETLIST) --top $(DESIGN) \
		$(foreach lib,$(SLOW_LIBS),--lib $(lib)) $(foreach model,$(MACRO_MODELS),--model $(model)) \
		--run '$(simulate_command)' --out $(ECO1_CHECKS_DIR)/scan_shift
	@touch $@

$(ECO1_CHECKS_DIR)/reset_x.pass: $(ECO1_DESIGN_JSON) $(ECO1_SOURCES)/applied $(MACRO_MODELS) scripts/reset_x_sim.py scripts/cell_models.py
	@rm -f $@
	python3 scripts/reset_x_sim.py --design $(ECO1_DESIGN_JSON) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
		$(foreach model,$(MACRO_MODELS),--model $(model)) --outputs '$(CONTROL_OUTPUTS)' \
		--run '$(simulate_command)' --out $(ECO1_CHECKS_DIR)/reset_x
	@touch $@

$(ECO1_CHECKS_DIR)/vt_share.pass: $(ECO1_NETLIST) scripts/check_vt_share.py
	@rm -f $@
	python3 scripts/check_vt_share.py $(ECO1_NETLIST) --max-percent $(SLVT_PERCENT)
	@mkdir -p $(ECO1_CHECKS_DIR) && touch $@

# Every run of the patched bench at the eight core periods
eco1_bench_periods: $(ECO1_SOURCES)/applied
	rm -rf $(ECO1_BUILD)/bench_periods
	python3 scripts/bench_periods.py --design $(ECO1_DESIGN_JSON) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
		--periods '$(BENCH_PERIODS)' --run '$(bench_command)' --jobs $(BENCH_JOBS) --out $(ECO1_BUILD)/bench_periods

# Whole sign-off of the ECO configuration, as for the base configuration
ECO1_SIGNOFF_DIR := build/signoff/$(ECO1_NAME)
ECO1_OWN_CHECKS := eco1_checks

eco1_signoff: eco1 eco1_views
	@mkdir -p $(dir $(ECO1_SIGNOFF_DIR)); failed=""; \
	for target in $(ECO1_OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	signoff run signoff/$(ECO1_NAME).toml --out $(ECO1_SIGNOFF_DIR) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) | tee $(ECO1_SIGNOFF_DIR).log; \
	tail -1 $(ECO1_SIGNOFF_DIR).log | grep -q '^SIGNOFF PASS' || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "make eco1_signoff: failed:$$failed"; exit 1; fi; \
	echo "make eco1_signoff: every own check and the sign-off command passed"

# Committed views and hand-off folder of the ECO layout
ECO1_COMMITTED_VIEWS_DIR := $(COMMITTED_VIEWS_DIR)/eco1
ECO1_HANDOFF_DIR := build/handoff/$(ECO1_NAME)
ECO1_SDC_VIEWS := $(foreach mode,$(VIEW_MODES),$(ECO1_VIEWS_DIR)/$(DESIGN)_$(mode).sdc)
ECO1_SPEF_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(ECO1_VIEWS_DIR)/$(DESIGN)_$(corner).spef)
ECO1_COMMITTED_VIEWS := $(ECO1_ABSTRACT) $(ECO1_LIBERTY_VIEWS) $(ECO1_SDC_VIEWS) $(ECO1_VIEWS_DIR)/chains.json

.PHONY: eco1_publish_views eco1_handoff

eco1_publish_views: eco1_views
	@mkdir -p $(ECO1_COMMITTED_VIEWS_DIR)
	@$(foreach view,$(ECO1_COMMITTED_VIEWS),cp $(view) $(ECO1_COMMITTED_VIEWS_DIR)/ &&) true
	@echo "eco1_publish_views: $(words $(ECO1_COMMITTED_VIEWS)) views copied to $(ECO1_COMMITTED_VIEWS_DIR)/"

eco1_handoff: eco1 eco1_views
	@python3 scripts/handoff.py --out $(ECO1_HANDOFF_DIR) --design $(ECO1_NAME) --top $(DESIGN) --make-options "$(if $(VARIANT),VARIANT=$(VARIANT))" \
		--add gds eco1 $(ECO1_GDS) \
		--add lef eco1_views $(ECO1_ABSTRACT) \
		$(foreach lib,$(ECO1_LIBERTY_VIEWS),--add lib eco1_views $(lib)) \
		--add netlist eco1_views $(ECO1_VIEWS_DIR)/$(DESIGN).v \
		$(foreach spef,$(ECO1_SPEF_VIEWS),--add spef eco1_views $(spef)) \
		$(foreach sdc,$(ECO1_SDC_VIEWS),--add sdc eco1_views $(sdc)) \
		--add scan eco1_views $(ECO1_VIEWS_DIR)/chains.json \
		$(foreach doc,$(HANDOFF_DOCS),--add doc - $(doc)) \
		--add model eco1_sources $(ECO1_SOURCES)/model/$(DESIGN).py

# Picture of the change for the run records
ECO1_PICTURE := runs/$(ECO1_NAME)_changes.png
.PHONY: eco1_picture
eco1_picture: $(ECO1_PICTURE)

$(ECO1_PICTURE): $(ECO1_DEF) $(FINAL_DEF) scripts/eco_picture.py scripts/unit_picture.py
	@$(PYTHON_EXE) scripts/eco_picture.py --start $(FINAL_DEF) --def $(ECO1_DEF) \
		$(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) -o $@
	@convert $@ -colors 16 PNG8:$@
