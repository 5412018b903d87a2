# metal and active fill of each level's GDS, written to a copy
FILL_DIR := build/fill

define fill_level
	@mkdir -p $(FILL_DIR)
	$(PYTHON_EXE) flow/metal_fill.py --gds $(1) --def $(2) --top $(DESIGN) $(addprefix --macro ,$(MACROS)) \
		--out $@.new > $(@:.gds=.log) 2>&1; status=$$?; tail -1 $(@:.gds=.log); [ $$status -eq 0 ] || exit 1
	mv $@.new $@
endef

.PHONY: fill fill-eco
fill: $(FILL_DIR)/$(DESIGN)_fill.gds
$(FILL_DIR)/$(DESIGN)_fill.gds: $(call hashed,$(GDS) flow/metal_fill.py)
	$(call fill_level,$(GDS),$(FLOW_DIR)/6_final.def)

fill-eco: $(FILL_DIR)/$(DESIGN)_eco_fill.gds
$(FILL_DIR)/$(DESIGN)_eco_fill.gds: $(call hashed,$(ECO_DIR)/tsq_eco.gds flow/metal_fill.py)
	$(call fill_level,$(ECO_DIR)/tsq_eco.gds,$(ECO_DIR)/tsq_eco.def)
