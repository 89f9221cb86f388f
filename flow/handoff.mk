# HAND-OFF VIEWS
# The views come from the final database as it stands, so that the flow is not run again here.
# The block's own port timing goes to own_timing/, for the check only.
HANDOFF = build/handoff
HANDOFF_DIR = $(abspath $(HANDOFF))
HANDOFF_MODES = mode_a mode_b shift
HANDOFF_CORNERS = slow typical fast
# The timer's search from the ports does not end in shift, so its views are not compared.
HANDOFF_COMPARED = mode_a mode_b
handoff_run = $(OPENROAD) $(1) 2>&1 | tee $(HANDOFF)/logs/$(2).log

.PHONY: handoff handoff-views check-handoff check-handoff-fails
handoff: handoff-views
	$(MAKE) --no-print-directory check-handoff

handoff-views:
	for file in 6_final.odb 6_final.gds 6_final.def; do test -f $(BUILD)/$$file || { echo "no $(BUILD)/$$file"; exit 1; }; done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/logs $(HANDOFF)/own_timing
	cp $(BUILD)/6_final.gds $(HANDOFF)/cwr.gds
	cp constraints/mode_a.sdc constraints/mode_b.sdc constraints/shift.sdc $(HANDOFF)/
	HANDOFF_DIR=$(HANDOFF_DIR) $(call handoff_run,flow/abstract.tcl,abstract)
	PIN_ORDER=$(HANDOFF_DIR)/cwr_pin_order.csv $(call handoff_run,flow/pin_order.tcl,pin_order)
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  export MODE=$$mode CORNER=$$corner SDC_FILE=$(abspath constraints)/$$mode.sdc HANDOFF_DIR=$(HANDOFF_DIR); \
	  $(call handoff_run,flow/timing_model.tcl,timing_model_$${mode}_$$corner) || exit 1; \
	done; done
	for mode in $(HANDOFF_COMPARED); do for corner in $(HANDOFF_CORNERS); do \
	  export MODE=$$mode CORNER=$$corner SDC_FILE=$(abspath constraints)/$$mode.sdc HANDOFF_DIR=$(HANDOFF_DIR); \
	  PORT_TIMING=$(HANDOFF_DIR)/own_timing/port_timing_$${mode}_$$corner.tsv \
	    $(call handoff_run,scripts/port_timing.tcl,port_timing_$${mode}_$$corner) || exit 1; \
	done; done

check-handoff:
	python3 scripts/check_handoff.py $(HANDOFF) --build $(BUILD)

# Each doctored case in tests/cases/handoff must make the check fail with its own message.
check-handoff-fails:
	python3 scripts/check_handoff.py $(HANDOFF) --build $(BUILD) --selftest tests/cases/handoff
