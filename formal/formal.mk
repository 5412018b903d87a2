FORMAL_DIR := $(CURDIR)/build/formal

# The prover takes the paths in clock_gates.sby from the folder that it runs in, so it runs in formal/.
SBY := cd formal && sby -f -j 1

.PHONY: proof-clock-gates proof-clock-gates-fails

# the scoreboard with its slot clock gates opened at will
# Only a PASS from the prover passes, so a time-out, an undecided induction or an error fails.
proof-clock-gates:
	@mkdir -p $(FORMAL_DIR)
	@$(SBY) -d $(FORMAL_DIR)/clock_gates clock_gates.sby design > $(FORMAL_DIR)/clock_gates.log 2>&1; \
	status=$$?; grep -E 'summary: |DONE' $(FORMAL_DIR)/clock_gates.log; \
	result=$$(cut -d' ' -f1 $(FORMAL_DIR)/clock_gates/status 2>/dev/null); \
	if [ $$status -eq 0 ] && [ "$$result" = PASS ]; then echo "clock-gate proof passed"; \
	else echo "clock-gate proof did not pass (exit $$status, status '$$result')"; exit 1; fi

# copy of the scoreboard without release_slot in the slot enable
$(FORMAL_DIR)/scoreboard_no_release.sv: rtl/scoreboard.sv formal/formal.mk
	@mkdir -p $(@D)
	sed '/assign slot_enable = /s/ | release_slot;/;/' $< > $@.new
	@if [ "$$(diff $< $@.new | grep -c '^[<>]')" -ne 2 ] || grep -q 'slot_enable = .*release_slot' $@.new; then \
		echo "release_slot was not taken out of the slot enable"; rm -f $@.new; exit 1; fi
	mv $@.new $@

# the same proof on that copy must end in a counterexample
proof-clock-gates-fails: $(FORMAL_DIR)/scoreboard_no_release.sv
	@$(SBY) -d $(FORMAL_DIR)/clock_gates_no_release clock_gates.sby no_release > $(FORMAL_DIR)/clock_gates_no_release.log 2>&1; \
	status=$$?; grep -E 'summary: |DONE' $(FORMAL_DIR)/clock_gates_no_release.log; \
	result=$$(cut -d' ' -f1 $(FORMAL_DIR)/clock_gates_no_release/status 2>/dev/null); \
	if [ $$status -eq 0 ] && [ "$$result" = FAIL ] && [ -s $(FORMAL_DIR)/clock_gates_no_release/engine_0/trace.vcd ] \
		&& grep -q 'Assert failed in' $(FORMAL_DIR)/clock_gates_no_release.log; then \
		echo "clock-gate proof refused the copy without release_slot"; \
	else echo "no counterexample for the copy without release_slot (exit $$status, status '$$result')"; exit 1; fi
