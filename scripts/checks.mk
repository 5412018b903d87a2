CHECKS_DIR := build/checks
CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
CHECK_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CHECK_TIMEOUT := timeout 900

include tools/checks.mk

# kit models, SRAMs in their functional form
CELL_MODELS := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(foreach macro,$(CHECK_MACROS),$(CHECK_KIT)/sg13g2_sram/verilog/$(macro).v)
CHECK_LEFS := $(CHECK_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(CHECK_MACROS),$(CHECK_KIT)/sg13g2_sram/lef/$(macro).lef)

# inputs, which a later stage can replace on the command line
SCAN_NETLIST ?= build/flow/3_3_placed.v
RESET_NETLIST ?= build/flow/1_synth.v
HOLD_DESIGN ?= build/flow/3_3_placed.def
BANNED_DESIGNS ?= build/flow/1_synth.v build/flow/2_floorplan.v build/flow/3_1_global_place.v build/flow/3_2_scan.v \
	build/flow/3_3_placed.v
HOLD_BUFFER_LIMIT_PCT := 8

.PHONY: reset-edge-fails checks checks-fail check-scan check-scan-fails check-reset-x check-reset-x-rtl check-reset-x-netlist \
	check-reset-x-fails check-hold-buffers check-hold-buffers-fails check-banned-cells check-banned-cells-fails

checks: check-scan check-reset-x check-hold-buffers check-banned-cells

checks-fail: check-scan-fails check-reset-x-fails check-hold-buffers-fails check-banned-cells-fails

# scan shift through every chain
# The netlist is copied first, so that a flow run that rewrites it cannot change it under the check.
$(CHECKS_DIR)/scan/chains.f: $(SCAN_NETLIST) scripts/scan_chains.py
	@mkdir -p $(@D)
	cp $(SCAN_NETLIST) $(CHECKS_DIR)/scan/netlist.v
	python3 scripts/scan_chains.py --plusargs $@.new $(CHECKS_DIR)/scan/netlist.v > $(CHECKS_DIR)/scan/chains.txt; \
		status=$$?; cat $(CHECKS_DIR)/scan/chains.txt; [ $$status -eq 0 ] || exit 1
	mv $@.new $@

check-scan: $(CHECKS_DIR)/scan/chains.f tests/scan_shift_tb.sv
	@$(CHECK_TIMEOUT) $(SIM_NETLIST) --top scan_shift_tb $(CELL_MODELS) $(SRAM_MODELS) $(CHECKS_DIR)/scan/netlist.v \
		tests/scan_shift_tb.sv -f $(CHECKS_DIR)/scan/chains.f > $(CHECKS_DIR)/scan/shift.log 2>&1; status=$$?; \
	grep -E '^(chain|SCAN)|ERROR' $(CHECKS_DIR)/scan/shift.log; \
	if [ $$status -ne 0 ] || ! grep -q '^SCAN PASS' $(CHECKS_DIR)/scan/shift.log; then \
		echo "scan shift failed or did not finish (exit $$status)"; exit 1; fi

# one register of chain 3 loses its scan input in a copy, and both the trace and the shift must find it
check-scan-fails: $(CHECKS_DIR)/scan/chains.f tests/scan_shift_tb.sv
	@mkdir -p $(CHECKS_DIR)/scan_cut
	python3 tests/cases/scan_shift/cut_chain.py --chain 3 --position 300 $(CHECKS_DIR)/scan/netlist.v \
		$(CHECKS_DIR)/scan_cut/netlist.v
	@python3 scripts/scan_chains.py $(CHECKS_DIR)/scan_cut/netlist.v > $(CHECKS_DIR)/scan_cut/chains.txt 2>&1; \
	status=$$?; grep -E '^FAIL' $(CHECKS_DIR)/scan_cut/chains.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL chain 3: broken' $(CHECKS_DIR)/scan_cut/chains.txt; then \
		echo "cut chain found by the trace"; else echo "cut chain not found by the trace (exit $$status)"; exit 1; fi
	@$(CHECK_TIMEOUT) $(SIM_NETLIST) --top scan_shift_tb $(CELL_MODELS) $(SRAM_MODELS) $(CHECKS_DIR)/scan_cut/netlist.v \
		tests/scan_shift_tb.sv -f $(CHECKS_DIR)/scan/chains.f > $(CHECKS_DIR)/scan_cut/shift.log 2>&1; status=$$?; \
	grep -E '^SCAN' $(CHECKS_DIR)/scan_cut/shift.log; \
	if [ $$status -eq 1 ] && grep -q '^SCAN MISMATCH chain 3 ' $(CHECKS_DIR)/scan_cut/shift.log && \
		! grep -q '^SCAN MISMATCH chain [^3] ' $(CHECKS_DIR)/scan_cut/shift.log; then \
		echo "cut chain found by the shift"; else echo "cut chain not found by the shift (exit $$status)"; exit 1; fi

# no control output unknown after reset, on the RTL and the synthesized netlist
check-reset-x: check-reset-x-rtl check-reset-x-netlist

check-reset-x-rtl: $(CHECK_RTL) tests/reset_x_tb.sv
	@mkdir -p $(CHECKS_DIR)/reset_x
	@$(CHECK_TIMEOUT) $(SIM_FOURSTATE) --top reset_x_tb $(CELL_MODELS) $(SRAM_MODELS) $(CHECK_RTL) tests/reset_x_tb.sv \
		> $(CHECKS_DIR)/reset_x/rtl.log 2>&1; status=$$?; \
	grep -E 'RESET X|unknown' $(CHECKS_DIR)/reset_x/rtl.log; \
	if [ $$status -ne 0 ] || ! grep -q '^RESET X PASS' $(CHECKS_DIR)/reset_x/rtl.log; then \
		echo "four-state reset check of the RTL failed or did not finish (exit $$status)"; exit 1; fi

check-reset-x-netlist: $(RESET_NETLIST) tests/reset_x_tb.sv
	@mkdir -p $(CHECKS_DIR)/reset_x
	cp $(RESET_NETLIST) $(CHECKS_DIR)/reset_x/netlist.v
	@$(CHECK_TIMEOUT) $(SIM_NETLIST) --top reset_x_tb $(CELL_MODELS) $(SRAM_MODELS) $(CHECKS_DIR)/reset_x/netlist.v \
		tests/reset_x_tb.sv > $(CHECKS_DIR)/reset_x/netlist.log 2>&1; status=$$?; \
	grep -E 'RESET X|unknown' $(CHECKS_DIR)/reset_x/netlist.log; \
	if [ $$status -ne 0 ] || ! grep -q '^RESET X PASS' $(CHECKS_DIR)/reset_x/netlist.log; then \
		echo "four-state reset check of $(RESET_NETLIST) failed or did not finish (exit $$status)"; exit 1; fi

# a copy of the RTL whose CTRL register has lost its reset must leave the launch readies unknown
check-reset-x-fails: $(CHECK_RTL) tests/reset_x_tb.sv tests/cases/reset_x/no_ctrl_reset.patch
	@rm -rf $(CHECKS_DIR)/reset_x_bad
	@mkdir -p $(CHECKS_DIR)/reset_x_bad
	cp --parents $(CHECK_RTL) $(CHECKS_DIR)/reset_x_bad
	patch -s -p1 -d $(CHECKS_DIR)/reset_x_bad < tests/cases/reset_x/no_ctrl_reset.patch
	@$(CHECK_TIMEOUT) $(SIM_FOURSTATE) --top reset_x_tb $(CELL_MODELS) $(SRAM_MODELS) \
		$(addprefix $(CHECKS_DIR)/reset_x_bad/,$(CHECK_RTL)) tests/reset_x_tb.sv > $(CHECKS_DIR)/reset_x_bad/rtl.log 2>&1; \
	status=$$?; grep -E 'RESET X' $(CHECKS_DIR)/reset_x_bad/rtl.log; \
	if [ $$status -eq 1 ] && grep -q '^RESET X vtx_ready unknown' $(CHECKS_DIR)/reset_x_bad/rtl.log; then \
		echo "missing reset found"; else echo "missing reset not found (exit $$status)"; exit 1; fi

# A copy of the RTL whose launch readies and issue outputs are not held low in the first cycle of a core
# reset must fail both core reset runs at their first core reset in traffic, on a launch ready that is
# high in the cycle whose closing edge gives the core its reset.
RESET_EDGE_BAD := $(CHECKS_DIR)/reset_edge_bad
RESET_EDGE_PATCH ?= tests/cases/reset_edge/unmended.patch
RESET_EDGE_RUNS := resets:1132 reset_core_crossing:622
reset-edge-fails: $(CHECK_RTL) tb/tsq_tb.sv $(RESET_EDGE_PATCH) tests/cases/resets.vec \
		tests/cases/reset_core_crossing.vec
	@rm -rf $(RESET_EDGE_BAD) && mkdir -p $(RESET_EDGE_BAD)
	@cp --parents $(CHECK_RTL) $(RESET_EDGE_BAD)
	@patch -s -p1 --fuzz=0 -d $(RESET_EDGE_BAD) < $(RESET_EDGE_PATCH) \
		|| { echo "$(RESET_EDGE_PATCH) does not apply to the RTL"; exit 1; }
	@for entry in $(RESET_EDGE_RUNS); do \
		run=$${entry%%:*}; cycle=$${entry#*:}; \
		$(CHECK_TIMEOUT) $(SIM_FOURSTATE) --top tsq_tb $(CELL_MODELS) $(SRAM_MODELS) $(addprefix $(RESET_EDGE_BAD)/,$(CHECK_RTL)) \
			tb/tsq_tb.sv +test=$$run +period_ns=8.474 > $(RESET_EDGE_BAD)/$$run.log 2>&1; \
		first=$$(grep -m 1 '^MISMATCH' $(RESET_EDGE_BAD)/$$run.log); echo "$$run: $${first:-no mismatch}"; \
		if grep -q '^BENCH FAIL' $(RESET_EDGE_BAD)/$$run.log && \
			[ "$$first" = "MISMATCH core cycle $$cycle vtx_ready expected 0 actual 1" ]; then \
			echo "$$run: unmended RTL refused"; else echo "$$run: unmended RTL not refused as expected"; exit 1; fi; \
	done

# hold buffers against standard-cell area
check-hold-buffers: $(HOLD_DESIGN)
	python3 scripts/hold_buffers.py --limit-pct $(HOLD_BUFFER_LIMIT_PCT) $(addprefix --lef ,$(CHECK_LEFS)) $(HOLD_DESIGN)

check-hold-buffers-fails:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/hold_buffers.py --limit-pct $(HOLD_BUFFER_LIMIT_PCT) $(addprefix --lef ,$(CHECK_LEFS)) \
		tests/cases/hold_buffers/placed.def > $(CHECKS_DIR)/hold_buffers_bad.log 2>&1; status=$$?; \
	cat $(CHECKS_DIR)/hold_buffers_bad.log; \
	if [ $$status -eq 1 ] && grep -q '^hold buffers: FAIL .* is not under' $(CHECKS_DIR)/hold_buffers_bad.log; then \
		echo "hold buffer excess refused"; \
	else echo "hold buffer excess not refused (exit $$status)"; exit 1; fi

# banned cells in every netlist of the flow
check-banned-cells: $(BANNED_DESIGNS)
	python3 scripts/banned_cells.py --banned-from flow/setup.tcl $(BANNED_DESIGNS)

check-banned-cells-fails:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/banned_cells.py --banned-from flow/setup.tcl tests/cases/banned_cells/netlist.v \
		> $(CHECKS_DIR)/banned_cells_bad.log 2>&1; status=$$?; cat $(CHECKS_DIR)/banned_cells_bad.log; \
	if [ $$status -eq 1 ] && grep -q 'FAIL .* instances of sg13g2_a22oi_1' $(CHECKS_DIR)/banned_cells_bad.log; then \
		echo "banned cells refused"; else echo "banned cells not refused (exit $$status)"; exit 1; fi

# cells, area, power and clock tree against the synthesized netlist
# The inputs can be another build's, for example FLOW_DIR=<build>/flow ECO_DIR=<build>/eco SIGNOFF_DIR=<build>/signoff.
ECO_DIR ?= build/eco
SIGNOFF_DIR ?= build/signoff
ACCOUNTING_OUT ?= $(REPORTS)/accounting.rst
ACCOUNTING_SPEF ?= $(FLOW_DIR)/6_final_nofill_slow.spef
ACCOUNTING_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
ACCOUNTING_LEFS := $(ACCOUNTING_PLATFORM)/lef/sg13g2_stdcell.lef $(foreach macro,$(CHECK_MACROS),\
	$(firstword $(wildcard $(ACCOUNTING_PLATFORM)/lef/$(macro).lef) $(CHECK_KIT)/sg13g2_sram/lef/$(macro).lef))
ACCOUNTING_LATENCY = $(basename $(ACCOUNTING_OUT))_latency

.PHONY: accounting accounting-fails

accounting: scripts/cell_accounting.py scripts/clock_latency.tcl
	@mkdir -p $(dir $(ACCOUNTING_OUT))
	@rm -f $(ACCOUNTING_LATENCY).txt
	NETLIST=$(FLOW_DIR)/6_final.v SPEF=$(ACCOUNTING_SPEF) LATENCY=$(ACCOUNTING_LATENCY).txt \
		sta -no_init -no_splash -exit -threads 4 scripts/clock_latency.tcl > $(ACCOUNTING_LATENCY).log 2>&1; \
		status=$$?; if [ $$status -ne 0 ] || [ ! -s $(ACCOUNTING_LATENCY).txt ]; then \
		tail -5 $(ACCOUNTING_LATENCY).log; echo "clock latency failed (exit $$status)"; exit 1; fi
	python3 scripts/cell_accounting.py --flow $(FLOW_DIR) --eco $(ECO_DIR) $(addprefix --lef ,$(ACCOUNTING_LEFS)) \
		--power $(SIGNOFF_DIR)/tsq/power/instances.tsv --report $(SIGNOFF_DIR)/tsq/report.json \
		--latency $(ACCOUNTING_LATENCY).txt > $(ACCOUNTING_OUT).new
	mv $(ACCOUNTING_OUT).new $(ACCOUNTING_OUT)
	@echo "wrote $(ACCOUNTING_OUT)"

# a netlist cut off inside an instance must stop the accounting
accounting-fails: scripts/cell_accounting.py
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/cell_accounting.py --flow tests/cases/accounting_bad/flow $(addprefix --lef ,$(ACCOUNTING_LEFS)) \
		> $(CHECKS_DIR)/accounting_bad.log 2>&1; status=$$?; cat $(CHECKS_DIR)/accounting_bad.log; \
	if [ $$status -eq 1 ] && grep -q 'FAIL .*1_synth.v:18: netlist ends before endmodule' $(CHECKS_DIR)/accounting_bad.log; then \
		echo "cut netlist refused"; else echo "cut netlist not refused (exit $$status)"; exit 1; fi
