SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: synth floorplan macros pins pdn taps scan place check-floorplan picture routed-picture FORCE

BUILD ?= build/flow
SDC_A ?= constraints/mode_a.sdc
SDC_B ?= constraints/mode_b.sdc
THREADS = 8
export BUILD_DIR = $(abspath $(BUILD))
export FLOW_DIR = $(abspath flow)

# SYNTHESIS
# The platform's own list is repeated here because a value on the command line replaces it.
# DFFHQx4 has no scan twin, so yosys must map to DFFHQN.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
# ORFS copies the SDC into its results folder, so it gets one that sources mode A where it lies.
# ORFS runs serially: under make ci's jobs, its rule for 1_2_yosys.v and 1_2_yosys.sdc ran yosys
# twice at once, and one run read the other's half-written mem.json.
ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
       WORK_HOME=$(BUILD_DIR) NUM_CORES=$(THREADS) SDC_FILE=$(BUILD_DIR)/synth.sdc DONT_USE_CELLS='$(DONT_USE)'
ifdef RTL_FILES
ORFS += RTL_FILES='$(abspath $(RTL_FILES))'
else
RTL_FILES = rtl/cwr_pkg.sv $(filter-out rtl/cwr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
export SYNTH_ODB = $(BUILD_DIR)/results/asap7/cwr/base/1_synth.odb

# A stage runs again when the content of its inputs changes, whatever their dates.
define hash
$(BUILD)/$(1).hash: $(2) FORCE
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

OPENROAD = openroad -exit -no_init -threads $(THREADS)
run = $(OPENROAD) flow/$(1).tcl 2>&1 | tee $(BUILD)/logs/$(1).log

# STAGES
$(eval $(call hash,synth,$(RTL_FILES) flow/config.mk $(SDC_A)))
$(SYNTH_ODB): $(BUILD)/synth.hash
	echo "source $(abspath $(SDC_A))" > $(BUILD)/synth.sdc
	$(ORFS) clean_synth
	$(ORFS) synth
	grep -A60 "=== design hierarchy ===" $(BUILD_DIR)/reports/asap7/cwr/base/synth_stat.txt | head -80 || true

$(eval $(call hash,floorplan,$(SYNTH_ODB) flow/floorplan.tcl))
$(BUILD)/2_1_floorplan.odb: $(BUILD)/floorplan.hash
	$(call run,floorplan)

$(eval $(call hash,macros,$(BUILD)/2_1_floorplan.odb flow/macros.tcl))
$(BUILD)/2_2_macros.odb: $(BUILD)/macros.hash
	$(call run,macros)

$(eval $(call hash,pins,$(BUILD)/2_2_macros.odb flow/pins.tcl))
$(BUILD)/2_3_pins.odb: $(BUILD)/pins.hash
	$(call run,pins)

$(eval $(call hash,pdn,$(BUILD)/2_3_pins.odb flow/pdn.tcl))
$(BUILD)/2_4_pdn.odb: $(BUILD)/pdn.hash
	$(call run,pdn)

$(eval $(call hash,taps,$(BUILD)/2_4_pdn.odb flow/taps.tcl))
$(BUILD)/2_5_taps.odb: $(BUILD)/taps.hash
	$(call run,taps)

$(eval $(call hash,scan,$(BUILD)/2_5_taps.odb flow/scan_swap.tcl))
$(BUILD)/2_6_scan.odb: $(BUILD)/scan.hash
	$(call run,scan_swap)

export SDC_MODE_A = $(abspath $(SDC_A))
export SDC_MODE_B = $(abspath $(SDC_B))
$(eval $(call hash,place,$(BUILD)/2_6_scan.odb flow/place.tcl flow/scan_stitch.tcl flow/timing.tcl flow/libraries.tcl flow/routing.tcl $(SDC_A) $(SDC_B)))
$(BUILD)/3_place.odb: $(BUILD)/place.hash
	$(call run,place)
	MODE=mode_b SDC_FILE=$(SDC_MODE_B) TIMING_DB=$(BUILD_DIR)/3_place.odb \
	  $(OPENROAD) flow/timing.tcl 2>&1 | tee $(BUILD)/logs/place_mode_b.log

synth: $(SYNTH_ODB)
floorplan: $(BUILD)/2_1_floorplan.odb
macros: $(BUILD)/2_2_macros.odb
pins: $(BUILD)/2_3_pins.odb
pdn: $(BUILD)/2_4_pdn.odb
taps: $(BUILD)/2_5_taps.odb
scan: $(BUILD)/2_6_scan.odb
place: $(BUILD)/3_place.odb

# REPORTS
check-floorplan: $(BUILD)/3_place.odb
	DB=$(BUILD_DIR)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl

picture: $(BUILD)/placed.png
$(BUILD)/placed.png: $(BUILD)/3_place.odb flow/picture.tcl flow/picture.py
	DB=$(BUILD_DIR)/3_place.odb IMAGE=$(abspath $@) openroad -no_init -exit flow/picture.tcl 2>&1 | tee $(BUILD)/logs/picture.log

routed-picture: $(BUILD)/routed.png
$(BUILD)/routed.png: $(BUILD)/6_final.odb flow/picture.tcl flow/picture.py
	ROUTED=1 DB=$(BUILD_DIR)/6_final.odb IMAGE=$(abspath $@) openroad -no_init -exit flow/picture.tcl 2>&1 | tee $(BUILD)/logs/routed_picture.log

# FLOW CHECKS
# The placed database is read with each mode's SDC. A supply pin left open, an unfixed or
# stray macro, an illegal placement or a name in an SDC that matches nothing fails.
.PHONY: flow-checks
flow-checks: $(BUILD)/3_place.odb
	for mode in mode_a mode_b shift; do \
	  CHECK_DB=$(BUILD_DIR)/3_place.odb CHECK_SDC=constraints/$$mode.sdc FLOW_DIR=$(FLOW_DIR) \
	    $(OPENROAD) flow/checks.tcl 2>&1 | tee $(BUILD)/logs/checks_$$mode.log || exit 1; \
	  if grep -E "WARNING STA-[0-9]+.*not found" $(BUILD)/logs/checks_$$mode.log; then \
	    echo "FLOW CHECK FAIL: constraints/$$mode.sdc names an object that does not exist"; exit 1; \
	  fi; \
	done

# SIGN-OFF
# The signoff command judges; each run gets a folder of its own because a run empties it.
SIGNOFF = signoff run signoff/cwr.toml
.PHONY: function early signoff
FUNCTION_JOBS = $(THREADS)
function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/function -j $(FUNCTION_JOBS)

# The goals take the bench's figures and the die area, which the placed database gives.
.PHONY: goals
goals: $(BUILD)/3_place.odb
	$(SIGNOFF) --only bench,placement,goals -D layout=3_place --out build/signoff/goals -j $(FUNCTION_JOBS)

early: $(BUILD)/3_place.odb
	$(SIGNOFF) --early $(BUILD)/3_place.odb --out build/signoff/early -j $(THREADS)

# OWN CHECKS
# What the signoff command does not measure: the clock switch at random phase, a four-state
# start from reset, and clk_a parked high through a switch, which must hold the core clock as
# the interface specification states.
.PHONY: clock-switch four-state parked-clock
clock-switch:
	python3 tests/clock_switch/run.py

four-state:
	python3 tests/four_state/run.py

parked-clock:
	python3 tests/four_state/run.py --parked

# OWN CHECKS OF THE FINAL LAYOUT
# Scan flush through every chain of the final netlist, and the clock, utilization and SLVT
# figures at each corner and mode, each session extracting the final layout itself.
.PHONY: scan-flush figures clock-switch-layout
scan-flush: $(BUILD)/6_final.odb
	python3 tests/scan_flush/run.py --netlist $(BUILD)/6_final.v --work build/scan_flush

figures: $(BUILD)/6_final.odb
	DB=$(BUILD_DIR)/6_final.odb LOG_DIR=build/figures python3 scripts/figures.py

# Hold cells by class and by the stage, mode and corner that put them in, and the flops
# behind clock gates, on the final layout.
.PHONY: hold-cells gated-flops
hold-cells: $(BUILD)/6_final.odb
	mkdir -p build/figures
	DB_DIR=$(BUILD_DIR) OUT=$(abspath build/figures/hold_cells.tsv) $(OPENROAD) scripts/hold_cells.tcl \
	  2>&1 | tee build/figures/hold_cells.log

gated-flops: $(BUILD)/6_final.odb
	mkdir -p build/figures
	DB=$(BUILD_DIR)/6_final.odb OUT=$(abspath build/figures/gated_flops.tsv) $(OPENROAD) scripts/gated_flops.tcl \
	  2>&1 | tee build/figures/gated_flops.log

# The shift view at SS and FF: clocked register pins per tree, checked endpoints and the
# register that the port budgets count from, on the sign-off run's extraction.
.PHONY: shift-view
shift-view: $(BUILD)/6_final.odb
	mkdir -p build/figures
	for corner in SS FF; do \
	  DB=$(BUILD_DIR)/6_final.odb SPEF=build/signoff/cwr/parasitics/$$corner.spef CORNER=$$corner \
	    $(OPENROAD) scripts/shift_view.tcl 2>&1 | tee build/figures/shift_view_$$corner.log || exit 1; \
	done

# Capture (test_mode 1, scan_en 0) at SS and FF for each pair of clock trees, on the sign-off
# run's extraction. It is a report, so negative slack does not fail it.
.PHONY: capture
capture: $(BUILD)/6_final.odb
	mkdir -p build/figures
	for corner in SS FF; do \
	  DB=$(BUILD_DIR)/6_final.odb SPEF=build/signoff/cwr/parasitics/$$corner.spef CORNER=$$corner OUT_DIR=build/figures \
	    $(OPENROAD) scripts/capture.tcl 2>&1 | tee build/figures/capture_$$corner.log || exit 1; \
	done

# The clock switch at random phase on the final netlist, with the clock path's delays at SS, TT
# and FF from the parasitics that the sign-off run extracted.
clock-switch-layout: $(BUILD)/6_final.odb
	python3 tests/clock_switch_netlist/run.py --netlist $(BUILD)/6_final.v --odb $(BUILD)/6_final.odb \
	  --parasitics build/signoff/cwr/parasitics

# The clock mux's trim table, from a final layout and the sign-off run's extraction of it. It is
# an input of the build, made once from the layout before the trim, and not part of make signoff.
.PHONY: mux-trim-table
mux-trim-table: $(BUILD)/6_final.odb
	python3 scripts/mux_trim.py --odb $(BUILD)/6_final.odb --parasitics build/signoff/cwr/parasitics \
	  --work build/mux_trim --layout "$(TRIM_LAYOUT)"

# CONTINUOUS INTEGRATION
# The function checks and the two own simulations run beside synthesis and placement, and the
# three checks of the placed database run side by side once it is there.
.PHONY: ci ci-checks
ci:
	$(MAKE) --no-print-directory -j 6 --output-sync=target ci-checks FUNCTION_JOBS=6
ci-checks: function clock-switch four-state parked-clock flow-checks early check-floorplan goals

# ROUTING
.PHONY: cts hold grt route eco eco-port mux-trim eco-fast eco-setup final
$(eval $(call hash,cts,$(BUILD)/3_place.odb flow/cts.tcl flow/scan_restitch.tcl flow/clock_report.tcl flow/timing.tcl flow/libraries.tcl flow/routing.tcl $(SDC_A) $(SDC_B)))
$(BUILD)/4_cts.odb: $(BUILD)/cts.hash
	$(call run,cts)
	MODE=mode_b SDC_FILE=$(SDC_MODE_B) TIMING_DB=$(BUILD_DIR)/4_cts.odb CLOCK_TREE=1 \
	  $(OPENROAD) flow/timing.tcl 2>&1 | tee $(BUILD)/logs/cts_mode_b.log

# Hold at both corners, one session a mode.
hold_run = MODE=$(1) SDC_FILE=$(abspath constraints/$(1).sdc) HOLD_IN=$(BUILD_DIR)/$(2).odb HOLD_OUT=$(BUILD_DIR)/$(3).odb \
  $(OPENROAD) flow/hold.tcl 2>&1 | tee $(BUILD)/logs/hold_$(1).log
$(eval $(call hash,hold,$(BUILD)/4_cts.odb flow/hold.tcl flow/corners.tcl flow/shift_gates.tcl flow/routing.tcl constraints/mode_a.sdc constraints/mode_b.sdc constraints/shift.sdc))
$(BUILD)/4_3_hold_shift.odb: $(BUILD)/hold.hash
	$(call hold_run,mode_a,4_cts,4_1_hold_mode_a)
	$(call hold_run,mode_b,4_1_hold_mode_a,4_2_hold_mode_b)
	$(call hold_run,shift,4_2_hold_mode_b,4_3_hold_shift)

$(eval $(call hash,grt,$(BUILD)/4_3_hold_shift.odb flow/grt.tcl flow/corners.tcl flow/routing.tcl $(SDC_A)))
$(BUILD)/5_1_grt.odb: $(BUILD)/grt.hash
	$(call run,grt)

$(eval $(call hash,route,$(BUILD)/5_1_grt.odb flow/route.tcl flow/corners.tcl flow/clock_report.tcl flow/routing.tcl $(SDC_A)))
$(BUILD)/5_route.odb: $(BUILD)/route.hash
	$(call run,route)

# ECO on the routed database: electrical, setup and hold repair in mode A at both corners.
eco_run = MODE=$(1) SDC_FILE=$(abspath constraints/$(1).sdc) ECO_IN=$(BUILD_DIR)/$(2).odb SPEF_IN=$(BUILD_DIR)/$(2).spef \
  ECO_OUT=$(BUILD_DIR)/$(3).odb SPEF_OUT=$(BUILD_DIR)/$(3).spef $(OPENROAD) flow/$(4).tcl 2>&1 | tee $(BUILD)/logs/$(3).log
$(eval $(call hash,eco,$(BUILD)/5_route.odb flow/eco.tcl flow/slow_nets.tcl flow/port_margin.tcl flow/corners.tcl flow/shift_gates.tcl flow/routing.tcl constraints/mode_a.sdc))
$(BUILD)/5_2_eco.odb: $(BUILD)/eco.hash
	$(call eco_run,mode_a,5_route,5_2_eco,eco)

# Slow clock leaves split, and shift hold at both corners.
$(eval $(call hash,eco_port,$(BUILD)/5_2_eco.odb flow/eco_port.tcl flow/port_margin.tcl flow/corners.tcl flow/shift_gates.tcl flow/routing.tcl constraints/shift.sdc))
$(BUILD)/5_3_eco_port.odb: $(BUILD)/eco_port.hash
	$(call eco_run,shift,5_2_eco,5_3_eco_port,eco_port)

# The clock mux's rise-fall trim from flow/mux_trim.tsv (made by scripts/mux_trim.py), whose
# nets the fast round routes.
$(eval $(call hash,mux_trim,$(BUILD)/5_3_eco_port.odb flow/mux_trim.tcl flow/mux_trim.tsv flow/corners.tcl flow/routing.tcl))
$(BUILD)/5_3_mux_trim.odb: $(BUILD)/mux_trim.hash
	ECO_IN=$(BUILD_DIR)/5_3_eco_port.odb ECO_OUT=$(BUILD_DIR)/5_3_mux_trim.odb $(OPENROAD) flow/mux_trim.tcl 2>&1 | tee $(BUILD)/logs/mux_trim.log

# Slew once more on the port round's extraction, then hold at FF alone in each mode, as sign-off
# loads it, then one detailed route of what changed.
fast_run = MODE=$(1) SDC_FILE=$(abspath constraints/$(1).sdc) ECO_IN=$(BUILD_DIR)/$(2).odb SPEF_IN=$(BUILD_DIR)/5_3_eco_port.spef \
  ECO_OUT=$(BUILD_DIR)/$(3).odb $(OPENROAD) flow/eco_fast.tcl 2>&1 | tee $(BUILD)/logs/$(3).log
$(eval $(call hash,eco_fast,$(BUILD)/5_3_mux_trim.odb flow/eco_slew.tcl flow/slow_nets.tcl flow/eco_fast.tcl flow/hold_leftovers.tcl flow/eco_route.tcl flow/port_margin.tcl flow/corners.tcl flow/shift_gates.tcl flow/routing.tcl constraints/mode_a.sdc constraints/mode_b.sdc constraints/shift.sdc))
$(BUILD)/5_5_eco_fast.odb: $(BUILD)/eco_fast.hash
	MODE=mode_a SDC_FILE=$(abspath constraints/mode_a.sdc) ECO_IN=$(BUILD_DIR)/5_3_mux_trim.odb SPEF_IN=$(BUILD_DIR)/5_3_eco_port.spef \
	  ECO_OUT=$(BUILD_DIR)/5_3_slew.odb $(OPENROAD) flow/eco_slew.tcl 2>&1 | tee $(BUILD)/logs/5_3_slew.log
	$(call fast_run,shift,5_3_slew,5_4_fast_shift)
	$(call fast_run,mode_a,5_4_fast_shift,5_4_fast_mode_a)
	$(call fast_run,mode_b,5_4_fast_mode_a,5_4_fast_mode_b)
	$(call eco_run,mode_a,5_4_fast_mode_b,5_5_eco_fast,eco_route)

# Setup once more after the fast round, by threshold swaps that move no wire: mode A, mode B,
# and mode A again, whose first report reads the swapped database afresh.
setup_run = MODE=$(1) SDC_FILE=$(abspath constraints/$(1).sdc) ECO_IN=$(BUILD_DIR)/$(2).odb SPEF_IN=$(BUILD_DIR)/5_5_eco_fast.spef \
  ECO_OUT=$(BUILD_DIR)/$(3).odb $(OPENROAD) flow/eco_setup.tcl 2>&1 | tee $(BUILD)/logs/$(3).log
$(eval $(call hash,eco_setup,$(BUILD)/5_5_eco_fast.odb flow/eco_setup.tcl flow/corners.tcl flow/routing.tcl constraints/mode_a.sdc constraints/mode_b.sdc))
$(BUILD)/5_6_eco_setup.odb: $(BUILD)/eco_setup.hash
	$(call setup_run,mode_a,5_5_eco_fast,5_6_setup_mode_a)
	$(call setup_run,mode_b,5_6_setup_mode_a,5_6_setup_mode_b)
	$(call setup_run,mode_a,5_6_setup_mode_b,5_6_eco_setup)

$(eval $(call hash,final,$(BUILD)/5_6_eco_setup.odb flow/final.tcl))
$(BUILD)/6_final.odb $(BUILD)/6_final.gds &: $(BUILD)/final.hash
	$(call run,final)

cts: $(BUILD)/4_cts.odb
hold: $(BUILD)/4_3_hold_shift.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_2_eco.odb
eco-port: $(BUILD)/5_3_eco_port.odb
mux-trim: $(BUILD)/5_3_mux_trim.odb
eco-fast: $(BUILD)/5_5_eco_fast.odb
eco-setup: $(BUILD)/5_6_eco_setup.odb
final: $(BUILD)/6_final.odb $(BUILD)/6_final.gds

# HAND-OFF VIEWS
include flow/handoff.mk

# POWER BY MODE
include flow/power.mk

# SIGN-OFF OF THE FINAL LAYOUT
# Every check runs to the end, and the target fails afterwards if one of them failed.
# make signoff records the run's figures in runs/signoff.csv, and make release then runs the
# release bars on the same database in a run of its own, since a release compares its figures
# with the record and refuses --record beside --release. The drop maps are drawn from the
# run's voltage files.
.PHONY: signoff release
SIGNOFF_FLAGS = --record
signoff: $(BUILD)/6_final.odb $(BUILD)/6_final.gds
	status=0; \
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff/cwr -j $(THREADS) || status=1; \
	mkdir -p build/figures; \
	for net in VDD VSS; do \
	  python3 scripts/drop_map.py build/signoff/cwr/ir/$$net.voltage.csv --net $$net --png build/figures/ir_$$net.png || status=1; \
	done; \
	$(MAKE) --no-print-directory -k -j $(OWN_JOBS) --output-sync=target own-checks || status=1; \
	exit $$status

# The own checks of the final layout run side by side after the sign-off run, whose extraction
# and activity they read, and each runs to its end whatever the others give.
OWN_JOBS = 4
OWN_CHECKS = power scan-flush figures clock-switch four-state parked-clock clock-switch-layout shift-view capture \
             floorplan-final handoff hold-cells gated-flops
.PHONY: own-checks floorplan-final
own-checks: $(OWN_CHECKS)
floorplan-final: $(BUILD)/6_final.odb
	DB=$(BUILD_DIR)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl

release: $(BUILD)/6_final.odb $(BUILD)/6_final.gds
	$(SIGNOFF) --release --out build/signoff/release -j $(THREADS)
