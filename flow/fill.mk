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

# The fill's boxes on the routing layers then go into a database: the fill of GDS $(1) into the
# database $(2), written as $(3).odb, .def and .v (flow/fill_db.tcl).
define fill_into_db
	$(PYTHON_EXE) scripts/fill_boxes.py --gds $(1) --top $(DESIGN) --map $(PLATFORM)/sg13g2.map --out $(3)_boxes.txt \
		> $(3)_boxes.log 2>&1 || { cat $(3)_boxes.log; exit 1; }
	DB_IN=$(2) FILL_BOXES=$(3)_boxes.txt OUT=$(3) $(PNR) -log $(3)_fill_db.log flow/fill_db.tcl > /dev/null 2>&1 \
		|| { tail -3 $(3)_fill_db.log; exit 1; }
	@grep '^fill_db: .* added' $(3)_fill_db.log
endef

.PHONY: fill check-fill-fails
fill: $(GDS) $(ECO_DIR)/tsq_eco.gds

# metal fill into the repaired database, and a last repair that counts it
# The routed and repaired layout is merged and filled as the final one is, and the fill's boxes go into
# its database. Its report extracts with that fill (flow/extract.tcl), and one more round of repair
# (eco/eco.tcl at the main level) reads that report's SPEF, sizes and buffers against it, takes
# the fill out, and routes what it changed. The final stage fills the layout again.
$(FILL_MERGED): $(call hashed,$(ROUTE_ECO) flow/gds_merge.py)
	$(call gds_merge,$(FLOW_DIR)/5_3_route_eco.def,$(FLOW_DIR)/5_3_merged.log)

$(FILL_FILLED): $(call hashed,$(FILL_MERGED) $(ROUTE_ECO) flow/metal_fill.py $(FILL_CHECK))
	$(call fill_level,$(FILL_MERGED),$(FLOW_DIR)/5_3_route_eco.def,$(FLOW_DIR)/5_3_fill)

$(FILLED_DB): $(call hashed,$(FILL_FILLED) $(ROUTE_ECO) flow/fill_db.tcl scripts/fill_boxes.py $(ROUTED_REPORT))
	$(call fill_into_db,$(FILL_FILLED),$(FLOW_DIR)/5_3_route_eco.odb,$(FLOW_DIR)/5_4_filled)
	$(call routed_report,5_4_filled)

$(FILL_REPAIR): $(call hashed,$(FILLED_DB) eco/eco.tcl $(LAYOUT_SETUP) $(ECO_HOOKS))
	LEVEL=main ECO_DIR=$(FLOW_DIR) ROUND=5_5_fill_repair ECO_IN=$(FILLED_DB) ECO_SPEF=$(FLOW_DIR)/5_4_filled \
		$(ECO_PNR) -log $(FLOW_DIR)/5_5_fill_repair.log eco/eco.tcl
	python3 flow/cell_counts.py --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(FLOW_DIR)/5_5_fill_repair.v \
		> $(REPORTS)/5_5_fill_repair.cells

$(GDS): $(call hashed,$(MERGED) $(UNFILLED) flow/metal_fill.py $(FILL_CHECK))
	$(call fill_level,$(MERGED),$(FLOW_DIR)/6_0_unfilled.def,$(FLOW_DIR)/6_final_fill)

# timing with the fill floating
# The router's extraction counts the database's fill as floating metal, which loads the wires less
# than the grounded bound. It writes the nominal SPEF with the fill and a second one without it,
# and stops unless the fill raised the capacitance. Its capacitance scales exactly with the rules,
# so sign-off's RC corners scale the nominal SPEF, as for the other reports. A failed step leaves
# no report of its level behind.
define floating_extract
	@rm -f $(4)/$(1)*.spef $(5)/$(1)_*
	ODB=$(2) RULES=$(3) SPEF=$(4)/$(1).spef SPEF_BASE=$(4)/$(1)_base.spef \
		$(PNR) -log $(4)/$(1)_extract.log flow/extract_floating.tcl > /dev/null 2>&1 \
		|| { tail -3 $(4)/$(1)_extract.log; exit 1; }
	@grep '^extract_floating: ' $(4)/$(1)_extract.log
	python3 flow/rc_spef.py $(4)/$(1).spef $(RC_CORNERS) > /dev/null
endef

FINAL_FLOATING := $(REPORTS)/6_final_floating_shift.txt
final: $(FINAL_FLOATING)
$(FINAL_FLOATING): $(call hashed,$(FINAL) flow/extract_floating.tcl $(ROUTED_REPORT) $(LAYOUT_SETUP) tools/tools.mk)
	$(call floating_extract,6_final_floating,$(FINAL),$(EXTRACT_RULES),$(FLOW_DIR),$(REPORTS))
	STAGE=6_final_floating ODB=$(FINAL) $(PNR) -log $(FLOW_DIR)/6_final_floating_report.log flow/report_routed.tcl
	@head -3 $(REPORTS)/6_final_floating_timing.txt

# the ECO level: its first round's database filled again for the second, and the last one's for
# the hand-off and sign-off
$(ECO_DIR)/1_eco_merged.gds: $(call hashed,$(ECO_DIR)/1_eco.odb flow/gds_merge.py)
	$(call eco_merge,$(ECO_DIR)/1_eco.def,$(ECO_DIR)/1_eco_merged.log)

$(ECO_DIR)/1_eco_fill.gds: $(call hashed,$(ECO_DIR)/1_eco_merged.gds $(ECO_DIR)/1_eco.odb flow/metal_fill.py $(FILL_CHECK))
	$(call fill_level,$(ECO_DIR)/1_eco_merged.gds,$(ECO_DIR)/1_eco.def,$(ECO_DIR)/1_eco_fill)

$(ECO_DIR)/1_eco_filled.odb: $(call hashed,$(ECO_DIR)/1_eco_fill.gds $(ECO_DIR)/1_eco.odb flow/fill_db.tcl \
		scripts/fill_boxes.py $(ECO_SETUP))
	$(call fill_into_db,$(ECO_DIR)/1_eco_fill.gds,$(ECO_DIR)/1_eco.odb,$(ECO_DIR)/1_eco_filled)
	$(call eco_report,1_eco_filled,$(ECO_DIR)/1_eco_filled)

$(ECO_DIR)/tsq_eco.gds: $(call hashed,$(ECO_DIR)/tsq_eco_merged.gds $(ECO_DIR)/2_eco.odb flow/metal_fill.py $(FILL_CHECK))
	$(call fill_level,$(ECO_DIR)/tsq_eco_merged.gds,$(ECO_DIR)/2_eco.def,$(ECO_DIR)/tsq_eco_fill)

$(ECO_DIR)/tsq_eco.odb: $(call hashed,$(ECO_DIR)/tsq_eco.gds $(ECO_DIR)/2_eco.odb flow/fill_db.tcl \
		scripts/fill_boxes.py $(ECO_SETUP))
	$(call fill_into_db,$(ECO_DIR)/tsq_eco.gds,$(ECO_DIR)/2_eco.odb,$(ECO_DIR)/tsq_eco)
	$(call eco_report,tsq_eco,$(ECO_DIR)/tsq_eco)
	$(call eco_report,tsq_eco_nofill,$(ECO_DIR)/tsq_eco,FILL=ignore)

# a small layout with fill in the keep-out, outside the die and beside a drawn shape, which the
# check must refuse on each count
FILL_BAD := build/fill_bad
check-fill-fails: $(FILL_CHECK) tests/cases/fill_bad/make_layout.py tests/cases/fill_bad/design.def
	@rm -rf $(FILL_BAD) && mkdir -p $(FILL_BAD)
	@$(PYTHON_EXE) tests/cases/fill_bad/make_layout.py --merged $(FILL_BAD)/merged.gds --filled $(FILL_BAD)/filled.gds || exit 1
	@$(PYTHON_EXE) $(FILL_CHECK) --gds $(FILL_BAD)/filled.gds --merged $(FILL_BAD)/merged.gds \
		--def tests/cases/fill_bad/design.def --top tsq > $(FILL_BAD)/check.log 2>&1; \
	status=$$?; grep -E '^FAIL' $(FILL_BAD)/check.log; \
	for finding in 'in the keep-out on Metal2' 'in the keep-out on Metal4' 'outside the die' 'below 0.42 um between fill shapes on Metal5' 'drawn shapes changed' 'below Metal4 in the keep-out'; do \
		grep -q "^FAIL .*$$finding" $(FILL_BAD)/check.log || { echo "not found: $$finding"; exit 1; }; \
	done; \
	if [ $$status -eq 1 ]; then echo "bad fill refused"; else echo "bad fill not refused (exit $$status)"; exit 1; fi

# fill boxes that the database must refuse: a file cut short, a box outside the die and a box on a
# layer that is not for routing, each on a copy of the final stage's boxes
FILL_DB_BAD := build/fill_db_bad
.PHONY: fill-db-fails
fill-db-fails: $(UNFILLED) $(FINAL)
	@rm -rf $(FILL_DB_BAD) && mkdir -p $(FILL_DB_BAD)
	@head -n 1000 $(FLOW_DIR)/6_final_boxes.txt > $(FILL_DB_BAD)/cut.txt
	@{ head -n 1 $(FLOW_DIR)/6_final_boxes.txt; echo "Metal2 -5000 0 -4000 1000"; echo "end 1"; } > $(FILL_DB_BAD)/outside.txt
	@{ head -n 1 $(FLOW_DIR)/6_final_boxes.txt; echo "Activ 10000 10000 11000 11000"; echo "end 1"; } > $(FILL_DB_BAD)/activ.txt
	@for case in cut:'so the file is cut short' outside:'lies outside the die' activ:'is not a routing layer'; do \
		name=$${case%%:*}; expected=$${case#*:}; \
		DB_IN=$(UNFILLED) FILL_BOXES=$(FILL_DB_BAD)/$$name.txt OUT=$(FILL_DB_BAD)/$$name $(PNR) \
			-log $(FILL_DB_BAD)/$$name.log flow/fill_db.tcl > /dev/null 2>&1; status=$$?; \
		grep -E 'Error|ERROR' $(FILL_DB_BAD)/$$name.log | head -1; \
		if [ $$status -ne 0 ] && grep -q -F "$$expected" $(FILL_DB_BAD)/$$name.log && [ ! -e $(FILL_DB_BAD)/$$name.odb ]; then \
			echo "$$name: refused"; else echo "$$name: not refused (exit $$status)"; exit 1; fi; \
	done
