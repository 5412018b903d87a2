# metal and active fill of each level's GDS
# The fill stage writes the level's delivered GDS from its merged one, and the fill check holds the
# result to the keep-out before it replaces the last one.
FILL_CHECK := scripts/check_fill.py

define fill_level
	$(PYTHON_EXE) flow/metal_fill.py --gds $(1) --def $(2) --top $(DESIGN) $(addprefix --macro ,$(MACROS)) \
		--out $@.new > $(3).log 2>&1; status=$$?; tail -1 $(3).log; [ $$status -eq 0 ] || exit 1
	$(PYTHON_EXE) $(FILL_CHECK) --gds $@.new --merged $(1) --def $(2) --top $(DESIGN) > $(3)_check.log 2>&1; \
		status=$$?; cat $(3)_check.log; [ $$status -eq 0 ] || exit 1
	mv $@.new $@
endef

.PHONY: fill check-fill-fails
fill: $(GDS) $(ECO_DIR)/tsq_eco.gds

$(GDS): $(call hashed,$(MERGED) $(FINAL) flow/metal_fill.py $(FILL_CHECK))
	$(call fill_level,$(MERGED),$(FLOW_DIR)/6_final.def,$(FLOW_DIR)/6_final_fill)

$(ECO_DIR)/tsq_eco.gds: $(call hashed,$(ECO_DIR)/tsq_eco_merged.gds $(ECO_DIR)/tsq_eco.odb flow/metal_fill.py $(FILL_CHECK))
	$(call fill_level,$(ECO_DIR)/tsq_eco_merged.gds,$(ECO_DIR)/tsq_eco.def,$(ECO_DIR)/tsq_eco_fill)

# a small layout with fill in the keep-out, outside the die and beside a drawn shape, which the
# check must refuse on each count
FILL_BAD := build/fill_bad
check-fill-fails: $(FILL_CHECK) tests/cases/fill_bad/make_layout.py tests/cases/fill_bad/design.def
	@rm -rf $(FILL_BAD) && mkdir -p $(FILL_BAD)
	@$(PYTHON_EXE) tests/cases/fill_bad/make_layout.py --merged $(FILL_BAD)/merged.gds --filled $(FILL_BAD)/filled.gds || exit 1
	@$(PYTHON_EXE) $(FILL_CHECK) --gds $(FILL_BAD)/filled.gds --merged $(FILL_BAD)/merged.gds \
		--def tests/cases/fill_bad/design.def --top tsq > $(FILL_BAD)/check.log 2>&1; \
	status=$$?; grep -E '^FAIL' $(FILL_BAD)/check.log; \
	for finding in 'in the keep-out on Metal2' 'in the keep-out on Metal4' 'outside the die' 'drawn shapes changed' 'below Metal4 in the keep-out'; do \
		grep -q "^FAIL .*$$finding" $(FILL_BAD)/check.log || { echo "not found: $$finding"; exit 1; }; \
	done; \
	if [ $$status -eq 1 ]; then echo "bad fill refused"; else echo "bad fill not refused (exit $$status)"; exit 1; fi
