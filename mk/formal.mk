FORMAL_OUT := build/formal
FORMAL_JOBS ?= 2
FORMAL_TASKS := capture readout capture_cover readout_cover
FORMAL_RTL := rtl/fmon_sync.sv rtl/fmon_counters.sv rtl/fmon_snapshot_cdc.sv rtl/fmon_ahb_slave.sv
FORMAL_BENCH := tests/formal/fmon_snapshot.sby tests/formal/fmon_capture_formal.sv tests/formal/fmon_readout_formal.sv

# fault name, the file it changes and the proof that must fail
FORMAL_FAULTS := tear:fmon_ahb_slave.sv:readout carry:fmon_snapshot_cdc.sv:capture

.PHONY: formal formal-fault

# snapshot proofs, every task must end in PASS
formal:
	rm -rf $(FORMAL_OUT)/snapshot_* $(FORMAL_OUT)/snapshot.log
	mkdir -p $(FORMAL_OUT)
	cd tests/formal && sby -f -j $(FORMAL_JOBS) --prefix $(CURDIR)/$(FORMAL_OUT)/snapshot fmon_snapshot.sby $(FORMAL_TASKS) \
	  > $(CURDIR)/$(FORMAL_OUT)/snapshot.log 2>&1 || true
	@failed=0; \
	for task in $(FORMAL_TASKS); do \
	  result=$$(awk '{ print $$1; exit }' $(FORMAL_OUT)/snapshot_$$task/status 2>/dev/null || true); \
	  time=$$(grep -o 'Elapsed clock time.*' $(FORMAL_OUT)/snapshot_$$task/logfile.txt 2>/dev/null | grep -o '([0-9]*)' | tr -d '()' || true); \
	  echo "formal $$task: $${result:-MISSING} $$time s"; \
	  [ "$$result" = PASS ] || failed=1; \
	done; \
	[ $$failed = 0 ] || { echo "formal: see $(FORMAL_OUT)/snapshot.log"; exit 1; }

# faults placed by sed in a copy of the RTL, each must make its proof fail with a trace
formal-fault:
	rm -rf $(FORMAL_OUT)/fault
	@failed=0; \
	for fault in $(FORMAL_FAULTS); do \
	  name=$${fault%%:*}; rest=$${fault#*:}; file=$${rest%%:*}; task=$${rest#*:}; \
	  copy=$(FORMAL_OUT)/fault/$$name; \
	  mkdir -p $$copy/rtl $$copy/tests/formal; \
	  cp $(FORMAL_RTL) $$copy/rtl/; \
	  cp $(FORMAL_BENCH) $$copy/tests/formal/; \
	  sed -f tests/formal/fault_$$name.sed rtl/$$file > $$copy/rtl/$$file; \
	  if cmp -s rtl/$$file $$copy/rtl/$$file; then \
	    echo "formal-fault $$name: the sed script did not change rtl/$$file"; failed=1; continue; \
	  fi; \
	  (cd $$copy/tests/formal && sby -f --prefix $(CURDIR)/$$copy/proof fmon_snapshot.sby $$task > $(CURDIR)/$$copy/sby.log 2>&1) || true; \
	  result=$$(awk '{ print $$1; exit }' $$copy/proof_$$task/status 2>/dev/null || true); \
	  echo "formal-fault $$name ($$file, $$task): $${result:-MISSING}"; \
	  grep -o 'failed assertion .*' $$copy/sby.log | sort -u | sed 's/^/  /' || true; \
	  [ "$$result" = FAIL ] || failed=1; \
	done; \
	[ $$failed = 0 ] || { echo "formal-fault: a fault was not caught, see $(FORMAL_OUT)/fault"; exit 1; }
