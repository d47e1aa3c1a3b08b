# zapateado_dec build

DESIGN    := zapateado_dec
MACROS    := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
MUL_LANES ?= 3
FLOW_DIR  ?= build/flow/lanes$(MUL_LANES)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC  := constraints/$(DESIGN).func.sdc
CONFIG    := signoff/$(DESIGN).toml

include tools/tools.mk

export DESIGN_TOP := $(DESIGN)
export FLOW_DIR
export FLOW_SDC := $(abspath $(FUNC_SDC))
export MUL_LANES

CHECK_FLOORPLAN := scripts/check_floorplan.tcl
STAGES := floorplan scan_swap power_grid global_place scan_stitch place
COMMON := flow/common.tcl flow/settings.tcl $(FUNC_SDC)

.PHONY: all synth flow $(STAGES) equiv early check-floorplan signoff-design model-checks ci trials clean FORCE
all: flow

# Content stamps: a stamp is rewritten only when the sum of its inputs changes, so a touched file
# without a real change starts nothing again
$(FLOW_DIR)/stamps/%.sum: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(STAMP_INPUTS) > $@.new
	@echo "lanes $(MUL_LANES)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_DIR)/stamps/synth.sum: STAMP_INPUTS = $(RTL_FILES) tools/synth.tcl tools/tools.mk $(FUNC_SDC)
$(FLOW_DIR)/stamps/floorplan.sum: STAMP_INPUTS = flow/floorplan.tcl $(COMMON)
$(FLOW_DIR)/stamps/scan_swap.sum: STAMP_INPUTS = flow/scan_swap.tcl $(COMMON)
$(FLOW_DIR)/stamps/power_grid.sum: STAMP_INPUTS = flow/power_grid.tcl $(COMMON)
$(FLOW_DIR)/stamps/global_place.sum: STAMP_INPUTS = flow/global_place.tcl flow/check_stage.tcl $(COMMON)
$(FLOW_DIR)/stamps/scan_stitch.sum: STAMP_INPUTS = flow/scan_stitch.tcl $(COMMON)
$(FLOW_DIR)/stamps/place.sum: STAMP_INPUTS = flow/place.tcl flow/check_stage.tcl $(COMMON)

# Synthesis; the netlist is replaced only when it changes, so the layout starts again only then
synth: $(FLOW_DIR)/synth/synth.v
$(FLOW_DIR)/synth/synth.v: $(FLOW_DIR)/synth/synth.done
	@:
$(FLOW_DIR)/synth/synth.done: $(FLOW_DIR)/stamps/synth.sum
	@echo "synthesis at MUL_LANES=$(MUL_LANES)"
	$(call run_synthesis,$(FLOW_DIR)/synth/new)
	python3 flow/cell_counts.py $(FLOW_DIR)/synth/new/synth.v > $(FLOW_DIR)/synth/new/counts.txt
	cat $(FLOW_DIR)/synth/new/counts.txt
	rm -rf $(FLOW_DIR)/synth/stages
	mv $(FLOW_DIR)/synth/new/stages $(FLOW_DIR)/synth/new/counts.txt $(FLOW_DIR)/synth/new/synth.log $(FLOW_DIR)/synth/
	cmp -s $(FLOW_DIR)/synth/new/synth.v $(FLOW_DIR)/synth/synth.v || mv $(FLOW_DIR)/synth/new/synth.v $(FLOW_DIR)/synth/synth.v
	touch $@

# Layout stages
export SYNTH_NETLIST = $(abspath $(FLOW_DIR)/synth/synth.v)
flow: place
floorplan:    $(FLOW_DIR)/floorplan.odb
scan_swap:    $(FLOW_DIR)/scan_swap.odb
power_grid:   $(FLOW_DIR)/power_grid.odb
global_place: $(FLOW_DIR)/global_place.odb
scan_stitch:  $(FLOW_DIR)/scan_stitch.odb
place:        $(FLOW_DIR)/place.odb

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/synth/synth.v $(FLOW_DIR)/stamps/floorplan.sum
$(FLOW_DIR)/scan_swap.odb: $(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/stamps/scan_swap.sum
$(FLOW_DIR)/power_grid.odb: $(FLOW_DIR)/scan_swap.odb $(FLOW_DIR)/stamps/power_grid.sum
$(FLOW_DIR)/global_place.odb: $(FLOW_DIR)/power_grid.odb $(FLOW_DIR)/stamps/global_place.sum
$(FLOW_DIR)/scan_stitch.odb: $(FLOW_DIR)/global_place.odb $(FLOW_DIR)/stamps/scan_stitch.sum
$(FLOW_DIR)/place.odb: $(FLOW_DIR)/scan_stitch.odb $(FLOW_DIR)/stamps/place.sum

$(addprefix $(FLOW_DIR)/,$(addsuffix .odb,$(STAGES))): $(FLOW_DIR)/%.odb:
	@echo "stage $*"
	$(PNR) flow/$*.tcl $(PNR_LOG)
	@grep -E "^(FAIL|saved stage|stage checks|worst slack|chain lengths|swapped)" $(FLOW_DIR)/$*.log || true

# Equivalence of the placed netlist with the RTL
equiv: $(FLOW_DIR)/place.odb
	$(run_equivalence)

# Constraints and taps on the placed layout
early: $(FLOW_DIR)/place.odb
	signoff run $(CONFIG) --early $(FLOW_DIR)/place.def --out build/signoff/early_lanes$(MUL_LANES)

# Floorplan and scan targets of the placed layout
check-floorplan: $(FLOW_DIR)/place.odb
	openroad -no_init -exit $(CHECK_FLOORPLAN)

# Design, bench, coverage and mutants of the RTL
signoff-design:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/design

# Reference model self-tests, and the committed cases against the model
model-checks:
	python3 model/test_model.py
	python3 model/make_cases.py --check

# Trial syntheses at one, two and three lanes
trials:
	for lanes in 1 2 3; do $(MAKE) synth MUL_LANES=$$lanes FLOW_DIR=build/flow/lanes$$lanes || exit 1; done
	for lanes in 1 2 3; do echo "lanes $$lanes"; cat build/flow/lanes$$lanes/synth/counts.txt; done

# Every CI step runs, and the last line counts them
CI_STEPS := model-checks signoff-design flow equiv early check-floorplan
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "step $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(FLOW_DIR)
