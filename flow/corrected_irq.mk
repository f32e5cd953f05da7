# Release 1.1 ECO: interrupt on corrected errors
# The patches go onto a copy of the sources, whose netlist the ECO stage
# brings into release 1.0's final layout. The views and checks of the ECO
# are the release targets, made again in a second make with the ECO's
# build folder and its final layout taken as given.

ECO_BUILD := build/corrected_irq
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCHES := $(wildcard eco/corrected_irq/*.patch)
ECO_CONFIG := signoff/wasp_sse_corrected_irq.toml
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_FINAL := $(ECO_BUILD)/final
ECO_STAGE_ENV = FLOW_BUILD=$(abspath $(ECO_BUILD)) FLOW_SDC=$(abspath $(FUNC_SDC)) FLOW_HOOKS=$(abspath $(PNR_HOOKS))
ECO_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) -o $(ECO_FINAL)/wasp_sse.odb -o $(ECO_FINAL)/wasp_sse.spef -o $(ECO_FINAL)/wasp_sse.gds

.PHONY: eco-paths eco-source eco-model-test eco-synth eco-layout eco-final eco-views eco-reset-check eco-scan-shift eco-feed-check eco-checks eco-signoff-ci

# Patched copy of the RTL, testbench and model
$(ECO_SOURCE)/inputs.sha256: FORCE
	$(call stamp,$(ECO_PATCHES),$(ECO_PATCHES) design.json scripts/patched_design.py $(shell git ls-files rtl tb model tests/cases 2>/dev/null || find rtl tb model tests/cases -type f))

$(ECO_SOURCE)/design.json: $(ECO_SOURCE)/inputs.sha256
	@echo "applying the patches of eco/corrected_irq to a copy of the sources"
	@rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/model $(ECO_SOURCE)/tests
	@mkdir -p $(ECO_SOURCE)/tests && cp -r rtl tb model $(ECO_SOURCE)/ && cp -r tests/cases $(ECO_SOURCE)/tests/
	@for patch in $(ECO_PATCHES); do echo "  $$patch"; patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done
	$(PYTHON) scripts/patched_design.py design.json $(ECO_SOURCE) --output $@

eco-source: $(ECO_SOURCE)/design.json

# Tests of the patched model
eco-model-test: $(ECO_SOURCE)/design.json
	@echo "model: pytest on the patched copy"
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ECO_SOURCE)/model/tests

# Synthesis of the patched RTL, with release 1.0's script and constraints
ECO_SYNTH := $(ECO_BUILD)/synthesis
$(ECO_SYNTH)/inputs.sha256: $(ECO_SOURCE)/design.json FORCE
	$(call stamp,$(SYNTH_VERSION) $(FLOW_THREADS),$(ECO_RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk)

$(ECO_SYNTH)/wasp_sse.v: $(ECO_SYNTH)/inputs.sha256
	@echo "synthesizing the patched wasp_sse"
	@rm -rf $(ECO_SYNTH)/stages
	$(SYNTH_RUN) $(ECO_SYNTH) $(FUNC_SDC) $(FLOW_THREADS) $(ECO_RTL_FILES) > $(ECO_SYNTH)/log.txt 2>&1 || { tail -20 $(ECO_SYNTH)/log.txt; exit 1; }
	@if grep -E '$(SYNTH_LOG_FAILS)' $(ECO_SYNTH)/log.txt; then echo "synthesis could not apply every constraint"; rm -f $@; exit 1; fi
	$(PYTHON) scripts/netlist_stats.py $@ > $(ECO_SYNTH)/stats.txt

eco-synth: $(ECO_SYNTH)/wasp_sse.v

# ECO stage on release 1.0's final layout
ECO_INPUTS := $(FINAL_OUT)/wasp_sse.odb $(FINAL_OUT)/wasp_sse.spef $(ECO_SYNTH)/wasp_sse.v flow/wasp_sse/corrected_irq.tcl flow/eco/cone.tcl flow/wasp_sse/scan.tcl $(LAYOUT_SCRIPTS)
$(ECO_FINAL)/eco_inputs.sha256: $(FINAL_OUT)/wasp_sse.spef $(ECO_SYNTH)/wasp_sse.v FORCE
	$(call stamp,$(PNR_VERSION) $(FLOW_THREADS),$(ECO_INPUTS))

$(ECO_FINAL)/wasp_sse.odb: $(ECO_FINAL)/eco_inputs.sha256
	@echo "bringing the patched netlist into the final wasp_sse"
	@rm -rf $(ECO_BUILD)/views
	$(ECO_STAGE_ENV) ECO_START=$(abspath $(FINAL_OUT)) ECO_NETLIST=$(abspath $(ECO_SYNTH)/wasp_sse.v) $(PNR_RUN) flow/wasp_sse/corrected_irq.tcl > $(ECO_FINAL)/log.txt 2>&1 || { $(call STAGE_FAILS,$(ECO_FINAL)); exit 1; }
	$(PYTHON) scripts/check_log.py $(ECO_FINAL)/log.txt
	@cat $(ECO_FINAL)/changes.txt

eco-layout: $(ECO_FINAL)/wasp_sse.odb

# Parasitics and GDS of the ECO layout
$(ECO_FINAL)/wasp_sse.spef: $(ECO_FINAL)/wasp_sse.odb flow/wasp_sse/extract.tcl
	@echo "extracting the parasitics of the ECO layout"
	$(ECO_STAGE_ENV) FLOW_STAGE=final $(PNR_RUN) flow/wasp_sse/extract.tcl > $(ECO_FINAL)/extract.log 2>&1 || { grep -E 'ERROR|Error' $(ECO_FINAL)/extract.log | tail -20; exit 1; }
	$(PYTHON) scripts/check_log.py $(ECO_FINAL)/extract.log
	@cat $(ECO_FINAL)/extracted/timing.txt $(ECO_FINAL)/extracted/hold.txt

$(ECO_FINAL)/wasp_sse.gds: $(ECO_FINAL)/wasp_sse.odb scripts/merge_gds.py
	@echo "streaming the ECO layout to GDS"
	$(PYTHON) scripts/merge_gds.py --def $(ECO_FINAL)/wasp_sse.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(CELL_GDS)) --empty 'fakeram7_.*' --output $@ > $(ECO_FINAL)/gds.log 2>&1 || { tail -5 $(ECO_FINAL)/gds.log; exit 1; }
	@tail -3 $(ECO_FINAL)/gds.log

eco-final: $(ECO_FINAL)/wasp_sse.gds $(ECO_FINAL)/wasp_sse.spef

# Hand-off views of release 1.1
eco-views: eco-final
	$(ECO_MAKE) views

# Four-state reset simulation of the patched RTL
eco-reset-check: $(ECO_SOURCE)/design.json
	$(SIM_FOURSTATE) $(ECO_BUILD)/reset_check $(ECO_RTL_FILES) $(ECO_SOURCE)/tb/models/*.sv $(ECO_SOURCE)/tb/reset_check_tb.sv

# Scan shift through every chain of the ECO netlist
eco-scan-shift: eco-final
	$(ECO_MAKE) scan-shift NETLIST=$(ECO_FINAL)/wasp_sse.v SCAN_BUILD=$(ECO_BUILD)/scan_shift

# Feed points of the ECO configuration against the ECO layout
eco-feed-check: eco-final
	$(PYTHON) scripts/feed_points.py $(ECO_FINAL)/wasp_sse.def --config $(ECO_CONFIG)

# The project's own checks on the ECO layout and its views
eco-checks: eco-views
	status=0; \
	for check in clock-check clock-skew mode-timing vt-check lef-check liberty-check; do \
	  $(ECO_MAKE) $$check || status=1; \
	done; \
	for check in eco-feed-check eco-reset-check eco-scan-shift eco-paths; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Sign-off checks of the ECO that need only the sources
eco-signoff-ci: $(ECO_SOURCE)/design.json
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_corrected_irq -j 4

# Worst paths through the added cells, one session a corner
eco-paths: eco-final
	for corner in slow fast; do \
	  $(ECO_STAGE_ENV) TIMING_CORNER=$$corner $(PNR_RUN) scripts/eco_paths.tcl > $(ECO_FINAL)/paths_$$corner.log 2>&1 || { tail -5 $(ECO_FINAL)/paths_$$corner.log; exit 1; }; \
	  $(PYTHON) scripts/check_log.py $(ECO_FINAL)/paths_$$corner.log || exit 1; \
	  grep '^new logic ' $(ECO_FINAL)/paths_$$corner.log; \
	done
