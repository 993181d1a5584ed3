# LEVEL and RTL_LIST come from flow.mk: the released slice or its eight-bank derivative.
LEVEL ?= ostuni_dmc
RTL_LIST ?= rtl/files.txt
export DESIGN_NAME = $(LEVEL)
export DESIGN_NICKNAME = $(LEVEL)
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell sed -e 's/#.*//' $(PROJECT_ROOT)/$(RTL_LIST)))
export VERILOG_INCLUDE_DIRS = $(PROJECT_ROOT)/rtl
export SDC_FILE = $(PROJECT_ROOT)/constraints/ostuni_dmc.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT      # the first also gives the flops and clock buffers

# The stock full-adder map and the coarse ABC pass give slower arithmetic at this size.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# Arrays are mapped to flops before synthesis can widen them, so the flops keep the RTL's names.
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/scripts/synth_memories.tcl

# MACROS
FAKERAMS = fakeram_256x128 fakeram_32x46 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach ram,$(FAKERAMS),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,$(FAKERAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
