# HAND-OFF VIEWS
# GDS, netlist, SPEF, the abstract with the reserved M7 bands open, a timing view for each
# functional mode and corner, and the SDC of each mode.
HANDOFF = build/handoff
.PHONY: handoff
handoff: $(BUILD)/6_final.odb $(BUILD)/6_final.gds
	mkdir -p $(HANDOFF)
	HANDOFF_DIR=$(abspath $(HANDOFF)) $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(BUILD)/logs/abstract.log
	for mode in mode_a mode_b; do for corner in slow fast; do \
	  MODE=$$mode CORNER=$$corner SDC_FILE=$(abspath constraints)/$$mode.sdc HANDOFF_DIR=$(abspath $(HANDOFF)) \
	    $(OPENROAD) flow/timing_model.tcl 2>&1 | tee $(BUILD)/logs/timing_model_$${mode}_$$corner.log || exit 1; \
	done; done
	cp $(BUILD)/6_final.gds $(HANDOFF)/cwr.gds
	cp constraints/mode_a.sdc constraints/mode_b.sdc constraints/shift.sdc $(HANDOFF)/
