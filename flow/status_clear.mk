# Release 1.3: STATUS write-1-to-clear, a metal-only change on spare cells
# The patches go onto a copy of the sources. The patch cells take free
# spares of release 1.2's final layout, and only the nets that change are
# routed, on M2 to M4. The views and checks of the change are the release
# targets, made again in a second make with the change's build folder and
# its final layout taken as given.

ECO_BUILD := build/status_clear
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCHES := $(wildcard eco/status_clear/*.patch)
ECO_CONFIG := signoff/wasp_sse_status_clear.toml
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_PATCH_OUT := $(ECO_BUILD)/patch
ECO_FINAL := $(ECO_BUILD)/final
ECO_STAGE_ENV = FLOW_BUILD=$(abspath $(ECO_BUILD)) FLOW_SDC=$(abspath $(FUNC_SDC)) FLOW_HOOKS=$(abspath $(PNR_HOOKS))
ECO_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) SPARE_USED=$(ECO_PATCH_OUT)/assignment.csv -o $(ECO_FINAL)/wasp_sse.odb -o $(ECO_FINAL)/wasp_sse.spef -o $(ECO_FINAL)/wasp_sse.gds

.PHONY: eco-source eco-model-test eco-synth eco-assign eco-layout eco-final eco-views eco-reset-check eco-scan-shift eco-feed-check eco-paths eco-record eco-drc eco-drc-bad eco-drc-sample eco-picture eco-checks eco-signoff-ci

# Patched copy of the RTL, testbench and model
$(ECO_SOURCE)/inputs.sha256: FORCE
	$(call stamp,$(ECO_PATCHES),$(ECO_PATCHES) design.json scripts/patched_design.py $(shell git ls-files rtl tb model tests/cases 2>/dev/null || find rtl tb model tests/cases -type f))

$(ECO_SOURCE)/design.json: $(ECO_SOURCE)/inputs.sha256
	@echo "applying the patches of eco/status_clear to a copy of the sources"
	@rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/model $(ECO_SOURCE)/tests
	@mkdir -p $(ECO_SOURCE)/tests && cp -r rtl tb model $(ECO_SOURCE)/ && cp -r tests/cases $(ECO_SOURCE)/tests/
	@for patch in $(ECO_PATCHES); do echo "  $$patch"; patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done
	$(PYTHON) scripts/patched_design.py design.json $(ECO_SOURCE) --output $@

eco-source: $(ECO_SOURCE)/design.json

# Tests of the patched model
eco-model-test: $(ECO_SOURCE)/design.json
	@echo "model: pytest on the patched copy"
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ECO_SOURCE)/model/tests

# Synthesis of the patched RTL, with release 1.2's script and constraints
# Sign-off proves the layout of the change against this netlist.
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

# Spare assignment on release 1.2's final layout
$(ECO_PATCH_OUT)/assignment.csv: eco/status_clear/spare_patch.txt $(FINAL_OUT)/wasp_sse.odb $(VIEWS_OUT)/wasp_sse_spares.csv scripts/assign_spares.py scripts/check_spares.py
	@echo "assigning the patch cells to spare cells"
	@mkdir -p $(ECO_PATCH_OUT)
	$(PYTHON) scripts/assign_spares.py eco/status_clear/spare_patch.txt $(FINAL_OUT)/wasp_sse.def --spares $(VIEWS_OUT)/wasp_sse_spares.csv --output $(ECO_PATCH_OUT) > $(ECO_PATCH_OUT).log 2>&1 || { cat $(ECO_PATCH_OUT).log; exit 1; }
	@cat $(ECO_PATCH_OUT).log

eco-assign: $(ECO_PATCH_OUT)/assignment.csv

# Change of the netlist and routing of the changed nets alone
# The first session routes in a scratch copy whose other nets are held as
# special wiring; their wires in the final DEF are those of release 1.2.
ECO_INPUTS := $(FINAL_OUT)/wasp_sse.def $(ECO_PATCH_OUT)/assignment.csv flow/wasp_sse/status_clear.tcl flow/wasp_sse/status_clear_final.tcl scripts/splice_nets.py $(LAYOUT_SCRIPTS)
$(ECO_FINAL)/inputs.sha256: $(ECO_PATCH_OUT)/assignment.csv FORCE
	$(call stamp,$(PNR_VERSION) $(FLOW_THREADS),$(ECO_INPUTS) $(ECO_PATCH_OUT)/edits.txt $(ECO_PATCH_OUT)/nets.txt)

$(ECO_FINAL)/wasp_sse.odb: $(ECO_FINAL)/inputs.sha256
	@echo "changing and routing the nets of release 1.3"
	@rm -rf $(ECO_BUILD)/views $(ECO_BUILD)/route
	@mkdir -p $(ECO_BUILD)/route
	$(ECO_STAGE_ENV) ECO_START=$(abspath $(FINAL_OUT)) ECO_PATCH=$(abspath $(ECO_PATCH_OUT)) $(PNR_RUN) flow/wasp_sse/status_clear.tcl > $(ECO_BUILD)/route/log.txt 2>&1 || { $(call STAGE_FAILS,$(ECO_BUILD)/route); exit 1; }
	$(PYTHON) scripts/check_log.py $(ECO_BUILD)/route/log.txt
	@grep -E '^used |^nets to route|^held |router violations' $(ECO_BUILD)/route/log.txt
	$(PYTHON) scripts/splice_nets.py $(ECO_BUILD)/route/patched.def $(ECO_BUILD)/route/routed.def --nets $(ECO_PATCH_OUT)/nets.txt --output $(ECO_BUILD)/route/spliced.def
	$(ECO_STAGE_ENV) ECO_PATCH=$(abspath $(ECO_PATCH_OUT)) $(PNR_RUN) flow/wasp_sse/status_clear_final.tcl > $(ECO_FINAL)/log.txt 2>&1 || { $(call STAGE_FAILS,$(ECO_FINAL)); exit 1; }
	$(PYTHON) scripts/check_log.py $(ECO_FINAL)/log.txt
	@grep -E 'router violations|ANT-000' $(ECO_FINAL)/log.txt

eco-layout: $(ECO_FINAL)/wasp_sse.odb

# Parasitics and GDS of the changed layout
$(ECO_FINAL)/wasp_sse.spef: $(ECO_FINAL)/wasp_sse.odb flow/wasp_sse/extract.tcl
	@echo "extracting the parasitics of release 1.3"
	$(ECO_STAGE_ENV) FLOW_STAGE=final $(PNR_RUN) flow/wasp_sse/extract.tcl > $(ECO_FINAL)/extract.log 2>&1 || { grep -E 'ERROR|Error' $(ECO_FINAL)/extract.log | tail -20; exit 1; }
	$(PYTHON) scripts/check_log.py $(ECO_FINAL)/extract.log
	@cat $(ECO_FINAL)/extracted/timing.txt $(ECO_FINAL)/extracted/hold.txt

$(ECO_FINAL)/wasp_sse.gds: $(ECO_FINAL)/wasp_sse.odb scripts/merge_gds.py
	@echo "streaming release 1.3 to GDS"
	$(PYTHON) scripts/merge_gds.py --def $(ECO_FINAL)/wasp_sse.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(CELL_GDS)) --empty 'fakeram7_.*' --output $@ > $(ECO_FINAL)/gds.log 2>&1 || { tail -5 $(ECO_FINAL)/gds.log; exit 1; }
	@tail -3 $(ECO_FINAL)/gds.log

eco-final: $(ECO_FINAL)/wasp_sse.gds $(ECO_FINAL)/wasp_sse.spef

# Hand-off views of release 1.3, with the used spares in the spare list
eco-views: eco-final
	$(ECO_MAKE) views

# Four-state reset simulation of the patched RTL
eco-reset-check: $(ECO_SOURCE)/design.json
	$(SIM_FOURSTATE) $(ECO_BUILD)/reset_check $(ECO_RTL_FILES) $(ECO_SOURCE)/tb/models/*.sv $(ECO_SOURCE)/tb/reset_check_tb.sv

# Scan shift through every chain of the changed netlist
eco-scan-shift: eco-final
	$(ECO_MAKE) scan-shift NETLIST=$(ECO_FINAL)/wasp_sse.v SCAN_BUILD=$(ECO_BUILD)/scan_shift

# Feed points of the change's configuration against its layout
eco-feed-check: eco-final
	$(PYTHON) scripts/feed_points.py $(ECO_FINAL)/wasp_sse.def --config $(ECO_CONFIG)

# Worst paths through the patch cells, one session a corner
eco-paths: eco-final
	for corner in slow fast; do \
	  $(ECO_STAGE_ENV) TIMING_CORNER=$$corner ECO_PATCH=$(abspath $(ECO_PATCH_OUT)) $(PNR_RUN) flow/eco/paths.tcl > $(ECO_FINAL)/paths_$$corner.log 2>&1 || { tail -5 $(ECO_FINAL)/paths_$$corner.log; exit 1; }; \
	  $(PYTHON) scripts/check_log.py $(ECO_FINAL)/paths_$$corner.log || exit 1; \
	  grep '^new logic ' $(ECO_FINAL)/paths_$$corner.log; \
	done

# Record of the change against release 1.2: cells, nets and layers
eco-record: eco-final
	$(PYTHON) scripts/layout_delta.py $(FINAL_OUT)/wasp_sse.def $(ECO_FINAL)/wasp_sse.def --nets $(ECO_PATCH_OUT)/nets.txt --output $(ECO_FINAL)/delta.txt

# The flow's DRC deck over every window that the changed wires cross, in
# release 1.2 and in release 1.3, and on a planted fault
eco-drc: eco-final
	$(PYTHON_KLAYOUT) scripts/change_drc.py $(FINAL_OUT)/wasp_sse.gds $(ECO_FINAL)/wasp_sse.gds --def $(ECO_FINAL)/wasp_sse.def --nets $(ECO_PATCH_OUT)/nets.txt --work $(ECO_BUILD)/drc --jobs 3 > $(ECO_FINAL)/change_drc.txt 2>&1 || { tail -20 $(ECO_FINAL)/change_drc.txt; exit 1; }
	@grep -E 'window|^change drc' $(ECO_FINAL)/change_drc.txt

eco-drc-bad: eco-final
	@echo "checking that the change's DRC fails on a planted M2 piece"
	@if $(PYTHON_KLAYOUT) scripts/change_drc.py $(FINAL_OUT)/wasp_sse.gds $(ECO_FINAL)/wasp_sse.gds --def $(ECO_FINAL)/wasp_sse.def --nets $(ECO_PATCH_OUT)/nets.txt --work $(ECO_BUILD)/drc_bad --plant > $(ECO_FINAL)/change_drc_bad.txt 2>&1; then echo "the check passed a planted fault"; exit 1; fi
	@grep -q "^FAIL: new marker M2" $(ECO_FINAL)/change_drc_bad.txt || { tail -5 $(ECO_FINAL)/change_drc_bad.txt; exit 1; }
	@echo "the change's DRC fails as it should on the planted M2 piece"

# Changed wires in the windows of sign-off's DRC sample, after sign-off
ECO_SIGNOFF_DRC := build/signoff/wasp_sse_status_clear/drc
eco-drc-sample: eco-final
	$(PYTHON_KLAYOUT) scripts/drc_sample.py $(ECO_FINAL)/wasp_sse.def --nets $(ECO_PATCH_OUT)/nets.txt --windows $(ECO_SIGNOFF_DRC) --output $(ECO_FINAL)/drc_sample.txt

# Picture of the used spares and the changed wires over the register block
ECO_WINDOW := 78,0,138,20
eco-picture: eco-final
	$(PYTHON_KLAYOUT) scripts/change_picture.py $(ECO_FINAL)/wasp_sse.def --used $(ECO_PATCH_OUT)/assignment.csv --nets $(ECO_PATCH_OUT)/nets.txt --window $(ECO_WINDOW) --output $(ECO_FINAL)/change.png
	cp $(ECO_FINAL)/change.png doc/status_clear.png

# The project's own checks on the changed layout and its views
eco-checks: eco-views
	status=0; \
	for check in clock-check clock-skew mode-timing vt-check lef-check liberty-check spare-check; do \
	  $(ECO_MAKE) $$check || status=1; \
	done; \
	for check in eco-feed-check eco-reset-check eco-scan-shift eco-paths eco-record eco-drc eco-drc-bad eco-drc-sample; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Sign-off checks of the change that need only the sources
eco-signoff-ci: $(ECO_SOURCE)/design.json
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_status_clear -j 4
