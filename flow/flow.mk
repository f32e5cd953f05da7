# Wasp-SSE layout flow: synthesis, floorplan and placement

include tools/tools.mk

FLOW_THREADS ?= 8
FLOW_BUILD ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
SIGNOFF ?= signoff
export FLOW_HOME FLOW_THREADS

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/func.sdc
FLOW_LIB := $(wildcard flow/lib/*.tcl)
STAGE_ENV = FLOW_BUILD=$(abspath $(FLOW_BUILD)) FLOW_SDC=$(abspath $(FUNC_SDC))

# Stage stamps
# A stage runs again only when the content of its inputs changes. Each
# stamp holds the hashes of the inputs and the command line, and is
# rewritten only when they differ from the last run.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@D) changed"; fi
endef

.PHONY: synth floorplan place flow-ci flow-check flow-check-bad flow-equivalence flow-early flow-picture FORCE
FORCE:

# Synthesis
SYNTH_OUT := $(FLOW_BUILD)/synth
SYNTH_INPUTS := $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk
$(SYNTH_OUT)/inputs.sha256: FORCE
	$(call stamp,$(SYNTH_VERSION) $(FLOW_THREADS),$(SYNTH_INPUTS))

$(SYNTH_OUT)/wasp_sse.v: $(SYNTH_OUT)/inputs.sha256
	@echo "synthesizing wasp_sse"
	@rm -rf $(SYNTH_OUT)/stages
	$(SYNTH_RUN) $(SYNTH_OUT) $(FUNC_SDC) $(FLOW_THREADS) $(RTL_FILES) > $(SYNTH_OUT)/log.txt 2>&1 || { tail -20 $(SYNTH_OUT)/log.txt; exit 1; }
	@if grep -E '$(SYNTH_LOG_FAILS)' $(SYNTH_OUT)/log.txt; then echo "synthesis could not apply every constraint"; rm -f $@; exit 1; fi
	$(PYTHON) scripts/netlist_stats.py $@ > $(SYNTH_OUT)/stats.txt
	@cat $(SYNTH_OUT)/stats.txt

synth: $(SYNTH_OUT)/wasp_sse.v

# Floorplan, scan swap, taps and power grid
FLOORPLAN_OUT := $(FLOW_BUILD)/floorplan
FLOORPLAN_INPUTS := $(SYNTH_OUT)/wasp_sse.v $(FUNC_SDC) flow/wasp_sse/setup.tcl flow/wasp_sse/floorplan.tcl flow/wasp_sse/pdn.tcl flow/wasp_sse/scan.tcl $(FLOW_LIB)
$(FLOORPLAN_OUT)/inputs.sha256: $(SYNTH_OUT)/wasp_sse.v FORCE
	$(call stamp,$(PNR_VERSION) $(FLOW_THREADS),$(FLOORPLAN_INPUTS))

$(FLOORPLAN_OUT)/wasp_sse.odb: $(FLOORPLAN_OUT)/inputs.sha256
	@echo "floorplanning wasp_sse"
	$(STAGE_ENV) FLOW_NETLIST=$(abspath $(SYNTH_OUT)/wasp_sse.v) $(PNR_RUN) flow/wasp_sse/floorplan.tcl > $(FLOORPLAN_OUT)/log.txt 2>&1 || { grep -E 'FLOW-ERROR|ERROR|Error' $(FLOORPLAN_OUT)/log.txt | tail -20; exit 1; }
	$(PYTHON) scripts/check_log.py $(FLOORPLAN_OUT)/log.txt

floorplan: $(FLOORPLAN_OUT)/wasp_sse.odb

# Global placement, scan stitching, repair and detailed placement
PLACE_OUT := $(FLOW_BUILD)/place
PLACE_INPUTS := $(FLOORPLAN_OUT)/wasp_sse.odb $(FUNC_SDC) flow/wasp_sse/setup.tcl flow/wasp_sse/place.tcl flow/wasp_sse/scan.tcl $(FLOW_LIB)
$(PLACE_OUT)/inputs.sha256: $(FLOORPLAN_OUT)/wasp_sse.odb FORCE
	$(call stamp,$(PNR_VERSION) $(FLOW_THREADS),$(PLACE_INPUTS))

$(PLACE_OUT)/wasp_sse.odb: $(PLACE_OUT)/inputs.sha256
	@echo "placing wasp_sse"
	$(STAGE_ENV) $(PNR_RUN) flow/wasp_sse/place.tcl > $(PLACE_OUT)/log.txt 2>&1 || { grep -E 'FLOW-ERROR|ERROR|Error' $(PLACE_OUT)/log.txt | tail -20; exit 1; }
	$(PYTHON) scripts/check_log.py $(PLACE_OUT)/log.txt
	@cat $(PLACE_OUT)/timing.txt

place: $(PLACE_OUT)/wasp_sse.odb

# Floorplan and scan targets on the placed design
flow-check: $(PLACE_OUT)/wasp_sse.odb
	$(PYTHON) scripts/check_floorplan.py --floorplan $(FLOORPLAN_OUT)/wasp_sse.def --placed $(FLOW_BUILD)/global/wasp_sse.def --final $(PLACE_OUT)/wasp_sse.def

# Equivalence of the placed netlist with the RTL
flow-equivalence: $(PLACE_OUT)/wasp_sse.odb
	$(EQUIV_RUN) $(PLACE_OUT)/wasp_sse.v $(FLOW_BUILD)/equivalence $(FLOW_THREADS) $(SYNTH_OUT)/stages $(RTL_FILES)

# Sign-off's early check of the constraints and taps on the placed design
flow-early: $(PLACE_OUT)/wasp_sse.odb
	$(SIGNOFF) run signoff/wasp_sse.toml --early $(PLACE_OUT)/wasp_sse.def

# Picture of the placement for the documents
flow-picture: $(PLACE_OUT)/wasp_sse.odb
	PICTURE_DEF=$(PLACE_OUT)/wasp_sse.def PICTURE_FILE=$(abspath $(PLACE_OUT)/wasp_sse.png) QT_QPA_PLATFORM=offscreen openroad -exit flow/lib/picture.tcl > $(PLACE_OUT)/picture.log 2>&1
	cp $(PLACE_OUT)/wasp_sse.png doc/placement.png

# Continuous integration: the flow through placement and its checks
# The steps run one after another, so that no two of them share the cores.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
flow-ci:
	$(FLOW_MAKE) place
	$(FLOW_MAKE) flow-check
	$(FLOW_MAKE) scan-shift
	$(FLOW_MAKE) scan-shift-bad
	$(FLOW_MAKE) flow-check-bad
	$(FLOW_MAKE) flow-equivalence
	$(FLOW_MAKE) flow-early

# The floorplan check must fail on a floorplan that breaks the plan
BAD_CASE := tests/cases/bad_floorplan
flow-check-bad:
	@echo "checking that the floorplan check fails on $(BAD_CASE)"
	@mkdir -p $(FLOW_BUILD)
	@if $(PYTHON) scripts/check_floorplan.py --floorplan $(BAD_CASE)/bad.def --placed $(BAD_CASE)/bad.def --final $(BAD_CASE)/bad.def --settings $(BAD_CASE)/setup.tcl > $(FLOW_BUILD)/bad_floorplan.txt; then echo "the check passed a bad floorplan"; exit 1; fi
	@missing=0; while IFS= read -r line; do grep -qF "FAIL: " $(FLOW_BUILD)/bad_floorplan.txt && grep -F "$$line" $(FLOW_BUILD)/bad_floorplan.txt | grep -q "FAIL" || { echo "not reported: $$line"; missing=1; }; done < $(BAD_CASE)/expected.txt; test $$missing = 0
	@echo "the check reports every fault of $(BAD_CASE)"
