CHECKS_PYTHON ?= python3
FLAT_OUT := build/checks/flat
FLAT_FAULT := build/checks/flat_fault

# final files of both levels; a development run can point these elsewhere
FLAT_TOP ?= build/flow/fmon_top
FLAT_SLICE ?= build/flow/fmon_slice
FLAT_SLICE_VIEWS ?= build/flow/fmon_slice/views
FLAT_INPUTS = --top-netlist $(FLAT_TOP)/6_final.v --top-spef $(FLAT_TOP)/6_final.spef \
  --slice-netlist $(FLAT_SLICE)/6_final.v --slice-spef $(FLAT_SLICE)/6_final.spef --slice-views $(FLAT_SLICE_VIEWS)
FLAT_RUN = $(CHECKS_PYTHON) scripts/flat_timing.py $(FLAT_INPUTS)

.PHONY: check-flat check-flat-fault check-flat-eco

# setup and hold of the whole hierarchy in both modes at three corners, and the port registers'
# clock insertion delay at each level and flat
check-flat:
	$(FLAT_RUN) --out $(FLAT_OUT)

# the same for the retransmission revision: the frozen top's files with the ECO slice's
FLAT_ECO_TOP ?= build/eco/flow/fmon_top
FLAT_ECO_SLICE ?= build/eco/flow/fmon_slice
check-flat-eco:
	$(CHECKS_PYTHON) scripts/flat_timing.py --top-netlist $(FLAT_ECO_TOP)/6_final.v --top-spef $(FLAT_ECO_TOP)/6_final.spef \
	  --slice-netlist $(FLAT_ECO_SLICE)/6_final.v --slice-spef $(FLAT_ECO_SLICE)/6_final.spef \
	  --slice-views $(FLAT_ECO_SLICE)/views --out build/checks/flat_eco

# Each fault is made from a copy of the slice's files and must fail with its own line. A run that
# passes, or fails only for another reason, fails the target.
check-flat-fault:
	rm -rf $(FLAT_FAULT)
	mkdir -p $(FLAT_FAULT)

	@echo "hold: the longest chain of hold buffers bypassed in every slice"
	$(CHECKS_PYTHON) scripts/flat_fault.py bypass-hold --netlist $(FLAT_SLICE)/6_final.v --spef $(FLAT_SLICE)/6_final.spef \
	  --out $(FLAT_FAULT)/hold
	if $(FLAT_RUN) --slice-netlist $(FLAT_FAULT)/hold/6_final.v --slice-spef $(FLAT_FAULT)/hold/6_final.spef \
	    --modes func,shift --corners fast --flat-only --out $(FLAT_FAULT)/hold/run > $(FLAT_FAULT)/hold/run.log 2>&1; then \
	  echo "check-flat-fault: passed with hold buffers bypassed"; exit 1; fi
	grep "FAIL: flat .* fast: hold wns" $(FLAT_FAULT)/hold/run.log
	sed -n 's/^loads now on [^:]*: //p' $(FLAT_FAULT)/hold/fault.txt | tr ' ' '\n' | sed 's|^|/|; s|$$| |' \
	  > $(FLAT_FAULT)/hold/loads.txt
	grep -m 4 -F -f $(FLAT_FAULT)/hold/loads.txt $(FLAT_FAULT)/hold/run/flat_*_fast/hold_violators.txt

	@echo "setup: capacitance of the slice's ingress_tvalid net, past its input buffers, times 4"
	$(CHECKS_PYTHON) scripts/flat_fault.py scale-cap --netlist $(FLAT_SLICE)/6_final.v --spef $(FLAT_SLICE)/6_final.spef \
	  --from-port ingress_tvalid --factor 4 --out $(FLAT_FAULT)/setup
	if $(FLAT_RUN) --slice-spef $(FLAT_FAULT)/setup/6_final.spef --modes func --corners slow --flat-only \
	    --out $(FLAT_FAULT)/setup/run > $(FLAT_FAULT)/setup/run.log 2>&1; then \
	  echo "check-flat-fault: passed with the ingress_tvalid net loaded"; exit 1; fi
	grep "FAIL: flat func slow: setup wns" $(FLAT_FAULT)/setup/run.log

	# times 20 moved u_slice6's port registers 52.6 ps from the mean on the clean build clean-2, inside
	# the 55.6 ps window, where top-route-5's less even distribution had put them outside it: times 40
	# moves them by about twice that on either layout
	@echo "port clock: capacitance of the clock root net of u_slice6 times 40"
	$(CHECKS_PYTHON) scripts/flat_fault.py scale-cap --spef $(FLAT_SLICE)/6_final.spef --net clknet_0_clk --factor 40 \
	  --out $(FLAT_FAULT)/clock
	if $(FLAT_RUN) --instance-spef u_slice6=$(FLAT_FAULT)/clock/6_final.spef --modes func --corners slow --flat-only \
	    --out $(FLAT_FAULT)/clock/run > $(FLAT_FAULT)/clock/run.log 2>&1; then \
	  echo "check-flat-fault: passed with a late clock in u_slice6"; exit 1; fi
	grep -m 3 "FAIL: flat func slow: port register u_slice6/.* of clk lies" $(FLAT_FAULT)/clock/run.log

	@echo "link: one hold buffer in a flavour whose Liberty is not read"
	$(CHECKS_PYTHON) scripts/flat_fault.py swap-cell --netlist $(FLAT_SLICE)/6_final.v --out $(FLAT_FAULT)/cell
	if $(FLAT_RUN) --slice-netlist $(FLAT_FAULT)/cell/6_final.v --modes func --corners fast \
	    --out $(FLAT_FAULT)/cell/run > $(FLAT_FAULT)/cell/run.log 2>&1; then \
	  echo "check-flat-fault: passed with a cell of no library"; exit 1; fi
	grep -m 1 "FAIL: flat func fast: unparsed line: .* module .* not found for instance" $(FLAT_FAULT)/cell/run.log
	grep -m 1 "FAIL: slice func fast: unparsed line: .* module .* not found for instance" $(FLAT_FAULT)/cell/run.log

	@echo "parasitics: no SPEF for u_slice5, then one cut off after half of its nets"
	if $(FLAT_RUN) --instance-spef u_slice5=$(FLAT_FAULT)/missing/6_final.spef --modes func --corners fast --flat-only \
	    --out $(FLAT_FAULT)/missing/run > $(FLAT_FAULT)/missing.log 2>&1; then \
	  echo "check-flat-fault: passed without a SPEF for u_slice5"; exit 1; fi
	grep "FAIL: missing input: u_slice5 SPEF" $(FLAT_FAULT)/missing.log
	$(CHECKS_PYTHON) scripts/flat_fault.py truncate --spef $(FLAT_SLICE)/6_final.spef --out $(FLAT_FAULT)/cut
	if $(FLAT_RUN) --instance-spef u_slice5=$(FLAT_FAULT)/cut/6_final.spef --modes func --corners fast --flat-only \
	    --out $(FLAT_FAULT)/cut/run > $(FLAT_FAULT)/cut/run.log 2>&1; then \
	  echo "check-flat-fault: passed with half of the SPEF of u_slice5"; exit 1; fi
	grep "FAIL: flat func fast: [0-9]* unannotated drivers in u_slice5," $(FLAT_FAULT)/cut/run.log
