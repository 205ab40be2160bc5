# full build and sign-off of both levels
# Every level is built to GDS, signoff runs on each, and then the project's own checks run on the
# final databases. A level whose signoff run fails still lets the others run, and make fails at the
# end, so that one run shows every miss. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_OUT := build/signoff
FINAL_SLICE_DB := build/flow/fmon_slice/6_final.odb
FINAL_TOP_DB := build/flow/fmon_top/6_final.odb

.PHONY: signoff signoff-build signoff-slice signoff-top signoff-checks

signoff-build:
	$(MAKE) slice-final
	$(MAKE) top-views
	$(MAKE) top-final

# an open verdict (every miss pending) exits 0, and only a pass is sign-off, so the verdict is read
define signoff_level
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(1) | tee $(SIGNOFF_OUT)/$(1).log
	tail -1 $(SIGNOFF_OUT)/$(1).log | grep -q '^SIGNOFF PASS'
endef

signoff-slice:
	$(call signoff_level,fmon_slice)

signoff-top:
	$(call signoff_level,fmon_top)

signoff-checks:
	$(MAKE) slice-check-floorplan
	$(MAKE) check-fourstate check-fourstate-fault
	$(MAKE) check-scan check-scan-fault CHECKS_SLICE_DB=$(FINAL_SLICE_DB) CHECKS_TOP_DB=$(FINAL_TOP_DB)
	$(MAKE) check-cellmix check-cellmix-fault CHECKS_SLICE_DB=$(FINAL_SLICE_DB) CHECKS_TOP_DB=$(FINAL_TOP_DB)
	$(MAKE) check-flat check-flat-fault

signoff: signoff-build
	@failed=""; \
	for target in signoff-slice signoff-top signoff-checks; do \
	  $(MAKE) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi
	@echo "make signoff: every level ran; the verdicts are in $(SIGNOFF_OUT)/fmon_slice and $(SIGNOFF_OUT)/fmon_top"
