# Idle memory pins under an RTL mutant

idle_pins_previous_goal := $(.DEFAULT_GOAL)

ifeq ($(origin verilate),undefined)
include tools/unit_sim.mk
endif
ifeq ($(origin start_random),undefined)
include tools/start_state.mk
endif

IDLE_DIR      ?= build/idle_pins
IDLE_TIMEOUT  := timeout 120
IDLE_SCRIPT   := python3 scripts/idle_pins.py

# Inputs of the comparison, each of which can be given on the command line
#
# The default mutant is the sign-off's mutant 1. clock_gate reads rst_n only in 'enable | ~rst_n',
# so the patch ties rst_n of u_dec.u_cg_operand high, which holds ~rst_n at 0 in that instance
# alone and leaves the shared module and every hierarchical name as they are. A random start
# then draws the same values in both builds. errors is the shortest case that runs the filter
# engine, and resets adds rst_n pulses during traffic, where the gate acts again.
IDLE_CASES  ?= errors resets
IDLE_STARTS ?= random:1 random:2 random:3 ones
IDLE_MUTANT ?= tests/faults/mutant_cg_operand_reset.patch
IDLE_RTL    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

IDLE_KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
IDLE_MODELS  := $(IDLE_KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(IDLE_KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(IDLE_KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(IDLE_KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(foreach macro,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,$(IDLE_KIT_REF)/sg13g2_sram/verilog/$(macro).v)
IDLE_BENCH   := tb/zapateado_tb.sv tests/probes/macro_pins.sv

IDLE_MUTANT_NAME := $(basename $(notdir $(IDLE_MUTANT)))
IDLE_REFERENCE   := $(IDLE_DIR)/reference
IDLE_MUTATED     := $(IDLE_DIR)/$(IDLE_MUTANT_NAME)
IDLE_RUN_DIR     := $(IDLE_DIR)/runs_$(IDLE_MUTANT_NAME)

IDLE_REFERENCE_PROGRAM := $(call verilated,$(IDLE_REFERENCE),zapateado_tb)
IDLE_MUTATED_PROGRAM   := $(call verilated,$(IDLE_MUTATED),zapateado_tb)

IDLE_LABEL := check-idle-pins

.PHONY: check-idle-pins fault-check-idle-pins

# Stop on a missing input of this check
$(IDLE_MUTANT) $(IDLE_BENCH):
	@echo "$(IDLE_LABEL): FAIL $@ is missing"; exit 1

# Build the RTL as it is
$(IDLE_REFERENCE_PROGRAM): $(IDLE_MODELS) $(IDLE_RTL) $(IDLE_BENCH)
	@rm -rf $(IDLE_REFERENCE) && mkdir -p $(IDLE_REFERENCE)
	@echo "$(IDLE_LABEL): building the RTL as it is"
	@cd $(IDLE_REFERENCE) && \
	$(IDLE_TIMEOUT) $(call verilate,zapateado_tb,$(abspath $(IDLE_MODELS) $(IDLE_RTL) $(IDLE_BENCH))) > build.log 2>&1 || \
	{ tail -20 build.log; echo "$(IDLE_LABEL): FAIL build of the RTL as it is (log $(IDLE_REFERENCE)/build.log)"; exit 1; }

# Build a copy of the RTL with the mutant applied
#
# The patch is applied without fuzz, and a copy that comes out unchanged stops the check, because
# it would compare the RTL with itself and pass.
$(IDLE_MUTATED_PROGRAM): $(IDLE_MODELS) $(IDLE_RTL) $(IDLE_BENCH) $(IDLE_MUTANT)
	@rm -rf $(IDLE_MUTATED) && mkdir -p $(IDLE_MUTATED)
	@echo "$(IDLE_LABEL): building the RTL with $(IDLE_MUTANT)"
	@head -1 $(IDLE_MUTANT)
	@tar -cf - $(IDLE_RTL) | tar -xf - -C $(IDLE_MUTATED)
	@patch -p1 -F0 --batch --no-backup-if-mismatch -d $(IDLE_MUTATED) -i $(abspath $(IDLE_MUTANT)) > $(IDLE_MUTATED)/patch.log 2>&1 || \
	{ cat $(IDLE_MUTATED)/patch.log; echo "$(IDLE_LABEL): FAIL $(IDLE_MUTANT) does not apply"; exit 1; }
	@changed=0; for file in $(IDLE_RTL); do cmp -s $$file $(IDLE_MUTATED)/$$file || changed=$$((changed + 1)); done; \
	test $$changed -gt 0 || { echo "$(IDLE_LABEL): FAIL $(IDLE_MUTANT) changes no RTL file"; exit 1; }
	@cd $(IDLE_MUTATED) && \
	$(IDLE_TIMEOUT) $(call verilate,zapateado_tb,$(abspath $(IDLE_MODELS) $(addprefix $(IDLE_MUTATED)/,$(IDLE_RTL)) $(IDLE_BENCH))) > build.log 2>&1 || \
	{ tail -20 build.log; echo "$(IDLE_LABEL): FAIL build of the mutated RTL (log $(IDLE_MUTATED)/build.log)"; exit 1; }

# Run both builds from each start, then compare their traces
#
# A run that fails or times out still leaves its exit code, and the script fails it. The runs
# share a folder whose tests/cases is the case folder, because the bench reads it from there.
check-idle-pins: $(IDLE_REFERENCE_PROGRAM) $(IDLE_MUTATED_PROGRAM)
	@rm -rf $(IDLE_RUN_DIR) && mkdir -p $(IDLE_RUN_DIR)/tests
	@ln -sfn $(abspath tests/cases) $(IDLE_RUN_DIR)/tests/cases
	@for case in $(IDLE_CASES); do \
	    test -f tests/cases/$$case/stim.txt || { echo "$(IDLE_LABEL): FAIL no case tests/cases/$$case"; exit 1; }; \
	done
	@for case in $(IDLE_CASES); do \
	    for start in $(IDLE_STARTS); do \
	        case $$start in \
	            random:*) options="$(start_random)$${start#random:}" ;; \
	            ones) options="$(start_ones)" ;; \
	            *) echo "$(IDLE_LABEL): FAIL unknown start $$start"; exit 1 ;; \
	        esac; \
	        for build in reference mutant; do \
	            program=$(abspath $(IDLE_REFERENCE_PROGRAM)); \
	            test $$build = mutant && program=$(abspath $(IDLE_MUTATED_PROGRAM)); \
	            run=$$case.$$(echo $$start | tr : _).$$build; \
	            echo "$(IDLE_LABEL): running $$case on the $$build build from start $$start"; \
	            ( cd $(IDLE_RUN_DIR) && $(IDLE_TIMEOUT) $$program +test=$$case +pin_trace=$$run.trace $$options ) \
	                > $(IDLE_RUN_DIR)/$$run.log 2>&1; \
	            echo $$? > $(IDLE_RUN_DIR)/$$run.code; \
	        done; \
	    done; \
	done
	@echo "$(IDLE_LABEL): comparing the memory pins and outputs"
	@$(IDLE_SCRIPT) --label $(IDLE_LABEL) --design rtl/zapateado_dec.sv --runs $(IDLE_RUN_DIR) \
	    $(foreach case,$(IDLE_CASES),$(addprefix $(case)/,$(IDLE_STARTS)))

# The comparison must fail on a mutant that changes a used pin, and name that pin
IDLE_USED_PIN_MUTANT := tests/faults/mutant_used_pin.patch
IDLE_FAULT_LOG       := $(IDLE_DIR)/fault-check-idle-pins.log

fault-check-idle-pins:
	@mkdir -p $(IDLE_DIR)
	@echo "$@: comparing with $(IDLE_USED_PIN_MUTANT), which must fail"
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-idle-pins \
	    IDLE_MUTANT=$(IDLE_USED_PIN_MUTANT) > $(IDLE_FAULT_LOG) 2>&1; then \
	    cat $(IDLE_FAULT_LOG); echo "$@: FAIL the check passed a bad input"; exit 1; \
	fi; \
	cat $(IDLE_FAULT_LOG); \
	grep -q -E "^check-idle-pins: used pin differs: " $(IDLE_FAULT_LOG) && \
	grep -q -E "^check-idle-pins: FAIL .* [1-9][0-9]* used pin-cycles differ" $(IDLE_FAULT_LOG) || \
	{ echo "$@: FAIL the check failed for another reason"; exit 1; }; \
	echo "$@: PASS the check failed as it must, on a used pin"

# Leave the including makefile's default goal as it was.
.DEFAULT_GOAL := $(idle_pins_previous_goal)
