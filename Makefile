# Ailanthus-FMON implementation
SHELL := /bin/bash
.SHELLFLAGS := -e -o pipefail -c
.DEFAULT_GOAL := help

NUM_CORES ?= 8
export NUM_CORES

help:
	@echo "make ci        checks run on every landing (benches, mutants, flow to placement, early sign-off, floorplan check)"
	@echo "make signoff   every level from a clean checkout to GDS, then signoff and the project's own scripts"
	@echo "make model     Murphi models of the flow-table rules (outside CI)"

# benches and function checks
FUNCTION_CHECKS ?= lock,design,bench

bench-slice:
	signoff run signoff/fmon_slice.toml --only $(FUNCTION_CHECKS) --out build/signoff/bench_fmon_slice

bench-top:
	signoff run signoff/fmon_top.toml --only $(FUNCTION_CHECKS) --out build/signoff/bench_fmon_top

.PHONY: help bench-slice bench-top

include $(sort $(wildcard mk/*.mk))
