# release: make signoff, the hand-off sets of both revisions, and signoff's release bars on each level
#
# make release runs make signoff (both revisions built and signed off, every own check), then make
# handoff, then signoff run --release on each level's configuration, side by side, each in its own
# folder. Nothing may be open in a release run, so a level with a pending row fails there and is
# listed. The verdicts of all runs are printed at the end, and make fails unless every one is
# SIGNOFF PASS.
RELEASE_LEVELS := fmon_slice fmon_top fmon_slice_eco fmon_top_eco
RELEASE_JOBS ?= 3

.PHONY: release release-runs release-verdicts

release-runs:
	@mkdir -p $(SIGNOFF_OUT)
	@for level in $(RELEASE_LEVELS); do \
	  rm -f $(SIGNOFF_OUT)/release_$$level.log; \
	  ( signoff run signoff/$$level.toml --release -j $(RELEASE_JOBS) --out $(SIGNOFF_OUT)/release_$$level \
	      > $(SIGNOFF_OUT)/release_$$level.log 2>&1 || true ) & \
	done; wait
	@for level in $(RELEASE_LEVELS); do echo "release $$level: $$(tail -1 $(SIGNOFF_OUT)/release_$$level.log)"; done

release-verdicts:
	@failed=""; \
	for level in $(RELEASE_LEVELS); do \
	  verdict="$$(tail -1 $(SIGNOFF_OUT)/release_$$level.log 2>/dev/null)"; \
	  echo "make release: $$level --release: $${verdict:-no run}"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed="$$failed $$level";; esac; \
	done; \
	if [ -n "$$failed" ]; then echo "make release: not released:$$failed"; exit 1; fi; \
	echo "make release: every level passes the release bars"

release:
	@rm -f $(SIGNOFF_OUT)/release.failed
	$(MAKE) signoff || echo signoff >> $(SIGNOFF_OUT)/release.failed
	$(MAKE) handoff || echo handoff >> $(SIGNOFF_OUT)/release.failed
	$(MAKE) release-runs
	date -u +"make release: ended %Y-%m-%d %H:%M:%S UTC"
	@$(MAKE) -s signoff-verdicts || true
	@$(MAKE) -s release-verdicts || echo release >> $(SIGNOFF_OUT)/release.failed
	@if [ -f $(SIGNOFF_OUT)/release.failed ]; then echo "make release: failed: $$(tr '\n' ' ' < $(SIGNOFF_OUT)/release.failed)"; exit 1; fi
