# POWER BY MODE
# The workload's activity comes from the sign-off run's power check, which simulates the final
# netlist in mode A. Mode B reads the same activity per core cycle, and shift a stated toggle rate.
POWER = build/power
POWER_ACTIVITY = build/signoff/cwr/activity/activity.tcl
power_run = MODE=$(1) SDC_FILE=$(abspath constraints/$(1).sdc) POWER_DIR=$(abspath $(POWER)) \
            ACTIVITY=$(abspath $(POWER_ACTIVITY)) $(2) openroad -exit -no_init -threads 4 \
            scripts/power_by_mode.tcl 2>&1 | tee $(POWER)/power_$(1).log

.PHONY: power
power: $(BUILD)/6_final.odb
	mkdir -p $(POWER)
	test -f $(POWER_ACTIVITY) || { echo "no $(POWER_ACTIVITY): the sign-off run writes it"; exit 1; }
	$(call power_run,mode_a,)
	$(call power_run,mode_b,SPEF=$(abspath $(POWER))/6_final.spef)
	$(call power_run,shift,SPEF=$(abspath $(POWER))/6_final.spef)
