# the top's own RTL: every file that the slice's design file does not name, the slice being a hardened
# block that synthesis takes from its views
top_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
top_slice_files := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(top_root)/designs/fmon_slice.json)
TOP_RTL := $(filter-out $(top_slice_files),$(patsubst $(top_root)/%,%,$(sort $(wildcard $(top_root)/rtl/*.sv))))
