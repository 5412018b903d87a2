murphi_src := model/murphi
murphi_out := build/model/murphi
murphi_models := accounting pipeline

RUMUR ?= rumur
RUMUR_FLAGS := --threads 2
MURPHI_CC ?= cc
MURPHI_CFLAGS := -O2 -mcx16
MURPHI_TIMEOUT := 300

# model, switch value and the property that must fail
murphi_faults := \
  accounting:1:invariant..counter.equals.loads.outstanding..failed \
  accounting:2:invariant..no.response.owed.to.a.free.slot..failed \
  accounting:3:liveness.property..slot.ready.or.free..violated \
  pipeline:1:invariant..every.due.write.lands.while.the.slot.is.in.flight..failed \
  pipeline:2:Assertion.failed:.*lane.word.read.before.its.write.landed

.PHONY: model model-fault

model: $(murphi_models:%=$(murphi_out)/%.log)
	@grep -H "states, " $^

$(murphi_out)/%.c: $(murphi_src)/%.m
	mkdir -p $(@D)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(murphi_out)/%.bin: $(murphi_out)/%.c
	$(MURPHI_CC) $(MURPHI_CFLAGS) -o $@ $< -lpthread

# a run passes only when the checker exits 0 and reports no error
$(murphi_out)/%.log: $(murphi_out)/%.bin
	rm -f $@
	status=0; timeout $(MURPHI_TIMEOUT) $(abspath $<) > $@.run 2>&1 || status=$$?; \
	if [ $$status -ne 0 ]; then tail -40 $@.run; echo "$* failed with status $$status"; exit 1; fi; \
	grep -q "No error found" $@.run || { tail -40 $@.run; echo "$* did not complete"; exit 1; }
	mv $@.run $@

# every switched fault must stop the checker on its own property
model-fault:
	mkdir -p $(murphi_out)/fault
	@for case in $(murphi_faults); do \
	  name=$${case%%:*}; rest=$${case#*:}; fault=$${rest%%:*}; expect=$${rest#*:}; \
	  base=$(abspath $(murphi_out))/fault/$$name.$$fault; \
	  sed "s/^  FAULT : 0;/  FAULT : $$fault;/" $(murphi_src)/$$name.m > $$base.m; \
	  grep -q "^  FAULT : $$fault;" $$base.m || { echo "$$name: fault $$fault not switched on"; exit 1; }; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $$base.c $$base.m || exit 1; \
	  $(MURPHI_CC) $(MURPHI_CFLAGS) -o $$base.bin $$base.c -lpthread || exit 1; \
	  status=0; timeout $(MURPHI_TIMEOUT) $$base.bin > $$base.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "$$name fault $$fault: status $$status, expected a counterexample"; exit 1; fi; \
	  grep -q "$$expect" $$base.log || { echo "$$name fault $$fault: wrong property failed"; grep -m2 "failed\|violated" $$base.log; exit 1; }; \
	  echo "$$name fault $$fault caught: $$(grep -m1 'failed\|violated' $$base.log | sed 's/^[[:space:]]*//')"; \
	done
