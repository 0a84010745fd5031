# Slice synthesis settings for OpenROAD-flow-scripts

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = mca_slice
export PLATFORM = asap7

# Run-time kit copy without the withdrawn SRAM shape
export PLATFORM_DIR ?= $(PROJECT_DIR)/build/kit/asap7

# Sources and constraints
export VERILOG_FILES ?= $(shell $(PROJECT_DIR)/flow/common/rtl_files.sh mca_slice $(PROJECT_DIR)/rtl)
export SDC_FILE ?= $(PROJECT_DIR)/sdc/mca_slice.sdc
export SYNTH_HDL_FRONTEND = slang

# Store banks
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Map at the slow corner, since the platform's default corner is the fast one
export CORNER = WC

# LVT first, so that flops and clock buffers come out LVT. ABC may still pick
# SLVT on critical paths, and the flow reports the share against the 35% limit.
export ASAP7_USE_VT = LVT RVT SLVT

# Drop the stock FAx1/HAxp5 adder map and the generic ABC pass of synth, so
# that the timing-driven ABC run maps the arithmetic for the 1.25 ns period
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# The core clock period in ps, given here because the SDC may set it through a variable
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Flat netlist with the register names intact for scan stitching
export SYNTH_HIERARCHICAL = 0

# The live-slot arrays are flops, not memories: 256 slots by 7 bits each
# stay under this bound, and anything larger is an error in the RTL.
export SYNTH_MEMORY_MAX_BITS = 4096
