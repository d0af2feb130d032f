# Hand-off folder and committed views

HANDOFF_DIR := build/handoff/$(NAME)
COMMITTED_VIEWS_DIR := views$(if $(VARIANT),/$(VARIANT))
VIEW_MODES := func shift
SDC_VIEWS := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)
SPEF_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
COMMITTED_VIEWS := $(ABSTRACT) $(LIBERTY_VIEWS) $(SDC_VIEWS) $(VIEWS_DIR)/chains.json $(VIEWS_DIR)/spares.csv
HANDOFF_DOCS := doc/specification.rst doc/interface.rst doc/integration.rst doc/design_review.rst

.PHONY: publish_views handoff

# Copy the small text views into the repository; commit them with the change
# that moved them, or the sign-off's rebuilt check fails
publish_views: views
	@mkdir -p $(COMMITTED_VIEWS_DIR)
	@$(foreach view,$(COMMITTED_VIEWS),cp $(view) $(COMMITTED_VIEWS_DIR)/ &&) true
	@echo "publish_views: $(words $(COMMITTED_VIEWS)) views copied to $(COMMITTED_VIEWS_DIR)/"

# Gather every view, the documents and the model with a manifest
handoff: finish views
	@python3 scripts/handoff.py --out $(HANDOFF_DIR) --design $(NAME) --top $(DESIGN) --make-options "$(if $(VARIANT),VARIANT=$(VARIANT))" \
		--add gds finish $(FINAL_GDS) \
		--add lef views $(ABSTRACT) \
		$(foreach lib,$(LIBERTY_VIEWS),--add lib views $(lib)) \
		--add netlist views $(VIEWS_DIR)/$(DESIGN).v \
		$(foreach spef,$(SPEF_VIEWS),--add spef views $(spef)) \
		$(foreach sdc,$(SDC_VIEWS),--add sdc views $(sdc)) \
		--add scan views $(VIEWS_DIR)/chains.json \
		--add spares views $(VIEWS_DIR)/spares.csv \
		$(foreach doc,$(HANDOFF_DOCS),--add doc - $(doc)) \
		--add model - model/$(DESIGN).py
