include tools/eco.mk

KIT_ECO := build/kit_eco
ECO_DIR := build/eco
ECO_START := $(FLOW_DIR)/6_final
ECO_KIT_FILES := $(KIT_ECO)/banned_cells.tcl $(KIT_ECO)/setRC.tcl $(KIT_ECO)/IHP_rcx_patterns.rules \
	$(KIT_ECO)/lef/sg13g2_tech.lef \
	$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(KIT_ECO)/lib/sg13g2_stdcell_$(corner).lib)
ECO_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
ECO_SRAM_LEFS := $(foreach macro,$(MACROS),$(if $(wildcard $(ECO_PLATFORM)/lef/$(macro).lef),$(ECO_PLATFORM)/lef/$(macro).lef,$(KIT)/sg13g2_sram/lef/$(macro).lef))
ECO_LEFS := $(KIT_ECO)/lef/sg13g2_tech.lef $(ECO_PLATFORM)/lef/sg13g2_stdcell.lef $(ECO_SRAM_LEFS)
ECO_SETUP := eco/eco.tcl eco/report.tcl flow/rc_corners.tcl flow/extract.tcl flow/rc_spef.py $(SDC) $(ECO_HOOKS)

.PHONY: kit-update kit-update-check kit-update-fails eco eco-report eco-report-fails eco-gds

# updated kit
kit-update: $(ECO_KIT_FILES)
$(ECO_KIT_FILES) &: $(call hashed,eco/kit_update.py)
	python3 eco/kit_update.py --out $(KIT_ECO) > $(KIT_ECO).log 2>&1 || { cat $(KIT_ECO).log; exit 1; }
	@cat $(KIT_ECO)/kit_update.txt

kit-update-check: $(ECO_KIT_FILES) eco/check_kit_update.py
	python3 eco/check_kit_update.py --out $(KIT_ECO)

# Each case is a copy of the updated kit with one change undone, and the check must name that change.
KIT_BAD := $(KIT_ECO)/bad
kit-update-fails: $(ECO_KIT_FILES) eco/check_kit_update.py
	@for case in setRC.tcl lef/sg13g2_tech.lef lib/sg13g2_stdcell_slow_1p08V_125C.lib; do \
		name=$$(basename $$case); rm -rf $(KIT_BAD)/$$name; mkdir -p $(KIT_BAD)/$$name; \
		cp -r $(KIT_ECO)/lib $(KIT_ECO)/lef $(KIT_ECO)/banned_cells.tcl $(KIT_ECO)/setRC.tcl \
			$(KIT_ECO)/IHP_rcx_patterns.rules $(KIT_BAD)/$$name/; \
		sed -i -f tests/cases/kit_update/$$name.sed $(KIT_BAD)/$$name/$$case; \
		python3 eco/check_kit_update.py --out $(KIT_BAD)/$$name > $(KIT_BAD)/$$name.log 2>&1; status=$$?; \
		expected=$$(sed -n 's/^# expect: //p' tests/cases/kit_update/$$name.sed); \
		grep -E '^FAIL' $(KIT_BAD)/$$name.log; \
		if [ $$status -eq 1 ] && grep -q -F "$$expected" $(KIT_BAD)/$$name.log; then echo "$$name: bad copy refused"; \
		else echo "$$name: bad copy not refused (exit $$status)"; exit 1; fi; \
	done

# timing of an ECO stage at the updated kit
# The stage is extracted with the updated nominal rules and read at sign-off's RC corners. Its metal
# fill counts as grounded wiring (flow/extract.tcl), unless the third argument is FILL=ignore, which
# leaves it out as sign-off's extraction does.
define eco_report
	STAGE=$(2).def SPEF=$(ECO_DIR)/$(1).spef RULES=$(KIT_ECO)/IHP_rcx_patterns.rules TECH_LEF=$(KIT_ECO)/lef/sg13g2_tech.lef $(3) \
		openroad -exit -no_init -no_splash -threads $(ECO_THREADS) flow/extract.tcl > $(ECO_DIR)/$(1)_extract.log 2>&1 \
		|| { tail -5 $(ECO_DIR)/$(1)_extract.log; exit 1; }
	python3 flow/rc_spef.py $(ECO_DIR)/$(1).spef $(RC_CORNERS) > /dev/null
	KIT_ECO=$(KIT_ECO) ECO_DIR=$(ECO_DIR) STAGE=$(1) ODB=$(2).odb $(ECO_PNR) -log $(ECO_DIR)/$(1)_report.log eco/report.tcl
	@head -4 $(ECO_DIR)/reports/$(1)_timing.txt
endef

# one round of repair on the routed database
# The round reads a filled database with the SPEF that counted its fill, and writes its own without
# fill; flow/fill.mk fills it again before the next round reads it.
define eco_round
	KIT_ECO=$(KIT_ECO) ECO_DIR=$(ECO_DIR) ROUND=$(1) ECO_IN=$(2).odb ECO_SPEF=$(ECO_DIR)/$(3) \
		$(ECO_PNR) -log $(ECO_DIR)/$(1).log eco/eco.tcl
endef

# cells merged into an ECO database, at the updated kit's technology LEF
define eco_merge
	$(PYTHON_EXE) flow/gds_merge.py --def $(1) $(addprefix --lef ,$(ECO_LEFS)) \
		--gds $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),--gds $(KIT)/sg13g2_sram/gds/$(macro).gds) \
		--map $(ECO_PLATFORM)/sg13g2.map --top $(DESIGN) --out $@.new > $(2) 2>&1; \
		status=$$?; tail -1 $(2); [ $$status -eq 0 ] || exit 1
	mv $@.new $@
endef

# the signed-off database at the updated kit
$(ECO_DIR)/0_start_slow.spef: $(call hashed,$(ECO_START).odb $(ECO_KIT_FILES) $(ECO_SETUP))
	@mkdir -p $(ECO_DIR)/reports
	$(call eco_report,0_start,$(ECO_START))

# two rounds, the second for what the first left after routing
$(ECO_DIR)/1_eco.odb: $(call hashed,$(ECO_DIR)/0_start_slow.spef)
	$(call eco_round,1_eco,$(ECO_START),0_start)
$(ECO_DIR)/2_eco.odb: $(call hashed,$(ECO_DIR)/1_eco_filled.odb)
	$(call eco_round,2_eco,$(ECO_DIR)/1_eco_filled,1_eco_filled)

# Each round leaves its database without metal fill. The last round's is merged and filled
# (flow/fill.mk), and the final database holds the fill of the ECO level's GDS, box for box. Its
# report counts that fill; the report named _nofill leaves it out, as sign-off does, and the one
# named _floating counts it as floating metal in the router's extraction (flow/fill.mk).
ECO_FLOATING := $(ECO_DIR)/reports/tsq_eco_floating_shift.txt
eco: $(ECO_DIR)/tsq_eco.odb $(ECO_FLOATING)
eco-gds: $(ECO_DIR)/tsq_eco.gds
$(ECO_FLOATING): $(call hashed,$(ECO_DIR)/tsq_eco.odb flow/extract_floating.tcl $(ECO_SETUP) tools/tools.mk)
	$(call floating_extract,tsq_eco_floating,$(ECO_DIR)/tsq_eco.odb,$(KIT_ECO)/IHP_rcx_patterns.rules,$(ECO_DIR),$(ECO_DIR)/reports)
	KIT_ECO=$(KIT_ECO) ECO_DIR=$(ECO_DIR) STAGE=tsq_eco_floating ODB=$(ECO_DIR)/tsq_eco.odb \
		$(ECO_PNR) -log $(ECO_DIR)/tsq_eco_floating_report.log eco/report.tcl
	@head -4 $(ECO_DIR)/reports/tsq_eco_floating_timing.txt

$(ECO_DIR)/tsq_eco_merged.gds: $(call hashed,$(ECO_DIR)/2_eco.odb flow/gds_merge.py)
	$(call eco_merge,$(ECO_DIR)/2_eco.def,$(ECO_DIR)/gds.log)

# instance changes, banned cells, SRAM places, pins and outline against the signed-off layout
eco-report: $(ECO_DIR)/tsq_eco.odb $(ECO_KIT_FILES) eco/change_report.py
	python3 eco/change_report.py --start $(ECO_START).def --eco $(ECO_DIR)/tsq_eco.def $(addprefix --lef ,$(ECO_LEFS)) \
		--banned $(KIT_ECO)/banned_cells.tcl > $(ECO_DIR)/change_report.txt 2>&1; \
		status=$$?; cat $(ECO_DIR)/change_report.txt; exit $$status

# a small ECO that breaks every rule must be refused on each
eco-report-fails: $(ECO_KIT_FILES) eco/change_report.py
	@mkdir -p $(ECO_DIR)
	@python3 eco/change_report.py --start tests/cases/eco_change/start.def --eco tests/cases/eco_change/eco.def \
		$(addprefix --lef ,$(ECO_LEFS)) --banned $(KIT_ECO)/banned_cells.tcl > $(ECO_DIR)/change_report_bad.log 2>&1; \
	status=$$?; grep -E '^FAIL' $(ECO_DIR)/change_report_bad.log; \
	for finding in 'of standard-cell instances changed' 'instances of banned cells remain' 'macros moved' 'pins changed' 'outline changed'; do \
		grep -q "^FAIL .*$$finding" $(ECO_DIR)/change_report_bad.log || { echo "not found: $$finding"; exit 1; }; \
	done; \
	if [ $$status -eq 1 ]; then echo "bad ECO refused"; else echo "bad ECO not refused (exit $$status)"; exit 1; fi
