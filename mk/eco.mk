# retransmission revision: the frozen sources with eco/rtl.patch, and eco/tb.patch when it exists, in a copy

ECO_OUT := build/eco
ECO_SRC := $(ECO_OUT)/src
ECO_RTL_PATCH ?= eco/rtl.patch
ECO_TB_PATCH ?= eco/tb.patch
ECO_TREES := rtl tb model tests
ECO_DESIGNS := design.json $(wildcard designs/*.json)

# files that a design file names outside the copied trees, copied too so that every path lies in the copy
ECO_NAMED := doc/specification.rst $(wildcard flow/fmon_*/config.mk) $(wildcard constraints/*.sdc)

ECO_INPUTS := $(shell find $(ECO_TREES) -type f -not -path '*/__pycache__/*' -not -name '*.pyc' | sort) \
  $(ECO_DESIGNS) $(ECO_NAMED) $(ECO_RTL_PATCH) $(wildcard $(ECO_TB_PATCH)) mk/eco.mk

.PHONY: eco-source eco-lint

$(ECO_OUT)/src.inputs: $(ECO_INPUTS) FORCE
	$(inputs_hash)

# every path of a design file is relative to the project's root, so each gets the copy's folder in front
define eco_design_paths
import json, os, sys
source, staged, prefix = sys.argv[1:4]
design = json.load(open(source))
def move(path):
    if not os.path.exists(os.path.join(staged, path)):
        sys.exit(f"eco-source: {source} names {path}, which is not in the copy")
    return os.path.join(prefix, path)
for key in ("files", "inc"):
    design[key] = [move(path) for path in design[key]]
for key in ("spec", "model"):
    if design.get(key):
        design[key] = move(design[key])
if design.get("bench"):
    for key in ("files", "inc", "data"):
        design["bench"][key] = [move(path) for path in design["bench"].get(key, [])]
if design.get("flow"):
    design["flow"]["config"] = move(design["flow"]["config"])
    design["flow"]["sdc"] = [move(path) for path in design["flow"]["sdc"]]
with open(os.path.join(staged, source), "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
endef
export eco_design_paths

# The copy is built beside the old one and moved in place at the end, so a patch that fails to apply
# leaves no half-patched tree behind.
$(ECO_OUT)/src.stamp: $(ECO_OUT)/src.inputs
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r $(ECO_TREES) $(ECO_SRC).new/
	find $(ECO_SRC).new \( -name __pycache__ -o -name '*.pyc' \) -prune -exec rm -rf {} +
	cp --parents $(ECO_NAMED) $(ECO_SRC).new/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC).new < $(ECO_RTL_PATCH)
	if [ -f $(ECO_TB_PATCH) ]; then \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC).new < $(ECO_TB_PATCH); fi
	! find $(ECO_SRC).new -name '*.rej' -o -name '*.orig' | grep .
	mkdir -p $(ECO_SRC).new/designs
	for design in $(ECO_DESIGNS); do \
	  python3 -c "$$eco_design_paths" $$design $(ECO_SRC).new $(ECO_SRC); done
	rm -rf $(ECO_SRC)
	mv $(ECO_SRC).new $(ECO_SRC)
	touch $@

eco-source: $(ECO_OUT)/src.stamp

# lint of both levels against the base, and a generic synthesis of the patched slice with the kit's
# flops and the way memory as black boxes; the flow and sign-off of the revision are separate
ECO_LINT := $(ECO_OUT)/lint
ECO_KIT := $(FLOW_HOME)/platforms/asap7
ECO_KIT_FLOPS := $(ECO_KIT)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ECO_KIT_LIBS := $(ECO_KIT)/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib $(ECO_KIT)/lib/NLDM/fakeregfile_128x64.lib
eco_files = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# $(1) level, $(2) top module, $(3) design file of the base
define eco_lint_level
	verilator --lint-only -Wall -Wno-fatal --top-module $(2) $(call eco_files,$(3)) tb/models/fakeregfile_128x64.sv \
	  $(ECO_KIT_FLOPS) > $(ECO_LINT)/base_$(1).log 2>&1 || { tail -20 $(ECO_LINT)/base_$(1).log; exit 1; }
	verilator --lint-only -Wall -Wno-fatal --top-module $(2) $(call eco_files,$(ECO_SRC)/$(3)) \
	  $(ECO_SRC)/tb/models/fakeregfile_128x64.sv $(ECO_KIT_FLOPS) > $(ECO_LINT)/eco_$(1).log 2>&1 \
	  || { tail -20 $(ECO_LINT)/eco_$(1).log; exit 1; }
	! grep '^%Error' $(ECO_LINT)/base_$(1).log $(ECO_LINT)/eco_$(1).log
	grep '^%Warning' $(ECO_LINT)/base_$(1).log | sed -E 's/:[0-9]+:[0-9]+:/:/' | sort > $(ECO_LINT)/base_$(1).warnings
	grep '^%Warning' $(ECO_LINT)/eco_$(1).log | sed -E 's|$(ECO_SRC)/||; s/:[0-9]+:[0-9]+:/:/' | sort > $(ECO_LINT)/eco_$(1).warnings
	@if comm -13 $(ECO_LINT)/base_$(1).warnings $(ECO_LINT)/eco_$(1).warnings | grep .; then \
	  echo "eco-lint: the patched $(1) has warnings that the base has not"; exit 1; fi
	@echo "eco-lint $(1): $$(wc -l < $(ECO_LINT)/eco_$(1).warnings) warnings, none new against the base"
endef

eco-lint: eco-source
	mkdir -p $(ECO_LINT)
	$(call eco_lint_level,slice,fmon_slice,designs/fmon_slice.json)
	$(call eco_lint_level,top,fmon_top,design.json)
	yosys -q -l $(ECO_LINT)/synth_slice.log -p "read_liberty -lib $(ECO_KIT_LIBS); \
	  read_slang $(call eco_files,$(ECO_SRC)/designs/fmon_slice.json); hierarchy -top fmon_slice; \
	  synth -top fmon_slice -flatten; stat" > /dev/null || { tail -20 $(ECO_LINT)/synth_slice.log; exit 1; }
	@echo "eco-lint synthesis of the patched slice: $$(grep -E '^ +[0-9]+ cells$$' $(ECO_LINT)/synth_slice.log | tail -1 | tr -s ' ')"
