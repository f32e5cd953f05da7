# Wasp-SSE build

PYTHON ?= python3
SIGNOFF ?= signoff
PRODUCTS := wasp_sse wasp_sse16

include flow/flow.mk
include flow/scan.mk
include flow/views.mk

.PHONY: test product-ci model-test cases reset-check reset-check-bad ecc-count-bad adder-proof adder-proof-bad adder-check adder-check-bad sdc-period-check sdc-period-check-bad signoff-ci signoff signoff-configs project-checks signoff-product product-proof product-proof-bad ecc-proof ecc-proof-bad mask-frame-proof mask-frame-proof-bad

# Run the continuous-integration checks, for each product in turn, then
# the failing cases of the product and ECC proofs on wasp_sse's netlist
test: model-test sdc-period-check sdc-period-check-bad adder-proof adder-proof-bad adder-check-bad
	for product in $(PRODUCTS); do $(MAKE) --no-print-directory product-ci PRODUCT=$$product || exit 1; done
	$(MAKE) --no-print-directory product-proof-bad ecc-proof-bad

# Checks of one product: sign-off's source checks, the flow through
# placement with its checks, the lane adder, the product and ECC proofs,
# the reset simulation and the ECC count faults
product-ci:
	$(MAKE) --no-print-directory signoff-ci
	$(MAKE) --no-print-directory flow-ci
	$(MAKE) --no-print-directory adder-check
	$(MAKE) --no-print-directory product-proof
	$(MAKE) --no-print-directory ecc-proof
	$(MAKE) --no-print-directory reset-check
	$(MAKE) --no-print-directory reset-check-bad
	$(MAKE) --no-print-directory ecc-count-bad

# Test the reference model
model-test:
	@echo "model: pytest"
	$(PYTHON) -m pytest -q -p no:cacheprovider model/tests

# Regenerate the test cases from the model
cases:
	$(PYTHON) model/gen_cases.py

# The functional constraints must stop without the period of a grade
sdc-period-check:
	tclsh scripts/check_sdc_period.tcl constraints/func.sdc

# The period check must fail on constraints that default the period
sdc-period-check-bad:
	@echo "sdc period: planting tests/faults/func_sdc_period_default.patch in a copy"
	@rm -rf build/sdc_period_bad && mkdir -p build/sdc_period_bad
	@cp -r constraints build/sdc_period_bad/
	@patch -s -d build/sdc_period_bad -p1 < tests/faults/func_sdc_period_default.patch
	@if tclsh scripts/check_sdc_period.tcl build/sdc_period_bad/constraints/func.sdc > build/sdc_period_bad.log 2>&1; then cat build/sdc_period_bad.log; echo "the period check passed constraints with a default period"; exit 1; fi
	@grep -q "reads to the end without CORE_PERIOD_PS" build/sdc_period_bad.log
	@echo "sdc period: fails as it should on the planted default"

# Prove the lane adder equal to the plain sum
# The adder selects its high half by the low half's carry, a form that
# the equivalence of the netlist against this same RTL cannot question.
adder-proof:
	@echo "adder proof: rtl/mac_lane_adder.sv against tests/formal/mac_lane_adder_reference.sv"
	@mkdir -p build
	@yosys -q -l build/adder_proof.log -s tests/formal/mac_lane_adder.ys > /dev/null || { tail -5 build/adder_proof.log; echo "adder proof: FAIL"; exit 1; }
	@echo "adder proof: PASS"

# The adder proof must fail on an adder that takes the wrong neighbour
adder-proof-bad:
	@echo "adder proof: planting tests/faults/adder_neighbours_swapped.patch in a copy"
	@rm -rf build/adder_proof_bad && mkdir -p build/adder_proof_bad
	@cp -r rtl tests build/adder_proof_bad/
	@patch -s -d build/adder_proof_bad -p1 < tests/faults/adder_neighbours_swapped.patch
	@if (cd build/adder_proof_bad && yosys -q -s tests/formal/mac_lane_adder.ys) > build/adder_proof_bad.log 2>&1; then echo "the adder proof passed a wrong adder"; exit 1; fi
	@grep -q "proof did fail" build/adder_proof_bad.log
	@echo "adder proof: fails as it should on the planted fault"

# Check that every lane of the synthesized netlist keeps its adder module
adder-check: $(SYNTH_OUT)/$(DESIGN).v
	$(PYTHON) scripts/check_adder_kept.py $(SYNTH_OUT)/$(DESIGN).v --lanes $(LANES)

# The lane adder check must fail on a netlist with a flattened adder
BAD_ADDER := tests/cases/bad_adder_netlist
adder-check-bad:
	@echo "checking that the lane adder check fails on $(BAD_ADDER)"
	@mkdir -p $(FLOW_BUILD)
	@if $(PYTHON) scripts/check_adder_kept.py $(BAD_ADDER)/flattened.v --lanes 2 > $(FLOW_BUILD)/bad_adder_netlist.txt; then echo "the check passed a flattened adder"; exit 1; fi
	$(call expect_reported,$(FLOW_BUILD)/bad_adder_netlist.txt,$(BAD_ADDER)/expected.txt,$(BAD_ADDER))

# Prove that the product registers of every lane and the mask byte
# registers of the synthesized netlist take the products of their operands
PRODUCT_PROOF := $(FLOW_BUILD)/product_proof
product-proof: $(SYNTH_OUT)/$(DESIGN).v
	$(PYTHON) scripts/register_proof.py $< --top $(DESIGN) --lanes $(LANES) --sets lanes,masks --label "product proof" --work $(PRODUCT_PROOF)

# Fail unless a proof's log reports exactly the given failing groups:
# log, lines separated by |
define expect_failed_groups
	@echo '$(2)' | tr '|' '\n' | while IFS= read -r line; do grep -qxF "$$line" $(1) || { echo "not reported: $$line"; exit 1; }; done
	@test $$(grep -c ' FAIL, [0-9]* of [0-9]* bits proved' $(1)) = $$(echo '$(2)' | tr '|' '\n' | grep -c ' FAIL, ') || { echo "other groups failed too, see $(1)"; exit 1; }
endef

# The product proof must fail on exactly the two bits that a copy of the
# netlist takes through an added inverter, one lane product bit and one
# mask bit
PRODUCT_PROOF_FAULTS := product proof: bank[2].lane[1] FAIL, 15 of 16 bits proved, product[9] differs|product proof: u_mask_decode value 3 FAIL, 7 of 8 bits proved, bytes[2] differs|product proof: lanes $(shell expr $(LANES) \* 16 - 1) of $(shell expr $(LANES) \* 16) bits proved|product proof: masks 63 of 64 bits proved
product-proof-bad: $(SYNTH_OUT)/$(DESIGN).v
	@rm -rf $(PRODUCT_PROOF)_bad && mkdir -p $(PRODUCT_PROOF)_bad
	$(PYTHON) scripts/invert_register_input.py $< --top $(DESIGN) --instance 'bank[2].lane[1].u_mac_lane' --register 'product[9]' --out $(PRODUCT_PROOF)_bad/lane_fault.v
	$(PYTHON) scripts/invert_register_input.py $(PRODUCT_PROOF)_bad/lane_fault.v --top $(DESIGN) --instance u_mask_decode --register 'mask_bytes[26]' --out $(PRODUCT_PROOF)_bad/$(DESIGN).v
	@if $(PYTHON) scripts/register_proof.py $(PRODUCT_PROOF)_bad/$(DESIGN).v --top $(DESIGN) --lanes $(LANES) --sets lanes,masks --label "product proof" --work $(PRODUCT_PROOF)_bad/work > $(PRODUCT_PROOF)_bad.log 2>&1; then cat $(PRODUCT_PROOF)_bad.log; echo "the product proof passed inverted product bits"; exit 1; fi
	$(call expect_failed_groups,$(PRODUCT_PROOF)_bad.log,$(PRODUCT_PROOF_FAULTS))
	@echo "product proof: fails as it should on the two inverted bits"

# Prove that the SEC-DED decoder registers of every bank and the encoded
# weight word of the register block take their Hamming code functions
ECC_PROOF := $(FLOW_BUILD)/ecc_proof
ecc-proof: $(SYNTH_OUT)/$(DESIGN).v
	$(PYTHON) scripts/register_proof.py $< --top $(DESIGN) --lanes $(LANES) --sets decoders,encoder --label "ecc proof" --work $(ECC_PROOF)

# The ECC proof must fail on exactly one decoder data bit and one encoded
# word bit, each taken through an added inverter
ECC_PROOF_FAULTS := ecc proof: bank[1].u_secded_decoder FAIL, 33 of 34 bits proved, data[5] differs|ecc proof: u_csr.weight_word FAIL, 38 of 39 bits proved, word[38] differs|ecc proof: decoders $(shell expr $(LANES) / 4 \* 34 - 1) of $(shell expr $(LANES) / 4 \* 34) bits proved|ecc proof: encoder 38 of 39 bits proved
ecc-proof-bad: $(SYNTH_OUT)/$(DESIGN).v
	@rm -rf $(ECC_PROOF)_bad && mkdir -p $(ECC_PROOF)_bad
	$(PYTHON) scripts/invert_register_input.py $< --top $(DESIGN) --instance 'bank[1].u_secded_decoder' --register 'data[5]' --out $(ECC_PROOF)_bad/decoder_fault.v
	$(PYTHON) scripts/invert_register_input.py $(ECC_PROOF)_bad/decoder_fault.v --top $(DESIGN) --instance u_csr --register 'weight_word[38]' --out $(ECC_PROOF)_bad/$(DESIGN).v
	@if $(PYTHON) scripts/register_proof.py $(ECC_PROOF)_bad/$(DESIGN).v --top $(DESIGN) --lanes $(LANES) --sets decoders,encoder --label "ecc proof" --work $(ECC_PROOF)_bad/work > $(ECC_PROOF)_bad.log 2>&1; then cat $(ECC_PROOF)_bad.log; echo "the ECC proof passed inverted register bits"; exit 1; fi
	$(call expect_failed_groups,$(ECC_PROOF)_bad.log,$(ECC_PROOF_FAULTS))
	@echo "ecc proof: fails as it should on the two inverted bits"

# Run the sign-off checks that need only the sources: the product's
# checks of its last configuration, the others' lock
signoff-ci:
	$(SIGNOFF) run $(lastword $(SIGNOFF_CONFIGS)) --only $(CI_CHECKS) --out build/signoff/ci_$(DESIGN) -j 4
	for config in $(filter-out $(lastword $(SIGNOFF_CONFIGS)),$(SIGNOFF_CONFIGS)); do $(SIGNOFF) run $$config --only lock --out build/signoff/ci_lock_$(DESIGN) || exit 1; done

# Simulate reset in four states, with the product's defines
reset-check:
	$(SIM_FOURSTATE) $(RESET_BUILD) $(SIM_DEFINES) $(RTL_FILES) tb/models/*.sv tb/reset_check_tb.sv

# Rebuild every result of both products and run the whole sign-off of
# wasp_sse at both grades and of wasp_sse16, then the project's own checks
# of each product
# The two products run side by side, each in its own log under build/,
# whose last lines are shown when both have ended. The checks run even when
# sign-off fails, and any failure fails the target.
SIGNOFF_FLAGS ?= --record
SIGNOFF_JOBS ?= 7
signoff:
	@mkdir -p build
	@for product in $(PRODUCTS); do \
	  echo "signoff: $$product in build/signoff_$$product.log"; \
	  ( $(MAKE) --no-print-directory signoff-product PRODUCT=$$product > build/signoff_$$product.log 2>&1; echo $$? > build/signoff_$$product.status ) & \
	done; \
	wait; \
	status=0; \
	for product in $(PRODUCTS); do \
	  grep -E '^(SIGNOFF|FAIL|make: )' build/signoff_$$product.log | sed "s/^/$$product: /"; \
	  test "$$(cat build/signoff_$$product.status)" = 0 || { echo "signoff: $$product failed"; status=1; }; \
	done; \
	exit $$status

# Every result, the sign-off and the project's checks of one product
signoff-product:
	status=0; \
	$(MAKE) --no-print-directory views final || status=1; \
	$(MAKE) --no-print-directory signoff-configs || status=1; \
	$(MAKE) --no-print-directory project-checks || status=1; \
	exit $$status

# Sign-off of each configuration of one product
signoff-configs:
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do $(SIGNOFF) run $$config $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) || status=1; done; \
	exit $$status

# The project's own checks of one product's layout and views
PROJECT_CHECKS := flow-check clock-check clock-slew clock-slew-signoff clock-slew-bad clock-skew mode-timing scan-timing-bad cell-growth vt-check vt-check-bad clock-check-bad feed-check feed-check-bad lef-check lef-check-bad liberty-check liberty-check-bad liberty-check-ff liberty-check-ff-bad netlist-check-bad spare-check spare-check-bad adder-check adder-check-bad product-proof product-proof-bad ecc-proof ecc-proof-bad reset-check reset-check-bad ecc-count-bad scan-shift-bad growth-analysis power-analysis
project-checks:
	status=0; \
	for check in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory scan-shift NETLIST=$(FLOW_BUILD)/final/$(DESIGN).v || status=1; \
	exit $$status

# The reset check must fail on an output register that loses its reset
reset-check-bad:
	@echo "reset check: planting tests/faults/lost_output_reset.patch in a copy"
	@rm -rf $(RESET_BUILD)_bad && mkdir -p $(RESET_BUILD)_bad
	@cp -r rtl tb $(RESET_BUILD)_bad/
	@patch -s -d $(RESET_BUILD)_bad -p1 < tests/faults/lost_output_reset.patch
	@if (cd $(RESET_BUILD)_bad && $(abspath $(SIM_FOURSTATE)) sim $(SIM_DEFINES) $(RTL_FILES) tb/models/*.sv tb/reset_check_tb.sv) > $(RESET_BUILD)_bad.log 2>&1; then echo "the reset check passed a design with an unknown output"; exit 1; fi
	@grep -q "reset check: FAIL" $(RESET_BUILD)_bad.log
	@echo "reset check: fails as it should on the planted fault"

# The weights run must fail on each planted fault of the error counters
ECC_COUNT_FAULTS := ecc_count_one_bank ecc_count_wraps ecc_count_saturates_at_top
FAULT_BENCH_BUILD := build/bench_faults/$(DESIGN)

ecc-count-bad: $(addprefix bench-fault-,$(ECC_COUNT_FAULTS))

bench-fault-%:
	@echo "testbench: planting tests/faults/$*.patch in a copy"
	@rm -rf $(FAULT_BENCH_BUILD)/$* && mkdir -p $(FAULT_BENCH_BUILD)/$*
	@cp -r rtl tb tests $(FAULT_BENCH_BUILD)/$*/
	@patch -s -d $(FAULT_BENCH_BUILD)/$* -p1 < tests/faults/$*.patch
	@if (cd $(FAULT_BENCH_BUILD)/$* && $(abspath $(SIM_BENCH)) sim "+test=weights" $(SIM_DEFINES) $(RTL_FILES) tb/models/*.sv tb/wasp_sse_tb.sv) > $(FAULT_BENCH_BUILD)/$*.log 2>&1; then echo "the weights run passed tests/faults/$*.patch"; exit 1; fi
	@grep -q "^BENCH FAIL" $(FAULT_BENCH_BUILD)/$*/sim/log.txt || { tail -5 $(FAULT_BENCH_BUILD)/$*.log; exit 1; }
	@grep "^ERROR" $(FAULT_BENCH_BUILD)/$*/sim/log.txt | head -1
	@echo "testbench: the weights run fails as it should on tests/faults/$*.patch"

# Prove that the surviving control mutant of the mask stage changes no
# signal that leaves the sequencer, operand buffer, gate unit and mask unit,
# so that no run can catch it
# The proof takes up to an hour and a half a product, so it runs alone and
# is not among the project checks of make signoff or continuous integration.
MUTANT_PROOF_BUILD := build/mutant_proof/$(DESIGN)

mask-frame-proof:
	$(PYTHON) scripts/mutant_proof.py --design $(DESIGN_JSON) --patch tests/faults/mask_frame_enable_inverted.patch --build $(MUTANT_PROOF_BUILD)/mask_frame_enable_inverted

# The proof must find a mask stage that stores every mask row as frame 0
mask-frame-proof-bad:
	@echo "mutant proof: tests/faults/mask_stage_frame_stuck.patch must differ from the design"
	@mkdir -p $(MUTANT_PROOF_BUILD)
	@if $(PYTHON) scripts/mutant_proof.py --design $(DESIGN_JSON) --patch tests/faults/mask_stage_frame_stuck.patch --build $(MUTANT_PROOF_BUILD)/mask_stage_frame_stuck > $(MUTANT_PROOF_BUILD)/mask_stage_frame_stuck.log 2>&1; then echo "the mutant proof passed a stuck mask frame"; exit 1; fi
	@grep "counterexample" $(MUTANT_PROOF_BUILD)/mask_stage_frame_stuck.log || { tail -5 $(MUTANT_PROOF_BUILD)/mask_stage_frame_stuck.log; exit 1; }
	@echo "mutant proof: fails as it should on the stuck mask frame"
