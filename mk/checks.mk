OPENROAD ?= openroad
CHECKS_PYTHON ?= python3
CHECKS_OUT := build/checks

# databases; the routed ones replace these once they exist
CHECKS_SLICE_DB ?= build/flow/fmon_slice/3_2_detail_place.odb
CHECKS_TOP_DB ?= build/flow/fmon_top/3_2_detail_place.odb

.PHONY: check-fourstate check-fourstate-fault check-scan check-scan-slice check-scan-top check-scan-fault \
  check-cellmix check-cellmix-slice check-cellmix-top check-cellmix-fault

# four-state run from power-up through the minimum reset, both levels
check-fourstate:
	$(CHECKS_PYTHON) scripts/fourstate_reset.py --level slice --out $(CHECKS_OUT)/fourstate/slice
	$(CHECKS_PYTHON) scripts/fourstate_reset.py --level top --out $(CHECKS_OUT)/fourstate/top

# one reset term removed from a copy of the RTL, at each level; the run must report an unknown output
FOURSTATE_FAULTS := slice:fmon_decision.sv:credit top:fmon_sweep.sv:sweep
fourstate_credit := /^      count_q <= '0;$$/d
fourstate_sweep := /^      sweep_set <= '0;$$/d

check-fourstate-fault:
	@for fault in $(FOURSTATE_FAULTS); do \
	  level=$${fault%%:*}; rest=$${fault#*:}; file=$${rest%%:*}; name=$${rest#*:}; \
	  copy=$(CHECKS_OUT)/fourstate_fault/$$name; \
	  rm -rf $$copy; mkdir -p $$copy/tb; \
	  cp -r rtl $$copy/; cp -r tb/models $$copy/tb/; \
	  case $$name in credit) script="$(fourstate_credit)";; sweep) script="$(fourstate_sweep)";; esac; \
	  sed "$$script" rtl/$$file > $$copy/rtl/$$file; \
	  if cmp -s rtl/$$file $$copy/rtl/$$file; then echo "check-fourstate-fault $$name: sed did not change rtl/$$file"; exit 1; fi; \
	  diff rtl/$$file $$copy/rtl/$$file || true; \
	  if $(CHECKS_PYTHON) scripts/fourstate_reset.py --level $$level --root $$copy --out $$copy/run > $$copy/run.log 2>&1; then \
	    echo "check-fourstate-fault $$name: the $$level run passed without the reset term"; exit 1; fi; \
	  grep -m3 "unknown" $$copy/run.log; \
	  grep "FAIL: .* unknown control outputs" $$copy/run.log; \
	done

# shift through every chain of the slice, and of the top with the slice's netlist inside
check-scan: check-scan-slice check-scan-top

check-scan-slice:
	$(CHECKS_PYTHON) scripts/scan_shift.py $(CHECKS_SLICE_DB) --out $(CHECKS_OUT)/scan/slice

check-scan-top:
	$(CHECKS_PYTHON) scripts/scan_shift.py $(CHECKS_TOP_DB) --block $(CHECKS_SLICE_DB) --out $(CHECKS_OUT)/scan/top

# a netlist with the SI pin of one flop left open, the slice's unless SCAN_FAULT_DB names another
SCAN_FAULT ?= $(CHECKS_OUT)/scan_fault
SCAN_FAULT_PIN ?= 1000
SCAN_FAULT_DB ?= $(CHECKS_SLICE_DB)
SCAN_FAULT_BLOCK ?=

check-scan-fault:
	rm -rf $(SCAN_FAULT)
	mkdir -p $(SCAN_FAULT)
	printf 'read_db %s\nwrite_verilog %s\n' $(CURDIR)/$(SCAN_FAULT_DB) $(CURDIR)/$(SCAN_FAULT)/netlist.v > $(SCAN_FAULT)/write.tcl
	$(OPENROAD) -no_init -no_splash -exit $(SCAN_FAULT)/write.tcl > $(SCAN_FAULT)/write.log 2>&1
	awk '/\.SI\(/ { if (++pins == $(SCAN_FAULT_PIN)) sub(/\.SI\([^)]*\)/, ".SI()") } { print }' \
	  $(SCAN_FAULT)/netlist.v > $(SCAN_FAULT)/damaged.v
	! cmp -s $(SCAN_FAULT)/netlist.v $(SCAN_FAULT)/damaged.v
	diff $(SCAN_FAULT)/netlist.v $(SCAN_FAULT)/damaged.v || true
	if $(CHECKS_PYTHON) scripts/scan_shift.py $(SCAN_FAULT)/damaged.v $(addprefix --block ,$(SCAN_FAULT_BLOCK)) \
	    --out $(SCAN_FAULT)/run > $(SCAN_FAULT)/run.log 2>&1; then \
	  echo "check-scan-fault: a chain with an open SI pin passed"; exit 1; fi
	grep "FAIL: chain .* breaks after" $(SCAN_FAULT)/run.log
	grep "FAIL: chain .*: no signature" $(SCAN_FAULT)/run.log

# SLVT share and utilization; the top's macros are the slices, so its cells are judged on the area left
check-cellmix: check-cellmix-slice check-cellmix-top

check-cellmix-slice:
	$(OPENROAD) -python -no_init -no_splash scripts/cell_mix.py $(CHECKS_SLICE_DB)

check-cellmix-top:
	$(OPENROAD) -python -no_init -no_splash scripts/cell_mix.py $(CHECKS_TOP_DB) --block $(CHECKS_SLICE_DB) --judge free

# each limit set just below the figure the slice has, which must fail
check-cellmix-fault:
	mkdir -p $(CHECKS_OUT)/cellmix_fault
	$(OPENROAD) -python -no_init -no_splash scripts/cell_mix.py $(CHECKS_SLICE_DB) > $(CHECKS_OUT)/cellmix_fault/measured.log
	share=$$(sed -n 's/.*SLVT share \([0-9.]*\)% of standard cells.*/\1/p' $(CHECKS_OUT)/cellmix_fault/measured.log); \
	utilization=$$(sed -n 's/.*: utilization \([0-9.]*\)%.*/\1/p' $(CHECKS_OUT)/cellmix_fault/measured.log); \
	[ -n "$$share" ] && [ -n "$$utilization" ]; \
	slvt_limit=$$(awk -v x=$$share 'BEGIN { print x - 0.1 }'); \
	utilization_limit=$$(awk -v x=$$utilization 'BEGIN { print x - 0.1 }'); \
	if $(OPENROAD) -python -no_init -no_splash scripts/cell_mix.py $(CHECKS_SLICE_DB) --slvt-limit $$slvt_limit \
	    > $(CHECKS_OUT)/cellmix_fault/slvt.log 2>&1; then \
	  echo "check-cellmix-fault: passed with an SLVT limit of $$slvt_limit%"; exit 1; fi; \
	grep "FAIL: SLVT share" $(CHECKS_OUT)/cellmix_fault/slvt.log; \
	if $(OPENROAD) -python -no_init -no_splash scripts/cell_mix.py $(CHECKS_SLICE_DB) --utilization-limit $$utilization_limit \
	    > $(CHECKS_OUT)/cellmix_fault/utilization.log 2>&1; then \
	  echo "check-cellmix-fault: passed with a utilization limit of $$utilization_limit%"; exit 1; fi; \
	grep "FAIL: utilization" $(CHECKS_OUT)/cellmix_fault/utilization.log
