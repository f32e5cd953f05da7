# Wasp-SSE build settings

# Top module and synthesis defines
DESIGN := wasp_sse
SYNTH_DEFINES :=

# Lanes, which the lane adder check counts in the synthesized netlist
LANES := 24

# Sources, bench and sign-off description
DESIGN_JSON ?= design.json

# Build folder
FLOW_BUILD ?= build/flow

# Core clock period that the layout closes at, the 1.1 GHz grade's
# The same layout is signed off at 1000 ps as well.
CORE_PERIOD_PS := 909

# Pins from release 1.1's footprint, which sign-off's frozen check holds
FOOTPRINT := signoff/start/release_1_1_footprint.def

# Sign-off configurations, the 1.1 GHz grade first, and the one whose
# power the power analysis reads
SIGNOFF_CONFIGS := signoff/wasp_sse_fast.toml signoff/wasp_sse.toml
SIGNOFF_POWER ?= build/signoff/wasp_sse_fast

# Feed points and plan document that the checks hold the layout to
FEED_CONFIG := signoff/wasp_sse_layout.toml
LEF_PLAN := doc/physical.rst

# Setup slack that the period analysis holds the paths to, the 1.1 GHz
# grade's goal
ANALYSIS_TARGET ?= 10

# Modes and periods of the mode timing, and the stand-alone constraints of
# the views: func at both grades, shift for both
MODE_TIMING_RUNS := func:909 func:1000 shift:909
VIEWS_SDC := func func_fast shift

# Spare plan: clusters, and those with a clock gate
SPARE_CLUSTERS := 44
SPARE_GATE_CLUSTERS := 24

# Pictures for the documents
DOC_PLACEMENT_PICTURE := doc/placement.png
DOC_SPARE_PICTURE := doc/spares.png

# Folders of the scan shift and reset simulations, and the pin table of
# the integration notes
SCAN_BUILD := build/scan_shift
RESET_BUILD := build/reset_check
PIN_TABLE := doc/pin_table.inc

# Sign-off's source checks in continuous integration
CI_CHECKS := lock,design,bench,coverage,mutants
