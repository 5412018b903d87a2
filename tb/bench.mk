include tools/bench.mk

BENCH_DIR := build/bench
BENCH_THREADS := 4
BENCH_PERIOD_NS := 8.474
BENCH_RUNS := workload random_seed1 random_seed2 ahb errors bound control branching resets \
	reset_core_crossing reset_fab_crossing compare

KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_MODELS := $(KIT_CELLS)/sg13g2_udp.v $(KIT_CELLS)/sg13g2_stdcell.v \
	$(KIT_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(KIT_SRAMS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(KIT_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(KIT_SRAMS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(KIT_SRAMS)/RM_IHPSG13_2P_256x16_c2_bm_bist.v

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_FILES := tb/tsq_tb.sv

# a run name carries its seed: random_seed1 runs as +test=random +seed=1

.PHONY: vectors bench bench-verilator bench-fourstate

vectors:
	python3 tb/gen_vectors.py --out tests/cases

$(BENCH_DIR)/verilator/Vtsq_tb: $(RTL_FILES) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
		--top-module tsq_tb -j $(BENCH_THREADS) --Mdir $(BENCH_DIR)/verilator -o Vtsq_tb \
		$(KIT_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(BENCH_DIR)/verilator/build.log 2>&1

bench-verilator: $(BENCH_DIR)/verilator/Vtsq_tb
	@status=0; for run in $(BENCH_RUNS); do \
		case $$run in *_seed*) args="+test=$${run%_seed*} +seed=$${run##*_seed}";; *) args="+test=$$run";; esac; \
		$(BENCH_DIR)/verilator/Vtsq_tb $$args +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/verilator/$$run.log 2>&1; \
		result=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/verilator/$$run.log | tail -1); \
		echo "verilator $$run: $${result:-no verdict}"; \
		grep -E '^(FIGURE|MISMATCH)' $(BENCH_DIR)/verilator/$$run.log; \
		[ "$$result" = "BENCH PASS" ] || status=1; \
	done; exit $$status

bench-fourstate: $(RTL_FILES) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)/fourstate
	@status=0; for run in $(BENCH_RUNS); do \
		case $$run in *_seed*) args="+test=$${run%_seed*} +seed=$${run##*_seed}";; *) args="+test=$$run";; esac; \
		$(BENCH_FOURSTATE) $(KIT_MODELS) $(RTL_FILES) $(BENCH_FILES) $$args +period_ns=$(BENCH_PERIOD_NS) \
			> $(BENCH_DIR)/fourstate/$$run.log 2>&1; \
		result=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/fourstate/$$run.log | tail -1); \
		echo "four-state $$run: $${result:-no verdict}"; \
		grep -E '^(FIGURE|MISMATCH)' $(BENCH_DIR)/fourstate/$$run.log; \
		[ "$$result" = "BENCH PASS" ] || status=1; \
	done; exit $$status

bench:
	@status=0; $(MAKE) -f tb/bench.mk bench-verilator || status=1; \
	$(MAKE) -f tb/bench.mk bench-fourstate || status=1; exit $$status

