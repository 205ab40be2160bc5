export DESIGN_NAME = fmon_slice
export PLATFORM = asap7

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
include $(dir $(DESIGN_CONFIG))/sources.mk

# sources
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(SLICE_RTL))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/fmon_slice.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# way memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# synthesis
# the slow corner sets the mapping; the stock adder cells and area-first ABC miss 1.1 ns
export CORNER = WC
export ASAP7_USE_VT ?= LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL ?= 0
export SYNTH_MINIMUM_KEEP_SIZE = 0
