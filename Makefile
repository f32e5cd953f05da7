# Wasp-SSE build

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/wasp_sse.toml

include flow/flow.mk
include flow/scan.mk

.PHONY: test model-test cases bench reset-check signoff-ci signoff

# Run the continuous-integration checks
test: model-test signoff-ci flow-ci reset-check

# Test the reference model
model-test:
	@echo "model: pytest"
	$(PYTHON) -m pytest -q -p no:cacheprovider model/tests

# Regenerate the test cases from the model
cases:
	$(PYTHON) model/gen_cases.py

# Run the sign-off checks that need only the sources
signoff-ci:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/ci

# Simulate reset in four states
reset-check:
	$(SIM_FOURSTATE) build/reset_check $(RTL_FILES) tb/models/*.sv tb/reset_check_tb.sv

# Rebuild every result and run the whole sign-off
signoff: place
	$(SIGNOFF) run $(CONFIG)
