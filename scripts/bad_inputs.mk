# Own checks on bad inputs

BAD_INPUTS_DIR := $(BUILD)/bad_inputs
# BAD_INPUT_CASES=NAME runs only the named cases
BAD_INPUT_CASES ?=

bad_inputs_options = --out $(BAD_INPUTS_DIR) --top $(DESIGN) --design $(DESIGN_JSON) \
	$(foreach file,$(SETTINGS_FILES),--settings $(file)) --outline $(OUTLINE) \
	--scan-def $(SCAN_DIR)/$(DESIGN).def --placed-def $(SPARES_DEF) --placed-netlist $(SPARES_NETLIST) \
	--stitched-def $(STITCH_DIR)/$(DESIGN).def --chains $(CHAINS) --final-netlist $(FINAL_NETLIST) \
	--route-log $(GLOBAL_ROUTE_DIR)/global_route.log \
	$(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	$(foreach model,$(MACRO_MODELS),--model $(model)) --outputs '$(CONTROL_OUTPUTS)' \
	--slvt-percent $(SLVT_PERCENT) --run '$(simulate_command)' \
	--equiv '$(call equiv_command,{netlist},{out})' $(foreach name,$(BAD_INPUT_CASES),--case $(name))

.PHONY: bad_inputs bad_inputs_early

# The layout outputs are read but are not prerequisites, so these targets never
# start a layout stage. A missing output fails its case.

# Every case, after the final layout
bad_inputs:
	@python3 scripts/bad_inputs.py $(bad_inputs_options)

# Cases on the RTL and on the scan and placed layout, which CI builds
bad_inputs_early:
	@python3 scripts/bad_inputs.py $(bad_inputs_options) --early
