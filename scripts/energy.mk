# Memory macro energy of the workload run

energy_previous_goal := $(.DEFAULT_GOAL)

ifeq ($(origin simulate),undefined)
include tools/checks.mk
endif

ENERGY_TIMEOUT := timeout 900

# Inputs, each of which can be given on the command line; ENERGY_TREE takes the RTL, bench and
# cases of another checkout.
ENERGY_TREE    ?= .
ENERGY_DIR     ?= build/checks/energy
ENERGY_RUN     ?= workload
ENERGY_CASES   ?= $(ENERGY_TREE)/tests/cases
ENERGY_BENCH   ?= $(ENERGY_TREE)/tb/zapateado_tb.sv
ENERGY_RTL     ?= $(shell python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))' $(ENERGY_TREE))
ENERGY_LIBS    ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
ENERGY_SIGNOFF ?=
ENERGY_REPORT  ?=
ENERGY_LIMIT   ?=
ENERGY_ACCESS  ?= tests/probes/macro_access_limits.txt

ENERGY_KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ENERGY_MODELS  := $(ENERGY_KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(ENERGY_KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(ENERGY_KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(ENERGY_KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                  $(foreach macro,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,$(ENERGY_KIT_REF)/sg13g2_sram/verilog/$(macro).v)
ENERGY_FILES   := $(ENERGY_MODELS) $(ENERGY_RTL) $(ENERGY_BENCH) tests/probes/macro_access.sv
ENERGY_LOG     := $(ENERGY_DIR)/simulation.log
ENERGY_SCRIPT  := python3 scripts/macro_energy.py --libs $(ENERGY_LIBS) \
                  $(if $(ENERGY_SIGNOFF),--signoff $(ENERGY_SIGNOFF)) $(if $(ENERGY_REPORT),--report $(ENERGY_REPORT)) \
                  $(if $(ENERGY_LIMIT),--limit-mw $(ENERGY_LIMIT)) $(if $(ENERGY_ACCESS),--access-limits $(ENERGY_ACCESS))

ENERGY_FAULT     := tests/faults/macro_states_cut.fault
ENERGY_FAULT_DIR := $(ENERGY_DIR)/faults

.PHONY: macro-energy fault-macro-energy fault-macro-access

# Simulate from a folder whose tests/cases is the case folder, then price the counts
macro-energy:
	@mkdir -p $(ENERGY_DIR)/tests
	@ln -sfn $(abspath $(ENERGY_CASES)) $(ENERGY_DIR)/tests/cases
	@echo "macro-energy: simulating the $(ENERGY_RUN) run of $(abspath $(ENERGY_TREE)) with the macro probe"
	@start=$$(date +%s); \
	( cd $(ENERGY_DIR) && \
	  $(ENERGY_TIMEOUT) $(call simulate,macro_access,$(abspath $(ENERGY_FILES))) +test=$(ENERGY_RUN) > simulation.log 2>&1 ); \
	code=$$?; \
	echo "macro-energy: simulation ended with exit $$code after $$(( $$(date +%s) - start )) s"; \
	grep -E "^probe: (PASS|FAIL|macro_access)|^BENCH|ERROR|FATAL" $(ENERGY_LOG); \
	if [ $$code -ne 0 ] || grep -q "^probe: FAIL" $(ENERGY_LOG) || ! grep -q "^probe: PASS" $(ENERGY_LOG) \
	   || ! grep -q "^BENCH PASS" $(ENERGY_LOG); then \
	    echo "macro-energy: FAIL the probe run (log $(ENERGY_LOG))"; exit 1; \
	fi
	@$(ENERGY_SCRIPT) $(ENERGY_LOG) > $(ENERGY_DIR)/energy.txt; \
	code=$$?; cat $(ENERGY_DIR)/energy.txt; \
	test $$code -eq 0 || { echo "macro-energy: FAIL the energy script (exit $$code)"; exit 1; }
	@echo "macro-energy: PASS"

# The probe's output with one states line cut short must stop the script
fault-macro-energy:
	@test -f $(ENERGY_LOG) || $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory macro-energy
	@mkdir -p $(ENERGY_FAULT_DIR)
	@$(ENERGY_SCRIPT) $(ENERGY_LOG) > $(ENERGY_FAULT_DIR)/good.txt 2>&1 || \
	    { cat $(ENERGY_FAULT_DIR)/good.txt; echo "$@: FAIL the untouched log does not pass"; exit 1; }
	python3 scripts/apply_fault.py $(ENERGY_FAULT) $(ENERGY_LOG) $(ENERGY_FAULT_DIR)/simulation.log
	@if $(ENERGY_SCRIPT) $(ENERGY_FAULT_DIR)/simulation.log > $(ENERGY_FAULT_DIR)/bad.txt 2>&1; then \
	    cat $(ENERGY_FAULT_DIR)/bad.txt; echo "$@: FAIL the script passed a bad input"; exit 1; \
	fi; \
	cat $(ENERGY_FAULT_DIR)/bad.txt; \
	grep -q "cannot parse" $(ENERGY_FAULT_DIR)/bad.txt || { echo "$@: FAIL the script failed for another reason"; exit 1; }; \
	echo "$@: the script failed as it must"

# The RTL with the DL0 enable held at 1 must break the access limits
ENERGY_ACCESS_FAULT := tests/faults/dl0_enable_stuck.patch
fault-macro-access:
	@rm -rf $(ENERGY_FAULT_DIR)/tree && mkdir -p $(ENERGY_FAULT_DIR)/tree
	git archive HEAD rtl design.json tb tests/cases | tar -x -C $(ENERGY_FAULT_DIR)/tree
	cd $(ENERGY_FAULT_DIR)/tree && git apply $(abspath $(ENERGY_ACCESS_FAULT))
	@log=$(ENERGY_FAULT_DIR)/access.log; \
	if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory macro-energy ENERGY_TREE=$(ENERGY_FAULT_DIR)/tree \
	    ENERGY_DIR=$(ENERGY_FAULT_DIR)/access > $$log 2>&1; then \
	    tail -5 $$log; echo "$@: FAIL the check passed a bad input"; exit 1; \
	fi; \
	grep -E "FAIL" $$log | head -3; \
	grep -q "accesses over the limits: u_dl_mem0" $$log || { echo "$@: FAIL the check failed for another reason"; exit 1; }; \
	echo "$@: the check failed as it must"

# Leave the including makefile's default goal as it was.
.DEFAULT_GOAL := $(energy_previous_goal)
