# landing checks
CI_FUNCTION := lock,design,bench,mutants,coverage

.PHONY: ci ci-function-slice ci-function-top ci-flow ci-early ci-floorplan ci-checks ci-layout

ci-function-slice:
	signoff run signoff/fmon_slice.toml --only $(CI_FUNCTION) -j 4 --out build/signoff/ci_fmon_slice_function

ci-function-top:
	signoff run signoff/fmon_top.toml --only $(CI_FUNCTION) -j 4 --out build/signoff/ci_fmon_top_function

# the slice through global placement, with the flow's checks of both modes, then detailed placement
ci-flow:
	$(MAKE) slice-place

# the top's synthesis needs only the slice's abstract and arcs, so CI writes them from the placed slice
ci-early: ci-flow
	signoff run signoff/fmon_slice.toml --early build/flow/fmon_slice/3_2_detail_place.odb --out build/signoff/ci_fmon_slice_early
	$(MAKE) top-synth SLICE_VIEW_DB=build/flow/fmon_slice/3_2_detail_place.odb
	signoff run signoff/fmon_top.toml --early build/flow/fmon_top/1_synth.v --out build/signoff/ci_fmon_top_early

ci-floorplan: ci-flow
	$(MAKE) slice-check-floorplan
	$(MAKE) slice-check-floorplan-damaged
	$(MAKE) slice-flow-check-damaged

# the project's own checks that need no routed database, each with its fault run
ci-checks: ci-flow
	$(MAKE) check-fourstate check-fourstate-fault
	$(MAKE) check-scan-slice check-scan-fault
	$(MAKE) check-cellmix-slice check-cellmix-fault

# the function checks and the layout checks run side by side, as the top's mutants take the longest
ci-layout:
	$(MAKE) ci-early
	$(MAKE) ci-floorplan
	$(MAKE) ci-checks

ci:
	$(MAKE) -j 3 --output-sync=target ci-function-slice ci-function-top ci-layout
