# Tool commands of the flow

# Synthesis: the script takes the output folder, the constraints, the
# thread count and the RTL files. The constraints source the port-budget
# procedures of sign-off from /opt/signoff.
SYNTH_TOOL := gatesyn
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1)
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

# Place and route: OpenROAD commands, one script a stage, and hooks with
# the tool's own commands that the stages source by name
PNR_TOOL := laypnr
PNR_VERSION := $(shell $(PNR_TOOL) -version 2>/dev/null | head -1)
PNR_RUN = $(PNR_TOOL) -exit
PNR_HOOKS := tools/hooks

# Messages of synthesis that stop the flow: a constraint that it could not
# apply or that matches nothing, and a flop that no clock reaches
SYNTH_LOG_FAILS = SDC-002|SDC-003

# Equivalence of the last netlist of the flow with the RTL
EQUIV_TOOL := eqcheck
EQUIV_VERSION := $(shell $(EQUIV_TOOL) --version 2>/dev/null | head -1)
EQUIV_RUN = tools/equivalence.sh

TOOL_VERSIONS = $(SYNTH_VERSION) / $(PNR_VERSION) / $(EQUIV_VERSION)

# Four-state reset simulation: the folder for the file list, then the sources
SIM_TOOL := poppy
SIM_VERSION := $(shell $(SIM_TOOL) --version 2>/dev/null | head -1)
SIM_FOURSTATE = tools/fourstate.sh

# One run of the testbench: the folder for the build, the plusargs, then
# the sources
SIM_BENCH = tools/bench.sh

# Scan shift simulation of a netlist: the folder with the chain include,
# then the sources
SIM_SCAN_SHIFT = tools/scan_shift.sh
