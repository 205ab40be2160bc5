export DESIGN_NAME = fmon_top
export PLATFORM = asap7

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
include $(dir $(DESIGN_CONFIG))/sources.mk

# sources
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(TOP_RTL))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/fmon_top.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# the slice is a black box from its placed views
export SLICE_VIEWS ?= $(PROJECT_ROOT)/build/flow/fmon_slice/views
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/fmon_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/fmon_slice_slow.lib

# synthesis
# the slow corner sets the mapping, with the slice's settings for the 40-bit counter adders
export CORNER = WC
export ASAP7_USE_VT ?= LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# Flat synthesis would merge the eight equal link registers into one flop that drives every slice, so
# each link stays a module of its own, named as the frontend names it
export SYNTH_KEEP_MODULES = $(foreach k,0 1 2 3 4 5 6 7,fmon_slice_link$$fmon_top.u_link$(k))
