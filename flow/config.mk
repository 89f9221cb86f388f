FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# DESIGN
export DESIGN_NAME = cwr
export DESIGN_NICKNAME = cwr
export PLATFORM = asap7
export WORK_HOME = $(PROJECT_DIR)/build/flow
export NUM_CORES = 8

# SOURCES
RTL_FILES ?= $(PROJECT_DIR)/rtl/cwr_pkg.sv $(filter-out %/cwr_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE ?= $(PROJECT_DIR)/constraints/mode_a.sdc

# MACROS
MACROS = fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# SYNTHESIS
# The slow corner sets the mapping, and the first Vt named gives the flops.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 888

# The stock full-adder map and yosys's own abc pass both give slower logic on ASAP7.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Every module is kept, so cells carry their unit's name and no register is merged across units.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
