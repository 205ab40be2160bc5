# retransmission revision of the slice, as an ECO on the routed base slice
ECO_SOURCE ?= build/eco/src
SLICE_ECO_BASE ?= build/flow/fmon_slice/6_final.odb
ECO_SLICE := build/eco/flow/fmon_slice
ECO_SLICE_ORFS := build/eco/flow/orfs/fmon_slice
ECO_SLICE_CONFIG := flow/fmon_slice_eco/config.mk
ECO_SLICE_SCRIPTS := flow/fmon_slice_eco
ECO_SLICE_DESIGN := $(ECO_SOURCE)/designs/fmon_slice.json
ECO_SLICE_SETTINGS := $(ECO_SLICE)/settings.txt
# the ECO's router result depends on the thread count; slice-eco-2 was made at 2
ECO_THREADS ?= 2

# this file is read before mk/flow.mk, so the base's files are named here
ECO_BASE_CONFIG := flow/fmon_slice/config.mk flow/fmon_slice/sources.mk
ECO_BASE_SDC := constraints/fmon_slice.func.sdc constraints/fmon_slice.shift.sdc
ECO_BASE_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/fmon_slice.json)

# the copy comes from eco-source unless another folder is given
ECO_SOURCE_TARGET := $(if $(filter build/eco/src,$(ECO_SOURCE)),eco-source)
eco_slice_rtl = $(shell test -f $(ECO_SLICE_DESIGN) && python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SLICE_DESIGN))

define eco_slice_session
	@mkdir -p $(ECO_SLICE)/logs
	env $(3) PROJECT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) FLOW_OUT=$(CURDIR)/$(ECO_SLICE) ASAP7_USE_VT="$(SLICE_VT)" \
	  ECO_BASE=$(abspath $(SLICE_ECO_BASE)) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(ECO_THREADS) $(1) > $(ECO_SLICE)/logs/$(2).log 2>&1 \
	  || { tail -30 $(ECO_SLICE)/logs/$(2).log; exit 1; }
endef

.PHONY: slice-eco slice-eco-synth slice-eco-source

# the base slice's settings that this file passes on, so that a change in them reruns the ECO
$(ECO_SLICE_SETTINGS): FORCE
	@mkdir -p $(@D)
	@echo "vt: $(SLICE_VT)" > $@.new
	@echo "dont use: $(SLICE_DONT_USE)" >> $@.new
	@echo "base: $(abspath $(SLICE_ECO_BASE))" >> $@.new
	@echo "threads: $(ECO_THREADS)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

slice-eco-source: $(ECO_SOURCE_TARGET)
	@test -f $(ECO_SLICE_DESIGN) || { echo "$(ECO_SLICE_DESIGN) is missing"; exit 1; }

# synthesis of the patched RTL with the base slice's ORFS settings
$(ECO_SLICE)/1_synth.inputs: slice-eco-source $(ECO_SLICE_CONFIG) $(ECO_SLICE_SCRIPTS)/sources.mk $(ECO_BASE_CONFIG) $(ECO_BASE_SDC) \
    $(ECO_SLICE_SETTINGS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(eco_slice_rtl) $(filter-out FORCE slice-eco-source,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SLICE)/1_synth.v: $(ECO_SLICE)/1_synth.inputs
	rm -rf $(ECO_SLICE_ORFS)
	@mkdir -p $(ECO_SLICE)/logs
	$(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(ECO_SLICE_CONFIG)) WORK_HOME=$(abspath $(ECO_SLICE_ORFS)) \
	  ECO_SOURCE=$(ECO_SOURCE) NUM_CORES=$(NUM_CORES) ASAP7_USE_VT="$(SLICE_VT)" DONT_USE_CELLS="$(SLICE_DONT_USE)" synth \
	  > $(ECO_SLICE)/logs/1_synth.log 2>&1 || { tail -30 $(ECO_SLICE)/logs/1_synth.log; exit 1; }
	cp $(ECO_SLICE_ORFS)/reports/asap7/fmon_slice/base/synth_stat.txt $(ECO_SLICE)/1_synth_stat.txt
	cp $(ECO_SLICE_ORFS)/results/asap7/fmon_slice/base/1_1_yosys_canonicalize.rtlil $(ECO_SLICE)/1_synth.rtlil
	cp $(ECO_SLICE_ORFS)/results/asap7/fmon_slice/base/1_2_yosys.v $@

slice-eco-synth: $(ECO_SLICE)/1_synth.v

# the base revision elaborated as ORFS elaborates it, so that the registers are named alike in both
ECO_SLICE_BASE_ORFS := build/eco/flow/orfs/fmon_slice_base

$(ECO_SLICE)/2_base.inputs: $(ECO_BASE_RTL) $(ECO_BASE_CONFIG) $(ECO_SLICE_SETTINGS) FORCE
	$(inputs_hash)

$(ECO_SLICE)/2_base.rtlil: $(ECO_SLICE)/2_base.inputs
	@mkdir -p $(ECO_SLICE)/logs
	rm -rf $(ECO_SLICE_BASE_ORFS)
	$(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(SLICE_CONFIG)) WORK_HOME=$(abspath $(ECO_SLICE_BASE_ORFS)) \
	  NUM_CORES=$(NUM_CORES) ASAP7_USE_VT="$(SLICE_VT)" DONT_USE_CELLS="$(SLICE_DONT_USE)" do-yosys-canonicalize \
	  > $(ECO_SLICE)/logs/2_base.log 2>&1 || { tail -30 $(ECO_SLICE)/logs/2_base.log; exit 1; }
	cp $(ECO_SLICE_BASE_ORFS)/results/asap7/fmon_slice/base/1_1_yosys_canonicalize.rtlil $@

# registers, clock gate and memory pins whose logic differs between the revisions
$(ECO_SLICE)/2_changed.inputs: $(ECO_SLICE)/2_base.rtlil $(ECO_SLICE)/1_synth.v $(ECO_SLICE_SCRIPTS)/changed.tcl FORCE
	$(inputs_hash)

$(ECO_SLICE)/2_changed.txt: $(ECO_SLICE)/2_changed.inputs
	env FLOW_HOME=$(FLOW_HOME) FLOW_OUT=$(CURDIR)/$(ECO_SLICE) ECO_BASE_RTLIL=$(ECO_SLICE)/2_base.rtlil \
	  ECO_NEW_RTLIL=$(ECO_SLICE)/1_synth.rtlil ECO_DONT_USE="$(SLICE_DONT_USE)" ECO_INSERTED_PORTS="scan_out*" \
	  yosys -q -l $(ECO_SLICE)/logs/2_changed.log -c $(ECO_SLICE_SCRIPTS)/changed.tcl > $(ECO_SLICE)/logs/2_changed.out 2>&1 \
	  || { tail -30 $(ECO_SLICE)/logs/2_changed.log; exit 1; }
	cat $@

# their fan-in cones in the resynthesized netlist
$(ECO_SLICE)/3_cones.inputs: $(ECO_SLICE)/2_changed.txt $(ECO_SLICE)/1_synth.v $(ECO_SLICE_SCRIPTS)/cones.tcl FORCE
	$(inputs_hash)

$(ECO_SLICE)/3_cones.txt: $(ECO_SLICE)/3_cones.inputs
	$(call eco_slice_session,$(ECO_SLICE_SCRIPTS)/cones.tcl,3_cones)
	tail -1 $(ECO_SLICE)/logs/3_cones.log

# slack of the base, the cones applied, placed and routed on it
ECO_SLICE_SOURCES := $(SLICE_ECO_BASE) $(basename $(SLICE_ECO_BASE)).spef
ECO_SLICE_COMMON := flow/fmon_slice/setup.tcl flow/fmon_slice/clocked.tcl $(ECO_BASE_SDC) $(ECO_SLICE_SETTINGS)

$(ECO_SLICE)/4_before.inputs: $(ECO_SLICE)/3_cones.txt $(ECO_SLICE_SCRIPTS)/report_base.tcl $(ECO_SLICE_SCRIPTS)/figures.tcl \
    $(ECO_SLICE_COMMON) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_SLICE_SOURCES) $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SLICE)/reports/eco/before.txt: $(ECO_SLICE)/4_before.inputs
	$(call eco_slice_session,$(ECO_SLICE_SCRIPTS)/report_base.tcl,4_before)

$(ECO_SLICE)/5_eco.inputs: $(ECO_SLICE)/3_cones.txt $(ECO_SLICE)/reports/eco/before.txt $(ECO_SLICE_SCRIPTS)/eco.tcl \
    $(ECO_SLICE_COMMON) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_SLICE_SOURCES) $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SLICE)/5_eco.odb: $(ECO_SLICE)/5_eco.inputs
	$(call eco_slice_session,$(ECO_SLICE_SCRIPTS)/eco.tcl,5_eco)

# parasitics, flavour swaps on the ECO's paths, then the final database, DEF, netlist and SPEF
$(ECO_SLICE)/6_final.inputs: $(ECO_SLICE)/5_eco.odb $(ECO_SLICE_SCRIPTS)/finish.tcl $(ECO_SLICE_SCRIPTS)/fix.tcl \
    $(ECO_SLICE_SCRIPTS)/figures.tcl $(ECO_SLICE_COMMON) FORCE
	$(inputs_hash)

$(ECO_SLICE)/6_final.odb: $(ECO_SLICE)/6_final.inputs
	$(call eco_slice_session,$(ECO_SLICE_SCRIPTS)/finish.tcl,6_finish)
	$(call eco_slice_session,$(ECO_SLICE_SCRIPTS)/fix.tcl,6_fix)

# GDS from the DEF, as the base slice's is made; the technology file's LEF paths count from the DEF's folder
$(ECO_SLICE)/6_final.gds: $(ECO_SLICE)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(SLICE_PLATFORM)/KLayout/asap7.lyt \
	  --output $(ECO_SLICE)/klayout.lyt --lef-files $(SLICE_LEFS) --reference-dir $(ECO_SLICE)
	env GDS_ALLOW_EMPTY=fakeregfile_128x64 $(KLAYOUT) -zz -rd design_name=fmon_slice -rd in_def=$(ECO_SLICE)/6_final.def \
	  -rd in_files="$(SLICE_GDS_CELLS)" -rd seal_file= -rd out_file=$(ECO_SLICE)/6_final.new.gds -rd tech_file=$(ECO_SLICE)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(ECO_SLICE)/logs/6_gds.log 2>&1 \
	  || { tail -30 $(ECO_SLICE)/logs/6_gds.log; exit 1; }
	mv $(ECO_SLICE)/6_final.new.gds $@

# the slice's views for the top, one session a corner, by the top flow's script
ECO_SLICE_VIEWS := $(ECO_SLICE)/views
ECO_SLICE_VIEW_FILES := $(ECO_SLICE_VIEWS)/fmon_slice.lef $(addprefix $(ECO_SLICE_VIEWS)/fmon_slice_,slow.lib typical.lib fast.lib)

define eco_view_session
	env PROJECT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) FLOW_OUT=$(CURDIR)/$(ECO_SLICE) SLICE_VIEWS=$(CURDIR)/$(ECO_SLICE_VIEWS) \
	  ASAP7_USE_VT="$(TOP_VT)" VIEW_CORNER=$(1) SLICE_DB=$(CURDIR)/$(ECO_SLICE)/6_final.odb \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) flow/fmon_top/slice_views.tcl \
	  > $(ECO_SLICE)/logs/7_view_$(1).log 2>&1 || { tail -30 $(ECO_SLICE)/logs/7_view_$(1).log; exit 1; }
endef

$(ECO_SLICE_VIEWS)/views.inputs: $(ECO_SLICE)/6_final.odb flow/fmon_top/slice_views.tcl flow/fmon_top/setup.tcl \
    constraints/fmon_slice.func.sdc FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_SLICE)/6_final.spef $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SLICE_VIEW_FILES) &: $(ECO_SLICE_VIEWS)/views.inputs
	$(call eco_view_session,slow)
	$(call eco_view_session,typical)
	$(call eco_view_session,fast)

slice-eco: $(ECO_SLICE)/6_final.gds $(ECO_SLICE_VIEW_FILES)
	cat $(ECO_SLICE)/reports/eco/final.txt

# The top stays as built. Its database, DEF, netlist and SPEF are copied, and its GDS is streamed again
# from the copy with the ECO slice's GDS and abstract, since the technology file's LEF paths count from
# the DEF's folder. Sign-off compares the copy with the base top.
TOP_ECO_BASE ?= build/flow/fmon_top
ECO_TOP := build/eco/flow/fmon_top
ECO_TOP_COPIES = $(addprefix $(TOP_ECO_BASE)/6_final.,odb def v spef)
ECO_TOP_LEFS = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(CURDIR)/$(ECO_SLICE_VIEWS)/fmon_slice.lef
ECO_TOP_GDS_CELLS = $(foreach vt,L R SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(CURDIR)/$(ECO_SLICE)/6_final.gds

.PHONY: top-eco-gds

$(ECO_TOP)/6_final_gds.inputs: $(ECO_SLICE)/6_final.gds $(ECO_SLICE_VIEWS)/fmon_slice.lef mk/eco_flow.mk FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_TOP_COPIES) $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final_gds.inputs
	@mkdir -p $(ECO_TOP)/logs
	cp $(ECO_TOP_COPIES) $(ECO_TOP)/
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  --output $(ECO_TOP)/klayout.lyt --lef-files $(ECO_TOP_LEFS) --reference-dir $(ECO_TOP)
	env GDS_ALLOW_EMPTY=fakeregfile_128x64 $(KLAYOUT) -zz -rd design_name=fmon_top -rd in_def=$(ECO_TOP)/6_final.def \
	  -rd in_files="$(ECO_TOP_GDS_CELLS)" -rd seal_file= -rd out_file=$(ECO_TOP)/6_final.new.gds -rd tech_file=$(ECO_TOP)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(ECO_TOP)/logs/6_gds.log 2>&1 \
	  || { tail -30 $(ECO_TOP)/logs/6_gds.log; exit 1; }
	mv $(ECO_TOP)/6_final.new.gds $@

top-eco-gds: $(ECO_TOP)/6_final.gds

# Sign-off's equivalence leaves the flow hash's registers undecided between the base's mapping and the
# resynthesized one, so their next states are proved here by BDDs, and once with two of them swapped in
# a copy of the final netlist, which must fail.
ECO_PROVE_REGISTERS ?= u_hash.lookup_set* u_hash.lookup_tag*

define eco_prove
	env FLOW_HOME=$(FLOW_HOME) PROVE_OUT=$(CURDIR)/$(ECO_SLICE)/prove$(1) PROVE_REGISTERS="$(ECO_PROVE_REGISTERS)" \
	  PROVE_FINAL=$(ECO_SLICE)/6_final.v PROVE_SYNTH=$(ECO_SLICE)/1_synth.v $(2) \
	  yosys -q -l $(ECO_SLICE)/logs/prove$(1).log -c $(ECO_SLICE_SCRIPTS)/prove.tcl > $(ECO_SLICE)/logs/prove$(1).out 2>&1
endef

# The stand-in covers the sign-off run's equiv item 'registers' only where that run left exactly the
# proved registers undecided and found nothing different, so the proof is followed by that comparison
# with the ECO slice's sign-off run (make signoff's, in build/signoff/fmon_slice_eco).
ECO_EQUIV_RUN ?= build/signoff/fmon_slice_eco
ECO_SCOPE = python3 scripts/eco_equiv_scope.py --run $(ECO_EQUIV_RUN) --registers $(ECO_SLICE)/prove/registers.txt
ECO_SCOPE_FAULT := $(ECO_SLICE)/prove_scope_fault

# The final netlist is read as it stands, so these targets never start the ECO.
.PHONY: slice-eco-prove slice-eco-prove-fault
slice-eco-prove:
	test -f $(ECO_SLICE)/6_final.v || { echo "$(ECO_SLICE)/6_final.v is missing: make slice-eco writes it"; exit 1; }
	$(call eco_prove,,) || { tail -5 $(ECO_SLICE)/logs/prove.out; exit 1; }
	grep '^PASS' $(ECO_SLICE)/logs/prove.out
	$(ECO_SCOPE)

# two faults: two registers with swapped next states; then the sign-off run's list of unproved points
# with one register of the changed decision logic added, and with one hash register marked different
slice-eco-prove-fault:
	test -f $(ECO_SLICE)/6_final.v || { echo "$(ECO_SLICE)/6_final.v is missing: make slice-eco writes it"; exit 1; }
	if $(call eco_prove,_fault,PROVE_FAULT=1); then echo "the proof passed two swapped registers"; exit 1; fi
	grep -o 'FAIL: .*' $(ECO_SLICE)/logs/prove_fault.out
	rm -rf $(ECO_SCOPE_FAULT)
	mkdir -p $(ECO_SCOPE_FAULT)
	test -f $(ECO_EQUIV_RUN)/equiv/points.txt || { echo "$(ECO_EQUIV_RUN)/equiv/points.txt is missing"; exit 1; }
	cp $(ECO_EQUIV_RUN)/equiv/points.txt $(ECO_SCOPE_FAULT)/added.txt
	sed -n '1{s/u_hash\.lookup_[a-z]*\[[0-9]*\]/u_decision.fault_q/p}' $(ECO_EQUIV_RUN)/equiv/points.txt \
	  | grep u_decision.fault_q >> $(ECO_SCOPE_FAULT)/added.txt
	if $(ECO_SCOPE) --points $(ECO_SCOPE_FAULT)/added.txt > $(ECO_SCOPE_FAULT)/added.log 2>&1; then \
	  echo "the scope passed an undecided register outside the proof"; exit 1; fi
	grep 'FAIL: 1 undecided registers are not in the BDD proof: u_decision.fault_q' $(ECO_SCOPE_FAULT)/added.log
	sed '1s/undecided/different/' $(ECO_EQUIV_RUN)/equiv/points.txt > $(ECO_SCOPE_FAULT)/different.txt
	if $(ECO_SCOPE) --points $(ECO_SCOPE_FAULT)/different.txt > $(ECO_SCOPE_FAULT)/different.log 2>&1; then \
	  echo "the scope passed a register marked different"; exit 1; fi
	grep 'FAIL: 1 points differ' $(ECO_SCOPE_FAULT)/different.log
