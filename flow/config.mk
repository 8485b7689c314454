# TXL synthesis settings for ORFS

TXL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = txl
export DESIGN_NICKNAME = txl
export PLATFORM = asap7
export PLATFORM_DIR ?= $(TXL_ROOT)/build/platform/asap7_m7

# Sources
export VERILOG_FILES ?= $(addprefix $(TXL_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TXL_ROOT)/design.json))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TXL_ROOT)/constraints/txl_func.sdc

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Libraries
# LVT comes first, so flops, tie cells and clock buffers are LVT. ABC may pick SLVT for speed.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# Mapping
# The stock full-adder map (FAx1, HAxp5) is slow at this clock, so adders go through ABC.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 943
export SYNTH_MEMORY_MAX_BITS = 8192
export SYNTH_CANONICALIZE_TCL = $(TXL_ROOT)/flow/synth_arrays.tcl
