# the metal-only revision tsq_metal, on the ECO level's final database
# Two spare inverters store bound[2] complemented (reset value 4). Only the spares and the nets that
# they join change connections, and only those nets are routed: every other wire, the base layers,
# TopMetal1 and TopMetal2 stay as they are. METAL_START names the start database and GDS (.odb, .def,
# .gds), METAL_DIR the output folder.
METAL_START ?= $(ECO_DIR)/tsq_eco
METAL_START := $(METAL_START)
METAL_DIR ?= build/metal
METAL_RTL_DIR ?= build/revision/rtl
METAL_RTL := $(foreach file,$(RTL_FILES),$(METAL_RTL_DIR)/$(notdir $(file)))
METAL := $(METAL_DIR)/tsq_metal
METAL_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
METAL_FLOATING := $(METAL_DIR)/reports/tsq_metal_floating_shift.txt

.PHONY: metal metal-gds metal-synth metal-report metal-report-fails
metal-gds: $(METAL).gds
metal-synth: $(METAL_DIR)/1_synth.v

# the revision's database, held to zero slack with its fill grounded and floating
metal: $(METAL).odb $(METAL_FLOATING)
	python3 scripts/check_routed_timing.py --reports $(METAL_DIR)/reports --stage tsq_metal --floating tsq_metal_floating

# The level's steps run on at most four threads, and the reports of eco_report go to its own folder.
$(METAL_DIR)/%: private PNR = $(ECO_PNR)
$(METAL_DIR)/%: private ECO_DIR = $(METAL_DIR)

# the patched RTL on the updated kit, synthesized as the closed design was
$(METAL_DIR)/1_synth.v: $(call hashed,$(METAL_RTL) $(SDC) $(ECO_KIT_FILES) tools/synth.tcl)
	@mkdir -p $(METAL_DIR)/synth
	CELL_LIBERTY=$(KIT_ECO)/lib TECH_LEF=$(KIT_ECO)/lef/sg13g2_tech.lef \
		$(subst $(FLOW_DIR)/synth/,$(METAL_DIR)/synth/,$(SYNTH)) $(METAL_DIR)/synth $(FUNC_SDC) $(SLOTS) $(METAL_RTL) \
		> $(METAL_DIR)/synth/synth.log 2>&1 || { tail -5 $(METAL_DIR)/synth/synth.log; exit 1; }
	mv $(METAL_DIR)/synth/tsq.v $@

# connection edits
$(METAL_DIR)/1_patched.def: $(call hashed,$(METAL_START).odb eco/metal_eco.tcl)
	@mkdir -p $(METAL_DIR)/reports
	METAL_IN=$(METAL_START).odb METAL_OUT=$(METAL_DIR)/1_patched $(PNR) -log $(METAL_DIR)/1_patched.log eco/metal_eco.tcl \
		> /dev/null 2>&1 || { tail -3 $(METAL_DIR)/1_patched.log; exit 1; }
	@grep '^metal_eco: ' $(METAL_DIR)/1_patched.log

# route of the changed nets, with every other net held, and its wiring spliced into the patched DEF
$(METAL_DIR)/2_route.def: $(call hashed,$(METAL_DIR)/1_patched.def eco/metal_route.tcl $(filter build/%,$(ECO_LEFS))) \
		$(filter-out build/%,$(ECO_LEFS))
	METAL_LEFS="$(ECO_LEFS)" METAL_DEF=$(METAL_DIR)/1_patched.def METAL_NETS=$(METAL_DIR)/1_patched_nets.txt METAL_OUT=$(METAL_DIR)/2_route \
		$(PNR) -log $(METAL_DIR)/2_route.log eco/metal_route.tcl > /dev/null 2>&1 || { tail -3 $(METAL_DIR)/2_route.log; exit 1; }
	@grep '^metal_route: ' $(METAL_DIR)/2_route.log

$(METAL_DIR)/3_spliced.odb: $(call hashed,$(METAL_DIR)/2_route.def eco/metal_splice.py eco/metal_db.tcl)
	python3 eco/metal_splice.py --patched $(METAL_DIR)/1_patched.def --routed $(METAL_DIR)/2_route.def --nets $(METAL_DIR)/1_patched_nets.txt \
		--out $(METAL_DIR)/3_spliced.def
	METAL_LEFS="$(ECO_LEFS)" METAL_DEF=$(METAL_DIR)/3_spliced.def METAL_OUT=$(METAL_DIR)/3_spliced \
		$(PNR) -log $(METAL_DIR)/3_spliced.log eco/metal_db.tcl > /dev/null 2>&1 || { tail -3 $(METAL_DIR)/3_spliced.log; exit 1; }

# the start GDS with the changed wiring and the fill around it, held to the fill check
$(METAL).gds: $(call hashed,$(METAL_DIR)/3_spliced.odb $(METAL_START).gds eco/metal_gds.py flow/metal_fill.py scripts/check_fill.py)
	$(PYTHON_EXE) eco/metal_gds.py --gds $(METAL_START).gds --start-def $(METAL_START).def --def $(METAL_DIR)/3_spliced.def \
		--nets $(METAL_DIR)/1_patched_nets.txt $(addprefix --lef ,$(ECO_LEFS)) --map $(ECO_PLATFORM)/sg13g2.map \
		--top $(DESIGN) $(addprefix --macro ,$(MACROS)) --out $@.new --unfilled $(METAL)_unfilled.gds \
		> $(METAL)_gds.log 2>&1; status=$$?; cat $(METAL)_gds.log; [ $$status -eq 0 ] || exit 1
	$(PYTHON_EXE) scripts/check_fill.py --gds $@.new --merged $(METAL)_unfilled.gds --def $(METAL_DIR)/3_spliced.def --top $(DESIGN) \
		> $(METAL)_fill_check.log 2>&1; status=$$?; cat $(METAL)_fill_check.log; [ $$status -eq 0 ] || exit 1
	mv $@.new $@

# final database with the GDS's fill, and its timing with the fill grounded, left out and floating
$(METAL).odb: $(call hashed,$(METAL).gds)
	$(call fill_into_db,$(METAL).gds,$(METAL_DIR)/3_spliced.odb,$(METAL))
	$(call eco_report,tsq_metal,$(METAL))
	$(call eco_report,tsq_metal_nofill,$(METAL),FILL=ignore)

$(METAL_FLOATING): $(call hashed,$(METAL).odb flow/extract_floating.tcl)
	$(call floating_extract,tsq_metal_floating,$(METAL).odb,$(KIT_ECO)/IHP_rcx_patterns.rules,$(METAL_DIR),$(METAL_DIR)/reports)
	KIT_ECO=$(KIT_ECO) ECO_DIR=$(METAL_DIR) STAGE=tsq_metal_floating ODB=$(METAL).odb \
		$(ECO_PNR) -log $(METAL_DIR)/tsq_metal_floating_report.log eco/report.tcl
	@head -4 $(METAL_DIR)/reports/tsq_metal_floating_timing.txt

# spares, nets and instances against the start, and the masks that differ
metal-report: $(METAL).odb eco/metal_report.py
	python3 eco/metal_report.py --start-def $(METAL_START).def --def $(METAL).def --start-gds $(METAL_START).gds \
		--gds $(METAL).gds --top $(DESIGN) --layers $(METAL_LAYERS) > $(METAL_DIR)/metal_report.txt 2>&1; \
		status=$$?; cat $(METAL_DIR)/metal_report.txt; exit $$status

# a revision that moves a cell, changes a base layer and TopMetal2, and rewires beside the spares
METAL_BAD := build/metal_bad
metal-report-fails: eco/metal_report.py tests/cases/metal_bad/make_layout.py
	@rm -rf $(METAL_BAD) && mkdir -p $(METAL_BAD)
	@python3 tests/cases/metal_bad/make_layout.py --start $(METAL_BAD)/start.gds --eco $(METAL_BAD)/eco.gds || exit 1
	@python3 eco/metal_report.py --start-def tests/cases/metal_bad/start.def --def tests/cases/metal_bad/eco.def \
		--start-gds $(METAL_BAD)/start.gds --gds $(METAL_BAD)/eco.gds --top tsq --layers $(METAL_LAYERS) \
		> $(METAL_BAD)/report.log 2>&1; \
	status=$$?; grep -E '^FAIL' $(METAL_BAD)/report.log; \
	for finding in 'instances added' 'instances removed' 'instances moved' 'instances resized' 'Activ.drawing 1/0' \
		'TopMetal2.drawing 134/0' 'wires of unchanged nets'; do \
		grep -q "^FAIL .*$$finding" $(METAL_BAD)/report.log || { echo "not found: $$finding"; exit 1; }; \
	done; \
	if [ $$status -eq 1 ]; then echo "bad revision refused"; else echo "bad revision not refused (exit $$status)"; exit 1; fi
