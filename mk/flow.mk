NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad

SLICE_FLOW := build/flow/fmon_slice
SLICE_ORFS := build/flow/orfs/fmon_slice
SLICE_CONFIG := flow/fmon_slice/config.mk
SLICE_VT := LVT RVT SLVT

# the platform overwrites DONT_USE_CELLS, so it goes on the command line. DFFHQx4 has no scan twin.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

include flow/fmon_slice/sources.mk
SLICE_SDC := constraints/fmon_slice.func.sdc constraints/fmon_slice.shift.sdc
SLICE_SETTINGS := $(SLICE_FLOW)/settings.txt
SLICE_COMMON := flow/fmon_slice/setup.tcl $(SLICE_SDC) $(SLICE_SETTINGS)

# a stage reruns when the content of its inputs changes; each .inputs file is rewritten only then
define inputs_hash
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define slice_stage
	@mkdir -p $(SLICE_FLOW)/logs
	env $(3) PROJECT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) FLOW_OUT=$(CURDIR)/$(SLICE_FLOW) ASAP7_USE_VT="$(SLICE_VT)" \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) $(1) > $(SLICE_FLOW)/logs/$(2).log 2>&1 \
	  || { tail -30 $(SLICE_FLOW)/logs/$(2).log; exit 1; }
endef

.PHONY: slice-synth slice-floorplan slice-pdn slice-scan slice-global-place slice-place slice-report FORCE
FORCE:

# the settings that this file passes to the stages, so that a change in them reruns the flow
$(SLICE_SETTINGS): FORCE
	@mkdir -p $(@D)
	@echo "vt: $(SLICE_VT)" > $@.new
	@echo "dont use: $(SLICE_DONT_USE)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis by ORFS
$(SLICE_FLOW)/1_synth.inputs: $(SLICE_RTL) $(SLICE_CONFIG) flow/fmon_slice/sources.mk $(SLICE_SDC) $(SLICE_SETTINGS) FORCE
	$(inputs_hash)

$(SLICE_FLOW)/1_synth.odb: $(SLICE_FLOW)/1_synth.inputs
	rm -rf $(SLICE_ORFS)
	@mkdir -p $(SLICE_FLOW)/logs
	$(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(SLICE_CONFIG)) WORK_HOME=$(abspath $(SLICE_ORFS)) \
	  NUM_CORES=$(NUM_CORES) ASAP7_USE_VT="$(SLICE_VT)" DONT_USE_CELLS="$(SLICE_DONT_USE)" synth \
	  > $(SLICE_FLOW)/logs/1_synth.log 2>&1 || { tail -30 $(SLICE_FLOW)/logs/1_synth.log; exit 1; }
	cp $(SLICE_ORFS)/results/asap7/fmon_slice/base/1_2_yosys.v $(SLICE_FLOW)/1_synth.v
	cp $(SLICE_ORFS)/reports/asap7/fmon_slice/base/synth_stat.txt $(SLICE_FLOW)/1_synth_stat.txt
	cp $(SLICE_ORFS)/results/asap7/fmon_slice/base/1_synth.odb $@

slice-synth: $(SLICE_FLOW)/1_synth.odb

# floorplan, power grid, scan flops
$(SLICE_FLOW)/2_1_floorplan.inputs: $(SLICE_FLOW)/1_synth.odb flow/fmon_slice/floorplan.tcl $(SLICE_COMMON) FORCE
	$(inputs_hash)

$(SLICE_FLOW)/2_1_floorplan.odb: $(SLICE_FLOW)/2_1_floorplan.inputs
	$(call slice_stage,flow/fmon_slice/floorplan.tcl,2_1_floorplan)

$(SLICE_FLOW)/2_2_pdn.inputs: $(SLICE_FLOW)/2_1_floorplan.odb flow/fmon_slice/pdn.tcl $(SLICE_COMMON) FORCE
	$(inputs_hash)

$(SLICE_FLOW)/2_2_pdn.odb: $(SLICE_FLOW)/2_2_pdn.inputs
	$(call slice_stage,flow/fmon_slice/pdn.tcl,2_2_pdn)

$(SLICE_FLOW)/2_3_scan.inputs: $(SLICE_FLOW)/2_2_pdn.odb flow/fmon_slice/scan.tcl $(SLICE_COMMON) FORCE
	$(inputs_hash)

$(SLICE_FLOW)/2_3_scan.odb: $(SLICE_FLOW)/2_3_scan.inputs
	$(call slice_stage,flow/fmon_slice/scan.tcl,2_3_scan)

slice-floorplan: $(SLICE_FLOW)/2_1_floorplan.odb
slice-pdn: $(SLICE_FLOW)/2_2_pdn.odb
slice-scan: $(SLICE_FLOW)/2_3_scan.odb

# placement; global placement ends with the flow checks of both modes, which CI runs
$(SLICE_FLOW)/3_1_global_place.inputs: $(SLICE_FLOW)/2_3_scan.odb flow/fmon_slice/global_place.tcl flow/fmon_slice/scan_enable_tree.tcl \
    flow/fmon_slice/stitch.tcl flow/fmon_slice/check.tcl $(SLICE_COMMON) FORCE
	$(inputs_hash)

$(SLICE_FLOW)/3_1_global_place.odb: $(SLICE_FLOW)/3_1_global_place.inputs
	$(call slice_stage,flow/fmon_slice/global_place.tcl,3_1_global_place)
	$(call slice_stage,flow/fmon_slice/check.tcl,3_1_check_func,CHECK_MODE=func)
	$(call slice_stage,flow/fmon_slice/check.tcl,3_1_check_shift,CHECK_MODE=shift)
	mv $(SLICE_FLOW)/3_1_global_place.unchecked.odb $@

$(SLICE_FLOW)/3_2_detail_place.inputs: $(SLICE_FLOW)/3_1_global_place.odb flow/fmon_slice/detail_place.tcl $(SLICE_COMMON) FORCE
	$(inputs_hash)

$(SLICE_FLOW)/3_2_detail_place.odb: $(SLICE_FLOW)/3_2_detail_place.inputs
	$(call slice_stage,flow/fmon_slice/detail_place.tcl,3_2_detail_place)

slice-global-place: $(SLICE_FLOW)/3_1_global_place.odb
slice-place: $(SLICE_FLOW)/3_2_detail_place.odb

# reports of the placed slice: paths, counts, congestion from a trial global route, a picture
$(SLICE_FLOW)/reports/3_2_detail_place/summary.txt: $(SLICE_FLOW)/3_2_detail_place.odb flow/fmon_slice/report.tcl flow/fmon_slice/image.py
	$(call slice_stage,flow/fmon_slice/report.tcl,3_2_report,REPORT_STAGE=3_2_detail_place)

slice-report: $(SLICE_FLOW)/reports/3_2_detail_place/summary.txt
	cat $<

# floorplan and scan targets on the placed slice, and once on a copy with a memory turned, which must fail
.PHONY: slice-check-floorplan slice-check-floorplan-damaged slice-ci
slice-check-floorplan: $(SLICE_FLOW)/3_2_detail_place.odb
	$(OPENROAD) -python -no_init -no_splash scripts/check_floorplan.py $< --stage place

# what CI runs of the slice: the flow through global placement with its checks, then the floorplan check
slice-ci: $(SLICE_FLOW)/3_1_global_place.odb
	$(OPENROAD) -python -no_init -no_splash scripts/check_floorplan.py $< --stage global

slice-check-floorplan-damaged: $(SLICE_FLOW)/3_2_detail_place.odb
	env DAMAGE_IN=$< DAMAGE_OUT=$(SLICE_FLOW)/damaged.odb DAMAGE_KIND=rotate $(OPENROAD) -no_init -no_splash -exit flow/fmon_slice/damage.tcl \
	  > $(SLICE_FLOW)/logs/damage.log 2>&1
	if $(OPENROAD) -python -no_init -no_splash scripts/check_floorplan.py $(SLICE_FLOW)/damaged.odb --stage place \
	    > $(SLICE_FLOW)/logs/check_damaged.log 2>&1; then \
	  echo "the floorplan check passed a memory turned to R0"; exit 1; fi
	grep "FAIL: .* is R0, not MY" $(SLICE_FLOW)/logs/check_damaged.log

# the flow checks, once on each kind of bad input: a constraint that matches nothing, an unconstrained
# endpoint, a memory on the rows and a cell off its supply
SLICE_BAD := $(SLICE_FLOW)/bad

define expect_check_failure
	if env CHECK_MODE=func $(1) PROJECT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) FLOW_OUT=$(CURDIR)/$(SLICE_FLOW) ASAP7_USE_VT="$(SLICE_VT)" \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) flow/fmon_slice/check.tcl > $(SLICE_BAD)/$(2).log 2>&1; then \
	  echo "the flow check passed $(2)"; exit 1; fi
	grep -m1 "$(3)" $(SLICE_BAD)/$(2).log
endef

.PHONY: slice-flow-check-damaged
slice-flow-check-damaged: $(SLICE_FLOW)/3_1_global_place.odb
	@mkdir -p $(SLICE_BAD)
	cp constraints/fmon_slice.func.sdc $(SLICE_BAD)/unmatched.sdc
	echo "set_load 5 [get_ports no_such_port]" >> $(SLICE_BAD)/unmatched.sdc
	$(call expect_check_failure,CHECK_DB=$(CURDIR)/$< CHECK_SDC=$(CURDIR)/$(SLICE_BAD)/unmatched.sdc,unmatched,not found)
	grep -v "get_ports event_\*" constraints/fmon_slice.func.sdc > $(SLICE_BAD)/unconstrained.sdc
	$(call expect_check_failure,CHECK_DB=$(CURDIR)/$< CHECK_SDC=$(CURDIR)/$(SLICE_BAD)/unconstrained.sdc,unconstrained,FAIL: check_setup)
	env DAMAGE_IN=$< DAMAGE_OUT=$(SLICE_BAD)/overlap.odb DAMAGE_KIND=overlap $(OPENROAD) -no_init -no_splash -exit flow/fmon_slice/damage.tcl > $(SLICE_BAD)/overlap_damage.log 2>&1
	$(call expect_check_failure,CHECK_DB=$(CURDIR)/$(SLICE_BAD)/overlap.odb,overlap,stands on row)
	env DAMAGE_IN=$< DAMAGE_OUT=$(SLICE_BAD)/supply.odb DAMAGE_KIND=supply $(OPENROAD) -no_init -no_splash -exit flow/fmon_slice/damage.tcl > $(SLICE_BAD)/supply_damage.log 2>&1
	$(call expect_check_failure,CHECK_DB=$(CURDIR)/$(SLICE_BAD)/supply.odb,supply,is not on a POWER net)

# clock tree, with setup and hold repair at both corners
.PHONY: slice-cts slice-global-route slice-route slice-final
$(SLICE_FLOW)/4_cts.inputs: $(SLICE_FLOW)/3_2_detail_place.odb flow/fmon_slice/cts.tcl $(SLICE_COMMON) FORCE
	$(inputs_hash)

$(SLICE_FLOW)/4_cts.odb: $(SLICE_FLOW)/4_cts.inputs
	$(call slice_stage,flow/fmon_slice/cts.tcl,4_cts)

slice-cts: $(SLICE_FLOW)/4_cts.odb

# routing; global routing stops on overflow and detailed routing on any violation
$(SLICE_FLOW)/5_1_global_route.inputs: $(SLICE_FLOW)/4_cts.odb flow/fmon_slice/global_route.tcl flow/fmon_slice/global_repair.tcl \
    flow/fmon_slice/restitch.tcl flow/fmon_slice/clocked.tcl $(SLICE_COMMON) FORCE
	$(inputs_hash)

# the repair reads the balanced tree in a session of its own, so that the port budgets follow it
$(SLICE_FLOW)/5_1_global_route.odb: $(SLICE_FLOW)/5_1_global_route.inputs
	$(call slice_stage,flow/fmon_slice/global_route.tcl,5_1_global_route)
	$(call slice_stage,flow/fmon_slice/global_repair.tcl,5_1_global_repair)

$(SLICE_FLOW)/5_2_detail_route.inputs: $(SLICE_FLOW)/5_1_global_route.odb flow/fmon_slice/detail_route.tcl $(SLICE_COMMON) FORCE
	$(inputs_hash)

$(SLICE_FLOW)/5_2_detail_route.odb: $(SLICE_FLOW)/5_2_detail_route.inputs
	$(call slice_stage,flow/fmon_slice/detail_route.tcl,5_2_detail_route)

slice-global-route: $(SLICE_FLOW)/5_1_global_route.odb
slice-route: $(SLICE_FLOW)/5_2_detail_route.odb

# parasitics, hold by cell flavour with them, then the final database, DEF and netlist
$(SLICE_FLOW)/6_final.inputs: $(SLICE_FLOW)/5_2_detail_route.odb flow/fmon_slice/finish.tcl flow/fmon_slice/hold_swap.tcl \
    flow/fmon_slice/clocked.tcl $(SLICE_COMMON) FORCE
	$(inputs_hash)

$(SLICE_FLOW)/6_final.odb: $(SLICE_FLOW)/6_final.inputs
	$(call slice_stage,flow/fmon_slice/finish.tcl,6_finish)
	$(call slice_stage,flow/fmon_slice/hold_swap.tcl,6_hold_swap)

# the report with extracted parasitics at both corners
$(SLICE_FLOW)/reports/6_final/summary.txt: $(SLICE_FLOW)/6_final.odb flow/fmon_slice/final_report.tcl flow/fmon_slice/clocked.tcl \
    flow/fmon_slice/image.py
	$(call slice_stage,flow/fmon_slice/final_report.tcl,6_report)

# GDS from the DEF by KLayout, with the kit's cell layouts; the way memories have none. The
# technology file's LEF paths count from the DEF's folder.
SLICE_PLATFORM := $(FLOW_HOME)/platforms/asap7
SLICE_LEFS := $(SLICE_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(SLICE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(SLICE_PLATFORM)/lef/fakeregfile_128x64.lef
SLICE_GDS_CELLS := $(foreach vt,L R SL,$(SLICE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT ?= klayout
PYTHON_EXE ?= python3

$(SLICE_FLOW)/6_final.gds: $(SLICE_FLOW)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(SLICE_PLATFORM)/KLayout/asap7.lyt \
	  --output $(SLICE_FLOW)/klayout.lyt --lef-files $(SLICE_LEFS) --reference-dir $(SLICE_FLOW)
	env GDS_ALLOW_EMPTY=fakeregfile_128x64 $(KLAYOUT) -zz -rd design_name=fmon_slice -rd in_def=$(SLICE_FLOW)/6_final.def \
	  -rd in_files="$(SLICE_GDS_CELLS)" -rd seal_file= -rd out_file=$(SLICE_FLOW)/6_final.new.gds -rd tech_file=$(SLICE_FLOW)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(SLICE_FLOW)/logs/6_gds.log 2>&1 \
	  || { tail -30 $(SLICE_FLOW)/logs/6_gds.log; exit 1; }
	mv $(SLICE_FLOW)/6_final.new.gds $@

slice-final: $(SLICE_FLOW)/6_final.gds $(SLICE_FLOW)/reports/6_final/summary.txt
	cat $(SLICE_FLOW)/reports/6_final/summary.txt
