# Wasp-SSE layout flow: synthesis to GDS and the hand-off views

include tools/tools.mk

# Product: wasp_sse, the 24-lane block, or wasp_sse16, its 16-lane
# derivative
# One set of stage scripts lays out both. flow/products holds each
# product's make settings and its layout settings.
PRODUCT ?= wasp_sse
include flow/products/$(PRODUCT).mk
PRODUCT_SETTINGS := flow/products/$(PRODUCT).tcl

FLOW_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
SIGNOFF ?= signoff
export FLOW_HOME FLOW_THREADS

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
FUNC_SDC := constraints/func.sdc

FLOW_LIB := $(wildcard flow/lib/*.tcl) $(PRODUCT_SETTINGS)
STAGE_ENV = FLOW_PRODUCT=$(PRODUCT) CORE_PERIOD_PS=$(CORE_PERIOD_PS) FLOW_BUILD=$(abspath $(FLOW_BUILD)) FLOW_SDC=$(abspath $(FUNC_SDC)) FLOW_HOOKS=$(abspath $(PNR_HOOKS)) FLOW_FOOTPRINT=$(abspath $(FOOTPRINT))

# Stage stamps
# A stage runs again only when the content of its inputs changes. Each
# stamp holds the hashes of the inputs and the command line, and is
# rewritten only when they differ from the last run.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@D) changed"; fi
endef

# Fail unless a check's report gives every line of a bad case's expected
# faults as a failure: report, expected faults, case
define expect_reported
	@missing=0; while IFS= read -r line; do grep -F "$$line" $(1) | grep -q "FAIL" || { echo "not reported: $$line"; missing=1; }; done < $(2); test $$missing = 0
	@echo "the check reports every fault of $(3)"
endef

.PHONY: clock-slew clock-slew-signoff clock-slew-bad
.PHONY: synth floorplan place cts route eco final views flow-final growth-analysis period-analysis power-analysis clock-check clock-check-bad clock-skew mode-timing cell-growth vt-check vt-check-bad feed-check feed-check-bad flow-ci flow-check flow-check-bad scan-timing-bad flow-equivalence flow-early flow-picture route-picture spare-picture FORCE
FORCE:

# Synthesis in two passes
# The first pass synthesizes without a floorplan, and its netlist is
# floorplanned. The second pass synthesizes again on that floorplan, whose
# die, pins, macros and unit regions give the wires that layout will see,
# so that drivers are sized and trees built for them. Registers keep their
# RTL names in both passes, so the regions find them.
SYNTH_OUT := $(FLOW_BUILD)/synth
PLAN_OUT := $(FLOW_BUILD)/plan
SYNTH_PLAN_OUT := $(PLAN_OUT)/synth
FLOORPLAN_PLAN_OUT := $(PLAN_OUT)/floorplan
SYNTH_INPUTS := $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk
PLAN_STAGE_ENV = FLOW_PRODUCT=$(PRODUCT) CORE_PERIOD_PS=$(CORE_PERIOD_PS) FLOW_BUILD=$(abspath $(PLAN_OUT)) FLOW_SDC=$(abspath $(FUNC_SDC)) FLOW_HOOKS=$(abspath $(PNR_HOOKS)) FLOW_FOOTPRINT=$(abspath $(FOOTPRINT))

# synthesis pass: output folder, floorplan DEF or nothing
define synthesize
	@echo "synthesizing $(DESIGN)$(if $(2), on the floorplan of the first pass)"
	@rm -rf $(1)/stages
	SYNTH_TOP=$(DESIGN) SYNTH_DEFINES="$(SYNTH_DEFINES)" CORE_PERIOD_PS=$(CORE_PERIOD_PS) SYNTH_FLOORPLAN=$(if $(2),$(abspath $(2))) $(SYNTH_RUN) $(1) $(FUNC_SDC) $(FLOW_THREADS) $(RTL_FILES) > $(1)/log.txt 2>&1 || { tail -20 $(1)/log.txt; exit 1; }
	@if grep -E '$(SYNTH_LOG_FAILS)' $(1)/log.txt; then echo "synthesis could not apply every constraint"; rm -f $@; exit 1; fi
	$(PYTHON) scripts/netlist_stats.py --top $(DESIGN) $@ > $(1)/stats.txt
	@cat $(1)/stats.txt
endef

$(SYNTH_PLAN_OUT)/inputs.sha256: FORCE
	$(call stamp,$(SYNTH_VERSION) $(FLOW_THREADS) $(CORE_PERIOD_PS) $(DESIGN) $(SYNTH_DEFINES),$(SYNTH_INPUTS))

$(SYNTH_PLAN_OUT)/$(DESIGN).v: $(SYNTH_PLAN_OUT)/inputs.sha256
	$(call synthesize,$(SYNTH_PLAN_OUT),)

$(FLOORPLAN_PLAN_OUT)/inputs.sha256: $(SYNTH_PLAN_OUT)/$(DESIGN).v FORCE
	$(call stamp,$(PNR_VERSION) $(FLOW_THREADS) $(CORE_PERIOD_PS),$(SYNTH_PLAN_OUT)/$(DESIGN).v $(FUNC_SDC) $(FOOTPRINT) flow/stages/setup.tcl flow/stages/floorplan.tcl flow/stages/pdn.tcl flow/stages/scan.tcl $(FLOW_LIB))

$(FLOORPLAN_PLAN_OUT)/$(DESIGN).def: $(FLOORPLAN_PLAN_OUT)/inputs.sha256
	@echo "floorplanning the first pass of $(DESIGN)"
	$(PLAN_STAGE_ENV) FLOW_NETLIST=$(abspath $(SYNTH_PLAN_OUT)/$(DESIGN).v) $(PNR_RUN) flow/stages/floorplan.tcl > $(FLOORPLAN_PLAN_OUT)/log.txt 2>&1 || { grep -E 'FLOW-ERROR|ERROR|Error' $(FLOORPLAN_PLAN_OUT)/log.txt | tail -20; exit 1; }
	$(PYTHON) scripts/check_log.py $(FLOORPLAN_PLAN_OUT)/log.txt

$(SYNTH_OUT)/inputs.sha256: $(FLOORPLAN_PLAN_OUT)/$(DESIGN).def FORCE
	$(call stamp,$(SYNTH_VERSION) $(FLOW_THREADS) $(CORE_PERIOD_PS) $(DESIGN) $(SYNTH_DEFINES),$(SYNTH_INPUTS) $(FLOORPLAN_PLAN_OUT)/$(DESIGN).def)

$(SYNTH_OUT)/$(DESIGN).v: $(SYNTH_OUT)/inputs.sha256
	$(call synthesize,$(SYNTH_OUT),$(FLOORPLAN_PLAN_OUT)/$(DESIGN).def)

synth: $(SYNTH_OUT)/$(DESIGN).v

# Floorplan, scan swap, taps and power grid
FLOORPLAN_OUT := $(FLOW_BUILD)/floorplan
FLOORPLAN_INPUTS := $(SYNTH_OUT)/$(DESIGN).v $(FUNC_SDC) $(FOOTPRINT) flow/stages/setup.tcl flow/stages/floorplan.tcl flow/stages/pdn.tcl flow/stages/scan.tcl $(FLOW_LIB)
$(FLOORPLAN_OUT)/inputs.sha256: $(SYNTH_OUT)/$(DESIGN).v FORCE
	$(call stamp,$(PNR_VERSION) $(FLOW_THREADS) $(CORE_PERIOD_PS),$(FLOORPLAN_INPUTS))

$(FLOORPLAN_OUT)/$(DESIGN).odb: $(FLOORPLAN_OUT)/inputs.sha256
	@echo "floorplanning $(DESIGN)"
	$(STAGE_ENV) FLOW_NETLIST=$(abspath $(SYNTH_OUT)/$(DESIGN).v) $(PNR_RUN) flow/stages/floorplan.tcl > $(FLOORPLAN_OUT)/log.txt 2>&1 || { grep -E 'FLOW-ERROR|ERROR|Error' $(FLOORPLAN_OUT)/log.txt | tail -20; exit 1; }
	$(PYTHON) scripts/check_log.py $(FLOORPLAN_OUT)/log.txt

floorplan: $(FLOORPLAN_OUT)/$(DESIGN).odb

# Global placement, scan stitching, repair and detailed placement
PLACE_OUT := $(FLOW_BUILD)/place
PLACE_INPUTS := $(FLOORPLAN_OUT)/$(DESIGN).odb $(FUNC_SDC) flow/stages/setup.tcl flow/stages/place.tcl flow/stages/spares.tcl flow/stages/scan.tcl $(FLOW_LIB)
$(PLACE_OUT)/inputs.sha256: $(FLOORPLAN_OUT)/$(DESIGN).odb FORCE
	$(call stamp,$(PNR_VERSION) $(FLOW_THREADS) $(CORE_PERIOD_PS),$(PLACE_INPUTS))

$(PLACE_OUT)/$(DESIGN).odb: $(PLACE_OUT)/inputs.sha256
	@echo "placing $(DESIGN)"
	$(STAGE_ENV) $(PNR_RUN) flow/stages/place.tcl > $(PLACE_OUT)/log.txt 2>&1 || { grep -E 'FLOW-ERROR|ERROR|Error' $(PLACE_OUT)/log.txt | tail -20; exit 1; }
	$(PYTHON) scripts/check_log.py $(PLACE_OUT)/log.txt
	@cat $(PLACE_OUT)/timing.txt

place: $(PLACE_OUT)/$(DESIGN).odb

# Floorplan and scan targets on the placed design
flow-check: $(PLACE_OUT)/$(DESIGN).odb
	$(PYTHON) scripts/check_floorplan.py --product flow/products/$(PRODUCT).tcl --floorplan $(FLOORPLAN_OUT)/$(DESIGN).def --placed $(FLOW_BUILD)/global/$(DESIGN).def --final $(PLACE_OUT)/$(DESIGN).def

# Equivalence of the placed netlist with the RTL
flow-equivalence: $(PLACE_OUT)/$(DESIGN).odb
	SYNTH_TOP=$(DESIGN) SYNTH_DEFINES="$(SYNTH_DEFINES)" $(EQUIV_RUN) $(PLACE_OUT)/$(DESIGN).v $(FLOW_BUILD)/equivalence $(FLOW_THREADS) $(SYNTH_OUT)/stages $(RTL_FILES)

# Sign-off's early check of the constraints and taps on the placed design,
# with the constraints of each grade
flow-early: $(PLACE_OUT)/$(DESIGN).odb
	for config in $(SIGNOFF_CONFIGS); do $(SIGNOFF) run $$config --early $(PLACE_OUT)/$(DESIGN).def --out build/signoff/early_$$(basename $$config .toml) || exit 1; done

# Picture of the placement for the documents
flow-picture: $(PLACE_OUT)/$(DESIGN).odb
	PICTURE_DEF=$(PLACE_OUT)/$(DESIGN).def PICTURE_FILE=$(abspath $(PLACE_OUT)/$(DESIGN).png) QT_QPA_PLATFORM=offscreen openroad -exit flow/lib/picture.tcl > $(PLACE_OUT)/picture.log 2>&1
	$(if $(DOC_PLACEMENT_PICTURE),cp $(PLACE_OUT)/$(DESIGN).png $(DOC_PLACEMENT_PICTURE))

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

# Scripts that every stage from the clock tree on reads
PNR_HOOK_FILES := $(wildcard $(PNR_HOOKS)/*.tcl)
LAYOUT_SCRIPTS := $(FUNC_SDC) flow/stages/setup.tcl $(FLOW_LIB) $(PNR_HOOK_FILES) scripts/clock_report.tcl
STAGE_FAILS = grep -E 'FLOW-ERROR|ERROR|Error' $(1)/log.txt | tail -20

# Clock tree, scan reordering and repair at both corners
CTS_OUT := $(FLOW_BUILD)/cts
CTS_INPUTS := $(PLACE_OUT)/$(DESIGN).odb flow/stages/clock.tcl flow/stages/scan.tcl $(LAYOUT_SCRIPTS)
$(CTS_OUT)/inputs.sha256: $(PLACE_OUT)/$(DESIGN).odb FORCE
	$(call stamp,$(PNR_VERSION) $(FLOW_THREADS) $(CORE_PERIOD_PS),$(CTS_INPUTS))

$(CTS_OUT)/$(DESIGN).odb: $(CTS_OUT)/inputs.sha256
	@echo "building the clock tree of $(DESIGN)"
	$(STAGE_ENV) $(PNR_RUN) flow/stages/clock.tcl > $(CTS_OUT)/log.txt 2>&1 || { $(call STAGE_FAILS,$(CTS_OUT)); exit 1; }
	$(PYTHON) scripts/check_log.py $(CTS_OUT)/log.txt
	@cat $(CTS_OUT)/clock.txt $(CTS_OUT)/hold_buffers.txt $(CTS_OUT)/timing.txt $(CTS_OUT)/hold.txt

cts: $(CTS_OUT)/$(DESIGN).odb

# Global route, repair on the routes, detailed route
ROUTE_OUT := $(FLOW_BUILD)/route
ROUTE_INPUTS := $(CTS_OUT)/$(DESIGN).odb flow/stages/route.tcl $(LAYOUT_SCRIPTS)
$(ROUTE_OUT)/inputs.sha256: $(CTS_OUT)/$(DESIGN).odb FORCE
	$(call stamp,$(PNR_VERSION) $(FLOW_THREADS) $(CORE_PERIOD_PS),$(ROUTE_INPUTS))

$(ROUTE_OUT)/$(DESIGN).odb: $(ROUTE_OUT)/inputs.sha256
	@echo "routing $(DESIGN)"
	$(STAGE_ENV) $(PNR_RUN) flow/stages/route.tcl > $(ROUTE_OUT)/log.txt 2>&1 || { $(call STAGE_FAILS,$(ROUTE_OUT)); exit 1; }
	$(PYTHON) scripts/check_log.py $(ROUTE_OUT)/log.txt
	@grep -E 'GRT-0096|GRT-9011|GRT-0018|^Total  |^M[0-9] ' $(ROUTE_OUT)/log.txt | head -12 > $(ROUTE_OUT)/global_route.txt
	@cat $(ROUTE_OUT)/global_route.txt
	@grep -E 'router violations|ANT-000' $(ROUTE_OUT)/log.txt

route: $(ROUTE_OUT)/$(DESIGN).odb

# Parasitics and timing of a routed stage, in a session of their own
define extraction
$(FLOW_BUILD)/$(1)/$(DESIGN).spef: $(FLOW_BUILD)/$(1)/$(DESIGN).odb flow/stages/extract.tcl
	@echo "extracting the parasitics of $(1)"
	$(STAGE_ENV) FLOW_STAGE=$(1) $(PNR_RUN) flow/stages/extract.tcl > $(FLOW_BUILD)/$(1)/extract.log 2>&1 || { grep -E 'ERROR|Error' $(FLOW_BUILD)/$(1)/extract.log | tail -20; exit 1; }
	$(PYTHON) scripts/check_log.py $(FLOW_BUILD)/$(1)/extract.log
	@cat $(FLOW_BUILD)/$(1)/extracted/timing.txt $(FLOW_BUILD)/$(1)/extracted/hold.txt
endef
$(eval $(call extraction,route))
$(eval $(call extraction,final))

# Timing repair on the extracted routed design, in two rounds
# Each round repairs on the parasitics extracted from the stage before it,
# so the second mends what the first round's new wires broke. A round with
# nothing to mend saves the database as it found it.
define repair_round
$(FLOW_BUILD)/$(2)/inputs.sha256: $(FLOW_BUILD)/$(1)/$(DESIGN).spef FORCE
	$$(call stamp,$(PNR_VERSION) $(FLOW_THREADS) $(CORE_PERIOD_PS),$(FLOW_BUILD)/$(1)/$(DESIGN).odb $(FLOW_BUILD)/$(1)/$(DESIGN).spef flow/stages/eco.tcl $(LAYOUT_SCRIPTS))

$(FLOW_BUILD)/$(2)/$(DESIGN).odb: $(FLOW_BUILD)/$(2)/inputs.sha256
	@echo "repairing the routed $(DESIGN) from $(1)"
	$(STAGE_ENV) FLOW_ECO_FROM=$(1) FLOW_ECO_STAGE=$(2) $(PNR_RUN) flow/stages/eco.tcl > $(FLOW_BUILD)/$(2)/log.txt 2>&1 || { $(call STAGE_FAILS,$(FLOW_BUILD)/$(2)); exit 1; }
	$(PYTHON) scripts/check_log.py $(FLOW_BUILD)/$(2)/log.txt
	@grep -E 'routed design:|repair rounds|router violations' $(FLOW_BUILD)/$(2)/log.txt
endef
ECO_OUT := $(FLOW_BUILD)/eco2
$(eval $(call repair_round,route,eco1))
$(eval $(call repair_round,eco1,eco2))
$(eval $(call extraction,eco1))
$(eval $(call extraction,eco2))

eco: $(ECO_OUT)/$(DESIGN).spef

# Fill, final database and DEF, GDS
FINAL_OUT := $(FLOW_BUILD)/final
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
FINAL_INPUTS := $(ECO_OUT)/$(DESIGN).odb flow/stages/finish.tcl $(LAYOUT_SCRIPTS)
$(FINAL_OUT)/inputs.sha256: $(ECO_OUT)/$(DESIGN).odb FORCE
	$(call stamp,$(PNR_VERSION) $(FLOW_THREADS) $(CORE_PERIOD_PS),$(FINAL_INPUTS))

$(FINAL_OUT)/$(DESIGN).odb: $(FINAL_OUT)/inputs.sha256
	@echo "finishing $(DESIGN)"
	$(STAGE_ENV) $(PNR_RUN) flow/stages/finish.tcl > $(FINAL_OUT)/log.txt 2>&1 || { $(call STAGE_FAILS,$(FINAL_OUT)); exit 1; }
	$(PYTHON) scripts/check_log.py $(FINAL_OUT)/log.txt

# The SRAM macros have no layout in the kit, so they stay empty cells
$(FINAL_OUT)/$(DESIGN).gds: $(FINAL_OUT)/$(DESIGN).odb scripts/merge_gds.py
	@echo "streaming $(DESIGN) to GDS"
	$(PYTHON) scripts/merge_gds.py --def $(FINAL_OUT)/$(DESIGN).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(CELL_GDS)) --empty 'fakeram7_.*' --output $@ > $(FINAL_OUT)/gds.log 2>&1 || { tail -5 $(FINAL_OUT)/gds.log; exit 1; }
	@tail -3 $(FINAL_OUT)/gds.log

final: $(FINAL_OUT)/$(DESIGN).gds $(FINAL_OUT)/$(DESIGN).spef

# Hand-off views: abstract with the reserved M7 bands open, timing model at
# the slow corner with aging, netlist, parasitics and constraints
VIEWS_OUT := $(FLOW_BUILD)/views
$(VIEWS_OUT)/$(DESIGN).lef: $(FINAL_OUT)/$(DESIGN).odb $(FINAL_OUT)/$(DESIGN).spef flow/stages/views.tcl scripts/open_lef_bands.py $(LAYOUT_SCRIPTS)
	@echo "writing the views of $(DESIGN)"
	@mkdir -p $(VIEWS_OUT)
	$(STAGE_ENV) $(PNR_RUN) flow/stages/views.tcl > $(VIEWS_OUT)/log.txt 2>&1 || { $(call STAGE_FAILS,$(VIEWS_OUT)); exit 1; }
	$(PYTHON) scripts/check_log.py $(VIEWS_OUT)/log.txt
	$(PYTHON) scripts/open_lef_bands.py --lef $(VIEWS_OUT)/$(DESIGN)_closed.lef --def $(FINAL_OUT)/$(DESIGN).def --output $@
	@ls $(VIEWS_OUT)

views: $(VIEWS_OUT)/$(DESIGN).lef

# Clock trunk layers of the final layout
clock-check: $(FINAL_OUT)/$(DESIGN).odb
	$(PYTHON) scripts/check_clock_layers.py $(FINAL_OUT)/$(DESIGN).def

# The clock layer check must fail on a layout that breaks the rule
BAD_CLOCK := tests/cases/bad_clock
clock-check-bad:
	@echo "checking that the clock layer check fails on $(BAD_CLOCK)"
	@mkdir -p $(FLOW_BUILD)
	@if $(PYTHON) scripts/check_clock_layers.py $(BAD_CLOCK)/bad.def > $(FLOW_BUILD)/bad_clock.txt; then echo "the check passed a bad layout"; exit 1; fi
	$(call expect_reported,$(FLOW_BUILD)/bad_clock.txt,$(BAD_CLOCK)/expected.txt,$(BAD_CLOCK))

# Clock-path slew of the final layout against the constraints' limit on
# clock paths, in both modes at each sign-off corner, a session each, on
# the flow's extraction (clock-slew) and on sign-off's (clock-slew-signoff,
# after a sign-off run of the product's first configuration)
CLOCK_SLEW_MODES := func shift
CLOCK_SLEW_CORNERS := slow:SS typical:TT fast:FF
CLOCK_SLEW_OUT := $(FLOW_BUILD)/clock_slew
CLOCK_SLEW_SIGNOFF := $(SIGNOFF_POWER)/parasitics

# Sessions of the slew check: report folder, then SPEF folder or nothing
define clock_slew_sessions
	@rm -rf $(1) && mkdir -p $(1)
	@for mode in $(CLOCK_SLEW_MODES); do for pair in $(CLOCK_SLEW_CORNERS); do corner=$${pair%:*}; name=$${pair#*:}; \
	  $(STAGE_ENV) FLOW_THREADS=1 FLOW_SDC=$(abspath constraints/$$mode.sdc) TIMING_CORNER=$$corner CLOCK_SLEW_REPORT=$(abspath $(1))/$${mode}_$$name.txt $(if $(2),CLOCK_SLEW_SPEF=$(abspath $(2))/$$name.spef) $(PNR_RUN) scripts/clock_slew.tcl > $(1)/$${mode}_$$name.log 2>&1 & \
	done; done; wait
	@status=0; for mode in $(CLOCK_SLEW_MODES); do for pair in $(CLOCK_SLEW_CORNERS); do name=$${pair#*:}; \
	  grep -E '^clock slew ' $(1)/$${mode}_$$name.log || { echo "clock slew: no result for $$mode at $$name"; tail -3 $(1)/$${mode}_$$name.log; }; \
	  $(PYTHON) scripts/check_log.py $(1)/$${mode}_$$name.log > /dev/null || { echo "clock slew: $$mode at $$name fails, see $(1)/$${mode}_$$name.txt"; status=1; }; \
	done; done; exit $$status
endef

clock-slew: $(FINAL_OUT)/$(DESIGN).spef
	$(call clock_slew_sessions,$(CLOCK_SLEW_OUT),)

clock-slew-signoff: $(FINAL_OUT)/$(DESIGN).odb
	@for pair in $(CLOCK_SLEW_CORNERS); do test -f $(CLOCK_SLEW_SIGNOFF)/$${pair#*:}.spef || { echo "clock slew: no sign-off parasitics $(CLOCK_SLEW_SIGNOFF)/$${pair#*:}.spef"; exit 1; }; done
	$(call clock_slew_sessions,$(CLOCK_SLEW_OUT)_signoff,$(CLOCK_SLEW_SIGNOFF))

# The slew check must fail on the final layout with its most loaded leaf
# clock buffer swapped for the smallest size, and name that buffer's pins
CLOCK_SLEW_BAD := $(FLOW_BUILD)/clock_slew_bad
clock-slew-bad: $(FINAL_OUT)/$(DESIGN).spef
	@rm -rf $(CLOCK_SLEW_BAD) && mkdir -p $(CLOCK_SLEW_BAD)
	@echo "clock slew: swapping the most loaded leaf clock buffer for BUFx2 in the check's session"
	@if $(STAGE_ENV) FLOW_THREADS=1 FLOW_SDC=$(abspath constraints/func.sdc) TIMING_CORNER=slow CLOCK_SLEW_REPORT=$(abspath $(CLOCK_SLEW_BAD))/report.txt CLOCK_SLEW_DOWNSIZE=most_loaded_leaf $(PNR_RUN) scripts/clock_slew.tcl > $(CLOCK_SLEW_BAD)/log.txt 2>&1; then grep '^clock slew' $(CLOCK_SLEW_BAD)/log.txt; echo "the clock slew check passed a layout with a weak clock buffer"; exit 1; fi
	@grep '^clock slew' $(CLOCK_SLEW_BAD)/log.txt
	@buffer=$$(sed -n 's/^clock slew: bad case, \([^ ]*\) is now .*/\1/p' $(CLOCK_SLEW_BAD)/log.txt); test -n "$$buffer" || { echo "clock slew: the bad case swapped nothing"; exit 1; }; \
	grep -qF "FAIL $$buffer/Y " $(CLOCK_SLEW_BAD)/report.txt || { echo "clock slew: $$buffer/Y is not reported"; exit 1; }
	@echo "clock slew: fails as it should on the weak clock buffer"

# Clock skew and insertion delay of the final layout, a session a corner
clock-skew: $(FINAL_OUT)/$(DESIGN).spef
	for corner in slow fast; do \
	  $(STAGE_ENV) CLOCK_CORNER=$$corner $(PNR_RUN) scripts/clock_skew.tcl > $(FINAL_OUT)/skew_$$corner.log 2>&1 || { tail -5 $(FINAL_OUT)/skew_$$corner.log; exit 1; }; \
	  $(PYTHON) scripts/check_log.py $(FINAL_OUT)/skew_$$corner.log || exit 1; \
	done
	@cat $(FINAL_OUT)/skew_slow.txt $(FINAL_OUT)/skew_fast.txt

# Vt mix of the final netlist: at most 28% SLVT cells, the
# specification's limit. Release 1.4's own goal of 11.0% gives way to the
# 1.1 GHz grade, whose repair places SLVT where paths need it.
SLVT_LIMIT_PCT := 28
vt-check: $(FINAL_OUT)/$(DESIGN).odb
	$(PYTHON) scripts/netlist_stats.py --top $(DESIGN) --max-slvt $(SLVT_LIMIT_PCT) $(FINAL_OUT)/$(DESIGN).v

# The Vt mix check must fail on a netlist with too many SLVT cells
BAD_VT := tests/cases/bad_vt
vt-check-bad:
	@echo "checking that the Vt mix check fails on $(BAD_VT)"
	@mkdir -p $(FLOW_BUILD)
	@if $(PYTHON) scripts/netlist_stats.py --max-slvt $(SLVT_LIMIT_PCT) $(BAD_VT)/netlist.v > $(FLOW_BUILD)/bad_vt.txt; then echo "the check passed a netlist over the limit"; exit 1; fi
	$(call expect_reported,$(FLOW_BUILD)/bad_vt.txt,$(BAD_VT)/expected.txt,$(BAD_VT))

# Cells added from synthesis to the routed design, by cause
cell-growth: $(FINAL_OUT)/$(DESIGN).odb
	$(PYTHON) scripts/cell_growth.py $(FLOW_BUILD) --design $(DESIGN)

# Growth of the layout by repair step and net class, from the records of
# the layout stages
growth-analysis: $(FINAL_OUT)/$(DESIGN).odb
	$(PYTHON) scripts/growth_analysis.py $(FLOW_BUILD) --output $(FINAL_OUT)/growth_analysis.txt

# Worst paths of the final layout at a period, by unit, register pair and
# cause, against the slack that the grade's goal asks
ANALYSIS_PERIOD ?= $(CORE_PERIOD_PS)
period-analysis: $(FINAL_OUT)/$(DESIGN).spef
	$(STAGE_ENV) CORE_PERIOD_PS=$(ANALYSIS_PERIOD) ANALYSIS_OUTPUT=$(abspath $(FINAL_OUT))/paths_$(ANALYSIS_PERIOD).tsv $(PNR_RUN) scripts/period_analysis.tcl > $(FINAL_OUT)/period_analysis.log 2>&1 || { tail -5 $(FINAL_OUT)/period_analysis.log; exit 1; }
	$(PYTHON) scripts/check_log.py $(FINAL_OUT)/period_analysis.log
	$(PYTHON) scripts/period_analysis.py $(FINAL_OUT)/paths_$(ANALYSIS_PERIOD).tsv --target $(ANALYSIS_TARGET) --output $(FINAL_OUT)/period_analysis_$(ANALYSIS_PERIOD).txt
	@head -2 $(FINAL_OUT)/period_analysis_$(ANALYSIS_PERIOD).txt

# Power by kind of cell and by unit, from sign-off's power of the final
# layout, with the clock gate of each register
power-analysis: $(FINAL_OUT)/$(DESIGN).odb
	$(STAGE_ENV) $(PNR_RUN) scripts/clock_gating.tcl > $(FINAL_OUT)/clock_gating.log 2>&1 || { tail -5 $(FINAL_OUT)/clock_gating.log; exit 1; }
	$(PYTHON) scripts/check_log.py $(FINAL_OUT)/clock_gating.log
	$(PYTHON) scripts/power_analysis.py $(SIGNOFF_POWER) $(FINAL_OUT)/clock_gating.tsv --output $(FINAL_OUT)/power_analysis.txt

# Setup and hold of each mode at each corner on the final layout, the
# functional mode at the period of each grade
mode-timing: $(FINAL_OUT)/$(DESIGN).spef
	for run in $(MODE_TIMING_RUNS); do mode=$${run%:*}; period=$${run#*:}; for corner in slow fast; do \
	  $(STAGE_ENV) CORE_PERIOD_PS=$$period FLOW_SDC=$(abspath constraints/$$mode.sdc) TIMING_CORNER=$$corner $(PNR_RUN) scripts/mode_timing.tcl > $(FINAL_OUT)/timing_$${mode}_$${period}_$$corner.log 2>&1 || { tail -5 $(FINAL_OUT)/timing_$${mode}_$${period}_$$corner.log; exit 1; }; \
	  $(PYTHON) scripts/check_log.py $(FINAL_OUT)/timing_$${mode}_$${period}_$$corner.log || exit 1; \
	  grep -E '^(timing|scan) ' $(FINAL_OUT)/timing_$${mode}_$${period}_$$corner.log; \
	done; done

# The scan enable check of the shift mode must fail on faults planted in
# the final layout one at a time, and on the constraints of release 1.6,
# which held scan_en at 1 and so timed none of its pins
SCAN_TIMING_BAD := $(FLOW_BUILD)/scan_timing_bad
scan-timing-bad: $(FINAL_OUT)/$(DESIGN).spef
	@mkdir -p $(SCAN_TIMING_BAD)
	$(STAGE_ENV) $(PNR_RUN) scripts/scan_structure_bad.tcl > $(SCAN_TIMING_BAD)/structure.log 2>&1 || { grep -E '^scan|ERROR|Error' $(SCAN_TIMING_BAD)/structure.log | tail -20; exit 1; }
	@grep '^scan structure' $(SCAN_TIMING_BAD)/structure.log
	@echo "scan timing: planting tests/faults/shift_scan_en_held.patch in a copy of the constraints"
	@rm -rf $(SCAN_TIMING_BAD)/constraints
	@cp -r constraints $(SCAN_TIMING_BAD)/
	@patch -s -d $(SCAN_TIMING_BAD) -p1 < tests/faults/shift_scan_en_held.patch
	@if $(STAGE_ENV) FLOW_SDC=$(abspath $(SCAN_TIMING_BAD))/constraints/shift.sdc TIMING_CORNER=fast TIMING_REPORT_DIR=$(abspath $(SCAN_TIMING_BAD)) $(PNR_RUN) scripts/mode_timing.tcl > $(SCAN_TIMING_BAD)/log.txt 2>&1; then grep '^scan ' $(SCAN_TIMING_BAD)/log.txt; echo "the scan timing check passed constraints that hold scan_en"; exit 1; fi
	@grep '^scan ' $(SCAN_TIMING_BAD)/log.txt
	@grep -q "not every scan flop and clock gate enable is reached and timed" $(SCAN_TIMING_BAD)/log.txt
	@echo "scan timing: fails as it should on the planted constraints"

# Feed points of the sign-off configuration against the final straps
feed-check: $(FINAL_OUT)/$(DESIGN).odb
	$(PYTHON) scripts/feed_points.py $(FINAL_OUT)/$(DESIGN).def --config $(FEED_CONFIG)

# The feed point check must fail on straps that moved
BAD_FEED := tests/cases/bad_feed
feed-check-bad:
	@echo "checking that the feed point check fails on $(BAD_FEED)"
	@mkdir -p $(FLOW_BUILD)
	@if $(PYTHON) scripts/feed_points.py $(BAD_FEED)/bad.def --config $(BAD_FEED)/config.toml > $(FLOW_BUILD)/bad_feed.txt; then echo "the check passed moved straps"; exit 1; fi
	$(call expect_reported,$(FLOW_BUILD)/bad_feed.txt,$(BAD_FEED)/expected.txt,$(BAD_FEED))

# Picture of the spare clusters over the final placement
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
spare-picture: $(FINAL_OUT)/$(DESIGN).odb
	$(PYTHON_KLAYOUT) scripts/spare_picture.py $(FINAL_OUT)/$(DESIGN).def --top $(DESIGN) --output $(FINAL_OUT)/spares.png
	$(if $(DOC_SPARE_PICTURE),cp $(FINAL_OUT)/spares.png $(DOC_SPARE_PICTURE))

# Picture of the routed layout
route-picture: $(FINAL_OUT)/$(DESIGN).odb
	PICTURE_DEF=$(FINAL_OUT)/$(DESIGN).def PICTURE_FILE=$(abspath $(FINAL_OUT)/$(DESIGN).png) QT_QPA_PLATFORM=offscreen openroad -exit flow/lib/picture.tcl > $(FINAL_OUT)/picture.log 2>&1

# Everything from synthesis to the views, with the clock layer checks
# The steps run one after another, so that no two of them share the cores.
flow-final:
	$(FLOW_MAKE) views
	$(FLOW_MAKE) final
	$(FLOW_MAKE) clock-check
	$(FLOW_MAKE) clock-check-bad
	$(FLOW_MAKE) feed-check
	$(FLOW_MAKE) feed-check-bad
