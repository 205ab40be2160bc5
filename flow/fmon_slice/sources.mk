# the sign-off design file names the RTL, so synthesis reads the same list
slice_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
slice_design_json := $(slice_root)/designs/fmon_slice.json

ifneq ($(wildcard $(slice_design_json)),)
SLICE_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(slice_design_json))
else
SLICE_RTL := rtl/fmon_pkg.sv $(filter-out rtl/fmon_pkg.sv,$(patsubst $(slice_root)/%,%,$(sort $(wildcard $(slice_root)/rtl/*.sv))))
endif
