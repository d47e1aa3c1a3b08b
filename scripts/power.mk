# Power by unit and class, and the workload power of a placed layout

power_previous_goal := $(.DEFAULT_GOAL)
POWER_SCRIPTS := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

POWER_RUN     ?= build/signoff/full
POWER_TABLE   ?= $(POWER_RUN)/power/instances.tsv
POWER_NETLIST ?= $(POWER_RUN)/layout/final.v
POWER_REPORT  ?= $(POWER_RUN)/report.json
POWER_DIR     ?= build/power
POWER_FAULT_DIR := $(POWER_DIR)/faults

FLOW_DIR       ?= build/flow/lanes$(MUL_LANES)
PLACE_CONFIG   ?= signoff/zapateado_dec.toml
PLACE_DIR      ?= $(POWER_DIR)/place
PLACE_RUN      ?= build/signoff/power_place
PLACE_THREADS  ?= 4
PLACE_RC       ?= $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Typical corner of the sign-off's power check, and the drivers and loads that the limits give every port
MACROS ?= RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
PLACE_CELL_LIB   ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
PLACE_MACRO_LIBS ?= $(foreach macro,$(MACROS),$(firstword $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(macro)_typ_1p20V_25C.lib \
                        $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)))
PLACE_PORT_DRIVER  ?= sg13g2_buf_4
PLACE_PORT_LOAD_PF ?= 0.010

# A placed layout has no clock tree. Its clock pins take the median slew at the clock pins of routed
# release 1.1, and the tree is added as that layout's clock network (mW, and clock pins it drives),
# from make power-breakdown on its sign-off run.
PLACE_CLOCK_PORTS   ?= clk pclk
PLACE_CLOCK_SLEW_NS ?= 0.04
PLACE_CLOCK_TREE    ?= 2.974 5688

.PHONY: power-breakdown fault-power-breakdown power-place tree-power

# Sign-off power table by unit and class. Leave POWER_NETLIST empty to go by the names alone.
power-breakdown:
	@mkdir -p $(POWER_DIR)
	python3 $(POWER_SCRIPTS)/power_breakdown.py $(POWER_TABLE) $(if $(POWER_NETLIST),--netlist $(POWER_NETLIST)) \
	    $(if $(POWER_REPORT),--report $(POWER_REPORT)) --out $(POWER_DIR)/breakdown.rst

# The breakdown of a table with a broken row, which must fail
fault-power-breakdown:
	@mkdir -p $(POWER_FAULT_DIR)
	python3 $(POWER_SCRIPTS)/apply_fault.py tests/faults/power_table_bad_row.fault $(POWER_TABLE) $(POWER_FAULT_DIR)/instances.tsv
	@log=$(POWER_FAULT_DIR)/breakdown.log; \
	if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory power-breakdown POWER_TABLE=$(POWER_FAULT_DIR)/instances.tsv \
	    POWER_DIR=$(POWER_FAULT_DIR) > $$log 2>&1; then \
	    cat $$log; echo "$@: FAIL the breakdown passed a bad input"; exit 1; \
	fi; \
	cat $$log; \
	grep -q "power_breakdown: FAIL .*instances.tsv:[0-9]*: 5 columns where the header has 6" $$log \
	    || { echo "$@: FAIL the breakdown failed for another reason"; exit 1; }; \
	echo "$@: the check failed as it must"

# Workload power of $(FLOW_DIR)/place.def. The sign-off's power check needs extracted wires, which an
# unrouted layout lacks, so its run serves only for the workload's activity and the layout database,
# and the power is computed again with wires estimated from the placement.
power-place:
	@test -f $(FLOW_DIR)/place.def || { echo "power-place: FAIL $(FLOW_DIR)/place.def not yet built"; exit 1; }
	@mkdir -p $(PLACE_DIR)
	@date +%s > $(PLACE_DIR)/started
	python3 $(POWER_SCRIPTS)/placed_config.py $(PLACE_CONFIG) --def $(abspath $(FLOW_DIR)/place.def) \
	    --synth $(abspath $(FLOW_DIR)/synth/synth.v) --out $(PLACE_DIR)/scratch.toml
	@echo "power-place: sign-off power check on the placed layout, for its activity"
	@status=0; signoff run $(PLACE_DIR)/scratch.toml --only power --out $(PLACE_RUN) -j $(PLACE_THREADS) \
	    > $(PLACE_DIR)/signoff.log 2>&1 || status=$$?; \
	grep -E "^(ERROR|FAIL|PASS|SIGNOFF)|error" $(PLACE_DIR)/signoff.log; \
	if [ $$status -ne 0 ] && ! grep -q "extraction found no routed net" $(PLACE_DIR)/signoff.log; then \
	    echo "power-place: FAIL the sign-off run stopped for another reason than the missing wires"; exit 1; \
	fi; \
	grep -q "^BENCH PASS" $(PLACE_RUN)/activity/run.log \
	    || { echo "power-place: FAIL the workload did not pass on the placed netlist"; exit 1; }; \
	for file in activity/activity.tcl layout/final.odb layout/final.v; do \
	    test -s $(PLACE_RUN)/$$file || { echo "power-place: FAIL the sign-off run left no $$file"; exit 1; }; \
	done
	@test $(words $(PLACE_MACRO_LIBS)) -eq $(words $(MACROS)) || { echo "power-place: FAIL no typical Liberty for a macro"; exit 1; }
	@mkdir -p $(PLACE_DIR)/lib
	@# Make the memories' clocked outputs combinational, as the sign-off does, or no activity passes
	@# beyond their read data.
	@for lib in $(PLACE_MACRO_LIBS); do \
	    sed -E 's/timing_type\s*:\s*"?(rising|falling)_edge"?/timing_type : combinational/' $$lib > $(PLACE_DIR)/lib/$$(basename $$lib); \
	done
	@echo "power-place: power with wires estimated from the placement"
	PLACE_SIGNOFF=$(abspath $(PLACE_RUN)) PLACE_TABLE=$(abspath $(PLACE_DIR)/instances.tsv) \
	PLACE_LIBS="$(PLACE_CELL_LIB) $(addprefix $(abspath $(PLACE_DIR))/lib/,$(notdir $(PLACE_MACRO_LIBS)))" PLACE_RC=$(PLACE_RC) PLACE_PORT_DRIVER=$(PLACE_PORT_DRIVER) PLACE_PORT_LOAD=$(PLACE_PORT_LOAD_PF) \
	PLACE_CLOCK_PORTS="$(PLACE_CLOCK_PORTS)" PLACE_CLOCK_SLEW=$(PLACE_CLOCK_SLEW_NS) PLACE_CLOCK_TREE="$(PLACE_CLOCK_TREE)" \
	    openroad -no_splash -no_init -threads $(PLACE_THREADS) -exit $(POWER_SCRIPTS)/power_place.tcl \
	    > $(PLACE_DIR)/power.log 2>&1 || { tail -20 $(PLACE_DIR)/power.log; exit 1; }
	@grep -E "^(Sequential|Combinational|Clock|Macro|Total|power:)" $(PLACE_DIR)/power.log
	python3 $(POWER_SCRIPTS)/power_breakdown.py $(PLACE_DIR)/instances.tsv --netlist $(PLACE_RUN)/layout/final.v \
	    --out $(PLACE_DIR)/breakdown.rst
	@echo "power-place: $(PLACE_DIR)/breakdown.rst in $$(( $$(date +%s) - $$(cat $(PLACE_DIR)/started) )) s"

# Power of the clock trunk of a tree stage, with every gated branch idle
TREE_DB ?= $(FLOW_DIR)/clock_tree.odb
tree-power:
	@test -f $(TREE_DB) || { echo "tree-power: FAIL $(TREE_DB) not yet built"; exit 1; }
	TREE_DB=$(TREE_DB) $(PNR) scripts/tree_power.tcl > $(dir $(TREE_DB))tree_power.log 2>&1 || \
	    { tail -20 $(dir $(TREE_DB))tree_power.log; exit 1; }
	@grep -E "^tree:" $(dir $(TREE_DB))tree_power.log || { echo "tree-power: FAIL no figure"; exit 1; }

# Leave the including makefile's default goal as it was.
.DEFAULT_GOAL := $(power_previous_goal)
