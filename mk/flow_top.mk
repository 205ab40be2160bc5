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
TOP_COMMON := flow/fmon_top/setup.tcl $(TOP_SDC) mk/flow_top.mk

# slice views, written from the slice's placed database
SLICE_VIEWS := build/flow/fmon_slice/views
SLICE_VIEW_DB ?= build/flow/fmon_slice/3_2_detail_place.odb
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

# slice views, one session a corner
$(SLICE_VIEWS)/views.inputs: $(SLICE_VIEW_DB) flow/fmon_top/slice_views.tcl flow/fmon_top/setup.tcl \
    constraints/fmon_slice.func.sdc mk/flow_top.mk FORCE
	$(top_inputs_hash)

$(SLICE_VIEW_FILES) &: $(SLICE_VIEWS)/views.inputs
	$(call top_session,flow/fmon_top/slice_views.tcl,0_slice_view_slow,VIEW_CORNER=slow SLICE_DB=$(CURDIR)/$(SLICE_VIEW_DB))
	$(call top_session,flow/fmon_top/slice_views.tcl,0_slice_view_typical,VIEW_CORNER=typical SLICE_DB=$(CURDIR)/$(SLICE_VIEW_DB))
	$(call top_session,flow/fmon_top/slice_views.tcl,0_slice_view_fast,VIEW_CORNER=fast SLICE_DB=$(CURDIR)/$(SLICE_VIEW_DB))

top-views: $(SLICE_VIEW_FILES)

# synthesis by ORFS, with the slice as a black box
$(TOP_FLOW)/1_synth.inputs: $(TOP_RTL) $(TOP_CONFIG) flow/fmon_top/sources.mk $(TOP_SDC) $(SLICE_VIEW_FILES) mk/flow_top.mk FORCE
	$(top_inputs_hash)

$(TOP_FLOW)/1_synth.odb: $(TOP_FLOW)/1_synth.inputs
	rm -rf $(TOP_ORFS)
	@mkdir -p $(TOP_FLOW)/logs
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(TOP_ORFS)) \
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
    flow/fmon_top/report.tcl flow/fmon_top/tracks.tcl flow/fmon_top/image.py $(TOP_COMMON) FORCE
	$(top_inputs_hash)

$(TOP_FLOW)/3_2_detail_place.odb: $(TOP_FLOW)/3_2_detail_place.inputs
	$(call top_session,flow/fmon_top/detail_place.tcl,3_2_detail_place)
	$(call top_session,flow/fmon_top/report.tcl,3_2_report_func,REPORT_MODE=func)
	$(call top_session,flow/fmon_top/report.tcl,3_2_report_shift,REPORT_MODE=shift)

top-global-place: $(TOP_FLOW)/3_1_global_place.odb
top-place: $(TOP_FLOW)/3_2_detail_place.odb
