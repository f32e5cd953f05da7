# Wasp-SSE 16 build settings

# Top module and synthesis defines
# The define selects 16 lanes and the top name wasp_sse16.
DESIGN := wasp_sse16
SYNTH_DEFINES := WASP_SSE16

# Lanes, which the lane adder check counts in the synthesized netlist
LANES := 16

# Sources, bench and sign-off description
DESIGN_JSON ?= design16.json

# Build folder, apart from the 24-lane block's
FLOW_BUILD ?= build/flow16

# Core clock period: the derivative has the 1.0 GHz grade alone
CORE_PERIOD_PS := 1000

# Pins are placed by side: the derivative has no earlier footprint
FOOTPRINT :=

# Sign-off configuration, and the one whose power the power analysis reads
SIGNOFF_CONFIGS := signoff/wasp_sse16.toml
SIGNOFF_POWER ?= build/signoff/wasp_sse16

# Feed points and plan document that the checks hold the layout to
FEED_CONFIG := signoff/wasp_sse16_layout.toml
LEF_PLAN := doc/physical16.rst

# Setup slack that the period analysis holds the paths to, the goal at
# 1.0 GHz
ANALYSIS_TARGET ?= 20

# Modes and periods of the mode timing, and the stand-alone constraints of
# the views
MODE_TIMING_RUNS := func:1000 shift:1000
VIEWS_SDC := func shift

# Spare plan: clusters, and those with a clock gate
SPARE_CLUSTERS := 36
SPARE_GATE_CLUSTERS := 24

# Pictures for the documents
DOC_PLACEMENT_PICTURE := doc/placement16.png
DOC_SPARE_PICTURE := doc/spares16.png

# Folders of the scan shift and reset simulations, and the pin table of
# the integration notes
SCAN_BUILD := build/scan_shift16
RESET_BUILD := build/reset_check16
PIN_TABLE := doc/pin_table16.inc

# Sign-off's source checks in continuous integration
# The mutants run on the 24-lane product in continuous integration, and on
# both in make signoff, so that integration stays under half an hour.
CI_CHECKS := lock,design,bench,coverage
