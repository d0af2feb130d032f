# Tool commands

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck
VIEWER_TOOL := openroad

# Synthesis
synth_command = $(SYNTH_TOOL) tools/synth.tcl > $(1) 2>&1

# Layout stages: a Tcl script on the design database, failing on constraints
# that match nothing
layout_command = $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null \
	&& python3 tools/check_log.py $(2)

# Pictures, from DEF since the viewer can't read the layout's database, cut
# to 16 colours to keep the committed file small
picture_command = QT_QPA_PLATFORM=offscreen $(VIEWER_TOOL) -no_splash -threads 1 -exit $(1) > $(2) 2>&1 \
	&& convert $(3) -colors 16 PNG8:$(3)

# Equivalence of a netlist with the RTL, scan held off
equiv_command = python3 tools/equiv.py --netlist $(1) --out $(2) --stages $(SYNTH_DIR)/stages \
	--top $(DESIGN) --threads $(THREADS) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	$(foreach define,$(RTL_DEFINES),--define $(define)) $(RTL_FILES)

# Installed versions
versions_command = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) --version; $(EQUIV_TOOL) --version; $(VIEWER_TOOL) -version
