# Own checks of zapateado_dec

checks_previous_goal := $(.DEFAULT_GOAL)

include tools/checks.mk

MUL_LANES ?= 2
FLOW_DIR  ?= build/flow/lanes$(MUL_LANES)
LAYOUT_DIR ?= $(FLOW_DIR)
MACROS    ?= RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

CHECK_DIR     ?= build/checks
FAULT_DIR     := build/checks/faults
CHECK_TIMEOUT := timeout 600

# Inputs of the checks, each of which can be given on the command line
SCAN_NETLIST ?= $(firstword $(wildcard $(LAYOUT_DIR)/final.v) $(FLOW_DIR)/place.v)
XCHECK_FILES ?= $(RTL_FILES)
OUTLINE_DB   ?= $(FLOW_DIR)/floorplan.odb
BENCH_DIR    ?= build/signoff/design/bench
STAGE_LAYOUT ?= $(firstword $(wildcard $(LAYOUT_DIR)/final.def) $(FLOW_DIR)/place.def)
SPARE_DEF    ?= $(FLOW_DIR)/place.def
SPARE_LIST   ?= $(CHECK_DIR)/spares.txt
SPARE_LEFS   ?= $(PICTURE_LEFS)

KIT_REF    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v)

.PHONY: own-checks scan-sim xcheck targets check-outline check-latency stage-table stage-compare fault-stage-compare spare-reach scan-chains spare-list
.PHONY: check-faults fault-scan-sim fault-xcheck fault-outline fault-check-floorplan fault-latency fault-stage-table
.PHONY: fault-scan-chains-spare fault-spare-list
.PHONY: check-doc-refs fault-check-doc-refs

# run_steps NAME,STEPS: run every step and count the results
define run_steps
	@passed=0; failed=0; \
	for step in $(2); do \
	    echo "=== $$step"; \
	    if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "$(1): $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

own-checks:
	$(call run_steps,own-checks,scan-sim xcheck check-outline check-latency stage-table)

targets:
	$(call run_steps,targets,check-outline check-latency)

# Scan shift through every chain of the stitched netlist
scan-sim:
	@mkdir -p $(CHECK_DIR)/scan
	@test -f "$(SCAN_NETLIST)" || { echo "scan-sim: FAIL $(SCAN_NETLIST) not yet built"; exit 1; }
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --plusargs $(CHECK_DIR)/scan/lengths.f
	@echo "scan-sim: shifting a pattern through $(SCAN_NETLIST)"
	@cd $(CHECK_DIR)/scan && \
	$(CHECK_TIMEOUT) $(call simulate,scan_shift_tb,$(abspath $(KIT_MODELS) $(SCAN_NETLIST) scripts/scan_shift_tb.sv) -f lengths.f) > simulation.log 2>&1; \
	status=$$?; \
	grep -E "^scan:|FAIL|ERROR" simulation.log; \
	if [ $$status -ne 0 ] || grep -q FAIL simulation.log || ! grep -q "^scan: done" simulation.log; then \
	    echo "scan-sim: FAIL (exit $$status, log $(CHECK_DIR)/scan/simulation.log)"; exit 1; \
	fi
	@echo "scan-sim: PASS"

# Chains of the stitched netlist, without the shift
scan-chains:
	@test -f "$(SCAN_NETLIST)" || { echo "scan-chains: FAIL $(SCAN_NETLIST) not yet built"; exit 1; }
	$(CHECK_TIMEOUT) python3 scripts/scan_chains.py $(SCAN_NETLIST)

# Four-state run of the RTL with no unknown control output after reset
xcheck:
	@mkdir -p $(CHECK_DIR)/xcheck
	@echo "xcheck: simulating the RTL in four states"
	@cd $(CHECK_DIR)/xcheck && \
	$(CHECK_TIMEOUT) $(call simulate,xcheck_tb,$(abspath $(KIT_MODELS) $(XCHECK_FILES) scripts/xcheck_tb.sv)) > simulation.log 2>&1; \
	status=$$?; \
	grep -E "^xcheck:|FAIL|ERROR" simulation.log; \
	if [ $$status -ne 0 ] || grep -q FAIL simulation.log || ! grep -q "^xcheck: done" simulation.log; then \
	    echo "xcheck: FAIL (exit $$status, log $(CHECK_DIR)/xcheck/simulation.log)"; exit 1; \
	fi
	@echo "xcheck: PASS"

# Outline ratio and starting utilization of the floorplan
check-outline:
	@mkdir -p $(CHECK_DIR)
	@OUTLINE_DB=$(OUTLINE_DB) $(CHECK_TIMEOUT) $(PNR) scripts/check_outline.tcl > $(CHECK_DIR)/outline.log 2>&1; \
	status=$$?; \
	grep -E "^outline:|ERROR" $(CHECK_DIR)/outline.log; \
	if [ $$status -ne 0 ] || ! grep -q "^outline: PASS" $(CHECK_DIR)/outline.log; then \
	    echo "check-outline: FAIL (exit $$status)"; exit 1; \
	fi

# Latency and frame length printed by the bench runs of sign-off
check-latency:
	python3 scripts/check_latency.py $(BENCH_DIR)

# Worst path per canceller stage
stage-table:
	@mkdir -p $(CHECK_DIR)
	@FLOW_DIR=$(patsubst %/,%,$(dir $(STAGE_LAYOUT))) STAGE_TABLE=$(CHECK_DIR)/stage_table.rst $(if $(STAGE_DEF),STAGE_DEF=$(STAGE_DEF)) \
	$(CHECK_TIMEOUT) $(PNR) scripts/stage_table.tcl > $(CHECK_DIR)/stage_table.log 2>&1; \
	status=$$?; \
	grep -E "^stages:|ERROR" $(CHECK_DIR)/stage_table.log; \
	if [ $$status -ne 0 ] || ! grep -q "^stages: PASS" $(CHECK_DIR)/stage_table.log; then \
	    echo "stage-table: FAIL (exit $$status)"; exit 1; \
	fi

# Worst path per canceller stage on the flow's slow parasitics and on the sign-off's of the same layout
STAGE_SIGNOFF ?= build/signoff/full
stage-compare: stage-table
	@test -f $(STAGE_SIGNOFF)/parasitics/slow_1p08V_125C.spef || { echo "stage-compare: FAIL no sign-off parasitics in $(STAGE_SIGNOFF)"; exit 1; }
	@FLOW_DIR=$(patsubst %/,%,$(dir $(STAGE_LAYOUT))) STAGE_TABLE=$(CHECK_DIR)/stage_table_signoff.rst \
	    STAGE_SPEF=$(abspath $(STAGE_SIGNOFF)/parasitics/slow_1p08V_125C.spef) \
	$(CHECK_TIMEOUT) $(PNR) scripts/stage_table.tcl > $(CHECK_DIR)/stage_table_signoff.log 2>&1 \
	    || { tail -5 $(CHECK_DIR)/stage_table_signoff.log; echo "stage-compare: FAIL the sign-off's table"; exit 1; }
	python3 scripts/stage_compare.py --flow $(CHECK_DIR)/stage_table.log --signoff $(CHECK_DIR)/stage_table_signoff.log

# The comparison with one stage of the sign-off's table 0.2 ns worse, which must fail
fault-stage-compare:
	@mkdir -p $(FAULT_DIR)
	@test -f $(CHECK_DIR)/stage_table_signoff.log || { echo "$@: FAIL run make stage-compare first"; exit 1; }
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    print(re.sub(r"(stages: s2_ .*worst slack )(-?[0-9.]+)", lambda m: m.group(1) + f"{float(m.group(2)) - 0.2:.3f}", text, 1), end="")' \
	    $(CHECK_DIR)/stage_table_signoff.log > $(FAULT_DIR)/stage_table_signoff.log
	@if python3 scripts/stage_compare.py --flow $(CHECK_DIR)/stage_table.log --signoff $(FAULT_DIR)/stage_table_signoff.log; then \
	    echo "$@: FAIL the check passed a bad input"; exit 1; \
	fi; echo "$@: the check failed as it must"

# Spare cells of the placed layout, as the hand-off list gives them
spare-list:
	@test -f "$(SPARE_DEF)" || { echo "spare-list: FAIL $(SPARE_DEF) not yet built"; exit 1; }
	@mkdir -p $(dir $(SPARE_LIST))
	$(CHECK_TIMEOUT) python3 scripts/spare_list.py --def $(SPARE_DEF) $(addprefix --lef ,$(SPARE_LEFS)) --out $(SPARE_LIST)

# Each check on its bad input from tests/faults, where it must fail
check-faults:
	$(call run_steps,check-faults,fault-scan-sim fault-scan-chains-spare fault-xcheck fault-outline fault-check-floorplan fault-spare-list fault-latency fault-stage-table fault-unit-rls mutant-unit-rls fault-unit-pmax fault-unit-apb fault-probe-events fault-bench-halfscale fault-bench-pmax fault-bench-apbresets fault-proof-cic-block fault-macro-energy fault-macro-access fault-check-idle-pins fault-check-doc-refs)

# File names, make targets and rows that the README and its documents name
DOC_REFS ?= README.rst doc/usage.rst doc/releases.rst doc/open_items.rst
check-doc-refs:
	python3 scripts/check_doc_refs.py $(DOC_REFS)

# Copies of the README that name a missing target and a missing file
fault-check-doc-refs:
	@mkdir -p $(FAULT_DIR)
	@{ cat README.rst; echo; echo 'Run ``make no-such-target`` first.'; } > $(FAULT_DIR)/readme_target.rst
	$(call expect_failure,check-doc-refs DOC_REFS=$(FAULT_DIR)/readme_target.rst=README.rst,missing make target no-such-target)
	@sed 's|runs/release_[0-9]_[0-9]*\.rst|runs/release_9_9.rst|' README.rst > $(FAULT_DIR)/readme_file.rst
	@! cmp -s README.rst $(FAULT_DIR)/readme_file.rst || { echo "$@: FAIL the README names no run record of a release to change"; exit 1; }
	$(call expect_failure,check-doc-refs DOC_REFS=$(FAULT_DIR)/readme_file.rst=README.rst,missing file runs/release_9_9.rst)

# expect_failure CHECK,PATTERN: the check fails, and its output holds the pattern
define expect_failure
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(1) > $(FAULT_DIR)/$@.log 2>&1; then \
	    cat $(FAULT_DIR)/$@.log; echo "$@: FAIL the check passed a bad input"; exit 1; \
	fi; \
	cat $(FAULT_DIR)/$@.log; \
	grep -q -E "$(2)" $(FAULT_DIR)/$@.log || { echo "$@: FAIL the check failed for another reason"; exit 1; }; \
	echo "$@: the check failed as it must"
endef

fault-scan-sim:
	@mkdir -p $(FAULT_DIR)
	python3 scripts/apply_fault.py tests/faults/scan_gate_test_low.fault $(SCAN_NETLIST) $(FAULT_DIR)/netlist.v
	$(call expect_failure,scan-sim SCAN_NETLIST=$(FAULT_DIR)/netlist.v CHECK_DIR=$(FAULT_DIR),SCAN FAIL: chain)

# Chain check on a copy of the stitched netlist with a spare flip-flop inside a chain
fault-scan-chains-spare:
	@mkdir -p $(FAULT_DIR)
	@echo "$@: tracing the chains of $(SCAN_NETLIST) as built"
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-chains SCAN_NETLIST=$(SCAN_NETLIST) > $(FAULT_DIR)/$@.good.log 2>&1 \
	    || { cat $(FAULT_DIR)/$@.good.log; echo "$@: FAIL the check refused the netlist as built"; exit 1; }
	@grep "^scan chains: lengths" $(FAULT_DIR)/$@.good.log || { echo "$@: FAIL no chain lengths for the netlist as built"; exit 1; }
	python3 tests/faults/scan_spare_in_chain.py $(SCAN_NETLIST) $(FAULT_DIR)/spare_chained.v
	$(call expect_failure,scan-chains SCAN_NETLIST=$(FAULT_DIR)/spare_chained.v,spare flip-flops are in a chain)

fault-xcheck:
	@mkdir -p $(FAULT_DIR)
	python3 scripts/apply_fault.py tests/faults/xcheck_tlast_reset.fault rtl/axis_out.sv $(FAULT_DIR)/axis_out.sv
	$(call expect_failure,xcheck XCHECK_FILES="$(patsubst rtl/axis_out.sv,$(FAULT_DIR)/axis_out.sv,$(RTL_FILES))" CHECK_DIR=$(FAULT_DIR),tlast x)

fault-outline:
	@mkdir -p $(FAULT_DIR)
	FAULT_INPUT=$(OUTLINE_DB) FAULT_SCRIPT=tests/faults/outline_square.tcl FAULT_OUTPUT=$(FAULT_DIR)/floorplan.odb \
	$(PNR) scripts/apply_db_fault.tcl > $(FAULT_DIR)/apply_outline.log 2>&1 || { tail -5 $(FAULT_DIR)/apply_outline.log; exit 1; }
	@grep "^fault:" $(FAULT_DIR)/apply_outline.log
	$(call expect_failure,check-outline OUTLINE_DB=$(FAULT_DIR)/floorplan.odb CHECK_DIR=$(FAULT_DIR),FAIL ratio)

fault-latency:
	@rm -rf $(FAULT_DIR)/bench
	@mkdir -p $(FAULT_DIR)/bench
	cp $(BENCH_DIR)/run.*.log $(FAULT_DIR)/bench/
	python3 scripts/apply_fault.py tests/faults/latency_five.fault $(FAULT_DIR)/bench/run.test=stalls.log $(FAULT_DIR)/bench/run.test=stalls.log
	$(call expect_failure,check-latency BENCH_DIR=$(FAULT_DIR)/bench,test=stalls: latency_cycles \[5\])

fault-stage-table:
	@mkdir -p $(FAULT_DIR)
	python3 scripts/apply_fault.py tests/faults/stage_names_lost.fault $(STAGE_LAYOUT) $(FAULT_DIR)/layout.def
	$(call expect_failure,stage-table STAGE_DEF=$(FAULT_DIR)/layout.def CHECK_DIR=$(FAULT_DIR),stages without timed registers)

# Floorplan check on a copy of the placed layout with one spare group taken out
fault-check-floorplan:
	@mkdir -p $(FAULT_DIR)
	@FAULT_INPUT=$(FLOW_DIR)/place.odb FAULT_SCRIPT=tests/faults/spare_group_missing.tcl FAULT_OUTPUT=$(FAULT_DIR)/place.odb \
	FAULT_DEF=$(FAULT_DIR)/place.def $(PNR) scripts/apply_db_fault.tcl > $(FAULT_DIR)/apply_spares.log 2>&1 \
	    || { tail -5 $(FAULT_DIR)/apply_spares.log; exit 1; }
	$(call expect_failure,check-floorplan CHECK_DEF=$(FAULT_DIR)/place.def,found [0-9]+ spare groups)

# Spare list on three copies of the placed layout: no spares, one spare PLACED, one group short of a cell
fault-spare-list:
	@mkdir -p $(FAULT_DIR)/spare_list
	@echo "$@: listing the spares of $(SPARE_DEF) as built"
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory spare-list SPARE_DEF=$(SPARE_DEF) SPARE_LIST=$(FAULT_DIR)/spare_list/good.txt \
	    > $(FAULT_DIR)/$@.good.log 2>&1 || { cat $(FAULT_DIR)/$@.good.log; echo "$@: FAIL the list refused the layout as built"; exit 1; }
	@grep "^spare list: [0-9]* cells in [0-9]* groups" $(FAULT_DIR)/$@.good.log || { echo "$@: FAIL no spare count for the layout as built"; exit 1; }
	python3 tests/faults/spare_def_variants.py $(SPARE_DEF) $(FAULT_DIR)/spare_list
	@echo "$@: the copy without spare cells"
	$(call expect_failure,spare-list SPARE_DEF=$(FAULT_DIR)/spare_list/no_spares.def SPARE_LIST=$(FAULT_DIR)/spare_list/no_spares.txt,FAIL no cell named spare_)
	@echo "$@: the copy with one spare PLACED"
	$(call expect_failure,spare-list SPARE_DEF=$(FAULT_DIR)/spare_list/spare_placed.def SPARE_LIST=$(FAULT_DIR)/spare_list/spare_placed.txt,FAIL spare_g[0-9]+_r[0-9]+_[a-z0-9_]+ is PLACED)
	@echo "$@: the copy with one group short of a cell"
	$(call expect_failure,spare-list SPARE_DEF=$(FAULT_DIR)/spare_list/group_short.def SPARE_LIST=$(FAULT_DIR)/spare_list/group_short.txt,FAIL groups differ in their cells: 2 different mixes)

# Distance to a spare group against the delay a fix may add at the slow corner, from the release's slacks
# (release 1.9: +1.541 ns; release 1.7: +1.629 ns; release 1.6: +1.661 ns; release 1.3: +1.452 ns; the plan was made at release 1.2's +1.585 ns)
SPARE_WORST_SLACK ?= 1.541
# A metal-only change's wires are filled around with the clock wires' clearance. Cleared so, release 1.7's clock
# nets of 5 fF and more carry up to 1.10 times their unfilled capacitance (99th percentile, runs/release_1_7.rst).
SPARE_WIRE_SCALE ?= 1.10
SPARE_GATES := sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_a22oi_1 sg13g2_mux2_1 sg13g2_xnor2_1
spare-reach:
	python3 scripts/spare_reach.py --lib $(LIB_SLOW) --rc $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
	    --cells $(SPARE_GATES) --flops sg13g2_sdfrbpq_1 --stage-table doc/stage_table.rst --worst-slack $(SPARE_WORST_SLACK) \
	    --wire-scale $(SPARE_WIRE_SCALE)

# Leave the including makefile's default goal as it was.
.DEFAULT_GOAL := $(checks_previous_goal)
