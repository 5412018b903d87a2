# Runs of the 133 MHz grade: core_clk at 7.5 ns against fab_clk at 20 ns, on the testbench
# tb/tsq_tb.sv as it stands, on the patched RTL of the BOUND reset revision, with vectors that
# tests/grade_133/gen_vectors_133.py writes from the patched model into build/revision/cases_133.
# The bench reads tests/cases/NAME.vec; a run of the grade is selected as
# +test=../../build/revision/cases_133/NAME, which names that file through the build folder.
include tools/bench.mk
include eco/revision.mk

BENCH133_DIR := build/bench_133
BENCH133_THREADS := 4
BENCH133_PERIOD_NS := 7.5
BENCH133_CASES := $(REVISION_CASES_133)
BENCH133_TEST := ../../$(BENCH133_CASES)
BENCH133_GEN := $(REVISION_GEN_133) --tree $(REVISION_DIR)
BENCH133_RUNS := $(REVISION_RUNS)
# both resets together at power-up from a random two-state start, one run for each seed
BENCH133_RANDOM_RUNS := resets
BENCH133_SEEDS := 1 2 3
BENCH133_TIMEOUT := timeout 900

BENCH133_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH133_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH133_KIT_MODELS := $(BENCH133_CELLS)/sg13g2_udp.v $(BENCH133_CELLS)/sg13g2_stdcell.v \
	$(BENCH133_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(BENCH133_SRAMS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(BENCH133_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(BENCH133_SRAMS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(BENCH133_SRAMS)/RM_IHPSG13_2P_256x16_c2_bm_bist.v
BENCH133_RTL := $(REVISION_RTL)
BENCH133_BENCH := tb/tsq_tb.sv
BENCH133_VECTORS := $(REVISION_VECTORS_133)

# a run name carries its seed: random_seed1 runs as +test=.../random +seed=1
BENCH133_ARGS = case $$run in *_seed*) args="+test=$(BENCH133_TEST)/$${run%_seed*} +seed=$${run\#\#*_seed}";; \
	*) args="+test=$(BENCH133_TEST)/$$run";; esac

# the bench with the same options as the testbench's own Verilator build; $(1) is the folder, $(2) extra files
define bench133_build
	mkdir -p $(1)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
		--top-module tsq_tb -j $(BENCH133_THREADS) --Mdir $(1) -o Vtsq_tb \
		$(BENCH133_KIT_MODELS) $(BENCH133_RTL) $(BENCH133_BENCH) $(2) > $(1)/build.log 2>&1 \
		|| { tail -20 $(1)/build.log; exit 1; }
endef

# one bench run: $(1) label, $(2) command, $(3) log; prints the verdict and the FIGURE and MISMATCH
# lines, and sets status to 1 unless the run ends with BENCH PASS (no verdict, a crash or a time-out fails)
define bench133_run
	$(BENCH133_TIMEOUT) $(2) > $(3) 2>&1; code=$$?; \
	result=$$(grep -E '^BENCH (PASS|FAIL)' $(3) | tail -1); \
	echo "$(1): $${result:-no verdict} (exit $$code)"; \
	grep -E '^(FIGURE|MISMATCH)' $(3); \
	[ "$$result" = "BENCH PASS" ] && [ $$code -eq 0 ] || status=1
endef

.PHONY: vectors-133 bench-133 bench-133-verilator bench-133-random bench-133-fourstate bench-133-fails \
	bench-133-eight

vectors-133: $(BENCH133_VECTORS)

$(BENCH133_DIR)/verilator/Vtsq_tb: $(BENCH133_RTL) $(BENCH133_BENCH)
	$(call bench133_build,$(BENCH133_DIR)/verilator,)

bench-133-verilator: $(BENCH133_DIR)/verilator/Vtsq_tb $(BENCH133_VECTORS)
	@status=0; for run in $(BENCH133_RUNS); do \
		start=$$(date +%s%N); $(BENCH133_ARGS); \
		$(call bench133_run,verilator $$run,$(BENCH133_DIR)/verilator/Vtsq_tb $$args \
			+period_ns=$(BENCH133_PERIOD_NS),$(BENCH133_DIR)/verilator/$$run.log); \
		echo "  $$(grep -E '^cycles run' $(BENCH133_DIR)/verilator/$$run.log); $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	done; exit $$status

# Verilator gives every variable a random value at the start with +verilator+rand+reset+2
bench-133-random: $(BENCH133_DIR)/verilator/Vtsq_tb $(BENCH133_VECTORS)
	@status=0; for run in $(BENCH133_RANDOM_RUNS); do for seed in $(BENCH133_SEEDS); do \
		$(call bench133_run,verilator random start seed $$seed $$run,$(BENCH133_DIR)/verilator/Vtsq_tb \
			+verilator+rand+reset+2 +verilator+seed+$$seed +test=$(BENCH133_TEST)/$$run \
			+period_ns=$(BENCH133_PERIOD_NS),$(BENCH133_DIR)/verilator/$$run.random$$seed.log); \
	done; done; exit $$status

# the four-state simulator from an all-unknown start
bench-133-fourstate: $(BENCH133_RTL) $(BENCH133_BENCH) $(BENCH133_VECTORS)
	@mkdir -p $(BENCH133_DIR)/fourstate
	@status=0; for run in $(BENCH133_RUNS); do \
		start=$$(date +%s%N); $(BENCH133_ARGS); \
		$(call bench133_run,four-state $$run,$(BENCH_FOURSTATE) $(BENCH133_KIT_MODELS) $(BENCH133_RTL) $(BENCH133_BENCH) \
			$$args +period_ns=$(BENCH133_PERIOD_NS),$(BENCH133_DIR)/fourstate/$$run.log); \
		echo "  $$(grep -E '^cycles run' $(BENCH133_DIR)/fourstate/$$run.log); $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	done; exit $$status

bench-133:
	@status=0; $(MAKE) --no-print-directory -f tests/grade_133/grade.mk bench-133-verilator || status=1; \
	$(MAKE) --no-print-directory -f tests/grade_133/grade.mk bench-133-random || status=1; \
	$(MAKE) --no-print-directory -f tests/grade_133/grade.mk bench-133-fourstate || status=1; exit $$status

# Bad inputs that the grade's checks must refuse:
# - the generator refuses a minimum core reset of eight cycles at 7.5 ns, which is not longer than
#   three fabric cycles;
# - the bench refuses a grade vector file at the testbench's period of 8.474 ns, and the testbench's
#   own resets vectors at 7.5 ns;
# - the bench finds one flipped expected bit in a copy of the grade's resets vectors.
bench-133-fails: $(BENCH133_DIR)/verilator/Vtsq_tb $(BENCH133_VECTORS)
	@rm -rf $(BENCH133_DIR)/fails
	@mkdir -p $(BENCH133_DIR)/fails
	@python3 $(BENCH133_GEN) --min-core-reset 8 --out $(BENCH133_DIR)/fails resets > $(BENCH133_DIR)/fails/gen8.log 2>&1; \
	code=$$?; grep -E 'ResetRuleError' $(BENCH133_DIR)/fails/gen8.log; \
	if [ $$code -eq 1 ] && grep -q 'not longer than three fabric cycles' $(BENCH133_DIR)/fails/gen8.log \
		&& [ ! -e $(BENCH133_DIR)/fails/resets.vec ]; then echo "eight-cycle core reset refused by the generator"; \
	else echo "eight-cycle core reset not refused by the generator (exit $$code)"; exit 1; fi
	@$(BENCH133_TIMEOUT) $(BENCH133_DIR)/verilator/Vtsq_tb +test=$(BENCH133_TEST)/resets +period_ns=8.474 \
		> $(BENCH133_DIR)/fails/period.log 2>&1; grep -E 'vectors made for|^BENCH' $(BENCH133_DIR)/fails/period.log; \
	if grep -q '^BENCH FAIL' $(BENCH133_DIR)/fails/period.log && grep -q 'vectors made for core 7500 ps' \
		$(BENCH133_DIR)/fails/period.log; then echo "grade vectors at 8.474 ns refused"; \
	else echo "grade vectors at 8.474 ns not refused"; exit 1; fi
	@$(BENCH133_TIMEOUT) $(BENCH133_DIR)/verilator/Vtsq_tb +test=resets +period_ns=$(BENCH133_PERIOD_NS) \
		> $(BENCH133_DIR)/fails/locked.log 2>&1; grep -E 'vectors made for|^BENCH' $(BENCH133_DIR)/fails/locked.log; \
	if grep -q '^BENCH FAIL' $(BENCH133_DIR)/fails/locked.log && grep -q 'vectors made for core 8474 ps' \
		$(BENCH133_DIR)/fails/locked.log; then echo "8.474 ns vectors at 7.5 ns refused"; \
	else echo "8.474 ns vectors at 7.5 ns not refused"; exit 1; fi
	@python3 tests/grade_133/flip_expected.py $(BENCH133_CASES)/resets.vec $(BENCH133_DIR)/fails/resets_flipped.vec \
		> $(BENCH133_DIR)/fails/flip.txt || exit 1; cat $(BENCH133_DIR)/fails/flip.txt
	@$(BENCH133_TIMEOUT) $(BENCH133_DIR)/verilator/Vtsq_tb +test=../../$(BENCH133_DIR)/fails/resets_flipped \
		+period_ns=$(BENCH133_PERIOD_NS) > $(BENCH133_DIR)/fails/flipped.log 2>&1; \
	grep -E '^(MISMATCH|BENCH)' $(BENCH133_DIR)/fails/flipped.log; \
	expected=$$(sed -n 's/^mismatch expected: //p' $(BENCH133_DIR)/fails/flip.txt); \
	if grep -q '^BENCH FAIL' $(BENCH133_DIR)/fails/flipped.log && grep -q "^MISMATCH $$expected " \
		$(BENCH133_DIR)/fails/flipped.log; then echo "flipped expected bit found"; \
	else echo "flipped expected bit not found"; exit 1; fi

# Investigation of the eight-cycle core reset: vectors with an eight-cycle minimum (written under
# build/, past the generator's reset rule) and the grade's nine-cycle vectors, each run on a build
# of the bench with tests/grade_133/reset_watch.sv bound in, which counts the fabric cycles in which
# the fabric side sees each core reset. Fails only if a run gives no verdict or no count.
BENCH133_EIGHT_RUNS := resets reset_core_crossing

$(BENCH133_DIR)/watch/Vtsq_tb: $(BENCH133_RTL) $(BENCH133_BENCH) tests/grade_133/reset_watch.sv
	$(call bench133_build,$(BENCH133_DIR)/watch,tests/grade_133/reset_watch.sv)

bench-133-eight: $(BENCH133_DIR)/watch/Vtsq_tb $(BENCH133_VECTORS)
	@mkdir -p $(BENCH133_DIR)/eight
	@python3 $(BENCH133_GEN) --min-core-reset 8 --allow-short-reset --out $(BENCH133_DIR)/eight $(BENCH133_EIGHT_RUNS) \
		> $(BENCH133_DIR)/eight/gen.log 2>&1 || { tail -5 $(BENCH133_DIR)/eight/gen.log; exit 1; }
	@grep -E 'core resets of' $(BENCH133_DIR)/eight/gen.log
	@status=0; for run in $(BENCH133_EIGHT_RUNS); do \
		for length in 8 9; do \
			if [ $$length = 8 ]; then test=../../$(BENCH133_DIR)/eight/$$run; else test=$(BENCH133_TEST)/$$run; fi; \
			log=$(BENCH133_DIR)/eight/$$run.$$length.log; \
			$(BENCH133_TIMEOUT) $(BENCH133_DIR)/watch/Vtsq_tb +test=$$test +period_ns=$(BENCH133_PERIOD_NS) > $$log 2>&1; \
			result=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
			echo "$$length-cycle core reset, $$run: $${result:-no verdict}"; \
			grep -E '^MISMATCH|^RESET WATCH [0-9]+ core resets|^RESET WATCH no' $$log; \
			[ -n "$$result" ] && grep -q '^RESET WATCH [0-9]* core resets' $$log || status=1; \
		done; \
	done; exit $$status
