# DESIGN
CDEC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = cdec
export DESIGN_NICKNAME = cdec
export PLATFORM = asap7
export VERILOG_FILES ?= $(addprefix $(CDEC_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(CDEC_ROOT)/design.json"))["files"]))'))
export SDC_FILE = $(CDEC_ROOT)/flow/cdec.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_SCRIPT = $(CDEC_ROOT)/flow/synth.tcl

# The platform assigns DONT_USE_CELLS after this file, so only an override keeps this list.
# DFFHQx4 and DFFLQx4 have a Q output and no scan twin; every other flop maps to a DFF*QN with an SDF* twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
