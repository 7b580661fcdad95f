# SYNTHESIS SETTINGS FOR ORFS
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RTL_DIR ?= $(PROJECT_DIR)/rtl

export DESIGN_NAME     = brownbul_pse
export DESIGN_NICKNAME = brownbul_pse
export PLATFORM        = asap7

# The package must be read first, since every unit imports it.
export VERILOG_FILES = $(RTL_DIR)/pse_pkg.sv \
                       $(filter-out $(RTL_DIR)/pse_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc

# MACROS
SRAMS = fakeram7_256x256 fakeram7_2048x39 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach name,$(SRAMS),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# LIBRARIES
# LVT comes first, so that flops and clock buffers are LVT.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC

# MAPPING
# The stock adder map and ABC inside synth gave slow arithmetic at this size on ASAP7.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 888

# HIERARCHY
# Module names stay in the netlist, so the floorplan and scan scripts can find
# the wrappers. Small modules such as the clock gate wrapper are kept too.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

export NUM_CORES = 8
