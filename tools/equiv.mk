# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs in
# the real folder of the build with its inputs one folder below.
include tools/tools.mk

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS := $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist,$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
comma := ,
space := $(subst ,, )
EQUIV_DIR := $(shell readlink -f $(FLOW_DIR))/equiv

.PHONY: equiv
equiv:
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(REFERENCE) --top tsq --lib $(CELL_LIB) $(addprefix --lib ,$(SRAM_LIBS)) -G SLOTS=$(SLOTS) --remove-port scan_out \
		--findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); text = re.sub(r"\boutput (\[8:0\] )?scan_out;", r"wire \1scan_out;", text, count=1); text = re.sub(r"\n\s*scan_out,|,\s*scan_out(?=\s*\);)", "", text, count=1); open(sys.argv[2], "w").write(text)' \
		$(NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(FLOW_DIR)/synth/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: tsq" \
		"verilog_design2_top: tsq" \
		"liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(CELL_LIB) $(SRAM_LIBS),'$(lib)'))]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: [core_clk, fab_clk]" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"hints: ['in/stages']" \
		"threads: $(THREADS)" \
		"budget_wall_s: 900" \
		"report_json: report.json" \
		"log_file: eqcheck.log" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
		if [ $$status -ne 0 ]; then echo "equivalence not proved (exit $$status)"; exit 1; fi
