ifndef REVISION_MK
REVISION_MK := 1

REVISION_DIR := build/revision
REVISION_PATCH := eco/bound_reset.patch
REVISION_SOURCES := $(wildcard rtl/*) $(wildcard model/*.py) tb/gen_vectors.py tb/harness.py
REVISION_STAMP := $(REVISION_DIR)/patched
REVISION_RUNS := workload random_seed1 random_seed2 ahb errors bound control branching compare resets \
	reset_core_crossing reset_fab_crossing
REVISION_CASES := $(REVISION_DIR)/cases
REVISION_CASES_133 := $(REVISION_DIR)/cases_133
REVISION_GEN_133 := tests/grade_133/gen_vectors_133.py
REVISION_VECTORS := $(foreach run,$(REVISION_RUNS),$(REVISION_CASES)/$(run).vec)
REVISION_VECTORS_133 := $(foreach run,$(REVISION_RUNS),$(REVISION_CASES_133)/$(run).vec)
REVISION_RTL := $(foreach file,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"),\
	$(REVISION_DIR)/$(file))

.PHONY: revision revision-check revision-fails

revision: $(REVISION_VECTORS) $(REVISION_VECTORS_133)

# the frozen sources copied and patched; any offset, fuzz or reject stops the copy
$(REVISION_STAMP): $(REVISION_PATCH) $(REVISION_SOURCES)
	@rm -rf $(REVISION_DIR)/rtl $(REVISION_DIR)/model $(REVISION_DIR)/tb $@
	@mkdir -p $(REVISION_DIR)/model $(REVISION_DIR)/tb
	@cp -r rtl $(REVISION_DIR)/
	@cp model/*.py $(REVISION_DIR)/model/
	@cp tb/gen_vectors.py tb/harness.py $(REVISION_DIR)/tb/
	@patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(REVISION_DIR) -i $(abspath $(REVISION_PATCH)) \
		> $(REVISION_DIR)/patch.log 2>&1 && ! grep -qiE 'offset|fuzz|fail|reject|malformed|reversed' $(REVISION_DIR)/patch.log \
		|| { cat $(REVISION_DIR)/patch.log; echo "$(REVISION_PATCH) does not apply cleanly to the frozen sources"; exit 1; }
	@cat $(REVISION_DIR)/patch.log
	@touch $@

$(REVISION_RTL): $(REVISION_STAMP)

# vectors of the revision, one run a file
$(REVISION_CASES)/%.vec: $(REVISION_STAMP)
	@mkdir -p $(REVISION_CASES)
	@rm -f $@
	@python3 $(REVISION_DIR)/tb/gen_vectors.py --out $(REVISION_CASES) $* > $(REVISION_CASES)/$*.log 2>&1 \
		|| { cat $(REVISION_CASES)/$*.log; exit 1; }
	@tail -1 $(REVISION_CASES)/$*.log

$(REVISION_CASES_133)/%.vec: $(REVISION_STAMP) $(REVISION_GEN_133)
	@mkdir -p $(REVISION_CASES_133)
	@rm -f $@
	@python3 $(REVISION_GEN_133) --tree $(REVISION_DIR) --out $(REVISION_CASES_133) $* > $(REVISION_CASES_133)/$*.log 2>&1 \
		|| { cat $(REVISION_CASES_133)/$*.log; exit 1; }
	@tail -1 $(REVISION_CASES_133)/$*.log

# the reset value and its four fragment picks, read from the vectors of both periods; the locked resets run,
# which writes BOUND after every fabric reset, must be refused
revision-check: $(REVISION_CASES)/resets.vec $(REVISION_CASES_133)/resets.vec
	@python3 eco/check_bound_reset.py $(REVISION_CASES)/resets.vec
	@python3 eco/check_bound_reset.py $(REVISION_CASES_133)/resets.vec
	@python3 eco/check_bound_reset.py tests/cases/resets.vec > $(REVISION_DIR)/locked_resets.log 2>&1; code=$$?; \
	cat $(REVISION_DIR)/locked_resets.log; \
	if [ $$code -eq 1 ] && grep -q '^FAIL fabric reset 1 .*BOUND reads 3' $(REVISION_DIR)/locked_resets.log; then \
		echo "locked resets run refused"; else echo "locked resets run not refused (exit $$code)"; exit 1; fi

# the revision's resets run on the frozen RTL, which must fail at the first read of BOUND
REVISION_FROZEN_BENCH := $(REVISION_DIR)/frozen_bench
REVISION_FROZEN_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
REVISION_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
REVISION_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
REVISION_KIT_MODELS := $(REVISION_CELLS)/sg13g2_udp.v $(REVISION_CELLS)/sg13g2_stdcell.v \
	$(REVISION_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(REVISION_SRAMS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(REVISION_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(REVISION_SRAMS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(REVISION_SRAMS)/RM_IHPSG13_2P_256x16_c2_bm_bist.v

# The four-state simulator of the project's own checks (tools/checks.mk) runs it.
revision-fails: $(REVISION_FROZEN_RTL) tb/tsq_tb.sv $(REVISION_CASES)/resets.vec
	@mkdir -p $(REVISION_FROZEN_BENCH)
	@timeout 600 $(SIM_FOURSTATE) --top tsq_tb $(REVISION_KIT_MODELS) $(REVISION_FROZEN_RTL) tb/tsq_tb.sv \
		+test=../../$(REVISION_CASES)/resets +period_ns=8.474 > $(REVISION_FROZEN_BENCH)/resets.log 2>&1; \
	python3 eco/check_bound_reset.py $(REVISION_CASES)/resets.vec --mismatch $(REVISION_FROZEN_BENCH)/resets.log \
		> $(REVISION_FROZEN_BENCH)/resets.check 2>&1; code=$$?; grep -vE '^fabric reset' $(REVISION_FROZEN_BENCH)/resets.check; \
	if [ $$code -eq 0 ]; then echo "revision's resets run refused by the frozen RTL"; \
	else echo "revision's resets run not refused by the frozen RTL as expected"; exit 1; fi

endif
