# Internal events of the bench runs

probes_previous_goal := $(.DEFAULT_GOAL)

ifeq ($(origin simulate),undefined)
include tools/checks.mk
endif

PROBE_DIR       ?= build/checks/probes
PROBE_FAULT_DIR := $(PROBE_DIR)/faults
PROBE_TIMEOUT   := timeout 300

# Inputs of the probe, each of which can be given on the command line
PROBE_RUNS  ?= steps steps_lanes2 fullscale levels resets impedance halfscale
PROBE_CASES ?= tests/cases
PROBE_RTL   ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

PROBE_KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PROBE_MODELS  := $(PROBE_KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(PROBE_KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(PROBE_KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(PROBE_KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 $(foreach macro,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,$(PROBE_KIT_REF)/sg13g2_sram/verilog/$(macro).v)
PROBE_FILES   := $(PROBE_MODELS) $(PROBE_RTL) tb/zapateado_tb.sv tests/probes/zapateado_probe.sv

.PHONY: probe-events fault-probe-events probe-chain

# Last slot cycle of the update chain in the steps run, at each lane count
probe-chain:
	@for lanes in 1 2 3; do \
	    mkdir -p $(PROBE_DIR)/chain$$lanes/tests; \
	    ln -sfn $(abspath $(PROBE_CASES)) $(PROBE_DIR)/chain$$lanes/tests/cases; \
	    echo "probe-chain: simulating the steps run with $$lanes lanes"; \
	    ( cd $(PROBE_DIR)/chain$$lanes && \
	      $(PROBE_TIMEOUT) $(call simulate,zapateado_probe,-DPROBE_LANES=$$lanes $(abspath $(PROBE_FILES))) +test=steps > simulation.log 2>&1 ); \
	    grep -E "^probe: steps: the update chain ends" $(PROBE_DIR)/chain$$lanes/simulation.log \
	        || { echo "probe-chain: FAIL no chain end with $$lanes lanes"; exit 1; }; \
	done

# Each run with the probe, from a folder whose tests/cases is the case folder
probe-events:
	@status=0; \
	for run in $(PROBE_RUNS); do \
	    mkdir -p $(PROBE_DIR)/$$run/tests; \
	    ln -sfn $(abspath $(PROBE_CASES)) $(PROBE_DIR)/$$run/tests/cases; \
	    echo "probe-events: simulating the $$run run with the probe"; \
	    ( cd $(PROBE_DIR)/$$run && \
	      $(PROBE_TIMEOUT) $(call simulate,zapateado_probe,$(abspath $(PROBE_FILES))) +test=$$run > simulation.log 2>&1 ); \
	    code=$$?; \
	    log=$(PROBE_DIR)/$$run/simulation.log; \
	    grep -E "^probe:|^BENCH|ERROR|FATAL" $$log; \
	    if [ $$code -ne 0 ] || grep -q FAIL $$log || ! grep -q "^probe: PASS" $$log || ! grep -q "^BENCH PASS" $$log; then \
	        echo "probe-events: FAIL $$run (exit $$code, log $$log)"; status=1; \
	    fi; \
	done; \
	test $$status -eq 0 || exit 1
	@echo "probe-events: PASS"

# probe_expect_failure TARGET,PATTERN: the target fails, and its output holds the pattern
define probe_expect_failure
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(1) > $(PROBE_FAULT_DIR)/$@.log 2>&1; then \
	    cat $(PROBE_FAULT_DIR)/$@.log; echo "$@: FAIL the check passed a bad input"; exit 1; \
	fi; \
	cat $(PROBE_FAULT_DIR)/$@.log; \
	grep -q -E "$(2)" $(PROBE_FAULT_DIR)/$@.log || { echo "$@: FAIL the check failed for another reason"; exit 1; }; \
	echo "$@: the check failed as it must"
endef

# The two-lane steps case with its rst_n pulse one cycle late, which the bench still passes
PROBE_LATE_CYCLE = $(shell expr $$(sed -n 's/^ENTRY14_LANES2_PASS_CYCLE = //p' model/make_cases.py) + 1)

fault-probe-events:
	@mkdir -p $(PROBE_FAULT_DIR)
	python3 model/make_cases.py --only steps_lanes2 --entry14-cycle $(PROBE_LATE_CYCLE) --out $(PROBE_FAULT_DIR)/cases
	$(call probe_expect_failure,probe-events PROBE_RUNS=steps_lanes2 PROBE_CASES=$(PROBE_FAULT_DIR)/cases PROBE_DIR=$(PROBE_FAULT_DIR),probe: FAIL steps_lanes2: lane 0 holds entry [0-9]+ .*not entry 14)

# Leave the including makefile's default goal as it was.
.DEFAULT_GOAL := $(probes_previous_goal)
