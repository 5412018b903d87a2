# hand-off views
# Each Liberty view is written in a session with its own corner alone, because with several corners
# loaded the fast view takes the slow clock-to-output.
HANDOFF := build/handoff
handoff: $(HANDOFF)/manifest.txt
$(HANDOFF)/manifest.txt: $(GDS) flow/views.tcl $(SDC) constraints/tsq_view.sdc tools/extract.tcl
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	for corner in slow typ fast; do \
		CORNER=$$corner HANDOFF=$(HANDOFF) $(PNR) -log $(HANDOFF)/views_$$corner.log flow/views.tcl > /dev/null 2>&1 \
			|| { tail -5 $(HANDOFF)/views_$$corner.log; exit 1; }; \
	done
	cp $(GDS) $(HANDOFF)/$(DESIGN).gds
	cp $(FLOW_DIR)/6_final.v $(HANDOFF)/$(DESIGN).v
	cd $(HANDOFF) && sha256sum $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN).spef $(DESIGN)_func.sdc $(DESIGN)_shift.sdc \
		$(DESIGN)_slow.lib $(DESIGN)_typ.lib $(DESIGN)_fast.lib > manifest.txt.new && mv manifest.txt.new manifest.txt
