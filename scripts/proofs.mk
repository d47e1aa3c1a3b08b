# Block proofs of zapateado_dec

proofs_previous_goal := $(.DEFAULT_GOAL)

ifeq ($(origin prove_block),undefined)
include tools/proofs.mk
endif

PROOF_DIR       ?= build/proofs
PROOF_FAULT_DIR := build/proofs/faults

# Inputs of the proofs, each of which can be given on the command line
CIC_BLOCK_FILES ?= rtl/cic_block_sums.sv rtl/cic_block_update.sv

CIC_STEPS       := tests/proofs/cic_block_steps.sv
CIC_CLOSED_FORM := $(CIC_BLOCK_FILES) tests/proofs/cic_block_closed_form.sv
CIC_ZERO_START  := tests/proofs/cic_block_zero_start.sv

.PHONY: proof-cic-block fault-proof-cic-block

# Closed form against eight single integrator steps.
# For every state the closed form takes an invalid pass as a step with v = 0, which still adds I1 into
# I2 and I2 into I3. It equals skipping the pass only from a zero state whose invalid passes are the oldest.
proof-cic-block:
	@failed=0; \
	$(call prove_block,proof-cic-block every state,$(PROOF_DIR)/cic_block/every_state,cic_block_steps,SKIP_INVALID=0,$(CIC_STEPS),cic_block_closed_form,$(CIC_CLOSED_FORM)) || failed=$$((failed + 1)); \
	$(call prove_block,proof-cic-block zero start,$(PROOF_DIR)/cic_block/zero_start,cic_block_zero_start_steps,,$(CIC_STEPS) $(CIC_ZERO_START),cic_block_zero_start_closed_form,$(CIC_CLOSED_FORM) $(CIC_ZERO_START)) || failed=$$((failed + 1)); \
	if [ $$failed -ne 0 ]; then echo "proof-cic-block: FAIL $$failed of 2 proofs"; exit 1; fi; \
	echo "proof-cic-block: PASS"

# Weight 36 of the oldest pass planted as 35 in a copy of the sums, which both proofs must reject
fault-proof-cic-block:
	@mkdir -p $(PROOF_FAULT_DIR)/weight_35
	python3 scripts/apply_fault.py tests/faults/cic_block_weight_35.fault rtl/cic_block_sums.sv $(PROOF_FAULT_DIR)/weight_35/cic_block_sums.sv
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory proof-cic-block \
	        CIC_BLOCK_FILES="$(PROOF_FAULT_DIR)/weight_35/cic_block_sums.sv rtl/cic_block_update.sv" \
	        PROOF_DIR=$(PROOF_FAULT_DIR)/weight_35 > $(PROOF_FAULT_DIR)/$@.log 2>&1; then \
	    cat $(PROOF_FAULT_DIR)/$@.log; echo "$@: FAIL the proof passed a bad input"; exit 1; \
	fi; \
	cat $(PROOF_FAULT_DIR)/$@.log; \
	grep -q "proof-cic-block: FAIL 2 of 2 proofs" $(PROOF_FAULT_DIR)/$@.log || { echo "$@: FAIL the proof failed for another reason"; exit 1; }; \
	grep -c "FAIL the reference differs from the netlist" $(PROOF_FAULT_DIR)/$@.log | grep -qx 2 || { echo "$@: FAIL not both references were found to differ"; exit 1; }; \
	echo "$@: the proof failed as it must"

# Leave the including makefile's default goal as it was.
.DEFAULT_GOAL := $(proofs_previous_goal)
