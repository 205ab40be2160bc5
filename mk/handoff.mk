HANDOFF_OUT := build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_PYTHON ?= python3
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast

# base revision: the flow's final files and the sign-off runs of both levels
HANDOFF_SLICE_DIR ?= $(SLICE_FLOW)
HANDOFF_SLICE_VIEWS ?= $(HANDOFF_SLICE_DIR)/views
HANDOFF_TOP_DIR ?= $(TOP_FLOW)
HANDOFF_SLICE_SIGNOFF ?= build/signoff/fmon_slice
HANDOFF_TOP_SIGNOFF ?= build/signoff/fmon_top

# retransmission revision: the ECO slice, the top built around it, and their own sign-off runs
HANDOFF_ECO_SLICE_DIR ?= build/eco/flow/fmon_slice
HANDOFF_ECO_SLICE_VIEWS ?= $(HANDOFF_ECO_SLICE_DIR)/views
HANDOFF_ECO_TOP_DIR ?= build/eco/flow/fmon_top
HANDOFF_ECO_SLICE_SIGNOFF ?= build/signoff/fmon_slice_eco
HANDOFF_ECO_TOP_SIGNOFF ?= build/signoff/fmon_top_eco

.PHONY: handoff handoff-base handoff-retransmission handoff-fault port-paths

handoff: handoff-base handoff-retransmission

# $(1) source, which must exist once its prerequisites are made
define handoff_copy
	@test -f $(1) || { echo "handoff: missing $(1)"; exit 1; }
	@mkdir -p $(@D)
	cp $(1) $@
endef

# $(1) level, $(2) mode, $(3) corner, $(4) database, $(5) slice view, $(6) report, $(7) constraints to write
define handoff_timing
	@mkdir -p $(dir $(6))
	env PROJECT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
	  HANDOFF_DB=$(4) HANDOFF_SPEF=$(basename $(4)).spef HANDOFF_SLICE_LIB=$(5) HANDOFF_REPORT=$(6) HANDOFF_SDC_OUT=$(7) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(HANDOFF_THREADS) scripts/handoff_timing.tcl > $(6:.rpt=.log) 2>&1 \
	  || { tail -20 $(6:.rpt=.log); echo "handoff: timing of $(1) in $(2) at $(3) failed, see $(6:.rpt=.log)"; exit 1; }
	grep -E '^(setup|hold):' $(6)
endef

# The rules of one revision. $(1) revision, $(2) slice flow folder, $(3) slice views, $(4) top flow
# folder, $(5) and $(6) the sign-off runs of the slice and the top.
define handoff_revision
handoff_$(1) := $(HANDOFF_OUT)/$(1)
handoff_$(1)_files := $$(addprefix fmon_slice/,fmon_slice.lef fmon_slice.gds fmon_slice.v fmon_slice.spef \
    $$(foreach corner,$(HANDOFF_CORNERS),fmon_slice_$$(corner).lib) $$(foreach mode,$(HANDOFF_MODES),fmon_slice.$$(mode).sdc)) \
  $$(addprefix fmon_top/,fmon_top.gds fmon_top.v fmon_top.spef $$(foreach mode,$(HANDOFF_MODES),fmon_top.$$(mode).sdc)) \
  $$(foreach level,fmon_slice fmon_top,$$(foreach mode,$(HANDOFF_MODES),$$(foreach corner,$(HANDOFF_CORNERS),timing/$$(level).$$(mode).$$(corner).rpt))) \
  $$(foreach level,fmon_slice fmon_top,ir/$$(level).summary.txt $$(foreach net,VDD VSS,ir/$$(level).$$(net).rpt ir/$$(level).$$(net).voltage.csv))
handoff_$(1)_sources := $(2)/6_final.odb $(2)/6_final.spef $(2)/6_final.v $(2)/6_final.gds $(3)/fmon_slice.lef \
  $$(foreach corner,$(HANDOFF_CORNERS),$(3)/fmon_slice_$$(corner).lib) \
  $(4)/6_final.odb $(4)/6_final.spef $(4)/6_final.v $(4)/6_final.gds $(5)/report.json $(6)/report.json

handoff-$(1): $$(handoff_$(1))/manifest.sha256

$$(handoff_$(1))/fmon_slice/fmon_slice.lef: $(3)/fmon_slice.lef
	$$(call handoff_copy,$$<)

$$(handoff_$(1))/fmon_slice/fmon_slice_%.lib: $(3)/fmon_slice_%.lib
	$$(call handoff_copy,$$<)

$$(handoff_$(1))/fmon_slice/fmon_slice.gds: $(2)/6_final.gds
	$$(call handoff_copy,$$<)

$$(handoff_$(1))/fmon_slice/fmon_slice.v: $(2)/6_final.odb
	$$(call handoff_copy,$(2)/6_final.v)

$$(handoff_$(1))/fmon_slice/fmon_slice.spef: $(2)/6_final.odb
	$$(call handoff_copy,$(2)/6_final.spef)

$$(handoff_$(1))/fmon_top/fmon_top.gds: $(4)/6_final.gds
	$$(call handoff_copy,$$<)

$$(handoff_$(1))/fmon_top/fmon_top.v: $(4)/6_final.odb
	$$(call handoff_copy,$(4)/6_final.v)

$$(handoff_$(1))/fmon_top/fmon_top.spef: $(4)/6_final.odb
	$$(call handoff_copy,$(4)/6_final.spef)

# one session a mode and corner; the slow one also writes the mode's constraints
$$(foreach mode,$(HANDOFF_MODES),$$(eval $$(call handoff_mode,$(1),$$(mode),$(2),$(3),$(4))))

$$(handoff_$(1))/ir/fmon_slice.summary.txt $$(foreach net,VDD VSS,$$(handoff_$(1))/ir/fmon_slice.$$(net).rpt \
    $$(handoff_$(1))/ir/fmon_slice.$$(net).voltage.csv) &: $(2)/6_final.odb scripts/handoff_ir.py FORCE
	$(HANDOFF_PYTHON) scripts/handoff_ir.py --run $(5) --database $(2)/6_final.odb --level fmon_slice --out $$(@D)

$$(handoff_$(1))/ir/fmon_top.summary.txt $$(foreach net,VDD VSS,$$(handoff_$(1))/ir/fmon_top.$$(net).rpt \
    $$(handoff_$(1))/ir/fmon_top.$$(net).voltage.csv) &: $(4)/6_final.odb scripts/handoff_ir.py FORCE
	$(HANDOFF_PYTHON) scripts/handoff_ir.py --run $(6) --database $(4)/6_final.odb --level fmon_top --out $$(@D)

$$(handoff_$(1))/manifest.sha256: $$(addprefix $$(handoff_$(1))/,$$(handoff_$(1)_files))
	cd $$(handoff_$(1)) && sha256sum $$(handoff_$(1)_files) > manifest.new && mv manifest.new manifest.sha256
	sha256sum $$(handoff_$(1)_sources) > $$(handoff_$(1))/sources.sha256
	@echo "handoff $(1): $$(words $$(handoff_$(1)_files)) files in $$(handoff_$(1)), listed in manifest.sha256"
endef

# $(1) revision, $(2) mode, $(3) slice flow folder, $(4) slice views, $(5) top flow folder
define handoff_mode
$$(handoff_$(1))/timing/fmon_slice.$(2).slow.rpt $$(handoff_$(1))/fmon_slice/fmon_slice.$(2).sdc &: \
    $(3)/6_final.odb constraints/fmon_slice.$(2).sdc scripts/handoff_timing.tcl
	$$(call handoff_timing,fmon_slice,$(2),slow,$(3)/6_final.odb,,$$(handoff_$(1))/timing/fmon_slice.$(2).slow.rpt,$$(handoff_$(1))/fmon_slice/fmon_slice.$(2).sdc)

$$(handoff_$(1))/timing/fmon_top.$(2).slow.rpt $$(handoff_$(1))/fmon_top/fmon_top.$(2).sdc &: \
    $(5)/6_final.odb $(4)/fmon_slice_slow.lib constraints/fmon_top.$(2).sdc scripts/handoff_timing.tcl
	$$(call handoff_timing,fmon_top,$(2),slow,$(5)/6_final.odb,$(4)/fmon_slice_slow.lib,$$(handoff_$(1))/timing/fmon_top.$(2).slow.rpt,$$(handoff_$(1))/fmon_top/fmon_top.$(2).sdc)

$$(handoff_$(1))/timing/fmon_slice.$(2).%.rpt: $(3)/6_final.odb constraints/fmon_slice.$(2).sdc scripts/handoff_timing.tcl
	$$(call handoff_timing,fmon_slice,$(2),$$*,$(3)/6_final.odb,,$$@,)

$$(handoff_$(1))/timing/fmon_top.$(2).%.rpt: $(5)/6_final.odb $(4)/fmon_slice_%.lib constraints/fmon_top.$(2).sdc \
    scripts/handoff_timing.tcl
	$$(call handoff_timing,fmon_top,$(2),$$*,$(5)/6_final.odb,$(4)/fmon_slice_$$*.lib,$$@,)
endef

$(eval $(call handoff_revision,base,$(HANDOFF_SLICE_DIR),$(HANDOFF_SLICE_VIEWS),$(HANDOFF_TOP_DIR),$(HANDOFF_SLICE_SIGNOFF),$(HANDOFF_TOP_SIGNOFF)))
$(eval $(call handoff_revision,retransmission,$(HANDOFF_ECO_SLICE_DIR),$(HANDOFF_ECO_SLICE_VIEWS),$(HANDOFF_ECO_TOP_DIR),$(HANDOFF_ECO_SLICE_SIGNOFF),$(HANDOFF_ECO_TOP_SIGNOFF)))

# A missing file of the ECO stops the hand-off with its name. Explicit rules and narrower patterns
# of the ECO's own targets take precedence over these.
$(HANDOFF_ECO_SLICE_DIR)/% $(HANDOFF_ECO_TOP_DIR)/%:
	@echo "handoff retransmission: $@ is missing and no rule builds it; make slice-eco and the top's ECO targets write $(HANDOFF_ECO_SLICE_DIR) and $(HANDOFF_ECO_TOP_DIR)"
	@exit 1

# IR reports of a run that read another database, and a SPEF cut off after half of its nets, must fail
HANDOFF_FAULT := $(HANDOFF_OUT)/fault

handoff-fault:
	rm -rf $(HANDOFF_FAULT)
	mkdir -p $(HANDOFF_FAULT)
	if $(HANDOFF_PYTHON) scripts/handoff_ir.py --run $(HANDOFF_TOP_SIGNOFF) --database $(HANDOFF_SLICE_DIR)/6_final.odb \
	    --level fmon_slice --out $(HANDOFF_FAULT)/ir > $(HANDOFF_FAULT)/ir.log 2>&1; then \
	  echo "handoff-fault: the top's IR reports were taken for the slice"; exit 1; fi
	grep "FAIL: handoff IR fmon_slice: run .* none of them equal to" $(HANDOFF_FAULT)/ir.log
	$(HANDOFF_PYTHON) scripts/flat_fault.py truncate --spef $(HANDOFF_SLICE_DIR)/6_final.spef --out $(HANDOFF_FAULT)/cut
	if env PROJECT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) HANDOFF_LEVEL=fmon_slice HANDOFF_MODE=func HANDOFF_CORNER=fast \
	    HANDOFF_DB=$(HANDOFF_SLICE_DIR)/6_final.odb HANDOFF_SPEF=$(HANDOFF_FAULT)/cut/6_final.spef \
	    HANDOFF_REPORT=$(HANDOFF_FAULT)/cut/timing.rpt $(OPENROAD) -no_init -no_splash -exit -threads $(HANDOFF_THREADS) \
	    scripts/handoff_timing.tcl > $(HANDOFF_FAULT)/cut/timing.log 2>&1; then \
	  echo "handoff-fault: timing passed with half of the SPEF"; exit 1; fi
	grep "drivers without parasitics" $(HANDOFF_FAULT)/cut/timing.log

# The worst port paths of the top in func mode at SS and FF, for each revision, from the databases and
# slice views that the hand-off sets are written from (scripts/port_paths.tcl). Not part of a set and not
# listed in its manifest; it builds nothing and stops at a missing database or view.
PORT_PATHS_OUT := $(HANDOFF_OUT)/port_paths
PORT_PATHS_CORNERS := slow fast

port-paths:
	@mkdir -p $(PORT_PATHS_OUT)
	@for rev in base retransmission; do \
	  if [ $$rev = base ]; then top=$(HANDOFF_TOP_DIR); views=$(HANDOFF_SLICE_VIEWS); \
	  else top=$(HANDOFF_ECO_TOP_DIR); views=$(HANDOFF_ECO_SLICE_VIEWS); fi; \
	  for corner in $(PORT_PATHS_CORNERS); do \
	    for file in $$top/6_final.odb $$top/6_final.spef $$views/fmon_slice_$$corner.lib; do \
	      test -f $$file || { echo "port-paths: missing $$file"; exit 1; }; done; \
	    out=$(PORT_PATHS_OUT)/$$rev.fmon_top.func.$$corner; \
	    env PROJECT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) HANDOFF_LEVEL=fmon_top HANDOFF_MODE=func \
	      HANDOFF_CORNER=$$corner HANDOFF_DB=$$top/6_final.odb HANDOFF_SPEF=$$top/6_final.spef \
	      HANDOFF_SLICE_LIB=$$views/fmon_slice_$$corner.lib PORT_PATHS_REPORT=$$out.rpt \
	      $(OPENROAD) -no_init -no_splash -exit -threads $(HANDOFF_THREADS) scripts/port_paths.tcl > $$out.log 2>&1 \
	      || { tail -20 $$out.log; echo "port-paths: $$rev at $$corner failed, see $$out.log"; exit 1; }; \
	    grep -E '^(input|output) (setup|hold):' $$out.rpt | sed "s/^/$$rev $$corner: /"; \
	  done; \
	done
