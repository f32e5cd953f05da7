# Wasp-SSE hand-off views: constraints by mode and the checks of the views

.PHONY: netlist-check netlist-check-bad lef-check lef-check-bad liberty-check liberty-check-bad liberty-check-ff liberty-check-ff-bad clock-insertion pin-table spare-check spare-check-bad

# The views session derates the timing model's clock-to-output arcs
$(VIEWS_OUT)/$(DESIGN).lef: flow/stages/model_arcs.tcl

# Constraints of each mode, standing alone
# The mode's constraints are read in a session of their own on the final
# layout, as sign-off reads them, and written back without the procedures
# that they source.
# The functional constraints are written for each speed grade of the
# product: DESIGN_func.sdc at 1.0 GHz and, for wasp_sse, DESIGN_func_fast.sdc
# at 1.1 GHz.
define views_sdc
	@echo "writing the stand-alone $(1) constraints of $(DESIGN)"
	@mkdir -p $(VIEWS_OUT)
	$(STAGE_ENV) CORE_PERIOD_PS=$(3) FLOW_SDC=$(abspath constraints/$(2).sdc) VIEWS_MODE=$(1) $(PNR_RUN) flow/stages/views_sdc.tcl > $(VIEWS_OUT)/$(1)_sdc.log 2>&1 || { grep -E 'ERROR|Error' $(VIEWS_OUT)/$(1)_sdc.log | tail -20; exit 1; }
	$(PYTHON) scripts/check_log.py $(VIEWS_OUT)/$(1)_sdc.log
	@if grep -q 'sdc.tcl' $@; then echo "$@ still sources the sign-off procedures"; exit 1; fi
endef

$(VIEWS_OUT)/$(DESIGN)_%.sdc: $(FINAL_OUT)/$(DESIGN).odb $(FINAL_OUT)/$(DESIGN).spef constraints/%.sdc flow/stages/views_sdc.tcl $(LAYOUT_SCRIPTS)
	$(call views_sdc,$*,$*,1000)

$(VIEWS_OUT)/$(DESIGN)_func_fast.sdc: $(FINAL_OUT)/$(DESIGN).odb $(FINAL_OUT)/$(DESIGN).spef constraints/func.sdc flow/stages/views_sdc.tcl $(LAYOUT_SCRIPTS)
	$(call views_sdc,func_fast,func,909)

# Spare list: name, master, cluster, place and new function of every spare
# cell, written only when the spare check passes. A metal-only change names
# the spares that it uses in SPARE_USED.
SPARE_USED ?=
SPARE_OPTIONS = --clusters $(SPARE_CLUSTERS) --gate-clusters $(SPARE_GATE_CLUSTERS) $(if $(SPARE_USED),--used $(SPARE_USED))
$(VIEWS_OUT)/$(DESIGN)_spares.csv: $(FINAL_OUT)/$(DESIGN).odb scripts/check_spares.py $(SPARE_USED)
	@mkdir -p $(VIEWS_OUT)
	$(PYTHON) scripts/check_spares.py $(FINAL_OUT)/$(DESIGN).def $(SPARE_OPTIONS) --list $@.new > $(VIEWS_OUT)/spares.log || { cat $(VIEWS_OUT)/spares.log | tail -20; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $(VIEWS_OUT)/spares.log

# Timing model at the fast corner, for hold at the SoC
# It is written in a session of its own, from the constraints that the
# session of the other views wrote.
$(VIEWS_OUT)/$(DESIGN)_ff.lib: $(VIEWS_OUT)/$(DESIGN).lef flow/stages/views_ff.tcl flow/stages/model_arcs.tcl
	@echo "writing the timing model of $(DESIGN) at the fast corner"
	$(STAGE_ENV) $(PNR_RUN) flow/stages/views_ff.tcl > $(VIEWS_OUT)/ff_log.txt 2>&1 || { grep -E 'FLOW-ERROR|ERROR|Error' $(VIEWS_OUT)/ff_log.txt | tail -20; exit 1; }
	$(PYTHON) scripts/check_log.py $(VIEWS_OUT)/ff_log.txt
	@grep '^timing model:' $(VIEWS_OUT)/ff_log.txt

# Every view, with the constraints by mode, the spare list and the netlist
# check
views: $(foreach mode,$(VIEWS_SDC),$(VIEWS_OUT)/$(DESIGN)_$(mode).sdc) $(VIEWS_OUT)/$(DESIGN)_ff.lib $(VIEWS_OUT)/$(DESIGN)_spares.csv netlist-check

# Spares of the final layout: fixed, inputs tied, outputs open
spare-check: $(FINAL_OUT)/$(DESIGN).odb
	$(PYTHON) scripts/check_spares.py $(FINAL_OUT)/$(DESIGN).def $(SPARE_OPTIONS)

# The spare check must fail on a layout whose spares break each rule, and
# on one that uses spares against the list of used spares
BAD_SPARES := tests/cases/bad_spares
spare-check-bad:
	@echo "checking that the spare check fails on $(BAD_SPARES)"
	@mkdir -p $(FLOW_BUILD)
	@if $(PYTHON) scripts/check_spares.py $(BAD_SPARES)/bad.def > $(FLOW_BUILD)/bad_spares.txt; then echo "the check passed bad spares"; exit 1; fi
	$(call expect_reported,$(FLOW_BUILD)/bad_spares.txt,$(BAD_SPARES)/expected.txt,$(BAD_SPARES))
	@echo "checking that the spare check fails on $(BAD_SPARES)_used"
	@if $(PYTHON) scripts/check_spares.py $(BAD_SPARES)_used/bad.def --used $(BAD_SPARES)_used/used.csv > $(FLOW_BUILD)/bad_spares_used.txt; then echo "the check passed badly used spares"; exit 1; fi
	$(call expect_reported,$(FLOW_BUILD)/bad_spares_used.txt,$(BAD_SPARES)_used/expected.txt,$(BAD_SPARES)_used)

# The netlist view holds no filler, decap or tap cells
netlist-check: $(VIEWS_OUT)/$(DESIGN).lef
	$(PYTHON) scripts/check_view_netlist.py --top $(DESIGN) $(VIEWS_OUT)/$(DESIGN).v

# The netlist check must fail on the final netlist, which has fill and taps
BAD_NETLIST := tests/cases/bad_view_netlist
netlist-check-bad: $(FINAL_OUT)/$(DESIGN).odb
	@echo "checking that the netlist check fails on $(FINAL_OUT)/$(DESIGN).v, as $(BAD_NETLIST) expects"
	@mkdir -p $(FLOW_BUILD)
	@if $(PYTHON) scripts/check_view_netlist.py --top $(DESIGN) $(FINAL_OUT)/$(DESIGN).v > $(FLOW_BUILD)/bad_view_netlist.txt; then echo "the check passed a netlist with fill and taps"; exit 1; fi
	$(call expect_reported,$(FLOW_BUILD)/bad_view_netlist.txt,$(BAD_NETLIST)/expected.txt,$(BAD_NETLIST))

# Abstract against the plan: outline, pins, obstructions, reserved bands
LEF_CHECK = $(PYTHON) scripts/check_lef.py --plan $(LEF_PLAN) --top $(DESIGN) --netlist $(VIEWS_OUT)/$(DESIGN).v
lef-check: $(VIEWS_OUT)/$(DESIGN).lef
	$(LEF_CHECK) --lef $(VIEWS_OUT)/$(DESIGN).lef

# The abstract check must fail on a copy of the abstract with faults
# The faulty copy is made from the built abstract, which is too large to
# keep in the repository.
BAD_LEF := tests/cases/bad_lef
lef-check-bad: $(VIEWS_OUT)/$(DESIGN).lef
	@echo "checking that the abstract check fails on $(BAD_LEF)"
	@mkdir -p $(FLOW_BUILD)/bad_lef
	$(PYTHON) $(BAD_LEF)/make_bad.py $(VIEWS_OUT)/$(DESIGN).lef $(FLOW_BUILD)/bad_lef/$(DESIGN).lef
	@if $(LEF_CHECK) --lef $(FLOW_BUILD)/bad_lef/$(DESIGN).lef > $(FLOW_BUILD)/bad_lef/report.txt; then echo "the check passed a bad abstract"; exit 1; fi
	$(call expect_reported,$(FLOW_BUILD)/bad_lef/report.txt,$(BAD_LEF)/expected_$(DESIGN).txt,$(BAD_LEF))

# Timing model against the netlist view with its parasitics, at the
# model's corner
# Each side is a session of its own. The first argument is the output
# folder, the second the model to check, the third its corner.
define liberty_check
	@mkdir -p $(1)
	$(PYTHON) scripts/check_liberty.py wrapper --top $(DESIGN) $(VIEWS_OUT)/$(DESIGN).v $(1)/wrapper.v
	$(STAGE_ENV) LIBERTY_CHECK_CORNER=$(3) LIBERTY_CHECK_SIDE=block LIBERTY_CHECK_DIR=$(abspath $(1)) $(PNR_RUN) scripts/check_liberty.tcl > $(1)/block.log 2>&1 || { grep -E 'ERROR|Error' $(1)/block.log | tail -20; exit 1; }
	$(PYTHON) scripts/check_log.py $(1)/block.log
	$(STAGE_ENV) LIBERTY_CHECK_CORNER=$(3) LIBERTY_CHECK_SIDE=model LIBERTY_CHECK_DIR=$(abspath $(1)) LIBERTY_FILE=$(abspath $(2)) $(PNR_RUN) scripts/check_liberty.tcl > $(1)/model.log 2>&1 || { grep -E 'ERROR|Error' $(1)/model.log | tail -20; exit 1; }
	$(PYTHON) scripts/check_log.py $(1)/model.log
endef

# Fail unless the comparison fails and reports every fault of a bad case:
# output folder, case
define liberty_check_fails
	@if $(PYTHON) scripts/check_liberty.py compare $(1)/block_paths.txt $(1)/model_paths.txt > $(1)/report.txt; then cat $(1)/report.txt; echo "the check passed a faulty model"; exit 1; fi
	$(call expect_reported,$(1)/report.txt,$(2)/expected.txt,$(2))
endef

LIBERTY_OUT := $(FLOW_BUILD)/liberty_check
liberty-check: $(VIEWS_OUT)/$(DESIGN).lef
	$(call liberty_check,$(LIBERTY_OUT),$(VIEWS_OUT)/$(DESIGN)_ss_aged.lib,slow)
	$(PYTHON) scripts/check_liberty.py compare $(LIBERTY_OUT)/block_paths.txt $(LIBERTY_OUT)/model_paths.txt

# The timing model check must fail on a copy of the model with one arc
# removed
BAD_LIBERTY := tests/cases/bad_liberty
LIBERTY_BAD_OUT := $(FLOW_BUILD)/bad_liberty
liberty-check-bad: $(VIEWS_OUT)/$(DESIGN).lef
	@echo "checking that the timing model check fails on $(BAD_LIBERTY)"
	@mkdir -p $(LIBERTY_BAD_OUT)
	$(PYTHON) $(BAD_LIBERTY)/make_bad.py $(VIEWS_OUT)/$(DESIGN)_ss_aged.lib $(LIBERTY_BAD_OUT)/$(DESIGN)_ss_aged.lib
	$(call liberty_check,$(LIBERTY_BAD_OUT),$(LIBERTY_BAD_OUT)/$(DESIGN)_ss_aged.lib,slow)
	$(call liberty_check_fails,$(LIBERTY_BAD_OUT),$(BAD_LIBERTY))

# The fast corner's model against the netlist view at the fast corner,
# hold paths included
LIBERTY_FF_OUT := $(FLOW_BUILD)/liberty_check_ff
liberty-check-ff: $(VIEWS_OUT)/$(DESIGN)_ff.lib
	$(call liberty_check,$(LIBERTY_FF_OUT),$(VIEWS_OUT)/$(DESIGN)_ff.lib,fast)
	$(PYTHON) scripts/check_liberty.py compare $(LIBERTY_FF_OUT)/block_paths.txt $(LIBERTY_FF_OUT)/model_paths.txt

# The fast corner's check must fail on a copy of the model without an
# early clock-to-output arc and with a hold arc lowered, on a copy written
# with the constraints in the slow role, which adds the aging factor, and
# when a side's paths are missing or hold a line that it cannot read
BAD_LIBERTY_FF := tests/cases/bad_liberty_ff
LIBERTY_FF_BAD_OUT := $(FLOW_BUILD)/bad_liberty_ff
BAD_LIBERTY_FF_AGED := tests/cases/bad_liberty_ff_aged
LIBERTY_FF_AGED_OUT := $(FLOW_BUILD)/bad_liberty_ff_aged
liberty-check-ff-bad: $(VIEWS_OUT)/$(DESIGN)_ff.lib
	@echo "checking that the timing model check fails on $(BAD_LIBERTY_FF)"
	@mkdir -p $(LIBERTY_FF_BAD_OUT)
	$(PYTHON) $(BAD_LIBERTY_FF)/make_bad.py $(VIEWS_OUT)/$(DESIGN)_ff.lib $(LIBERTY_FF_BAD_OUT)/$(DESIGN)_ff.lib
	$(call liberty_check,$(LIBERTY_FF_BAD_OUT),$(LIBERTY_FF_BAD_OUT)/$(DESIGN)_ff.lib,fast)
	$(call liberty_check_fails,$(LIBERTY_FF_BAD_OUT),$(BAD_LIBERTY_FF))
	@echo "checking that the timing model check fails on $(BAD_LIBERTY_FF_AGED)"
	@mkdir -p $(LIBERTY_FF_AGED_OUT)
	@rm -f $(LIBERTY_FF_AGED_OUT)/$(DESIGN)_ff.lib
	$(STAGE_ENV) LIBERTY_FILE=$(abspath $(LIBERTY_FF_AGED_OUT))/$(DESIGN)_ff.lib $(PNR_RUN) $(BAD_LIBERTY_FF_AGED)/write_aged.tcl > $(LIBERTY_FF_AGED_OUT)/write.log 2>&1 || { grep -E 'FLOW-ERROR|ERROR|Error' $(LIBERTY_FF_AGED_OUT)/write.log | tail -20; exit 1; }
	$(PYTHON) scripts/check_log.py $(LIBERTY_FF_AGED_OUT)/write.log
	$(call liberty_check,$(LIBERTY_FF_AGED_OUT),$(LIBERTY_FF_AGED_OUT)/$(DESIGN)_ff.lib,fast)
	$(call liberty_check_fails,$(LIBERTY_FF_AGED_OUT),$(BAD_LIBERTY_FF_AGED))
	@echo "checking that the comparison fails without the model's paths"
	@if $(PYTHON) scripts/check_liberty.py compare $(LIBERTY_FF_BAD_OUT)/block_paths.txt $(LIBERTY_FF_BAD_OUT)/missing_paths.txt > $(LIBERTY_FF_BAD_OUT)/missing.txt; then echo "the check passed without the model's paths"; exit 1; fi
	@grep -q "^FAIL: .*No such file" $(LIBERTY_FF_BAD_OUT)/missing.txt
	@echo "checking that the comparison fails on a line that it cannot read"
	@{ head -1 $(LIBERTY_FF_BAD_OUT)/model_paths.txt | cut -d' ' -f1-6; tail -n +2 $(LIBERTY_FF_BAD_OUT)/model_paths.txt; } > $(LIBERTY_FF_BAD_OUT)/cut_paths.txt
	@if $(PYTHON) scripts/check_liberty.py compare $(LIBERTY_FF_BAD_OUT)/block_paths.txt $(LIBERTY_FF_BAD_OUT)/cut_paths.txt > $(LIBERTY_FF_BAD_OUT)/cut.txt; then echo "the check passed a cut line"; exit 1; fi
	@grep -q "^FAIL: cannot read line 1 of" $(LIBERTY_FF_BAD_OUT)/cut.txt
	@echo "checking that the model's side fails without its model"
	@if $(STAGE_ENV) LIBERTY_CHECK_CORNER=fast LIBERTY_CHECK_SIDE=model LIBERTY_CHECK_DIR=$(abspath $(LIBERTY_FF_BAD_OUT)) LIBERTY_FILE=$(abspath $(LIBERTY_FF_BAD_OUT))/missing.lib $(PNR_RUN) scripts/check_liberty.tcl > $(LIBERTY_FF_BAD_OUT)/missing_model.log 2>&1; then echo "the model's side ran without its model"; exit 1; fi
	@grep -q "ERROR.*missing.lib" $(LIBERTY_FF_BAD_OUT)/missing_model.log
	@echo "the timing model check fails on every fault of $(BAD_LIBERTY_FF) and $(BAD_LIBERTY_FF_AGED) and when it cannot run"

# Clock insertion delay at the clock pins, one session a corner
CLOCK_INSERTION_OUT := $(FLOW_BUILD)/clock_insertion
clock-insertion: $(VIEWS_OUT)/$(DESIGN).lef
	@mkdir -p $(CLOCK_INSERTION_OUT)
	for corner in slow fast; do \
	  $(STAGE_ENV) FLOW_SDC=$(abspath $(VIEWS_OUT)/constraints.sdc) SIGNOFF_ROLE=$$corner CLOCK_CORNER=$$corner CLOCK_INSERTION_DIR=$(abspath $(CLOCK_INSERTION_OUT)) $(PNR_RUN) scripts/clock_insertion.tcl > $(CLOCK_INSERTION_OUT)/$$corner.log 2>&1 || { grep -E 'ERROR|Error' $(CLOCK_INSERTION_OUT)/$$corner.log | tail -20; exit 1; }; \
	  $(PYTHON) scripts/check_log.py $(CLOCK_INSERTION_OUT)/$$corner.log || exit 1; \
	done
	@cat $(CLOCK_INSERTION_OUT)/slow.txt $(CLOCK_INSERTION_OUT)/fast.txt

# Pin table of the integration notes, from the abstract of a named run
pin-table: $(VIEWS_OUT)/$(DESIGN).lef
	@test -n "$(VIEWS_RUN)" || { echo "name the run whose abstract this is: make pin-table VIEWS_RUN=NNN"; exit 1; }
	$(PYTHON) scripts/pin_table.py --lef $(VIEWS_OUT)/$(DESIGN).lef --run $(VIEWS_RUN) --output $(PIN_TABLE)
