FLOW_DIR := build/flow
REPORTS := $(FLOW_DIR)/reports
GRADE_DIR := build/flow_133
HASHES := $(FLOW_DIR)/hashes
export FLOW_DIR

.DEFAULT_GOAL := all

include tools/tools.mk
include eco/revision.mk
include tb/bench.mk
include model/murphi/model.mk
include scripts/checks.mk
include formal/formal.mk
include tests/grade_133/grade.mk

include flow/config.mk

# level
# The stages below build the 118 MHz closed design in build/flow. The 133 MHz grade (level tsq_133)
# runs the same stages in its own folder, on the updated kit and with its own constraints:
# make grade-STAGE (grade-place, grade-global-route, grade-final, grade-gds) calls this Makefile
# with LEVEL_NAME=tsq_133, and the layout scripts take the kit's files from the environment.
LEVEL_NAME ?= tsq
ifeq ($(LEVEL_NAME),tsq_133)
ifneq ($(FLOW_DIR),$(GRADE_DIR))
$(error the grade builds in $(GRADE_DIR), not $(FLOW_DIR))
endif
GRADE_KIT := build/kit_eco
FUNC_SDC := constraints/tsq_133_func.sdc
SHIFT_SDC := constraints/tsq_133_shift.sdc
CELL_LIBERTY := $(GRADE_KIT)/lib
RC_VALUES := $(GRADE_KIT)/setRC.tcl
TECH_LEF := $(GRADE_KIT)/lef/sg13g2_tech.lef
LEVEL_KIT := $(GRADE_KIT)/banned_cells.tcl $(RC_VALUES) $(GRADE_KIT)/IHP_rcx_patterns.rules $(TECH_LEF) \
	$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(CELL_LIBERTY)/sg13g2_stdcell_$(corner).lib)
# The tree clocks the SRAMs ahead of the registers (flow/cts.tcl); before it, placement times them
# with this lead: the 1.2 tree's 1.71 to 1.78 ns at slow, less the variation of the unshared branches.
SRAM_CLOCK_LEAD := 1.5
# The routed repair keeps 0.15 ns in hand for the extraction's difference from sign-off, plus the
# 0.12 to 0.14 ns that the fill took from the select loop in the grade's second run.
ROUTED_SETUP_MARGIN := 0.30
export FUNC_SDC SHIFT_SDC CELL_LIBERTY RC_VALUES TECH_LEF SRAM_CLOCK_LEAD ROUTED_SETUP_MARGIN
else
FUNC_SDC := constraints/tsq_func.sdc
SHIFT_SDC := constraints/tsq_shift.sdc
LEVEL_KIT :=
endif

# The grade is built from the revision's patched copy of the RTL (eco/revision.mk), named by its own
# design description.
DESIGN_JSON := $(if $(filter tsq_133,$(LEVEL_NAME)),design_133.json,design.json)
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
CELL_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
SDC := constraints/tsq.sdc $(FUNC_SDC) $(SHIFT_SDC)
LAYOUT_SETUP := flow/setup.tcl flow/rc_corners.tcl $(SDC) $(LEVEL_KIT) $(FLOW_DIR)/level.txt
WORKLOAD_VCD := $(FLOW_DIR)/workload.vcd
ROUTER_HOOKS := tools/tools.mk tools/routed_repair.tcl tools/trade.tcl $(WORKLOAD_VCD)
ROUTED_REPORT := flow/extract.tcl flow/rc_spef.py flow/report_routed.tcl

SYNTH_NETLIST := $(FLOW_DIR)/1_synth.v
FLOORPLAN := $(FLOW_DIR)/2_floorplan.odb
GLOBAL_PLACE := $(FLOW_DIR)/3_1_global_place.odb
SCAN := $(FLOW_DIR)/3_2_scan.odb
PLACED := $(FLOW_DIR)/3_3_placed.odb
CTS_TREE := $(FLOW_DIR)/4_1_cts_tree.odb
CTS := $(FLOW_DIR)/4_2_cts.odb
GLOBAL_ROUTE := $(FLOW_DIR)/5_1_global_route.odb
ROUTE := $(FLOW_DIR)/5_2_route.odb
ROUTE_ECO := $(FLOW_DIR)/5_3_route_eco.odb
FILL_MERGED := $(FLOW_DIR)/5_3_merged.gds
FILL_FILLED := $(FLOW_DIR)/5_3_fill.gds
FILLED_DB := $(FLOW_DIR)/5_4_filled.odb
FILL_REPAIR := $(FLOW_DIR)/5_5_fill_repair.odb
UNFILLED := $(FLOW_DIR)/6_0_unfilled.odb
FINAL := $(FLOW_DIR)/6_final.odb
MERGED := $(FLOW_DIR)/6_1_merged.gds
GDS := $(FLOW_DIR)/6_final.gds

.PHONY: fill-picture all synth floorplan global-place scan place cts global-route route route-eco final gds pictures handoff signoff \
	ci ci-flow flow-checks equiv early check-floorplan check-floorplan-fails test signoff-quick clean-flow FORCE

all: place

# the grade's stages, in its own folder
grade-%: FORCE
	+@$(MAKE) --no-print-directory LEVEL_NAME=tsq_133 FLOW_DIR=$(GRADE_DIR) $*

# content stamps
# A stage is redone when the content of an input changes: each input has a hash file whose date
# moves only when the hash does, and the stages depend on those files instead of the inputs.
hashed = $(addprefix $(HASHES)/,$(addsuffix .sha256,$(1)))

$(HASHES)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the level's settings that the layout scripts read from the environment
$(FLOW_DIR)/level.txt: FORCE
	@mkdir -p $(@D)
	@echo "LEVEL $(LEVEL_NAME) FUNC_SDC $(FUNC_SDC) SHIFT_SDC $(SHIFT_SDC) CELL_LIBERTY $(CELL_LIBERTY) RC_VALUES $(RC_VALUES)" \
		"TECH_LEF $(TECH_LEF) SRAM_CLOCK_LEAD $(SRAM_CLOCK_LEAD) ROUTED_SETUP_MARGIN $(ROUTED_SETUP_MARGIN)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_DIR)/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "SLOTS $(SLOTS) THREADS $(THREADS) RTL $(RTL_FILES)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(call hashed,$(RTL_FILES) $(SDC) $(LEVEL_KIT) tools/synth.tcl $(FLOW_DIR)/settings.txt)
	@mkdir -p $(FLOW_DIR)/synth $(REPORTS)
	$(SYNTH) $(FLOW_DIR)/synth $(FUNC_SDC) $(SLOTS) $(RTL_FILES) > $(FLOW_DIR)/synth/synth.log 2>&1
	mv $(FLOW_DIR)/synth/tsq.v $@
	python3 flow/cell_counts.py --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $@ > $(REPORTS)/1_synth.cells

# the workload's port activity, which the router's power test reads in each stage from placement on
# The grade's run is the workload at its own clock, from its own vectors (tests/grade_133).
WORKLOAD_RUN := $(if $(filter tsq_133,$(LEVEL_NAME)),../../$(REVISION_CASES_133)/workload,workload)
WORKLOAD_PERIOD_NS := $(if $(filter tsq_133,$(LEVEL_NAME)),7.5,$(BENCH_PERIOD_NS))
WORKLOAD_VECTORS := $(if $(filter tsq_133,$(LEVEL_NAME)),$(REVISION_CASES_133)/workload.vec,tests/cases/workload.vec)
$(WORKLOAD_VCD): $(call hashed,$(RTL_FILES) $(BENCH_FILES) $(WORKLOAD_VECTORS) flow/workload_ports.sv tools/bench.mk)
	@mkdir -p $(FLOW_DIR)
	$(WORKLOAD_SIM) $(KIT_MODELS) $(RTL_FILES) $(BENCH_FILES) flow/workload_ports.sv \
		+test=$(WORKLOAD_RUN) +period_ns=$(WORKLOAD_PERIOD_NS) +vcd=$@.new > $(FLOW_DIR)/workload.log 2>&1 \
		|| { tail -5 $(FLOW_DIR)/workload.log; exit 1; }
	@grep -q '^BENCH PASS' $(FLOW_DIR)/workload.log || { tail -5 $(FLOW_DIR)/workload.log; exit 1; }
	mv $@.new $@

# floorplan, scan swap and grid
floorplan: $(FLOORPLAN)
$(FLOORPLAN): $(call hashed,$(SYNTH_NETLIST) flow/floorplan.py flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl $(LAYOUT_SETUP))
	@mkdir -p $(REPORTS)
	python3 flow/floorplan.py --netlist $(SYNTH_NETLIST) $(addprefix --lef ,$(CELL_LEFS)) \
		--tcl $(FLOW_DIR)/floorplan_plan.tcl --report $(REPORTS)/2_outline.txt
	NETLIST=$(SYNTH_NETLIST) $(PNR) -log $(FLOW_DIR)/2_floorplan.log flow/floorplan.tcl
	python3 flow/cell_counts.py --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(FLOW_DIR)/2_floorplan.v > $(REPORTS)/2_floorplan.cells

# timing-driven global placement
global-place: $(GLOBAL_PLACE)
$(GLOBAL_PLACE): $(call hashed,$(FLOORPLAN) flow/global_place.tcl flow/share_ties.tcl flow/spare_points.py flow/spares.tcl \
	$(LAYOUT_SETUP) $(ROUTER_HOOKS))
	$(PNR) -log $(FLOW_DIR)/3_1_global_place.log flow/global_place.tcl
	python3 flow/cell_counts.py --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(FLOW_DIR)/3_1_global_place.v > $(REPORTS)/3_1_global_place.cells

# scan chains by location
scan: $(SCAN)
$(SCAN): $(call hashed,$(GLOBAL_PLACE) flow/scan_stitch.tcl $(LAYOUT_SETUP) $(ROUTER_HOOKS))
	$(PNR) -log $(FLOW_DIR)/3_2_scan.log flow/scan_stitch.tcl
	python3 flow/cell_counts.py --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(FLOW_DIR)/3_2_scan.v > $(REPORTS)/3_2_scan.cells

# detailed placement and placed timing
place: $(PLACED)
$(PLACED): $(call hashed,$(SCAN) flow/detail_place.tcl $(LAYOUT_SETUP) $(ROUTER_HOOKS))
	$(PNR) -log $(FLOW_DIR)/3_3_placed.log flow/detail_place.tcl
	python3 flow/cell_counts.py --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(FLOW_DIR)/3_3_placed.v > $(REPORTS)/3_3_placed.cells

# clock trees, with the SRAM clock pins on an early branch
cts: $(CTS)
$(CTS_TREE): $(call hashed,$(PLACED) flow/cts.tcl $(LAYOUT_SETUP) $(ROUTER_HOOKS))
	$(PNR) -log $(FLOW_DIR)/4_1_cts_tree.log flow/cts.tcl

# timing repair against the built tree at both corners and in both modes
$(CTS): $(call hashed,$(CTS_TREE) flow/cts_repair.tcl $(LAYOUT_SETUP) $(ROUTER_HOOKS))
	$(PNR) -log $(FLOW_DIR)/4_2_cts.log flow/cts_repair.tcl
	python3 flow/cell_counts.py --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(FLOW_DIR)/4_2_cts.v > $(REPORTS)/4_2_cts.cells

# global route, antenna repair and repair on the routes
global-route: $(GLOBAL_ROUTE)
$(GLOBAL_ROUTE): $(call hashed,$(CTS) flow/global_route.tcl $(LAYOUT_SETUP) $(ROUTER_HOOKS))
	$(PNR) -log $(FLOW_DIR)/5_1_global_route.log flow/global_route.tcl

# timing of a routed stage
# Extracted with the kit's nominal rules, then read at sign-off's RC corners, which scale the
# nominal capacitance by 1.12 at the slow corner and by 0.88 at the fast one.
# The grade extracts with the updated kit's rules.
EXTRACT_RULES := $(if $(filter tsq_133,$(LEVEL_NAME)),$(GRADE_KIT)/IHP_rcx_patterns.rules,$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules)
RC_CORNERS := --corner slow 1.12 --corner fast 0.88
# The report is named by the first argument; the second names the stage's database where the two
# differ, and the third, as FILL=ignore, leaves the stage's metal fill out of the extraction as
# sign-off's extraction does. Otherwise fill counts as grounded wiring (flow/extract.tcl).
define routed_report
	STAGE=$(FLOW_DIR)/$(or $(2),$(1)).def SPEF=$(FLOW_DIR)/$(1).spef RULES=$(EXTRACT_RULES) $(3) \
		openroad -exit -no_init -no_splash -threads $(THREADS) flow/extract.tcl > $(FLOW_DIR)/$(1)_extract.log 2>&1 \
		|| { tail -5 $(FLOW_DIR)/$(1)_extract.log; exit 1; }
	python3 flow/rc_spef.py $(FLOW_DIR)/$(1).spef $(RC_CORNERS) > /dev/null
	STAGE=$(1) ODB=$(FLOW_DIR)/$(or $(2),$(1)).odb $(PNR) -log $(FLOW_DIR)/$(1)_report.log flow/report_routed.tcl
	@head -3 $(REPORTS)/$(1)_timing.txt
endef

# extraction rules of the slow corner, for repair on the routed database
RULES_SLOW := $(FLOW_DIR)/rc/rules_slow
$(RULES_SLOW): $(call hashed,flow/rc_corner.py $(EXTRACT_RULES))
	python3 flow/rc_corner.py --rules $(EXTRACT_RULES) --scale 1.12 --out $@

# fill cells and detailed route
route: $(ROUTE)
route-eco: $(ROUTE_ECO)
$(ROUTE): $(call hashed,$(GLOBAL_ROUTE) flow/detail_route.tcl $(LAYOUT_SETUP) $(ROUTER_HOOKS) $(ROUTED_REPORT))
	$(PNR) -log $(FLOW_DIR)/5_2_route.log flow/detail_route.tcl
	python3 flow/cell_counts.py --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(FLOW_DIR)/5_2_route.v > $(REPORTS)/5_2_route.cells
	$(call routed_report,5_2_route)

# timing repair on the routed database, with extracted wires
$(ROUTE_ECO): $(call hashed,$(ROUTE) $(RULES_SLOW) flow/route_eco.tcl $(LAYOUT_SETUP) $(ROUTER_HOOKS))
	$(PNR) -log $(FLOW_DIR)/5_3_route_eco.log flow/route_eco.tcl
	python3 flow/cell_counts.py --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(FLOW_DIR)/5_3_route_eco.v > $(REPORTS)/5_3_route_eco.cells

# final database and GDS
# After the last repair, which counts the metal fill (flow/fill.mk), the database is merged with the
# kit's cell layouts (never the LEF abstracts) and filled again; the final database then holds the
# fill of the final GDS, box for box. The final report counts that fill; the report named _nofill
# leaves it out, as sign-off does.
final: $(FINAL)
$(UNFILLED): $(call hashed,$(FILL_REPAIR) flow/final.tcl $(LAYOUT_SETUP))
	$(PNR) -log $(FLOW_DIR)/6_0_unfilled.log flow/final.tcl

$(FINAL): $(call hashed,$(GDS) $(UNFILLED) flow/fill_db.tcl scripts/fill_boxes.py $(ROUTED_REPORT))
	$(call fill_into_db,$(GDS),$(FLOW_DIR)/6_0_unfilled.odb,$(FLOW_DIR)/6_final)
	$(call routed_report,6_final)
	$(call routed_report,6_final_nofill,6_final,FILL=ignore)

PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_LEFS := $(or $(TECH_LEF),$(PLATFORM)/lef/sg13g2_tech.lef) $(PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(MACROS),$(if $(wildcard $(PLATFORM)/lef/$(macro).lef),$(PLATFORM)/lef/$(macro).lef,$(KIT)/sg13g2_sram/lef/$(macro).lef))
GDS_CELLS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)

# cells merged into the routed layout, then filled (flow/fill.mk)
define gds_merge
	$(PYTHON_EXE) flow/gds_merge.py --def $(1) $(addprefix --lef ,$(GDS_LEFS)) \
		$(addprefix --gds ,$(GDS_CELLS)) --map $(PLATFORM)/sg13g2.map --top $(DESIGN) --out $@.new > $(2) 2>&1; \
		status=$$?; tail -1 $(2); [ $$status -eq 0 ] || exit 1
	mv $@.new $@
endef

gds: $(GDS) $(FINAL)
$(MERGED): $(call hashed,$(UNFILLED) flow/gds_merge.py)
	$(call gds_merge,$(FLOW_DIR)/6_0_unfilled.def,$(FLOW_DIR)/6_final_gds.log)

# pictures of the placed and the final layout, the latter without its metal fill
PICTURES := $(if $(filter tsq_133,$(LEVEL_NAME)),build/pictures_133,build/pictures)
pictures: $(PICTURES)/placed.png $(PICTURES)/final.png $(PICTURES)/final_small.png
$(PICTURES)/placed.png: $(PLACED) scripts/layout_picture.tcl
	@mkdir -p $(@D)
	DEF=$(FLOW_DIR)/3_3_placed.def PNG=$@ WIDTH=1600 QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash scripts/layout_picture.tcl > $(PICTURES)/placed.log 2>&1
	@test -s $@
$(PICTURES)/final.png: $(UNFILLED) scripts/layout_picture.tcl
	@mkdir -p $(@D)
	DEF=$(FLOW_DIR)/6_0_unfilled.def PNG=$@ WIDTH=1600 QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash scripts/layout_picture.tcl > $(PICTURES)/final.log 2>&1
	@test -s $@

# the README's picture, committed as doc/layout.png
$(PICTURES)/final_small.png: $(UNFILLED) scripts/layout_picture.tcl
	@mkdir -p $(@D)
	DEF=$(FLOW_DIR)/6_0_unfilled.def PNG=$@ WIDTH=900 QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash scripts/layout_picture.tcl > $(PICTURES)/final_small.log 2>&1
	@test -s $@

# a 60 um window of the final GDS on Metal2 and Metal3, wires and fill, committed as doc/fill_detail.png
$(PICTURES)/fill_detail.png: $(GDS) scripts/fill_picture.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/fill_picture.py --gds $(GDS) --lyp $(PLATFORM)/sg13g2.lyp --out $@ --window 900 300 60
	@test -s $@
fill-picture: $(PICTURES)/fill_detail.png

# spare cells: every register within 150 um of a cluster, and the spares within 1.5 to 2% of the cell area
# SPARE_DEF names the level's DEF, for example $(FLOW_DIR)/6_final.def at sign-off.
.PHONY: spare-distance spare-distance-fails spare-picture
SPARE_DEF ?= $(FLOW_DIR)/3_3_placed.def
spare-distance: $(SPARE_DEF)
	@mkdir -p $(REPORTS)
	python3 scripts/spare_distance.py --def $(SPARE_DEF) $(addprefix --lef ,$(CELL_LEFS)) \
		--out $(REPORTS)/$(notdir $(basename $(SPARE_DEF)))_spare_distance.txt

# a register 500 um from the only cluster, and a design without spares (none, and under 1.5% of the
# area), must both be refused
spare_refused = python3 scripts/spare_distance.py --def tests/cases/spares_bad/$(1).def $(addprefix --lef ,$(CELL_LEFS)) \
	> $(FLOW_DIR)/spare_distance_$(1).log 2>&1; status=$$?; grep -E '^FAIL' $(FLOW_DIR)/spare_distance_$(1).log; \
	if [ $$status -eq 1 ] && grep -q -F $(2) $(FLOW_DIR)/spare_distance_$(1).log; then echo "$(1): refused"; \
	else echo "$(1): not refused (exit $$status)"; exit 1; fi
spare-distance-fails:
	@mkdir -p $(FLOW_DIR)
	@$(call spare_refused,far,'worst u_far.state$$_DFF_P_ at 503.8 um')
	@$(call spare_refused,none,'FAIL no spare cell')
	@$(call spare_refused,none,'under 1.5%')

# the spare clusters over the placement of the level
spare-picture: $(PICTURES)/spares.png
$(PICTURES)/spares.png: $(SPARE_DEF) scripts/spare_picture.tcl
	@mkdir -p $(@D)
	DEF=$(SPARE_DEF) PNG=$@ WIDTH=1600 QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash scripts/spare_picture.tcl > $(PICTURES)/spares.log 2>&1
	@test -s $@

# path classes of the specification's timing budgets (select loop, P2, P3, SRAM inputs, ports) at
# the slow corner: CLASS_STAGE names the stage, with extracted wires from the routed stages on
.PHONY: path-classes clock-tree
CLASS_STAGE ?= 6_final_nofill
CLASS_DB = $(if $(filter 6_final_%,$(CLASS_STAGE)),6_final,$(CLASS_STAGE))
CLASS_WIRES = $(strip $(if $(filter 3_%,$(CLASS_STAGE)),ESTIMATE=placement,\
	$(if $(filter 4_%,$(CLASS_STAGE)),ESTIMATE=placement CLOCK_TREE=1,\
	$(if $(filter 5_1_%,$(CLASS_STAGE)),ESTIMATE=global_routing CLOCK_TREE=1,SPEF=$(FLOW_DIR)/$(CLASS_STAGE)))))
path-classes:
	STAGE=$(CLASS_DB) OUT=$(REPORTS)/$(CLASS_STAGE)_classes.txt $(CLASS_WIRES) \
		$(PNR) -log $(FLOW_DIR)/$(CLASS_STAGE)_classes.log scripts/path_classes.tcl > /dev/null 2>&1 \
		|| { tail -3 $(FLOW_DIR)/$(CLASS_STAGE)_classes.log; exit 1; }
	@sed -n '1,10p' $(REPORTS)/$(CLASS_STAGE)_classes.txt

# the core clock tree of the final stage at the slow and the fast corner, one corner a session
clock-tree: $(FINAL)
	@for corner in slow fast; do \
		LEVEL_DB=$(FINAL) SPEF=$(FLOW_DIR)/6_final_nofill_$$corner.spef CORNER=$$corner SDC=$(FUNC_SDC) \
			CELL_LIBERTY=$(or $(CELL_LIBERTY),$(PLATFORM)/lib) OUT=$(REPORTS)/clock_tree_$$corner.txt \
			$(PNR) -log $(FLOW_DIR)/clock_tree_$$corner.log scripts/clock_tree.tcl > /dev/null 2>&1 \
			|| { tail -3 $(FLOW_DIR)/clock_tree_$$corner.log; exit 1; }; \
		cat $(REPORTS)/clock_tree_$$corner.txt; \
	done

# hand-off views of the four levels
include flow/handoff.mk

# the ECO at the updated kit, on the final database
include eco/eco.mk
include eco/metal.mk

# metal and active fill of each level's GDS, and its effect on timing
include flow/fill.mk
include flow/fill_timing.mk

# checks on the flow through global placement
# A constraint that matches nothing only warns while the constraints are read, so those warnings fail here.
flow-checks: $(SCAN)
	@for mode in func shift; do \
		MODE=$$mode $(PNR) -log $(FLOW_DIR)/flow_checks_$$mode.log flow/check_stage.tcl > /dev/null 2>&1; status=$$?; \
		grep -E '^(FAIL|flow checks)' $(FLOW_DIR)/flow_checks_$$mode.log; \
		if grep -E 'WARNING STA-' $(FLOW_DIR)/flow_checks_$$mode.log; then echo "constraints in $$mode mode name objects that do not exist"; exit 1; fi; \
		[ $$status -eq 0 ] || exit 1; \
	done

ci-flow: flow-checks equiv

# equivalence of the stitched netlist with the RTL, in functional mode
equiv: $(SCAN)
	$(MAKE) -f tools/equiv.mk FLOW_DIR=$(FLOW_DIR) NETLIST=$(FLOW_DIR)/3_2_scan.v RTL_FILES="$(RTL_FILES)" SLOTS=$(SLOTS)

# sign-off's early checks: the closed design on its placed DEF, the other levels on their synthesized
# netlists, two at a time, each in its own folder
EARLY_RUNS := tsq:$(FLOW_DIR)/3_3_placed.def tsq_eco:$(SYNTH_NETLIST) tsq_133:$(GRADE_DIR)/1_synth.v \
	tsq_metal:$(METAL_DIR)/1_synth.v
early: $(PLACED) $(SYNTH_NETLIST) $(GRADE_DIR)/1_synth.v $(METAL_DIR)/1_synth.v
	@mkdir -p build/signoff; status=0; running=0; \
	for run in $(EARLY_RUNS); do \
		level=$${run%%:*}; design=$${run#*:}; \
		signoff run signoff/$$level.toml --early $$design --out build/signoff/early_$$level -j 4 \
			> build/signoff/early_$$level.log 2>&1 & \
		pids="$$pids $$!:$$level"; running=$$((running + 1)); \
		if [ $$running -eq 2 ]; then \
			for entry in $$pids; do wait $${entry%%:*} || { echo "$${entry#*:}: early check failed"; status=1; }; \
				grep -E '^(FAIL|SIGNOFF)' build/signoff/early_$${entry#*:}.log; done; \
			pids=; running=0; \
		fi; \
	done; \
	for entry in $$pids; do wait $${entry%%:*} || { echo "$${entry#*:}: early check failed"; status=1; }; \
		grep -E '^(FAIL|SIGNOFF)' build/signoff/early_$${entry#*:}.log; done; \
	exit $$status

# the grade's netlist comes from its own make call
ifneq ($(LEVEL_NAME),tsq_133)
$(GRADE_DIR)/1_synth.v: FORCE
	+@$(MAKE) --no-print-directory grade-synth
endif

# floorplan and scan targets
FLOORPLAN_CHECK_DEF ?= $(FLOW_DIR)/3_3_placed.def
check-floorplan: $(FLOORPLAN_CHECK_DEF)
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_CHECK_DEF) --floorplan $(FLOW_DIR)/2_floorplan.def \
		$(addprefix --lef ,$(CELL_LEFS)) --settings flow/floorplan.tcl

# the same check on a small design that breaks each rule must fail with its findings, not crash
check-floorplan-fails:
	@mkdir -p $(FLOW_DIR)
	@python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/placed.def \
		--floorplan tests/cases/floorplan_bad/placed.def $(addprefix --lef ,$(CELL_LEFS)) \
		--settings tests/cases/floorplan_bad/settings.tcl > $(FLOW_DIR)/check_floorplan_bad.log 2>&1; \
	status=$$?; grep -E '^(FAIL|floorplan)' $(FLOW_DIR)/check_floorplan_bad.log; \
	if [ $$status -eq 1 ]; then echo "bad floorplan refused"; else echo "bad floorplan not refused (exit $$status)"; exit 1; fi

# the whole sign-off of the four levels, and the project's own checks on each level's netlist and DEF
# The checks are called as plain make, not $(MAKE): a recipe line that names $(MAKE) runs even
# under make -n, which would start the whole sign-off on a dry run. The grade's layout is built by
# its own make call first (make grade-gds grade-final), so that its stages keep their own folder.
SIGNOFF_OUT := build/signoff/tsq
SIGNOFF_ECO_OUT := build/signoff/tsq_eco
SIGNOFF_GRADE_OUT := build/signoff/tsq_133
SIGNOFF_METAL_OUT := build/signoff/tsq_metal
MAIN_NETLISTS := $(SYNTH_NETLIST) $(FLOW_DIR)/3_3_placed.v $(FLOW_DIR)/4_2_cts.v $(FLOW_DIR)/5_2_route.v \
	$(FLOW_DIR)/5_3_route_eco.v $(FLOW_DIR)/5_5_fill_repair.v $(FLOW_DIR)/6_final.v
GRADE_NETLISTS := $(subst $(FLOW_DIR)/,$(GRADE_DIR)/,$(MAIN_NETLISTS))
signoff: $(GDS) $(FINAL) $(ECO_DIR)/tsq_eco.gds $(ECO_DIR)/tsq_eco.odb
	@status=0; \
	make --no-print-directory grade-gds grade-final || status=1; \
	make --no-print-directory eco-report > /dev/null || status=1; \
	make --no-print-directory metal metal-gds metal-synth metal-report revision || status=1; \
	make --no-print-directory handoff handoff-check || status=1; \
	signoff run signoff/tsq.toml --out $(SIGNOFF_OUT) -j $(THREADS) || status=1; \
	python3 scripts/timing_agreement.py --reports $(REPORTS) --stage 6_final_nofill --signoff $(SIGNOFF_OUT) || status=1; \
	make --no-print-directory check-floorplan FLOORPLAN_CHECK_DEF=$(FLOW_DIR)/6_final.def || status=1; \
	make --no-print-directory spare-distance SPARE_DEF=$(FLOW_DIR)/6_final.def || status=1; \
	make --no-print-directory checks SCAN_NETLIST=$(FLOW_DIR)/6_final.v HOLD_DESIGN=$(FLOW_DIR)/6_final.def \
		BANNED_DESIGNS="$(MAIN_NETLISTS)" || status=1; \
	signoff run signoff/tsq_eco.toml --out $(SIGNOFF_ECO_OUT) -j $(THREADS) || status=1; \
	python3 scripts/timing_agreement.py --reports $(ECO_DIR)/reports --stage tsq_eco_nofill --signoff $(SIGNOFF_ECO_OUT) || status=1; \
	make --no-print-directory check-floorplan FLOORPLAN_CHECK_DEF=$(ECO_DIR)/tsq_eco.def || status=1; \
	make --no-print-directory spare-distance SPARE_DEF=$(ECO_DIR)/tsq_eco.def REPORTS=$(ECO_DIR)/reports || status=1; \
	make --no-print-directory checks CHECKS_DIR=build/checks_eco SCAN_NETLIST=$(ECO_DIR)/tsq_eco.v \
		RESET_NETLIST=$(ECO_DIR)/tsq_eco.v HOLD_DESIGN=$(ECO_DIR)/tsq_eco.def BANNED_DESIGNS=$(ECO_DIR)/tsq_eco.v || status=1; \
	cat $(ECO_DIR)/change_report.txt; \
	signoff run signoff/tsq_133.toml --out $(SIGNOFF_GRADE_OUT) -j $(THREADS) || status=1; \
	python3 scripts/timing_agreement.py --reports $(GRADE_DIR)/reports --stage 6_final_nofill --signoff $(SIGNOFF_GRADE_OUT) || status=1; \
	make --no-print-directory check-floorplan FLOORPLAN_CHECK_DEF=$(GRADE_DIR)/6_final.def || status=1; \
	make --no-print-directory spare-distance SPARE_DEF=$(GRADE_DIR)/6_final.def REPORTS=$(GRADE_DIR)/reports || status=1; \
	make --no-print-directory checks CHECKS_DIR=build/checks_133 SCAN_NETLIST=$(GRADE_DIR)/6_final.v CHECK_RTL="$(REVISION_RTL)" \
		RESET_NETLIST=$(GRADE_DIR)/1_synth.v HOLD_DESIGN=$(GRADE_DIR)/6_final.def BANNED_DESIGNS="$(GRADE_NETLISTS)" || status=1; \
	signoff run signoff/tsq_metal.toml --out $(SIGNOFF_METAL_OUT) -j $(THREADS) || status=1; \
	python3 scripts/timing_agreement.py --reports $(METAL_DIR)/reports --stage tsq_metal_nofill --signoff $(SIGNOFF_METAL_OUT) || status=1; \
	make --no-print-directory check-floorplan FLOORPLAN_CHECK_DEF=$(METAL).def || status=1; \
	make --no-print-directory spare-distance SPARE_DEF=$(METAL).def REPORTS=$(METAL_DIR)/reports || status=1; \
	make --no-print-directory checks CHECKS_DIR=build/checks_metal SCAN_NETLIST=$(METAL).v CHECK_RTL="$(REVISION_RTL)" \
		RESET_NETLIST=$(METAL).v HOLD_DESIGN=$(METAL).def BANNED_DESIGNS=$(METAL).v || status=1; \
	cat $(METAL_DIR)/metal_report.txt; \
	make --no-print-directory check-fill-timing || status=1; \
	if [ $$status -eq 0 ]; then echo "the four levels and their own checks pass"; else echo "a level or an own check failed"; fi; \
	exit $$status

# timing of each level's final stage with its metal fill counted, which sign-off's extraction leaves out
# Each level is held to the worse of its grounded and floating fill reports. The grade's final
# stage has the closed design's names under its own folder.
.PHONY: check-fill-timing check-fill-timing-fails fill-endpoints
GRADE_REPORTS := $(GRADE_DIR)/reports
check-fill-timing: $(FINAL_FLOATING) $(ECO_FLOATING) $(GRADE_REPORTS)/6_final_floating_shift.txt $(METAL_FLOATING)
	@status=0; \
	python3 scripts/check_routed_timing.py --reports $(REPORTS) --stage 6_final --floating 6_final_floating || status=1; \
	python3 scripts/check_routed_timing.py --reports $(ECO_DIR)/reports --stage tsq_eco --floating tsq_eco_floating || status=1; \
	python3 scripts/check_routed_timing.py --reports $(GRADE_REPORTS) --stage 6_final --floating 6_final_floating || status=1; \
	python3 scripts/check_routed_timing.py --reports $(METAL_DIR)/reports --stage tsq_metal --floating tsq_metal_floating || status=1; \
	exit $$status

# the grade's reports come from its own make call (in that call the target is the flow's own)
ifneq ($(LEVEL_NAME),tsq_133)
$(GRADE_REPORTS)/6_final_floating_shift.txt: FORCE
	+@$(MAKE) --no-print-directory grade-final
endif

# the worst endpoints of each level without fill, with it grounded and with it floating
fill-endpoints: $(FINAL_FLOATING) $(ECO_FLOATING) $(GRADE_REPORTS)/6_final_floating_shift.txt
	@{ python3 scripts/fill_endpoints.py --reports $(REPORTS) --stage 6_final && \
		python3 scripts/fill_endpoints.py --reports $(ECO_DIR)/reports --stage tsq_eco && \
		python3 scripts/fill_endpoints.py --reports $(GRADE_REPORTS) --stage 6_final; } > $(REPORTS)/fill_endpoints.rst.new
	mv $(REPORTS)/fill_endpoints.rst.new $(REPORTS)/fill_endpoints.rst

# Each case pairs a grounded and a floating report, and the check must refuse it with the findings
# named. A good pair, whose floating report is the lower at one endpoint, must pass.
TIMING_BAD := build/check_fill_timing_bad
timing_case = python3 scripts/check_routed_timing.py --reports $(TIMING_BAD) --stage $(1) --floating $(2) \
	> $(TIMING_BAD)/$(1)_$(2).log 2>&1; status=$$?; grep -E '^FAIL' $(TIMING_BAD)/$(1)_$(2).log; \
	for finding in $(3); do grep -q -F "$$finding" $(TIMING_BAD)/$(1)_$(2).log || { echo "not found: $$finding"; exit 1; }; done
timing_refused = $(call timing_case,$(1),$(2),$(3)); \
	if [ $$status -eq 1 ]; then echo "$(1) with $(2): refused"; else echo "$(1) with $(2): not refused (exit $$status)"; exit 1; fi
check-fill-timing-fails:
	@rm -rf $(TIMING_BAD) && mkdir -p $(TIMING_BAD) && cp tests/cases/routed_timing/*_*.* $(TIMING_BAD)/
	@for file in timing.txt shift.txt setup_slow.end; do cp $(TIMING_BAD)/floating_$$file $(TIMING_BAD)/cut_$$file; done
	@head -c 300 $(TIMING_BAD)/floating_hold_fast.end > $(TIMING_BAD)/cut_hold_fast.end
	@for file in timing.txt shift.txt hold_fast.end; do cp $(TIMING_BAD)/floating_$$file $(TIMING_BAD)/short_$$file; done
	@grep -v -F 'p1[72]' $(TIMING_BAD)/floating_setup_slow.end > $(TIMING_BAD)/short_setup_slow.end
	@$(call timing_refused,bad,good,'setup slack -0.012 ns is below zero' 'bad: violator: u_arbiter' \
		"bad_shift.txt: no 'worst slack min' line")
	@$(call timing_refused,good,late,'p1[72]$$_DFF_P_/D (core_clk): setup slack -0.0210 ns is below zero (late)')
	@$(call timing_refused,good,missing,'missing_timing.txt: No such file' 'missing_hold_fast.end: No such file')
	@$(call timing_refused,good,cut,'cut_hold_fast.end:6: cannot read')
	@$(call timing_refused,good,short,'short_setup_slow.end: lowest endpoint slack 0.4784 is not the worst slack 0.431')
	@$(call timing_case,good,floating,'floating lower at 1' 'shift hold: worst slack 0.084 ns'); \
	if [ $$status -eq 0 ]; then echo "good with floating: passed"; else echo "good with floating: refused (exit $$status)"; exit 1; fi
	@echo "bad timing refused"

# model tests and sign-off's quick groups
test:
	python3 -m pytest -q tests

# the grade and the revision have design descriptions of their own, with their own vectors, and
# their corners read the updated kit's Liberty
signoff-quick: revision $(ECO_KIT_FILES)
	signoff run signoff/tsq.toml --only lock,design,bench,mutants,coverage --out build/signoff/quick
	signoff run signoff/tsq_133.toml --only design,bench --out build/signoff/quick_133
	signoff run signoff/tsq_metal.toml --only design,bench --out build/signoff/quick_metal

ci: test signoff-quick ci-flow early check-floorplan check-floorplan-fails kit-update-check kit-update-fails eco-report-fails check-fill-timing-fails accounting-fails \
	bench-133 bench-133-fails revision-check revision-fails spare-distance-fails metal-report-fails reset-edge-fails

clean-flow:
	rm -rf $(FLOW_DIR)
