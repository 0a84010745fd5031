# Top synthesis settings for OpenROAD-flow-scripts

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = mca_top
export PLATFORM = asap7

# Run-time kit copy without the withdrawn SRAM shape
export PLATFORM_DIR ?= $(PROJECT_DIR)/build/kit/asap7

# Sources and constraints
export VERILOG_FILES ?= $(shell $(PROJECT_DIR)/flow/mca_top/rtl_files.sh $(PROJECT_DIR)/rtl)
export SDC_FILE ?= $(PROJECT_DIR)/sdc/mca_top.sdc
export SYNTH_HDL_FRONTEND = slang

# The hardened slice is a black box. Its sources stay out of synthesis, and
# the frontend takes its ports from the Liberty view of its abstract.
export ADDITIONAL_LEFS = $(MCA_SLICE_LEF)
export ADDITIONAL_LIBS = $(MCA_SLICE_LIB)

# Map at the slow corner, since the platform's default corner is the fast one
export CORNER = WC

# Same cell choice as the slice: LVT first for flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Flat netlist with register names intact, so that the floorplan finds the
# spine columns and scan finds the flops
export SYNTH_HIERARCHICAL = 0

# Keep the registers of each spine column apart
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/mca_top/synth_keep.tcl

# The live, armed and done arrays of 256 slots are flops, not memories
export SYNTH_MEMORY_MAX_BITS = 4096

