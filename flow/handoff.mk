# HAND-OFF VIEWS
# The views come from the final database as it stands, so that the flow is not run again here.
# The block's own port timing and the views as write_timing_model gives them go to own_timing/.
HANDOFF = build/handoff
HANDOFF_DIR = $(abspath $(HANDOFF))
HANDOFF_SDC = constraints
HANDOFF_MODES = mode_a mode_b shift
HANDOFF_CORNERS = slow typical fast
HANDOFF_COMPARED = mode_a mode_b shift
# A session that passes its limit fails the hand-off, so that a timer search that never ends
# stops the run instead of holding it.
HANDOFF_TIME_LIMIT = 1200
handoff_run = timeout $(HANDOFF_TIME_LIMIT) $(OPENROAD) $(1) 2>&1 | tee $(HANDOFF)/logs/$(2).log

.PHONY: handoff handoff-views check-handoff check-handoff-fails
handoff: handoff-views
	$(MAKE) --no-print-directory check-handoff

# Timing views
# write_timing_model leaves the SDC's derates out, so each view is raised to the derated port
# timing of its mode and corner by derate_views.py, or by its bound where the ports are not timed.
# Each view has an early twin for the chip's minimum analysis, whose clock-to-output tables hold
# every output's earliest arrival in place of its latest.
handoff-views:
	for file in 6_final.odb 6_final.gds 6_final.def; do test -f $(BUILD)/$$file || { echo "no $(BUILD)/$$file"; exit 1; }; done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/logs $(HANDOFF)/own_timing
	cp $(BUILD)/6_final.gds $(HANDOFF)/cwr.gds
	cp $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC)/$(mode).sdc) $(HANDOFF)/
	HANDOFF_DIR=$(HANDOFF_DIR) $(call handoff_run,flow/abstract.tcl,abstract)
	PIN_ORDER=$(HANDOFF_DIR)/cwr_pin_order.csv $(call handoff_run,flow/pin_order.tcl,pin_order)
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  view=cwr_$${mode}_$$corner; \
	  export MODE=$$mode CORNER=$$corner SDC_FILE=$(abspath $(HANDOFF_SDC))/$$mode.sdc HANDOFF_DIR=$(HANDOFF_DIR); \
	  export PORT_TIMING=$(HANDOFF_DIR)/own_timing/port_timing_$${mode}_$$corner.tsv; \
	  $(call handoff_run,flow/timing_model.tcl,timing_model_$${mode}_$$corner) || exit 1; \
	  case " $(HANDOFF_COMPARED) " in \
	    *" $$mode "*) $(call handoff_run,scripts/port_timing.tcl,port_timing_$${mode}_$$corner) || exit 1; \
	      timing="--port-timing $$PORT_TIMING";; \
	    *) timing="";; \
	  esac; \
	  python3 flow/derate_views.py $(HANDOFF)/own_timing/$${view}_underated.lib $$SDC_FILE $(HANDOFF)/$$view.lib \
	    $(HANDOFF)/$${view}_early.lib $$timing || exit 1; \
	done; done

check-handoff:
	python3 scripts/check_handoff.py $(HANDOFF) --build $(BUILD) --constraints $(HANDOFF_SDC) --compared $(HANDOFF_COMPARED)

# Each doctored case in tests/cases/handoff must make the check fail with its own message.
check-handoff-fails:
	python3 scripts/check_handoff.py $(HANDOFF) --build $(BUILD) --constraints $(HANDOFF_SDC) --compared $(HANDOFF_COMPARED) \
	  --selftest tests/cases/handoff
