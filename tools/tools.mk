# Tool commands of the flow

THREADS ?= 4

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LIB_SLOW     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TECH_LEF     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
MACRO_LIBS_SLOW := $(foreach macro,$(MACROS),$(firstword $(wildcard $(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)))

# Synthesis: scan flops are added after the floorplan, and latches only as lockups
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dllr* sg13g2_dlhr* sg13g2_dlhq*

# run_synthesis OUT_DIR
define run_synthesis
	mkdir -p $(1)
	DESIGN_TOP=$(DESIGN) SYNTH_OUT=$(abspath $(1)) LIB_SLOW=$(LIB_SLOW) MACRO_LIBS_SLOW="$(MACRO_LIBS_SLOW)" \
	TECH_LEF=$(TECH_LEF) DONT_USE_CELLS="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(THREADS) MUL_LANES=$(MUL_LANES) \
	RTL_FILES="$(abspath $(RTL_FILES))" SDC_INCLUDE_DIR=/opt/signoff SYNTH_SDC=$(abspath $(FUNC_SDC)) \
	gatesyn tools/synth.tcl > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; exit 1)
	grep -E "FLOW-040|PROOF-001" $(1)/synth.log
endef

# Place and route, with the hooks that use the router's own commands
PNR := laypnr -threads $(THREADS) -exit
export FLOW_HOOK_POST_PLACE := $(abspath tools/hooks/post_place.tcl)
export FLOW_HOOK_EXTRACTION := $(abspath tools/hooks/extraction.tcl)
export FLOW_HOOK_HOLD_REPAIR := $(abspath tools/hooks/hold_repair.tcl)
PNR_LOG = > $(FLOW_DIR)/$(notdir $(basename $@)).log 2>&1 || (tail -30 $(FLOW_DIR)/$(notdir $(basename $@)).log; exit 1)

# Equivalence of the placed netlist with the RTL, with scan held off
EQUIV_DIR = $(realpath $(dir $(FLOW_DIR)))/equiv_$(notdir $(FLOW_DIR))
define run_equivalence
	tools/equiv.sh $(DESIGN) $(FLOW_DIR) $(EQUIV_DIR) "$(abspath $(RTL_FILES))" "$(LIB_SLOW) $(MACRO_LIBS_SLOW)"
endef

# Detailed routing and the ECO stage take more threads
ROUTE_THREADS ?= 8
PNR_ROUTE := laypnr -threads $(ROUTE_THREADS) -exit

# Equivalence of another netlist with the RTL: NETLIST,HINTS,WORK (the release 1.1 change)
define run_netlist_equivalence
	EQUIV_NETLIST=$(1) EQUIV_HINTS=$(2) tools/equiv.sh $(DESIGN) $(FLOW_DIR) $(3) "$(abspath $(RTL_FILES))" "$(LIB_SLOW) $(MACRO_LIBS_SLOW)"
endef
