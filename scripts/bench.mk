# Bench runs outside the sign-off

bench_previous_goal := $(.DEFAULT_GOAL)

ifeq ($(origin verilate),undefined)
include tools/unit_sim.mk
endif

BENCH_RUN_DIR   ?= build/checks/bench
BENCH_FAULT_DIR := $(BENCH_RUN_DIR)/faults
BENCH_TIMEOUT   := timeout 300

# Inputs of the runs, each of which can be given on the command line
BENCH_CASES ?= tests/cases
BENCH_RTL   ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

BENCH_KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS  := $(BENCH_KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(BENCH_KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(BENCH_KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(BENCH_KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 $(foreach macro,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,$(BENCH_KIT_REF)/sg13g2_sram/verilog/$(macro).v)
BENCH_FILES   := $(BENCH_MODELS) $(BENCH_RTL) tb/zapateado_tb.sv
BENCH_BUILD   := $(BENCH_RUN_DIR)/two_state
BENCH_PROGRAM := $(call verilated,$(BENCH_BUILD),zapateado_tb)

.PHONY: bench-halfscale bench-steps-lanes2 bench-apbresets bench-halfscale-gates bench-steps-lanes2-gates bench-apbresets-gates fault-bench-halfscale fault-bench-pmax fault-bench-apbresets

# Build the bench once for every long run
$(BENCH_PROGRAM): $(BENCH_FILES)
	@mkdir -p $(BENCH_BUILD)
	@echo "bench: building the two-state bench"
	@cd $(BENCH_BUILD) && \
	$(BENCH_TIMEOUT) $(call verilate,zapateado_tb,$(abspath $(BENCH_FILES))) > build.log 2>&1 || \
	{ tail -20 build.log; echo "bench: FAIL two-state build (log $(BENCH_BUILD)/build.log)"; exit 1; }

# bench_run RUN: the run from a folder whose tests/cases is the case folder, which must end with BENCH PASS
define bench_run
	@mkdir -p $(BENCH_RUN_DIR)/$(1)/tests
	@ln -sfn $(abspath $(BENCH_CASES)) $(BENCH_RUN_DIR)/$(1)/tests/cases
	@test -f $(BENCH_CASES)/$(1)/stim.txt || { echo "bench-$(1): FAIL no case in $(BENCH_CASES)/$(1)"; exit 1; }
	@echo "bench-$(1): running +test=$(1) on $(BENCH_CASES)"
	@log=$(BENCH_RUN_DIR)/$(1)/simulation.log; \
	start=$$(date +%s); \
	( cd $(BENCH_RUN_DIR)/$(1) && $(BENCH_TIMEOUT) $(abspath $(BENCH_PROGRAM)) +test=$(1) ) > $$log 2>&1; \
	code=$$?; \
	grep -E "^test |^passes |^samples |^BENCH" $$log; \
	last=$$(grep -E "^BENCH" $$log | tail -1); \
	echo "bench-$(1): exit $$code after $$(( $$(date +%s) - start )) s"; \
	if [ $$code -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q -E "BENCH FAIL|ERROR" $$log; then \
	    echo "bench-$(1): FAIL (log $$log)"; exit 1; \
	fi
	@echo "bench-$(1): PASS"
endef

# P44 and P55 of every channel grown to P_MAX, then two impedance steps, about 0.9 million cycles
bench-halfscale: $(BENCH_PROGRAM)
	$(call bench_run,halfscale)

# The steps run with its rst_n pulse on entry 14 of the two-lane canceller, about 0.5 million cycles
bench-steps-lanes2: $(BENCH_PROGRAM)
	$(call bench_run,steps_lanes2)

# APB writes as pclk restarts before initialization ends and reads cut by rst_n, about 52,000 cycles
bench-apbresets: $(BENCH_PROGRAM)
	$(call bench_run,apbresets)

# Runs on the routed netlist, in four states with the kit's cell and memory models
BENCH_NETLIST  ?= $(LAYOUT_DIR)/final.v
BENCH_GATE_DIR ?= $(BENCH_RUN_DIR)/gates
BENCH_GATE_TIMEOUT := timeout 3600

# bench_gates RUN: the case on the routed netlist, which must end with BENCH PASS
define bench_gates
	@test -f $(BENCH_NETLIST) || { echo "$@: FAIL $(BENCH_NETLIST) not yet built"; exit 1; }
	@test -f $(BENCH_CASES)/$(1)/stim.txt || { echo "$@: FAIL no case in $(BENCH_CASES)/$(1)"; exit 1; }
	@mkdir -p $(BENCH_GATE_DIR)/$(1)/tests
	@ln -sfn $(abspath $(BENCH_CASES)) $(BENCH_GATE_DIR)/$(1)/tests/cases
	@echo "$@: running +test=$(1) on $(BENCH_NETLIST)"
	@log=$(BENCH_GATE_DIR)/$(1)/simulation.log; \
	start=$$(date +%s); \
	( cd $(BENCH_GATE_DIR)/$(1) && $(BENCH_GATE_TIMEOUT) $(call simulate,zapateado_tb,$(abspath $(BENCH_MODELS) $(BENCH_NETLIST) tb/zapateado_tb.sv) +test=$(1)) ) > $$log 2>&1; \
	code=$$?; \
	grep -E "^test |^passes |^samples |^BENCH" $$log; \
	last=$$(grep -E "^BENCH" $$log | tail -1); \
	echo "$@: exit $$code after $$(( $$(date +%s) - start )) s"; \
	if [ $$code -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q -E "BENCH FAIL|ERROR" $$log; then \
	    echo "$@: FAIL (log $$log)"; exit 1; \
	fi
	@echo "$@: PASS"
endef

bench-halfscale-gates:
	$(call bench_gates,halfscale)

# The two-lane steps run, whose rst_n pulse on entry 14 only the routed netlist's reset tree carries
bench-steps-lanes2-gates:
	$(call bench_gates,steps_lanes2)

# The APB transfers across rst_n, where the bridge's registers without a reset start unknown
bench-apbresets-gates:
	$(call bench_gates,apbresets)

# bench_expect_failure SETTINGS,PATTERN: the halfscale run fails with these settings, and its output holds the pattern
define bench_expect_failure
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory bench-halfscale $(1) > $(BENCH_FAULT_DIR)/$@.log 2>&1; then \
	    cat $(BENCH_FAULT_DIR)/$@.log; echo "$@: FAIL the check passed a bad input"; exit 1; \
	fi; \
	cat $(BENCH_FAULT_DIR)/$@.log; \
	grep -q -E "$(2)" $(BENCH_FAULT_DIR)/$@.log || { echo "$@: FAIL the check failed for another reason"; exit 1; }; \
	echo "$@: the check failed as it must"
endef

# The halfscale case expecting one P reset at its first P_RESETS read
fault-bench-halfscale: $(BENCH_PROGRAM)
	@mkdir -p $(BENCH_FAULT_DIR)/cases/halfscale
	python3 scripts/apply_fault.py tests/faults/halfscale_p_resets_one.fault $(BENCH_CASES)/halfscale/stim.txt $(BENCH_FAULT_DIR)/cases/halfscale/stim.txt
	cp $(BENCH_CASES)/halfscale/expect.txt $(BENCH_FAULT_DIR)/cases/halfscale/expect.txt
	$(call bench_expect_failure,BENCH_CASES=$(BENCH_FAULT_DIR)/cases BENCH_RUN_DIR=$(BENCH_FAULT_DIR) BENCH_BUILD=$(BENCH_BUILD),BENCH FAIL .*read 0x01c. prdata expected 0x00000001 actual 0x00000000)

# A canceller that takes every diagonal as below P_MAX, built on its own
BENCH_PMAX_DIR := $(BENCH_FAULT_DIR)/pmax

fault-bench-pmax:
	@mkdir -p $(BENCH_PMAX_DIR)/rtl
	python3 scripts/apply_fault.py tests/faults/unit_pmax_ignored.fault rtl/rls_canceller.sv $(BENCH_PMAX_DIR)/rtl/rls_canceller.sv
	$(call bench_expect_failure,BENCH_CASES=$(BENCH_CASES) BENCH_RUN_DIR=$(BENCH_PMAX_DIR) BENCH_RTL="$(patsubst rtl/rls_canceller.sv,$(BENCH_PMAX_DIR)/rtl/rls_canceller.sv,$(BENCH_RTL))",BENCH FAIL cycle [0-9]+ m_axis_tdata expected)

# The apbresets run on the bridge of release 1.8, which must fail at the first read-back
BENCH_APB_DIR := $(BENCH_FAULT_DIR)/apb_release

fault-bench-apbresets:
	@rm -rf $(BENCH_APB_DIR) && mkdir -p $(BENCH_APB_DIR)/rtl
	cp rtl/apb_bridge.sv rtl/clock_gate.sv $(BENCH_APB_DIR)/rtl/
	cd $(BENCH_APB_DIR) && git apply $(abspath tests/faults/apb_release_1_8_bridge.patch)
	@log=$(BENCH_APB_DIR)/run.log; \
	if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory bench-apbresets BENCH_RUN_DIR=$(BENCH_APB_DIR) \
	    BENCH_RTL="$(patsubst rtl/%,$(BENCH_APB_DIR)/rtl/%,$(filter rtl/apb_bridge.sv rtl/clock_gate.sv,$(BENCH_RTL))) $(filter-out rtl/apb_bridge.sv rtl/clock_gate.sv,$(BENCH_RTL))" > $$log 2>&1; then \
	    cat $$log; echo "$@: FAIL the check passed a bad input"; exit 1; \
	fi; \
	cat $$log; \
	grep -q -E "BENCH FAIL .*read 0x00c. prdata expected 0x0000000a actual 0x00000008" $$log || { echo "$@: FAIL the check failed for another reason"; exit 1; }; \
	echo "$@: the check failed as it must"

# Leave the including makefile's default goal as it was.
.DEFAULT_GOAL := $(bench_previous_goal)
