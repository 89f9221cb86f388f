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

# POWER BREAKDOWN AND IN-SERVICE WORKLOAD
# Per unit, per macro and by kind (clock tree, flop clock pins, data, leakage, macros) at TT.
# The layout, netlist, parasitics and sign-off activity are settable, so that the same targets
# run on the build folder of a release, POWER_FLOW=<its build>/flow and
# POWER_SIGNOFF=<its build>/signoff/cwr.
POWER_FLOW ?= $(BUILD)
POWER_SIGNOFF ?= build/signoff/cwr
POWER_DB ?= $(POWER_FLOW)/6_final.odb
POWER_NETLIST ?= $(POWER_FLOW)/6_final.v
POWER_SPEF ?= $(POWER_SIGNOFF)/parasitics/TT.spef
POWER_SIGNOFF_ACTIVITY ?= $(POWER_SIGNOFF)/activity/activity.tcl
POWER_THREADS ?= 3
INSERVICE_WORK = $(POWER)/inservice
breakdown_run = MODE=$(1) WORKLOAD=$(2) ACTIVITY=$(3) SDC_FILE=$(abspath constraints/$(1).sdc) \
                DB=$(abspath $(POWER_DB)) SPEF=$(abspath $(POWER_SPEF)) POWER_DIR=$(abspath $(POWER)) \
                openroad -exit -no_init -threads $(POWER_THREADS) scripts/power_breakdown.tcl \
                > $(POWER)/breakdown_$(2)_$(1).log 2>&1 || { tail -n 20 $(POWER)/breakdown_$(2)_$(1).log; exit 1; }; \
                cat $(POWER)/breakdown_$(2)_$(1)_TT.txt

.PHONY: power-breakdown power-inservice power-inservice-sim
power-breakdown:
	mkdir -p $(POWER)
	for file in $(POWER_DB) $(POWER_SPEF) $(POWER_SIGNOFF_ACTIVITY); do \
	  test -f $$file || { echo "power-breakdown: FAIL $$file is missing"; exit 1; }; done
	$(call breakdown_run,mode_a,signoff,$(abspath $(POWER_SIGNOFF_ACTIVITY)))
	$(call breakdown_run,mode_b,signoff,$(abspath $(POWER_SIGNOFF_ACTIVITY)))
	$(call breakdown_run,shift,shift,none)

power-inservice-sim:
	mkdir -p $(POWER)
	python3 tests/cases/gen_inservice.py
	git diff --exit-code --stat tests/cases/inservice || { echo "power-inservice: FAIL the committed stimulus differs from its generator"; exit 1; }
	python3 tests/power/run.py --netlist $(POWER_NETLIST) --work $(INSERVICE_WORK) --threads $(POWER_THREADS) \
	  2>&1 | tee $(POWER)/inservice_sim.log

power-inservice: power-inservice-sim
	for file in $(POWER_DB) $(POWER_SPEF); do \
	  test -f $$file || { echo "power-inservice: FAIL $$file is missing"; exit 1; }; done
	$(call breakdown_run,mode_a,inservice,$(abspath $(INSERVICE_WORK))/mode_a_activity.tcl)
	$(call breakdown_run,mode_b,inservice,$(abspath $(INSERVICE_WORK))/mode_b_activity.tcl)
