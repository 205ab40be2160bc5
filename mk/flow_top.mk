NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad

TOP_FLOW := build/flow/fmon_top
TOP_ORFS := build/flowtop/orfs
TOP_CONFIG := flow/fmon_top/config.mk
TOP_VT := LVT RVT SLVT

# the platform overwrites DONT_USE_CELLS, so it goes on the command line. DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

include flow/fmon_top/sources.mk
TOP_SDC := constraints/fmon_top.func.sdc constraints/fmon_top.shift.sdc
TOP_SETTINGS := $(TOP_FLOW)/settings.txt
TOP_COMMON := flow/fmon_top/setup.tcl $(TOP_SDC) $(TOP_SETTINGS)

# slice views, written from the slice's final database and its extracted parasitics (a treed
# database such as 4_cts.odb serves while there is none). The slice's files are hashed by name and
# are never prerequisites, so that this flow can't start a slice stage.
SLICE_VIEWS := build/flow/fmon_slice/views
SLICE_VIEW_DB ?= build/flow/fmon_slice/6_final.odb
SLICE_VIEW_SOURCES := $(SLICE_VIEW_DB) $(if $(filter 6_%,$(notdir $(SLICE_VIEW_DB))),$(basename $(SLICE_VIEW_DB)).spef)
SLICE_VIEW_FILES := $(SLICE_VIEWS)/fmon_slice.lef $(addprefix $(SLICE_VIEWS)/fmon_slice_,slow.lib typical.lib fast.lib)

# a stage reruns when the content of its inputs changes, and only then is its .inputs file rewritten
define top_inputs_hash
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define top_session
	@mkdir -p $(TOP_FLOW)/logs
	env $(3) PROJECT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) FLOW_OUT=$(CURDIR)/$(TOP_FLOW) \
	  SLICE_VIEWS=$(CURDIR)/$(SLICE_VIEWS) ASAP7_USE_VT="$(TOP_VT)" \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) $(1) > $(TOP_FLOW)/logs/$(2).log 2>&1 \
	  || { tail -30 $(TOP_FLOW)/logs/$(2).log; exit 1; }
endef

.PHONY: top-views top-synth top-floorplan top-pdn top-scan top-global-place top-place FORCE
FORCE:

# The settings that this file passes to the stages, so that a change in them reruns the flow. The
# thread count is among them, because placement and routing results depend on it.
$(TOP_SETTINGS): FORCE
	@mkdir -p $(@D)
	@echo "threads: $(NUM_CORES)" > $@.new
	@echo "vt: $(TOP_VT)" >> $@.new
	@echo "dont use: $(TOP_DONT_USE)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# slice views, one session a corner
$(SLICE_VIEWS)/views.inputs: flow/fmon_top/slice_views.tcl flow/fmon_top/setup.tcl constraints/fmon_slice.func.sdc \
    $(TOP_SETTINGS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(SLICE_VIEW_SOURCES) $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SLICE_VIEW_FILES) &: $(SLICE_VIEWS)/views.inputs
	$(call top_session,flow/fmon_top/slice_views.tcl,0_slice_view_slow,VIEW_CORNER=slow SLICE_DB=$(CURDIR)/$(SLICE_VIEW_DB))
	$(call top_session,flow/fmon_top/slice_views.tcl,0_slice_view_typical,VIEW_CORNER=typical SLICE_DB=$(CURDIR)/$(SLICE_VIEW_DB))
	$(call top_session,flow/fmon_top/slice_views.tcl,0_slice_view_fast,VIEW_CORNER=fast SLICE_DB=$(CURDIR)/$(SLICE_VIEW_DB))

top-views: $(SLICE_VIEW_FILES)

# synthesis by ORFS, with the slice as a black box
$(TOP_FLOW)/1_synth.inputs: $(TOP_RTL) $(TOP_CONFIG) flow/fmon_top/sources.mk $(TOP_SDC) $(SLICE_VIEW_FILES) $(TOP_SETTINGS) FORCE
	$(top_inputs_hash)

# The kit flow runs with one job: under CI's job server it ran two of its Yosys steps at once, which
# raced on their memory list (mem.json) and stopped synthesis. The other kit flow calls do the same.
$(TOP_FLOW)/1_synth.odb: $(TOP_FLOW)/1_synth.inputs
	rm -rf $(TOP_ORFS)
	@mkdir -p $(TOP_FLOW)/logs
	$(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(TOP_ORFS)) \
	  SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) NUM_CORES=$(NUM_CORES) ASAP7_USE_VT="$(TOP_VT)" \
	  DONT_USE_CELLS="$(TOP_DONT_USE)" synth \
	  > $(TOP_FLOW)/logs/1_synth.log 2>&1 || { tail -30 $(TOP_FLOW)/logs/1_synth.log; exit 1; }
	cp $(TOP_ORFS)/results/asap7/fmon_top/base/1_2_yosys.v $(TOP_FLOW)/1_synth.v
	cp $(TOP_ORFS)/reports/asap7/fmon_top/base/synth_stat.txt $(TOP_FLOW)/1_synth_stat.txt
	cp $(TOP_ORFS)/results/asap7/fmon_top/base/1_synth.odb $@

top-synth: $(TOP_FLOW)/1_synth.odb

# floorplan, power grid, scan flops
$(TOP_FLOW)/2_1_floorplan.inputs: $(TOP_FLOW)/1_synth.odb flow/fmon_top/floorplan.tcl flow/fmon_top/tracks.tcl $(TOP_COMMON) FORCE
	$(top_inputs_hash)

$(TOP_FLOW)/2_1_floorplan.odb: $(TOP_FLOW)/2_1_floorplan.inputs
	$(call top_session,flow/fmon_top/floorplan.tcl,2_1_floorplan)

$(TOP_FLOW)/2_2_pdn.inputs: $(TOP_FLOW)/2_1_floorplan.odb flow/fmon_top/pdn.tcl $(TOP_COMMON) FORCE
	$(top_inputs_hash)

$(TOP_FLOW)/2_2_pdn.odb: $(TOP_FLOW)/2_2_pdn.inputs
	$(call top_session,flow/fmon_top/pdn.tcl,2_2_pdn)

$(TOP_FLOW)/2_3_scan.inputs: $(TOP_FLOW)/2_2_pdn.odb flow/fmon_top/scan.tcl $(TOP_COMMON) FORCE
	$(top_inputs_hash)

$(TOP_FLOW)/2_3_scan.odb: $(TOP_FLOW)/2_3_scan.inputs
	$(call top_session,flow/fmon_top/scan.tcl,2_3_scan)

top-floorplan: $(TOP_FLOW)/2_1_floorplan.odb
top-pdn: $(TOP_FLOW)/2_2_pdn.odb
top-scan: $(TOP_FLOW)/2_3_scan.odb

# placement, then the timing and layout report of the placed top
$(TOP_FLOW)/3_1_global_place.inputs: $(TOP_FLOW)/2_3_scan.odb flow/fmon_top/global_place.tcl \
    flow/fmon_top/stitch.tcl $(TOP_COMMON) FORCE
	$(top_inputs_hash)

$(TOP_FLOW)/3_1_global_place.odb: $(TOP_FLOW)/3_1_global_place.inputs
	$(call top_session,flow/fmon_top/global_place.tcl,3_1_global_place)

$(TOP_FLOW)/3_2_detail_place.inputs: $(TOP_FLOW)/3_1_global_place.odb flow/fmon_top/detail_place.tcl \
    flow/fmon_top/report.tcl flow/fmon_top/figures.tcl flow/fmon_top/tracks.tcl flow/fmon_top/image.py $(TOP_COMMON) FORCE
	$(top_inputs_hash)

$(TOP_FLOW)/3_2_detail_place.odb: $(TOP_FLOW)/3_2_detail_place.inputs
	$(call top_session,flow/fmon_top/detail_place.tcl,3_2_detail_place)
	$(call top_session,flow/fmon_top/report.tcl,3_2_report_func,REPORT_MODE=func)
	$(call top_session,flow/fmon_top/report.tcl,3_2_report_shift,REPORT_MODE=shift)

top-global-place: $(TOP_FLOW)/3_1_global_place.odb
top-place: $(TOP_FLOW)/3_2_detail_place.odb

# clock trees of both clocks, with setup and hold repair in func mode and hold repair in shift mode
.PHONY: top-cts top-global-route top-clock-alone top-clock-chains top-route top-hold-fix top-final
$(TOP_FLOW)/4_cts.inputs: $(TOP_FLOW)/3_2_detail_place.odb flow/fmon_top/cts.tcl flow/fmon_top/clock_report.tcl \
    flow/fmon_top/clock_balance.tcl flow/fmon_top/shift_hold.tcl $(SLICE_VIEW_FILES) $(TOP_COMMON) FORCE
	$(top_inputs_hash)

$(TOP_FLOW)/4_cts.odb: $(TOP_FLOW)/4_cts.inputs
	$(call top_session,flow/fmon_top/cts.tcl,4_1_cts)
	$(call top_session,flow/fmon_top/shift_hold.tcl,4_2_shift_hold,HOLD_IN=4_1_cts HOLD_OUT=4_cts)

top-cts: $(TOP_FLOW)/4_cts.odb

# routing; global routing stops on overflow and detailed routing on any violation
$(TOP_FLOW)/5_1_global_route.inputs: $(TOP_FLOW)/4_cts.odb flow/fmon_top/global_route.tcl flow/fmon_top/route_layers.tcl flow/fmon_top/clock_guides.tcl flow/fmon_top/clock_report.tcl \
    flow/fmon_top/clock_balance.tcl $(SLICE_VIEW_FILES) $(TOP_COMMON) FORCE
	$(top_inputs_hash)

$(TOP_FLOW)/5_1_global_route.odb: $(TOP_FLOW)/5_1_global_route.inputs
	$(call top_session,flow/fmon_top/global_route.tcl,5_1_global_route)

$(TOP_FLOW)/5_2_detail_route.inputs: $(TOP_FLOW)/5_1_clock_chains.odb flow/fmon_top/detail_route.tcl $(TOP_COMMON) FORCE
	$(top_inputs_hash)

$(TOP_FLOW)/5_2_detail_route.odb: $(TOP_FLOW)/5_2_detail_route.inputs
	$(call top_session,flow/fmon_top/detail_route.tcl,5_2_detail_route)

top-global-route: $(TOP_FLOW)/5_1_global_route.odb

# the clock nets routed alone with the global route's guides and extracted, to judge the tree before
# any signal net is routed beside it
$(TOP_FLOW)/5_1_clock_alone.inputs: $(TOP_FLOW)/5_1_global_route.odb flow/fmon_top/clock_alone.tcl flow/fmon_top/clock_alone_report.tcl \
    flow/fmon_top/extract.tcl flow/fmon_top/clock_report.tcl flow/fmon_top/clock_balance.tcl $(SLICE_VIEW_FILES) $(TOP_COMMON) FORCE
	$(top_inputs_hash)

$(TOP_FLOW)/5_1_clock_alone.odb: $(TOP_FLOW)/5_1_clock_alone.inputs
	$(call top_session,flow/fmon_top/clock_alone.tcl,5_1_clock_alone)
	$(call top_session,flow/fmon_top/extract.tcl,5_1_clock_alone_extract,EXTRACT_STAGE=5_1_clock_alone)
	$(call top_session,flow/fmon_top/clock_alone_report.tcl,5_1_clock_alone_report)

top-clock-alone: $(TOP_FLOW)/5_1_clock_alone.odb

# the chains of the north region and the links set again on those extracted routes
$(TOP_FLOW)/5_1_clock_chains.inputs: $(TOP_FLOW)/5_1_clock_alone.odb $(TOP_FLOW)/5_1_global_route.odb flow/fmon_top/clock_chains.tcl \
    flow/fmon_top/route_layers.tcl flow/fmon_top/clock_guides.tcl flow/fmon_top/clock_report.tcl flow/fmon_top/clock_balance.tcl \
    $(SLICE_VIEW_FILES) $(TOP_COMMON) FORCE
	$(top_inputs_hash)

$(TOP_FLOW)/5_1_clock_chains.odb: $(TOP_FLOW)/5_1_clock_chains.inputs
	$(call top_session,flow/fmon_top/clock_chains.tcl,5_1_clock_chains)

top-clock-chains: $(TOP_FLOW)/5_1_clock_chains.odb
top-route: $(TOP_FLOW)/5_2_detail_route.odb

# The slices' views corrected pin by pin to flat timing (slice_calibration.tcl), on a stage's netlist
# and extracted parasitics with the slice's final netlist and parasitics: both corners side by side,
# each in runs of its own with 4 threads. $(1) is the stage, $(2) the log's name.
SLICE_NETLIST ?= build/flow/fmon_slice/6_final.v
SLICE_SPEF ?= build/flow/fmon_slice/6_final.spef
CALIBRATION_FILES := flow/fmon_top/slice_calibration.tcl flow/fmon_top/slice_sdf.tcl flow/fmon_top/write_netlist.tcl

define top_calibration
	@mkdir -p $(TOP_FLOW)/logs
	rm -rf $(TOP_FLOW)/calibration/$(1)
	pids=; for corner in slow fast; do \
	  env PROJECT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) ASAP7_USE_VT="$(TOP_VT)" CALIBRATION_CORNER=$$corner \
	    CALIBRATION_DIR=$(CURDIR)/$(TOP_FLOW)/calibration/$(1) TOP_NETLIST=$(CURDIR)/$(TOP_FLOW)/$(1).v \
	    TOP_SPEF=$(CURDIR)/$(TOP_FLOW)/$(1).spef SLICE_NETLIST=$(CURDIR)/$(SLICE_NETLIST) SLICE_SPEF=$(CURDIR)/$(SLICE_SPEF) \
	    SLICE_VIEWS=$(CURDIR)/$(SLICE_VIEWS) sta -no_init -no_splash -exit flow/fmon_top/slice_calibration.tcl \
	    > $(TOP_FLOW)/logs/$(2)_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	if [ $$failed != 0 ]; then tail -n 15 $(TOP_FLOW)/logs/$(2)_slow.log $(TOP_FLOW)/logs/$(2)_fast.log; exit 1; fi
endef

# hold repaired on the extracted routes: only the new buffers are placed and only their nets routed
$(TOP_FLOW)/5_4_hold_fix.inputs: $(TOP_FLOW)/5_2_detail_route.odb flow/fmon_top/hold_fix.tcl flow/fmon_top/route_layers.tcl flow/fmon_top/extract.tcl flow/fmon_top/clock_report.tcl \
    flow/fmon_top/clock_balance.tcl flow/fmon_top/chain_fix.tcl $(CALIBRATION_FILES) $(SLICE_VIEW_FILES) $(TOP_COMMON) FORCE
	$(top_inputs_hash)

$(TOP_FLOW)/5_4_hold_fix.odb: $(TOP_FLOW)/5_4_hold_fix.inputs
	$(call top_session,flow/fmon_top/extract.tcl,5_4_extract,EXTRACT_STAGE=5_2_detail_route)
	$(call top_session,flow/fmon_top/write_netlist.tcl,5_4_netlist,NETLIST_STAGE=5_2_detail_route)
	$(call top_calibration,5_2_detail_route,5_4_calibration)
	$(call top_session,flow/fmon_top/hold_fix.tcl,5_4_hold_fix)

top-hold-fix: $(TOP_FLOW)/5_4_hold_fix.odb

# slew repaired on the extracted routes of the hold fix, in the same way
$(TOP_FLOW)/5_5_slew_fix.inputs: $(TOP_FLOW)/5_4_hold_fix.odb flow/fmon_top/slew_fix.tcl flow/fmon_top/route_layers.tcl flow/fmon_top/extract.tcl flow/fmon_top/clock_report.tcl \
    $(SLICE_VIEW_FILES) $(TOP_COMMON) FORCE
	$(top_inputs_hash)

$(TOP_FLOW)/5_5_slew_fix.odb: $(TOP_FLOW)/5_5_slew_fix.inputs
	$(call top_session,flow/fmon_top/extract.tcl,5_5_extract,EXTRACT_STAGE=5_4_hold_fix)
	$(call top_session,flow/fmon_top/slew_fix.tcl,5_5_slew_fix)

# final database, DEF, netlist and parasitics, then the reports of both modes with extracted parasitics
$(TOP_FLOW)/6_final.inputs: $(TOP_FLOW)/5_5_slew_fix.odb flow/fmon_top/finish.tcl flow/fmon_top/hold_swap.tcl $(CALIBRATION_FILES) \
    flow/fmon_top/final_report.tcl \
    flow/fmon_top/figures.tcl flow/fmon_top/clock_report.tcl flow/fmon_top/clock_balance.tcl flow/fmon_top/chain_fix.tcl flow/fmon_top/chain_bound.tcl \
    flow/fmon_top/tracks.tcl flow/fmon_top/image.py $(SLICE_VIEW_FILES) $(TOP_COMMON) FORCE
	$(top_inputs_hash)

$(TOP_FLOW)/6_final.odb: $(TOP_FLOW)/6_final.inputs
	$(call top_session,flow/fmon_top/finish.tcl,6_1_finish)
	$(call top_calibration,6_final,6_1_calibration)
	$(call top_session,flow/fmon_top/hold_swap.tcl,6_1_hold_swap)
	$(call top_session,flow/fmon_top/final_report.tcl,6_2_report_func,REPORT_MODE=func)
	$(call top_session,flow/fmon_top/final_report.tcl,6_2_report_shift,REPORT_MODE=shift)

# GDS from the DEF by KLayout, with the kit's cell layouts and the slice's own GDS, whose way memories
# have none. The technology file's LEF paths count from the DEF's folder. The slice's GDS is hashed by
# name, never built here.
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_LEFS := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(CURDIR)/$(SLICE_VIEWS)/fmon_slice.lef
SLICE_GDS ?= build/flow/fmon_slice/6_final.gds
TOP_GDS_CELLS := $(foreach vt,L R SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(CURDIR)/$(SLICE_GDS)
KLAYOUT ?= klayout
PYTHON_EXE ?= python3

$(TOP_FLOW)/6_final_gds.inputs: $(TOP_FLOW)/6_final.odb mk/flow_top.mk FORCE
	@mkdir -p $(@D)
	@sha256sum $(SLICE_GDS) $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_FLOW)/6_final.gds: $(TOP_FLOW)/6_final_gds.inputs
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  --output $(TOP_FLOW)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP_FLOW)
	env GDS_ALLOW_EMPTY=fakeregfile_128x64 $(KLAYOUT) -zz -rd design_name=fmon_top -rd in_def=$(TOP_FLOW)/6_final.def \
	  -rd in_files="$(TOP_GDS_CELLS)" -rd seal_file= -rd out_file=$(TOP_FLOW)/6_final.new.gds -rd tech_file=$(TOP_FLOW)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(TOP_FLOW)/logs/6_3_gds.log 2>&1 \
	  || { tail -30 $(TOP_FLOW)/logs/6_3_gds.log; exit 1; }
	mv $(TOP_FLOW)/6_final.new.gds $@

top-final: $(TOP_FLOW)/6_final.gds
	cat $(TOP_FLOW)/reports/6_final/summary_func.txt $(TOP_FLOW)/reports/6_final/summary_shift.txt
