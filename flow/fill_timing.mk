# timing of a level with its metal fill, against the same level without it
FILL_LEVEL ?= main
FILL_TIMING_DIR ?= build/fill_timing/$(FILL_LEVEL)
ifeq ($(FILL_LEVEL),eco)
FILLED_GDS ?= $(ECO_DIR)/tsq_eco.gds
FILL_STAGE ?= $(ECO_DIR)/tsq_eco
FILL_WITHOUT ?= $(ECO_DIR)/tsq_eco_nofill
FILL_RULES ?= $(KIT_ECO)/IHP_rcx_patterns.rules
FILL_EXTRACT_ENV ?= TECH_LEF=$(KIT_ECO)/lef/sg13g2_tech.lef
else ifeq ($(FILL_LEVEL),main)
FILLED_GDS ?= $(GDS)
FILL_STAGE ?= $(FLOW_DIR)/6_final
FILL_WITHOUT ?= $(FLOW_DIR)/6_final_nofill
FILL_RULES ?= $(EXTRACT_RULES)
FILL_EXTRACT_ENV ?=
else
$(error FILL_LEVEL must be main or eco)
endif

FILL_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
FILL_SPEFS := $(FILL_TIMING_DIR)/fill.spef $(foreach layer,$(FILL_LAYERS),$(FILL_TIMING_DIR)/fill_$(layer).spef)

# margins of the specification's Timing closure section
FILL_SETUP_MARGIN := 0.15
FILL_HOLD_MARGIN := 0.05

# at most four threads beside other runs
FILL_THREADS := 4
FILL_PNR = $(subst -threads $(THREADS),-threads $(FILL_THREADS),$(PNR))

.PHONY: fill-timing fill-timing-fails
fill-timing: $(FILL_TIMING_DIR)/fill_timing.txt

# fill boxes of the routing layers
$(FILL_TIMING_DIR)/fill_boxes.txt: $(FILLED_GDS) scripts/fill_boxes.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/fill_boxes.py --gds $(FILLED_GDS) --top $(DESIGN) --map $(PLATFORM)/sg13g2.map --out $@.new \
		> $(@D)/fill_boxes.log 2>&1; status=$$?; cat $(@D)/fill_boxes.log; [ $$status -eq 0 ] || exit 1
	mv $@.new $@

# the level's DEF with the fill as grounded wiring, with every layer and with each layer alone
define fill_layout
	STAGE=$(1) FILL_BOXES=$(2) OUT=$(3) $(FILL_EXTRACT_ENV) \
		openroad -exit -no_init -no_splash -threads 1 flow/fill_layout.tcl > $(3)_layout.log 2>&1 \
		|| { tail -3 $(3)_layout.log; exit 1; }
endef

# extraction of each DEF named as an argument, as the routed report extracts
# The level's DEF holds the same fill as its FILLS, which the extraction is told to leave out.
fill_extract = STAGE=$$1.def SPEF=$$1.spef RULES=$(1) FILL=ignore $(FILL_EXTRACT_ENV) \
	openroad -exit -no_init -no_splash -threads 1 flow/extract.tcl > $$1_extract.log 2>&1 \
	|| { echo "FAIL extraction of $$1.def, exit $$?"; tail -3 $$1_extract.log; exit 1; }

$(FILL_SPEFS) &: $(FILL_TIMING_DIR)/fill_boxes.txt $(FILL_STAGE).def flow/fill_layout.tcl flow/extract.tcl
	$(call fill_layout,$(FILL_STAGE).def,$<,$(FILL_TIMING_DIR)/fill)
	printf '%s\n' $(basename $(FILL_SPEFS)) | xargs -P 4 -n 1 sh -c '$(call fill_extract,$(FILL_RULES))' sh
	python3 flow/rc_spef.py $(FILL_TIMING_DIR)/fill.spef $(RC_CORNERS)
	rm $(addprefix $(FILL_TIMING_DIR)/fill_,$(addsuffix .def,$(FILL_LAYERS)))

# both modes, in the session of the level's routed report, without and with fill
fill_sta_outputs = $(addprefix $(FILL_TIMING_DIR)/$(1)_,func.txt shift.txt func_setup.end func_hold.end \
	shift_setup.end shift_hold.end path_nets.txt)
define fill_sta
	@test -s $(FILL_STAGE).odb || { echo "FAIL no $(FILL_STAGE).odb"; exit 1; }
	LEVEL=$(FILL_LEVEL) KIT_ECO=$(KIT_ECO) ODB=$(FILL_STAGE).odb SPEF=$(2) OUT=$(FILL_TIMING_DIR)/$(1) \
		$(FILL_PNR) -log $(FILL_TIMING_DIR)/$(1)_sta.log flow/fill_timing.tcl > /dev/null 2>&1 \
		|| { tail -3 $(FILL_TIMING_DIR)/$(1)_sta.log; exit 1; }
endef

$(call fill_sta_outputs,without) &: $(FILL_WITHOUT)_slow.spef $(FILL_WITHOUT)_fast.spef flow/fill_timing.tcl $(SDC)
	@mkdir -p $(FILL_TIMING_DIR)
	$(call fill_sta,without,$(FILL_WITHOUT))

$(call fill_sta_outputs,with) &: $(FILL_TIMING_DIR)/fill.spef flow/fill_timing.tcl $(SDC)
	$(call fill_sta,with,$(FILL_TIMING_DIR)/fill)

# slack and capacitance, without and with fill, against the margins
FILL_COMPARE = python3 scripts/fill_timing.py --level $(FILL_LEVEL) \
	--setup-margin $(FILL_SETUP_MARGIN) --hold-margin $(FILL_HOLD_MARGIN) \
	$(foreach layer,$(FILL_LAYERS),--spef-layer $(layer) $(FILL_TIMING_DIR)/fill_$(layer).spef)

$(FILL_TIMING_DIR)/fill_timing.txt: $(call fill_sta_outputs,without) $(call fill_sta_outputs,with) $(FILL_SPEFS) \
		scripts/fill_timing.py
	$(FILL_COMPARE) --without $(FILL_TIMING_DIR)/without --with $(FILL_TIMING_DIR)/with \
		--spef-without $(FILL_WITHOUT).spef --spef-with $(FILL_TIMING_DIR)/fill.spef > $@.new; \
		status=$$?; grep -E '^(PASS|FAIL)' $@.new; echo "report in $@.new"; [ $$status -eq 0 ] || exit 1
	mv $@.new $@

# Each bad input must stop the step that reads it with its own message. The cases are copies of a
# finished run's files, one damaged at a time.
FILL_BAD := $(FILL_TIMING_DIR)/bad
fill_refused = status=$$?; grep -E '^(FAIL|Error)' $(FILL_BAD)/$(1).log | head -2; \
	if [ $$status -ne 0 ] && grep -q -F "$(2)" $(FILL_BAD)/$(1).log; then echo "$(1): refused"; \
	else echo "$(1): not refused (exit $$status)"; exit 1; fi
fill-timing-fails: $(call fill_sta_outputs,without) $(call fill_sta_outputs,with) $(FILL_SPEFS)
	@rm -rf $(FILL_BAD) && mkdir -p $(FILL_BAD)
	@: > $(FILL_BAD)/empty.txt
	@STAGE=$(FILL_STAGE).def FILL_BOXES=$(FILL_BAD)/empty.txt OUT=$(FILL_BAD)/empty \
		openroad -exit -no_init -no_splash flow/fill_layout.tcl > $(FILL_BAD)/empty_boxes.log 2>&1; \
		$(call fill_refused,empty_boxes,the first line is not 'units N')
	@head -c 1000000 $(FILL_TIMING_DIR)/fill_boxes.txt > $(FILL_BAD)/cut.txt
	@STAGE=$(FILL_STAGE).def FILL_BOXES=$(FILL_BAD)/cut.txt OUT=$(FILL_BAD)/cut \
		openroad -exit -no_init -no_splash flow/fill_layout.tcl > $(FILL_BAD)/cut_boxes.log 2>&1; \
		$(call fill_refused,cut_boxes,so the file is cut short)
	@cp tests/cases/eco_change/start.def $(FILL_BAD)/small.def
	@printf 'units 1000\nMetal1 430000 0 450000 2000\nend 1\n' > $(FILL_BAD)/outside.txt
	@STAGE=$(FILL_BAD)/small.def FILL_BOXES=$(FILL_BAD)/outside.txt OUT=$(FILL_BAD)/outside \
		openroad -exit -no_init -no_splash flow/fill_layout.tcl > $(FILL_BAD)/outside_die.log 2>&1; \
		$(call fill_refused,outside_die,lies outside the die)
	@printf 'units 1000\nVia1 0 0 1000 1000\nend 1\n' > $(FILL_BAD)/via.txt
	@STAGE=$(FILL_BAD)/small.def FILL_BOXES=$(FILL_BAD)/via.txt OUT=$(FILL_BAD)/via \
		openroad -exit -no_init -no_splash flow/fill_layout.tcl > $(FILL_BAD)/cut_layer.log 2>&1; \
		$(call fill_refused,cut_layer,is not a routing layer)
	@echo $(FILL_BAD)/small | xargs -n 1 sh -c '$(call fill_extract,$(FILL_BAD)/missing.rules)' sh \
		> $(FILL_BAD)/no_rules.log 2>&1; $(call fill_refused,no_rules,FAIL extraction of)
	@for file in $(notdir $(call fill_sta_outputs,without) $(call fill_sta_outputs,with)); do \
		ln -sf $(abspath $(FILL_TIMING_DIR))/$$file $(FILL_BAD)/$$file; done
	@rm $(FILL_BAD)/with_func_setup.end; head -c 3000 $(FILL_TIMING_DIR)/with_func_setup.end > $(FILL_BAD)/with_func_setup.end
	@$(FILL_COMPARE) --without $(FILL_BAD)/without --with $(FILL_BAD)/with --spef-without $(FILL_WITHOUT).spef \
		--spef-with $(FILL_TIMING_DIR)/fill.spef > $(FILL_BAD)/cut_report.log 2>&1; \
		$(call fill_refused,cut_report,with_func_setup.end:)
	@ln -sf $(abspath $(FILL_TIMING_DIR))/with_func_setup.end $(FILL_BAD)/with_func_setup.end
	@rm $(FILL_BAD)/with_shift.txt; grep -v 'worst slack min' $(FILL_TIMING_DIR)/with_shift.txt > $(FILL_BAD)/with_shift.txt
	@$(FILL_COMPARE) --without $(FILL_BAD)/without --with $(FILL_BAD)/with --spef-without $(FILL_WITHOUT).spef \
		--spef-with $(FILL_TIMING_DIR)/fill.spef > $(FILL_BAD)/no_section.log 2>&1; \
		$(call fill_refused,no_section,no 'worst slack min' line)
	@ln -sf $(abspath $(FILL_TIMING_DIR))/with_shift.txt $(FILL_BAD)/with_shift.txt
	@rm $(FILL_BAD)/with_func_setup.end; line=$$(awk '/\((MET|VIOLATED)\)$$/ {print $$(NF-1), NR}' \
		$(FILL_TIMING_DIR)/with_func_setup.end | sort -g | head -1 | cut -d' ' -f2); \
		sed "$${line}d" $(FILL_TIMING_DIR)/with_func_setup.end > $(FILL_BAD)/with_func_setup.end
	@$(FILL_COMPARE) --without $(FILL_BAD)/without --with $(FILL_BAD)/with --spef-without $(FILL_WITHOUT).spef \
		--spef-with $(FILL_TIMING_DIR)/fill.spef > $(FILL_BAD)/no_worst.log 2>&1; \
		$(call fill_refused,no_worst,so the report is incomplete)
	@ln -sf $(abspath $(FILL_TIMING_DIR))/with_func_setup.end $(FILL_BAD)/with_func_setup.end
	@rm $(FILL_BAD)/with_func_hold.end; tac $(FILL_TIMING_DIR)/with_func_hold.end \
		| awk '!done && /\((MET|VIOLATED)\)$$/ {done = 1; next} 1' | tac > $(FILL_BAD)/with_func_hold.end
	@$(FILL_COMPARE) --without $(FILL_BAD)/without --with $(FILL_BAD)/with --spef-without $(FILL_WITHOUT).spef \
		--spef-with $(FILL_TIMING_DIR)/fill.spef > $(FILL_BAD)/one_less.log 2>&1; \
		$(call fill_refused,one_less,endpoint counts differ)
	@ln -sf $(abspath $(FILL_TIMING_DIR))/with_func_hold.end $(FILL_BAD)/with_func_hold.end
	@$(FILL_COMPARE) --without $(FILL_BAD)/without --with $(FILL_BAD)/with --spef-without $(FILL_WITHOUT).spef \
		--spef-with $(FILL_WITHOUT).spef > $(FILL_BAD)/no_fill.log 2>&1; \
		$(call fill_refused,no_fill,the fill raised no capacitance)
	@head -n 800000 $(FILL_TIMING_DIR)/fill.spef > $(FILL_BAD)/cut.spef
	@$(FILL_COMPARE) --without $(FILL_BAD)/without --with $(FILL_BAD)/with --spef-without $(FILL_WITHOUT).spef \
		--spef-with $(FILL_BAD)/cut.spef > $(FILL_BAD)/cut_spef.log 2>&1; \
		$(call fill_refused,cut_spef,so the file is cut short)
	@echo "bad fill timing inputs refused"
