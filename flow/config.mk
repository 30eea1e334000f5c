export PLATFORM = asap7
export DESIGN_NAME = dmap
export DESIGN_NICKNAME = dmap

DMAP_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
RTL_DIR ?= $(DMAP_ROOT)/rtl
export DMAP_FLOW_DIR := $(DMAP_ROOT)/flow

# Sources and constraints
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE = $(DMAP_ROOT)/constraints/dmap_func.sdc

# The SDC is read again after the tree, when SDC_FILE is no longer set
export DMAP_SDC = $(SDC_FILE)

# Threads: results must repeat from run to run
export NUM_CORES = 8

# Libraries
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_REPEATABLE_BUILD = 1

# The sine and cosine tables of the rotation engine (768 x 16 bits) are
# constant and become gates, but the memory check counts them as 16 kbit
export SYNTH_MEMORY_MAX_BITS = 16384

# Floorplan, placement and later stages
include $(DMAP_FLOW_DIR)/layout.mk
