# the patched copy's design file names its RTL, relative to the project's root
eco_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ECO_SOURCE ?= build/eco/src
eco_design_json := $(eco_root)/$(ECO_SOURCE)/designs/fmon_slice.json

ifeq ($(wildcard $(eco_design_json)),)
$(error $(eco_design_json) is missing: make eco-source writes it)
endif
SLICE_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(eco_design_json))
