PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DESIGN_JSON ?= $(PROJECT_ROOT)/design.json
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME = pfr_top
export DESIGN_NICKNAME = pfr
export PLATFORM = asap7

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES := $(shell python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); print(" ".join(os.path.join(os.path.dirname(sys.argv[1]), f) for f in d["files"]))' $(DESIGN_JSON))
export SDC_FILE = $(PROJECT_ROOT)/constraints/pfr_func.sdc

# macros
export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeram_256x128.lef \
                         $(ASAP7_DIR)/lef/fakeram_256x64.lef \
                         $(ASAP7_DIR)/lef/fakeram7_256x32.lef \
                         $(ASAP7_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(ASAP7_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(ASAP7_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(ASAP7_DIR)/lib/NLDM/fakeram7_64x28.lib

# synthesis maps for the slow corner at the core period
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 909
export SYNTH_MEMORY_MAX_BITS = 4096
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_arrays.tcl
