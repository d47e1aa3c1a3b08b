# Unit testbenches of zapateado_dec

unit_previous_goal := $(.DEFAULT_GOAL)

ifeq ($(origin simulate),undefined)
include tools/checks.mk
endif
ifeq ($(origin verilate),undefined)
include tools/unit_sim.mk
endif

UNIT_DIR       ?= build/checks/unit
UNIT_FAULT_DIR := $(UNIT_DIR)/faults
UNIT_TIMEOUT   := timeout 300
UNIT_LANES     ?= 2

UNIT_KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
UNIT_CELLS   := $(UNIT_KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(UNIT_KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# Inputs of the canceller's bench, each of which can be given on the command line
RLS_FILES     ?= rtl/clock_gate.sv rtl/rls_lane.sv rtl/rls_divider.sv rtl/rls_canceller.sv
RLS_CASE_ROOT ?= tests/cases/rls_unit
RLS_CASES     ?= resets pmax_m6 pmax_m10 reset_m10 reset_m15
RLS_STATES    ?= four two

RLS_SOURCES := $(abspath $(UNIT_CELLS) $(RLS_FILES) tests/unit/rls_canceller_tb.sv) -GLANES=$(UNIT_LANES)
RLS_RUN_DIR  = $(UNIT_DIR)/rls

.PHONY: unit-rls fault-unit-rls mutant-unit-rls fault-unit-pmax

# Committed cases against the model, then the canceller alone on each case in both simulators
unit-rls:
	python3 model/rls_unit_cases.py --check
ifneq ($(filter two,$(RLS_STATES)),)
	@mkdir -p $(RLS_RUN_DIR)/two_state
	@echo "unit-rls: building the two-state bench with $(UNIT_LANES) lanes"
	@cd $(RLS_RUN_DIR)/two_state && \
	$(UNIT_TIMEOUT) $(call verilate,rls_canceller_tb,$(RLS_SOURCES)) > build.log 2>&1 || \
	{ tail -20 build.log; echo "unit-rls: FAIL two-state build (log $(RLS_RUN_DIR)/two_state/build.log)"; exit 1; }
endif
	@failed=0; \
	for case in $(RLS_CASES); do \
	    mkdir -p $(RLS_RUN_DIR)/$$case; \
	    for states in $(RLS_STATES); do \
	        log=$(RLS_RUN_DIR)/$$case/$$states-state.log; \
	        echo "unit-rls: $$states-state run of rls_canceller on $(RLS_CASE_ROOT)/$$case with $(UNIT_LANES) lanes"; \
	        if [ $$states = four ]; then \
	            (cd $(RLS_RUN_DIR)/$$case && \
	             $(UNIT_TIMEOUT) $(call simulate,rls_canceller_tb,$(RLS_SOURCES) +case=$(abspath $(RLS_CASE_ROOT))/$$case)) > $$log 2>&1; \
	        else \
	            (cd $(RLS_RUN_DIR)/$$case && \
	             $(UNIT_TIMEOUT) $(call verilated,$(abspath $(RLS_RUN_DIR))/two_state,rls_canceller_tb) +case=$(abspath $(RLS_CASE_ROOT))/$$case) > $$log 2>&1; \
	        fi; \
	        status=$$?; \
	        grep -E "^rls_unit:|ERROR|FATAL" $$log; \
	        if [ $$status -ne 0 ] || grep -q FAIL $$log || ! grep -q "^rls_unit: PASS" $$log; then \
	            echo "unit-rls: FAIL $$case in $$states states (exit $$status, log $$log)"; \
	            failed=$$((failed + 1)); \
	        fi; \
	    done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "unit-rls: FAIL $$failed runs"; exit 1; fi
	@echo "unit-rls: PASS"

# A comma in a pattern must be written as $(comma), or the call splits it.
comma := ,

# unit_expect_failure TARGET,PATTERN[,PATTERN]: the target fails, and its output holds every pattern
define unit_expect_failure
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(1) > $(UNIT_FAULT_DIR)/$@.log 2>&1; then \
	    cat $(UNIT_FAULT_DIR)/$@.log; echo "$@: FAIL the check passed a bad input"; exit 1; \
	fi; \
	cat $(UNIT_FAULT_DIR)/$@.log; \
	for pattern in "$(2)" $(if $(3),"$(3)"); do \
	    grep -q -E "$$pattern" $(UNIT_FAULT_DIR)/$@.log || { echo "$@: FAIL the check failed for another reason, no line matches: $$pattern"; exit 1; }; \
	done; \
	echo "$@: the check failed as it must"
endef

# Step 8 taken out of a copy of the canceller
fault-unit-rls:
	@mkdir -p $(UNIT_FAULT_DIR)/no_p_reset
	python3 scripts/apply_fault.py tests/faults/rls_no_p_reset.fault rtl/rls_canceller.sv $(UNIT_FAULT_DIR)/no_p_reset/rls_canceller.sv
	$(call unit_expect_failure,unit-rls RLS_CASES=resets RLS_STATES=four RLS_FILES="$(patsubst rtl/rls_canceller.sv,$(UNIT_FAULT_DIR)/no_p_reset/rls_canceller.sv,$(RLS_FILES))" UNIT_DIR=$(UNIT_FAULT_DIR)/no_p_reset,slot 2 channel 2: ev_p_reset high in 0 cycles$(comma) expected 1)

# The sign-off's surviving mutant of the P-reset event
mutant-unit-rls:
	@mkdir -p $(UNIT_FAULT_DIR)/event_bypassed
	python3 scripts/apply_fault.py tests/faults/rls_p_reset_event_bypassed.fault rtl/rls_canceller.sv $(UNIT_FAULT_DIR)/event_bypassed/rls_canceller.sv
	$(call unit_expect_failure,unit-rls RLS_CASES=resets RLS_STATES=four RLS_FILES="$(patsubst rtl/rls_canceller.sv,$(UNIT_FAULT_DIR)/event_bypassed/rls_canceller.sv,$(RLS_FILES))" UNIT_DIR=$(UNIT_FAULT_DIR)/event_bypassed,slot 1 channel 1: ev_p_reset high in 1 cycles$(comma) expected 0)

# Step 7 scaling the entries at P_MAX in a copy of the canceller
# pmax_m6 must fail after the reach of P_MAX, and pmax_m10, which is loaded above it, in its first write.
fault-unit-pmax:
	@mkdir -p $(UNIT_FAULT_DIR)/pmax_ignored
	python3 scripts/apply_fault.py tests/faults/unit_pmax_ignored.fault rtl/rls_canceller.sv $(UNIT_FAULT_DIR)/pmax_ignored/rls_canceller.sv
	$(call unit_expect_failure,unit-rls RLS_CASES="pmax_m6 pmax_m10" RLS_STATES=four RLS_FILES="$(patsubst rtl/rls_canceller.sv,$(UNIT_FAULT_DIR)/pmax_ignored/rls_canceller.sv,$(RLS_FILES))" UNIT_DIR=$(UNIT_FAULT_DIR)/pmax_ignored,slot 53 channel 9 cycle [0-9]+: P11 moved from 0c0c49d4 to [0-9a-f]+ after reaching P_MAX,slot 1 channel 9 cycle [0-9]+: P11 moved from 3e8f1222 to [0-9a-f]+ in its first write)

# Inputs of the APB bridge's bench, each of which can be given on the command line
APB_FILES     ?= rtl/sync_2ff.sv rtl/clock_gate.sv rtl/apb_bridge.sv
APB_SEED      ?= 1
APB_TRANSFERS ?= 50000
APB_STATES    ?= two four

APB_SOURCES := $(abspath $(UNIT_CELLS) $(APB_FILES) tests/unit/apb_bridge_tb.sv)
APB_RUN_DIR  = $(UNIT_DIR)/apb
APB_OPTIONS  = +seed=$(APB_SEED) +transfers=$(APB_TRANSFERS)

.PHONY: unit-apb fault-unit-apb fault-unit-apb-release fault-unit-apb-patch

# Random transfers, resets and pclk stops against the bridge alone
unit-apb:
	@mkdir -p $(APB_RUN_DIR)
ifneq ($(filter two,$(APB_STATES)),)
	@echo "unit-apb: building the two-state bench"
	@cd $(APB_RUN_DIR) && \
	$(UNIT_TIMEOUT) $(call verilate,apb_bridge_tb,$(APB_SOURCES)) > build.log 2>&1 || \
	{ tail -20 build.log; echo "unit-apb: FAIL two-state build (log $(APB_RUN_DIR)/build.log)"; exit 1; }
endif
	@failed=0; \
	for states in $(APB_STATES); do \
	    log=$(APB_RUN_DIR)/$$states-state.log; \
	    echo "unit-apb: $$states-state run of $(APB_TRANSFERS) transfers with seed $(APB_SEED)"; \
	    if [ $$states = four ]; then \
	        (cd $(APB_RUN_DIR) && \
	         $(UNIT_TIMEOUT) $(call simulate,apb_bridge_tb,$(APB_SOURCES) $(APB_OPTIONS))) > $$log 2>&1; \
	    else \
	        (cd $(APB_RUN_DIR) && \
	         $(UNIT_TIMEOUT) $(call verilated,$(abspath $(APB_RUN_DIR)),apb_bridge_tb) $(APB_OPTIONS)) > $$log 2>&1; \
	    fi; \
	    status=$$?; \
	    grep -E "^apb_unit:|ERROR|FATAL" $$log; \
	    if [ $$status -ne 0 ] || grep -q FAIL $$log || ! grep -q "^apb_unit: PASS" $$log; then \
	        echo "unit-apb: FAIL in $$states states (exit $$status, log $$log)"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "unit-apb: FAIL $$failed runs"; exit 1; fi
	@echo "unit-apb: PASS"

# Bad bridges, each of which the bench must fail at the committed seed
APB_FAULT_SEED   ?= 1
APB_RELEASE_PATCH := tests/faults/apb_release_1_8_bridge.patch
APB_FAULT_PATCH  := tests/faults/apb_withdraw_after_launch.patch
APB_RELEASE_DIR  := $(UNIT_FAULT_DIR)/apb_release
APB_PATCH_DIR    := $(UNIT_FAULT_DIR)/apb_patch
APB_WRITE_FAIL   := apb_unit: FAIL .* ended with PSLVERR at edge [0-9]+$(comma) but its write of [0-9a-f]+ was carried out
APB_READ_FAIL    := apb_unit: FAIL .* returned [0-9a-f]+$(comma) but the register held [0-9a-f]+ at the strobe

fault-unit-apb: fault-unit-apb-release fault-unit-apb-patch

# The bridge of release 1.8: a write that ends with PSLVERR after a pclk
# restart, and a read answered before rst_n that returns the reset value
fault-unit-apb-release:
	@rm -rf $(APB_RELEASE_DIR) && mkdir -p $(APB_RELEASE_DIR)/rtl
	cp rtl/apb_bridge.sv rtl/clock_gate.sv $(APB_RELEASE_DIR)/rtl/
	cd $(APB_RELEASE_DIR) && git apply $(abspath $(APB_RELEASE_PATCH))
	$(call unit_expect_failure,unit-apb APB_STATES=two APB_SEED=$(APB_FAULT_SEED) UNIT_DIR=$(APB_RELEASE_DIR) APB_FILES="rtl/sync_2ff.sv $(APB_RELEASE_DIR)/rtl/clock_gate.sv $(APB_RELEASE_DIR)/rtl/apb_bridge.sv",$(APB_WRITE_FAIL),$(APB_READ_FAIL))

# The present bridge with the withdraw allowed in the cycle after the launch
fault-unit-apb-patch:
	@rm -rf $(APB_PATCH_DIR) && mkdir -p $(APB_PATCH_DIR)/rtl
	cp rtl/apb_bridge.sv $(APB_PATCH_DIR)/rtl/
	cd $(APB_PATCH_DIR) && git apply $(abspath $(APB_FAULT_PATCH))
	$(call unit_expect_failure,unit-apb APB_STATES=two APB_SEED=$(APB_FAULT_SEED) UNIT_DIR=$(APB_PATCH_DIR) APB_FILES="rtl/sync_2ff.sv rtl/clock_gate.sv $(APB_PATCH_DIR)/rtl/apb_bridge.sv",$(APB_WRITE_FAIL))

# Leave the including makefile's default goal as it was.
.DEFAULT_GOAL := $(unit_previous_goal)
