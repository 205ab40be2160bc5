# full build and sign-off of both revisions at both levels
#
# make signoff builds the base slice to GDS, then, side by side: the top around it; the slice's sign-off
# run followed by the retransmission ECO on the routed slice and its sign-off run; and, once the top is
# built, the top's sign-off run, the retransmission top's (the frozen top with the ECO slice) with its
# flat timing, and the project's own checks on the base databases. Each flow keeps its pinned thread
# count (NUM_CORES for the base flows, ECO_THREADS for the ECO), so the results equal those of the runs
# that made them; the sign-off runs' job counts change no figure and are set so that the machine's
# cores are not oversubscribed. A level whose build or run fails still lets the others run; at the
# end the verdict of every run is read from its last line, and make fails unless each is SIGNOFF PASS
# and every own check passed. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_JOBS ?= 8
SIGNOFF_SIDE_JOBS ?= 4
SIGNOFF_FLAGS ?=
SIGNOFF_OUT := build/signoff
FINAL_SLICE_DB := build/flow/fmon_slice/6_final.odb
FINAL_TOP_DB := build/flow/fmon_top/6_final.odb
SIGNOFF_LEVELS := fmon_slice fmon_slice_eco fmon_top fmon_top_eco

.PHONY: signoff signoff-build signoff-slice signoff-top signoff-slice-eco signoff-top-eco signoff-checks \
  signoff-verdicts signoff-phase-slice signoff-phase-top signoff-phase-slice-runs signoff-phase-top-runs \
  signoff-phase-top-eco signoff-phase-checks

signoff-build:
	$(MAKE) slice-final
	$(MAKE) top-views
	$(MAKE) top-final

# a run's verdict is its last line; an open verdict (every miss pending) exits 0 and is no sign-off,
# so the run itself never fails the recipe and signoff-verdicts reads them all at the end
define signoff_level
	@mkdir -p $(SIGNOFF_OUT)
	rm -f $(SIGNOFF_OUT)/$(1).log
	signoff run signoff/$(1).toml -j $(2) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(1) > $(SIGNOFF_OUT)/$(1).log 2>&1 || true
	tail -1 $(SIGNOFF_OUT)/$(1).log
endef

signoff-slice:
	$(call signoff_level,fmon_slice,$(SIGNOFF_JOBS))
	@tail -1 $(SIGNOFF_OUT)/fmon_slice.log | grep -q '^SIGNOFF PASS'

signoff-top:
	$(call signoff_level,fmon_top,$(SIGNOFF_JOBS))
	@tail -1 $(SIGNOFF_OUT)/fmon_top.log | grep -q '^SIGNOFF PASS'

signoff-slice-eco:
	$(MAKE) slice-eco
	$(call signoff_level,fmon_slice_eco,$(SIGNOFF_JOBS))

signoff-top-eco:
	$(MAKE) top-eco-gds
	$(call signoff_level,fmon_top_eco,$(SIGNOFF_JOBS))

# each own check in turn; one that fails is listed and the rest still run
SIGNOFF_CHECKS := slice-check-floorplan check-fourstate check-fourstate-fault check-scan check-scan-fault \
  check-cellmix check-cellmix-fault check-flat check-flat-fault
signoff-checks:
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_OUT)/checks.failed; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "own check: $$check"; \
	  $(MAKE) $$check CHECKS_SLICE_DB=$(FINAL_SLICE_DB) CHECKS_TOP_DB=$(FINAL_TOP_DB) \
	    || echo "$$check" >> $(SIGNOFF_OUT)/checks.failed; \
	done; \
	touch $(SIGNOFF_OUT)/checks.done; \
	if [ -f $(SIGNOFF_OUT)/checks.failed ]; then echo "own checks failed: $$(cat $(SIGNOFF_OUT)/checks.failed)"; exit 1; fi

# The phases of make signoff. They run under one make with -j, each recipe calling make -j1 for its
# builds, so that no flow stage runs twice at once and the flows see no job server.
signoff-phase-slice:
	$(MAKE) -j1 slice-final

signoff-phase-top: signoff-phase-slice
	$(MAKE) -j1 top-views
	$(MAKE) -j1 top-final

# while the top is built: the slice's run, then the ECO (2 threads) and its run, at fewer jobs
signoff-phase-slice-runs: signoff-phase-slice
	$(call signoff_level,fmon_slice,$(SIGNOFF_SIDE_JOBS))
	$(MAKE) -j1 slice-eco
	$(call signoff_level,fmon_slice_eco,$(SIGNOFF_SIDE_JOBS))

signoff-phase-top-runs: signoff-phase-top
	$(call signoff_level,fmon_top,$(SIGNOFF_JOBS))

signoff-phase-top-eco: signoff-phase-top signoff-phase-slice-runs
	$(MAKE) -j1 top-eco-gds
	$(call signoff_level,fmon_top_eco,$(SIGNOFF_SIDE_JOBS))
	@rm -f $(SIGNOFF_OUT)/eco_checks.failed
	$(MAKE) -j1 check-flat-eco || echo check-flat-eco >> $(SIGNOFF_OUT)/eco_checks.failed
	$(MAKE) -j1 slice-eco-prove || echo slice-eco-prove >> $(SIGNOFF_OUT)/eco_checks.failed
	$(MAKE) -j1 slice-eco-prove-fault || echo slice-eco-prove-fault >> $(SIGNOFF_OUT)/eco_checks.failed
	@touch $(SIGNOFF_OUT)/eco_checks.done

signoff-phase-checks: signoff-phase-top
	$(MAKE) -j1 signoff-checks

# every run's last line, and the own checks' list
signoff-verdicts:
	@failed=""; \
	for level in $(SIGNOFF_LEVELS); do \
	  if [ -f $(SIGNOFF_OUT)/$$level.log ]; then verdict="$$(tail -1 $(SIGNOFF_OUT)/$$level.log)"; else verdict="no run (its build failed)"; fi; \
	  echo "make signoff: $$level: $$verdict"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed="$$failed $$level";; esac; \
	done; \
	if [ -f $(SIGNOFF_OUT)/checks.failed ]; then echo "make signoff: own checks failed: $$(cat $(SIGNOFF_OUT)/checks.failed | tr '\n' ' ')"; failed="$$failed own-checks"; \
	elif [ ! -f $(SIGNOFF_OUT)/checks.done ]; then echo "make signoff: own checks did not run"; failed="$$failed own-checks"; \
	else echo "make signoff: own checks: all passed"; fi; \
	if [ -f $(SIGNOFF_OUT)/eco_checks.failed ]; then echo "make signoff: retransmission checks failed: $$(cat $(SIGNOFF_OUT)/eco_checks.failed)"; failed="$$failed eco-checks"; \
	elif [ ! -f $(SIGNOFF_OUT)/eco_checks.done ]; then echo "make signoff: retransmission checks did not run"; failed="$$failed eco-checks"; \
	else echo "make signoff: retransmission checks (flat timing, proof of the hash registers): all passed"; fi; \
	if [ -n "$$failed" ]; then echo "make signoff: not signed off:$$failed"; exit 1; fi; \
	echo "make signoff: every level SIGNOFF PASS and every own check passed"

signoff:
	rm -f $(addprefix $(SIGNOFF_OUT)/,$(addsuffix .log,$(SIGNOFF_LEVELS)) checks.failed checks.done eco_checks.failed eco_checks.done)
	date -u +"make signoff: started %Y-%m-%d %H:%M:%S UTC at commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)"
	$(MAKE) -k -j4 signoff-phase-slice-runs signoff-phase-top-runs signoff-phase-top-eco signoff-phase-checks || true
	date -u +"make signoff: ended %Y-%m-%d %H:%M:%S UTC"
	$(MAKE) -s signoff-verdicts
