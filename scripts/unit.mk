# Unit testbenches of zapateado_dec

unit_previous_goal := $(.DEFAULT_GOAL)

ifeq ($(origin simulate),undefined)
include tools/checks.mk
endif

UNIT_DIR       ?= build/checks/unit
UNIT_FAULT_DIR := $(UNIT_DIR)/faults
UNIT_TIMEOUT   := timeout 300
UNIT_LANES     ?= 3

UNIT_KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
UNIT_CELLS   := $(UNIT_KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(UNIT_KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# Inputs of the canceller's bench, each of which can be given on the command line
RLS_FILES ?= rtl/clock_gate.sv rtl/rls_lane.sv rtl/rls_divider.sv rtl/rls_canceller.sv
RLS_CASE  ?= tests/cases/rls_unit

.PHONY: unit-rls fault-unit-rls mutant-unit-rls

# Committed case against the model, then the canceller alone on it
unit-rls:
	python3 model/rls_unit_cases.py --check
	@mkdir -p $(UNIT_DIR)/rls
	@echo "unit-rls: simulating rls_canceller on $(RLS_CASE) with $(UNIT_LANES) lanes"
	@cd $(UNIT_DIR)/rls && \
	$(UNIT_TIMEOUT) $(call simulate,rls_canceller_tb,$(abspath $(UNIT_CELLS) $(RLS_FILES) tests/unit/rls_canceller_tb.sv) -GLANES=$(UNIT_LANES) +case=$(abspath $(RLS_CASE))) > simulation.log 2>&1; \
	status=$$?; \
	grep -E "^rls_unit:|ERROR|FATAL" simulation.log; \
	if [ $$status -ne 0 ] || grep -q FAIL simulation.log || ! grep -q "^rls_unit: PASS" simulation.log; then \
	    echo "unit-rls: FAIL (exit $$status, log $(UNIT_DIR)/rls/simulation.log)"; exit 1; \
	fi
	@echo "unit-rls: PASS"

# unit_expect_failure TARGET,PATTERN: the target fails, and its output holds the pattern
define unit_expect_failure
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(1) > $(UNIT_FAULT_DIR)/$@.log 2>&1; then \
	    cat $(UNIT_FAULT_DIR)/$@.log; echo "$@: FAIL the check passed a bad input"; exit 1; \
	fi; \
	cat $(UNIT_FAULT_DIR)/$@.log; \
	grep -q -E "$(2)" $(UNIT_FAULT_DIR)/$@.log || { echo "$@: FAIL the check failed for another reason"; exit 1; }; \
	echo "$@: the check failed as it must"
endef

# Step 8 taken out of a copy of the canceller
fault-unit-rls:
	@mkdir -p $(UNIT_FAULT_DIR)/no_p_reset
	python3 scripts/apply_fault.py tests/faults/rls_no_p_reset.fault rtl/rls_canceller.sv $(UNIT_FAULT_DIR)/no_p_reset/rls_canceller.sv
	$(call unit_expect_failure,unit-rls RLS_FILES="$(patsubst rtl/rls_canceller.sv,$(UNIT_FAULT_DIR)/no_p_reset/rls_canceller.sv,$(RLS_FILES))" UNIT_DIR=$(UNIT_FAULT_DIR)/no_p_reset,slot 2 channel 2: ev_p_reset high in 0 cycles, expected 1)

# The sign-off's surviving mutant of the P-reset event
mutant-unit-rls:
	@mkdir -p $(UNIT_FAULT_DIR)/event_bypassed
	python3 scripts/apply_fault.py tests/faults/rls_p_reset_event_bypassed.fault rtl/rls_canceller.sv $(UNIT_FAULT_DIR)/event_bypassed/rls_canceller.sv
	$(call unit_expect_failure,unit-rls RLS_FILES="$(patsubst rtl/rls_canceller.sv,$(UNIT_FAULT_DIR)/event_bypassed/rls_canceller.sv,$(RLS_FILES))" UNIT_DIR=$(UNIT_FAULT_DIR)/event_bypassed,slot 1 channel 1: ev_p_reset high in 1 cycles, expected 0)

# Leave the including makefile's default goal as it was.
.DEFAULT_GOAL := $(unit_previous_goal)
