# Scan shift simulation of the placed or routed netlist

NETLIST ?= $(FLOW_BUILD)/place/$(DESIGN).v
SCAN_CELL_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MODELS := tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram7_2048x39.sv tb/models/fakeram7_256x256.sv
SCAN_CUT_CHAIN := 7

# The benches take the product's top module from its defines
SIM_DEFINES := $(addprefix +define+,$(SYNTH_DEFINES))

.PHONY: scan-shift scan-shift-bad

# Shift a pattern through every chain of the netlist
scan-shift:
	@mkdir -p $(SCAN_BUILD)/netlist
	$(PYTHON) scripts/scan_chains.py $(NETLIST) --top $(DESIGN) --include $(SCAN_BUILD)/netlist/scan_chains.svh --json $(SCAN_BUILD)/netlist/chains.json
	$(PYTHON) scripts/cell_models.py $(NETLIST) $(SCAN_CELL_KIT) $(SCAN_BUILD)/netlist/cells.v --provided $(SCAN_MODELS)
	$(SIM_SCAN_SHIFT) $(SCAN_BUILD)/netlist $(SIM_DEFINES) $(SCAN_BUILD)/netlist/cells.v $(SCAN_MODELS) $(NETLIST) tb/scan_shift_tb.sv
	@echo "scan shift passed on $(NETLIST)"

# The shift must fail on a copy of the netlist with one link of a chain cut,
# against the chains of the intact netlist
scan-shift-bad:
	@mkdir -p $(SCAN_BUILD)/cut
	$(PYTHON) scripts/scan_chains.py $(NETLIST) --top $(DESIGN) --include $(SCAN_BUILD)/cut/scan_chains.svh --cut $(SCAN_CUT_CHAIN) --cut-netlist $(SCAN_BUILD)/cut/$(DESIGN).v
	$(PYTHON) scripts/cell_models.py $(SCAN_BUILD)/cut/$(DESIGN).v $(SCAN_CELL_KIT) $(SCAN_BUILD)/cut/cells.v --provided $(SCAN_MODELS)
	@if $(SIM_SCAN_SHIFT) $(SCAN_BUILD)/cut $(SIM_DEFINES) $(SCAN_BUILD)/cut/cells.v $(SCAN_MODELS) $(SCAN_BUILD)/cut/$(DESIGN).v tb/scan_shift_tb.sv; then echo "the scan shift passed a cut chain"; exit 1; fi
	@grep -q "^SCAN SHIFT FAIL: 1 of" $(SCAN_BUILD)/cut/log.txt || { echo "the scan shift did not fail on exactly one chain"; exit 1; }
	@grep -Eq "^scan shift: chain $(SCAN_CUT_CHAIN), [0-9]+ bits compared, [1-9][0-9]* mismatches" $(SCAN_BUILD)/cut/log.txt || { echo "the scan shift did not find the cut in chain $(SCAN_CUT_CHAIN)"; exit 1; }
	@echo "the scan shift fails on chain $(SCAN_CUT_CHAIN) with one link cut, as it must"
