# Ailanthus-FMON implementation
SHELL := /bin/bash
.SHELLFLAGS := -e -o pipefail -c
.DEFAULT_GOAL := help

NUM_CORES ?= 8
export NUM_CORES

help:
	@echo "make ci                   landing checks: benches and mutants, slice flow to placement, early sign-off, floorplan and own checks"
	@echo "make bench-slice          signoff's function checks of the slice (FUNCTION_CHECKS, default lock,design,bench)"
	@echo "make bench-top            the same for the top"
	@echo "make slice-place          the slice's flow to detailed placement (slice-synth, -floorplan, -pdn, -scan, -global-place)"
	@echo "make top-place            the top's flow to detailed placement, with the slice's views"
	@echo "make model                Murphi models of the flow-table rules (outside CI), model-faults, model-findings"
	@echo "make formal               proof of the counter snapshot, formal-fault"
	@echo "make check-fourstate      four-state reset simulation of both levels, and the other check-* targets"

# benches and function checks
FUNCTION_CHECKS ?= lock,design,bench

bench-slice:
	signoff run signoff/fmon_slice.toml --only $(FUNCTION_CHECKS) --out build/signoff/bench_fmon_slice

bench-top:
	signoff run signoff/fmon_top.toml --only $(FUNCTION_CHECKS) --out build/signoff/bench_fmon_top

.PHONY: help bench-slice bench-top

include $(sort $(wildcard mk/*.mk))
