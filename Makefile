# zapateado_dec build

DESIGN    := zapateado_dec
MACROS    := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
MUL_LANES ?= 2
FLOW_DIR  ?= build/flow/lanes$(MUL_LANES)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC  := constraints/$(DESIGN).func.sdc
SHIFT_SDC := constraints/$(DESIGN).shift.sdc
CONFIG    := signoff/$(DESIGN).toml

include tools/tools.mk

export DESIGN_TOP := $(DESIGN)
export FLOW_DIR
export FLOW_SDC := $(abspath $(FUNC_SDC))
export FLOW_SHIFT_SDC := $(abspath $(SHIFT_SDC))
export MUL_LANES

CHECK_FLOORPLAN := scripts/check_floorplan.tcl
STAGES := floorplan scan_swap power_grid spares global_place scan_stitch place
ROUTE_STAGES := clock_tree clock_repair shift_hold global_route antennas detail_route route_repair shift_repair fill metal_fill final
COMMON := flow/common.tcl flow/settings.tcl $(FUNC_SDC)

.PHONY: all synth flow route gds picture views signoff base check-base fault-check-base spare-trial spare-trial-timing fill-round fill-round-check fault-fill-round-check fault-fill-round-port density-report check-topmetal2 fault-check-topmetal2 signoff-density $(STAGES) $(ROUTE_STAGES) equiv early check-floorplan signoff-design model-checks ci trials clean FORCE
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
$(FLOW_DIR)/stamps/spares.sum: STAMP_INPUTS = flow/spares.tcl flow/channels.tcl $(COMMON)
$(FLOW_DIR)/stamps/global_place.sum: STAMP_INPUTS = flow/global_place.tcl flow/check_stage.tcl $(COMMON)
$(FLOW_DIR)/stamps/scan_stitch.sum: STAMP_INPUTS = flow/scan_stitch.tcl $(COMMON)
$(FLOW_DIR)/stamps/place.sum: STAMP_INPUTS = flow/place.tcl flow/check_stage.tcl $(COMMON)
$(FLOW_DIR)/stamps/clock_tree.sum: STAMP_INPUTS = flow/clock_tree.tcl $(COMMON)
$(FLOW_DIR)/stamps/clock_repair.sum: STAMP_INPUTS = flow/clock_repair.tcl flow/check_stage.tcl $(COMMON)
$(FLOW_DIR)/stamps/shift_hold.sum: STAMP_INPUTS = flow/shift_hold.tcl $(SHIFT_SDC) $(COMMON)
$(FLOW_DIR)/stamps/global_route.sum: STAMP_INPUTS = flow/global_route.tcl flow/check_stage.tcl $(COMMON) tools/hooks/hold_repair.tcl
$(FLOW_DIR)/stamps/antennas.sum: STAMP_INPUTS = flow/antennas.tcl flow/check_stage.tcl $(COMMON)
$(FLOW_DIR)/stamps/detail_route.sum: STAMP_INPUTS = flow/detail_route.tcl $(COMMON)
$(FLOW_DIR)/stamps/route_repair.sum: STAMP_INPUTS = flow/route_repair.tcl $(COMMON) tools/hooks/extraction.tcl tools/hooks/hold_repair.tcl
$(FLOW_DIR)/stamps/shift_repair.sum: STAMP_INPUTS = flow/shift_repair.tcl $(SHIFT_SDC) $(COMMON) tools/hooks/extraction.tcl tools/hooks/hold_repair.tcl
$(FLOW_DIR)/stamps/fill.sum: STAMP_INPUTS = flow/fill.tcl $(COMMON)
$(FLOW_DIR)/stamps/metal_fill.sum: STAMP_INPUTS = flow/metal_fill.tcl flow/fill_rules.json $(COMMON)
$(FLOW_DIR)/stamps/final.sum: STAMP_INPUTS = flow/final.tcl $(COMMON) tools/hooks/extraction.tcl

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
spares:       $(FLOW_DIR)/spares.odb
global_place: $(FLOW_DIR)/global_place.odb
scan_stitch:  $(FLOW_DIR)/scan_stitch.odb
place:        $(FLOW_DIR)/place.odb

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/synth/synth.v $(FLOW_DIR)/stamps/floorplan.sum
$(FLOW_DIR)/scan_swap.odb: $(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/stamps/scan_swap.sum
$(FLOW_DIR)/power_grid.odb: $(FLOW_DIR)/scan_swap.odb $(FLOW_DIR)/stamps/power_grid.sum
$(FLOW_DIR)/spares.odb: $(FLOW_DIR)/power_grid.odb $(FLOW_DIR)/stamps/spares.sum
$(FLOW_DIR)/global_place.odb: $(FLOW_DIR)/spares.odb $(FLOW_DIR)/stamps/global_place.sum
$(FLOW_DIR)/scan_stitch.odb: $(FLOW_DIR)/global_place.odb $(FLOW_DIR)/stamps/scan_stitch.sum
$(FLOW_DIR)/place.odb: $(FLOW_DIR)/scan_stitch.odb $(FLOW_DIR)/stamps/place.sum

$(addprefix $(FLOW_DIR)/,$(addsuffix .odb,$(STAGES))): $(FLOW_DIR)/%.odb:
	@echo "stage $*"
	$(PNR) flow/$*.tcl $(PNR_LOG)
	@grep -E "^(FAIL|saved stage|stage checks|worst slack|chain lengths|swapped|spare )" $(FLOW_DIR)/$*.log || true

# Clock tree, routing and the final database
route: final
clock_tree:   $(FLOW_DIR)/clock_tree.odb
clock_repair: $(FLOW_DIR)/clock_repair.odb
shift_hold:   $(FLOW_DIR)/shift_hold.odb
global_route: $(FLOW_DIR)/global_route.odb
antennas:     $(FLOW_DIR)/antennas.odb
detail_route: $(FLOW_DIR)/detail_route.odb
route_repair: $(FLOW_DIR)/route_repair.odb
shift_repair: $(FLOW_DIR)/shift_repair.odb
fill:         $(FLOW_DIR)/fill.odb
metal_fill:   $(FLOW_DIR)/metal_fill.odb
final:        $(FLOW_DIR)/final.odb

$(FLOW_DIR)/clock_tree.odb: $(FLOW_DIR)/place.odb $(FLOW_DIR)/stamps/clock_tree.sum
$(FLOW_DIR)/clock_repair.odb: $(FLOW_DIR)/clock_tree.odb $(FLOW_DIR)/stamps/clock_repair.sum
$(FLOW_DIR)/shift_hold.odb: $(FLOW_DIR)/clock_repair.odb $(FLOW_DIR)/stamps/shift_hold.sum
$(FLOW_DIR)/global_route.odb: $(FLOW_DIR)/shift_hold.odb $(FLOW_DIR)/stamps/global_route.sum
$(FLOW_DIR)/antennas.odb: $(FLOW_DIR)/global_route.odb $(FLOW_DIR)/stamps/antennas.sum
$(FLOW_DIR)/detail_route.odb: $(FLOW_DIR)/antennas.odb $(FLOW_DIR)/stamps/detail_route.sum
$(FLOW_DIR)/route_repair.odb: $(FLOW_DIR)/detail_route.odb $(FLOW_DIR)/stamps/route_repair.sum
$(FLOW_DIR)/shift_repair.odb: $(FLOW_DIR)/route_repair.odb $(FLOW_DIR)/stamps/shift_repair.sum
$(FLOW_DIR)/fill.odb: $(FLOW_DIR)/shift_repair.odb $(FLOW_DIR)/stamps/fill.sum
$(FLOW_DIR)/metal_fill.odb: $(FLOW_DIR)/fill.odb $(FLOW_DIR)/stamps/metal_fill.sum
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/metal_fill.odb $(FLOW_DIR)/stamps/final.sum

$(FLOW_DIR)/detail_route.odb:
	@echo "stage detail_route"
	$(PNR_ROUTE) flow/detail_route.tcl $(PNR_LOG)
	@grep -E "^(router markers|saved stage)" $(FLOW_DIR)/detail_route.log

$(FLOW_DIR)/route_repair.odb:
	@echo "stage route_repair"
	$(PNR_ROUTE) flow/route_repair.tcl $(PNR_LOG)
	@grep -E "^(router markers|saved stage|figure)" $(FLOW_DIR)/route_repair.log

$(FLOW_DIR)/shift_repair.odb:
	@echo "stage shift_repair"
	$(PNR_ROUTE) flow/shift_repair.tcl $(PNR_LOG)
	@grep -E "^(router markers|saved stage|figure)" $(FLOW_DIR)/shift_repair.log

$(addprefix $(FLOW_DIR)/,$(addsuffix .odb,$(filter-out detail_route route_repair shift_repair,$(ROUTE_STAGES)))): $(FLOW_DIR)/%.odb:
	@echo "stage $*"
	$(PNR) flow/$*.tcl $(PNR_LOG)
	@grep -E "^(FAIL|saved stage|stage checks|figure|port registers|router markers|fill )" $(FLOW_DIR)/$*.log || true

# An earlier release laid out again from its commit's own tree at 8 threads, which repeats its layout
# exactly; check-base compares it with the release record. Release 1.6 is the start of the frozen check;
# make base BASE_RELEASE=1_3 rebuilds release 1.3, the start of the spare trial, and 1_0 release 1.0.
# Releases up to 1.5 have three multiplier lanes, release 1.6 two.
BASE_RELEASE ?= 1_6
RELEASE_COMMIT_1_0 := b5035a1
RELEASE_COMMIT_1_3 := 39de269
RELEASE_COMMIT_1_4 := 501b0fe
RELEASE_COMMIT_1_5 := 2afb999
RELEASE_COMMIT_1_6 := 1b9a977
BASE_LANES := $(if $(filter 1_6,$(BASE_RELEASE)),2,3)
BASE_DIR  := build/release_$(BASE_RELEASE)
BASE_FLOW := $(BASE_DIR)/tree/build/flow/lanes$(BASE_LANES)
base: $(BASE_FLOW)/final.gds
	@$(MAKE) --no-print-directory check-base
$(BASE_FLOW)/final.gds:
	rm -rf $(BASE_DIR)/tree
	mkdir -p $(BASE_DIR)/tree
	git archive $(RELEASE_COMMIT_$(BASE_RELEASE)) | tar -x -C $(BASE_DIR)/tree
	@echo "base: laying out release $(subst _,.,$(BASE_RELEASE)) ($(RELEASE_COMMIT_$(BASE_RELEASE))) in $(BASE_DIR)/tree"
	cd $(BASE_DIR)/tree && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) gds THREADS=8 ROUTE_THREADS=8 \
	    FLOW_DIR=build/flow/lanes$(BASE_LANES) MUL_LANES=$(BASE_LANES) > ../base.log 2>&1 || (tail -30 ../base.log; exit 1)
check-base:
	python3 scripts/check_base.py --record eco/release_$(BASE_RELEASE).txt --flow $(BASE_FLOW)

# The check against a record with one figure changed, which must fail
fault-check-base: $(BASE_FLOW)/final.gds
	@mkdir -p build/checks/faults
	python3 scripts/apply_fault.py tests/faults/base_hold_changed_$(BASE_RELEASE).fault eco/release_$(BASE_RELEASE).txt build/checks/faults/release.txt
	@if python3 scripts/check_base.py --record build/checks/faults/release.txt --flow $(BASE_FLOW) > build/checks/faults/base.log 2>&1; then \
	    cat build/checks/faults/base.log; echo "$@: FAIL the check passed a bad input"; exit 1; \
	fi; \
	grep FAIL build/checks/faults/base.log; \
	grep -q "recorded $$(sed -n 's/^replace: //p' tests/faults/base_hold_changed_$(BASE_RELEASE).fault)" build/checks/faults/base.log \
	    || { echo "$@: FAIL the changed figure was not found"; exit 1; }; \
	echo "$@: the check failed as it must"

# A trial of the spare cells: the P_MAX part of release 1.4 as a metal-only change of ECO_EDITS on the
# routed release 1.3, then its final database (runs/spare_trial_r14.rst); run it with BASE_RELEASE=1_3.
# Release 1.4 itself is laid out afresh, since its difference regressor does not fit the spares.
ECO_DIR   ?= build/flow/spare_trial
ECO_EDITS ?= eco/r14_p_max.tcl
ECO_BASE  ?= $(BASE_FLOW)
spare-trial: $(ECO_DIR)/final.odb
$(ECO_DIR)/stamps/%.sum: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(STAMP_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_DIR)/stamps/eco.sum: STAMP_INPUTS = $(ECO_EDITS) flow/eco.tcl $(COMMON) eco/release_1_3.txt
$(ECO_DIR)/stamps/final.sum: STAMP_INPUTS = flow/final.tcl $(COMMON)
$(ECO_DIR)/fill.odb: $(ECO_BASE)/final.gds $(ECO_DIR)/stamps/eco.sum
	@echo "stage eco: $(ECO_EDITS) on $(ECO_BASE)/final.odb"
	@rm -f $(ECO_DIR)/eco_nets.txt $(ECO_DIR)/eco_fill_areas.txt
	FLOW_DIR=$(ECO_DIR) ECO_START=$(abspath $(ECO_BASE)/final.odb) ECO_EDITS=$(abspath $(ECO_EDITS)) \
	    $(PNR_ROUTE) flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 || (tail -30 $(ECO_DIR)/eco.log; exit 1)
	@grep -E "^(eco:|router markers|saved stage)" $(ECO_DIR)/eco.log
$(ECO_DIR)/stamps/metal_fill.sum: STAMP_INPUTS = flow/metal_fill.tcl flow/fill_rules.json $(COMMON)
$(ECO_DIR)/metal_fill.odb: $(ECO_DIR)/fill.odb $(ECO_DIR)/stamps/metal_fill.sum
	@echo "stage metal_fill of $(ECO_DIR)"
	FLOW_DIR=$(ECO_DIR) $(PNR) flow/metal_fill.tcl > $(ECO_DIR)/metal_fill.log 2>&1 || (tail -30 $(ECO_DIR)/metal_fill.log; exit 1)
	@grep -E "^(fill |saved stage)" $(ECO_DIR)/metal_fill.log
$(ECO_DIR)/final.odb: $(ECO_DIR)/metal_fill.odb $(ECO_DIR)/stamps/final.sum
	@echo "stage final of $(ECO_DIR)"
	FLOW_DIR=$(ECO_DIR) $(PNR) flow/final.tcl > $(ECO_DIR)/final.log 2>&1 || (tail -30 $(ECO_DIR)/final.log; exit 1)
	@grep -E "^(figure|saved stage)" $(ECO_DIR)/final.log

# Timing and wire length of each path through a used spare, against the reach of the plan
spare-trial-timing: $(ECO_DIR)/final.odb
	@FLOW_DIR=$(ECO_DIR) SPARE_REACH=$$(sed -n 's/^set spare_reach *//p' flow/settings.tcl) $(PNR) scripts/eco_timing.tcl > $(ECO_DIR)/eco_timing.log 2>&1; \
	status=$$?; \
	grep -E "^eco timing|ERROR" $(ECO_DIR)/eco_timing.log; \
	if [ $$status -ne 0 ] || ! grep -q "^eco timing: PASS" $(ECO_DIR)/eco_timing.log; then echo "spare-trial-timing: FAIL (exit $$status)"; exit 1; fi

# A metal-only change on the filled layout, as a trial of the round that takes fill out, routes and fills
# again; fill-round-check holds every changed fill shape to the boxes that the round cleared
FILL_ROUND_DIR := build/flow/fill_round
fill-round: $(FLOW_DIR)/final.gds
	$(MAKE) --no-print-directory $(FILL_ROUND_DIR)/final.odb ECO_DIR=$(FILL_ROUND_DIR) ECO_BASE=$(FLOW_DIR) ECO_EDITS=eco/fill_round.tcl
	@$(MAKE) --no-print-directory fill-round-check
fill-round-check:
	python3 scripts/fill_round_check.py --before $(FLOW_DIR)/final.def --after $(FILL_ROUND_DIR)/final.def \
	    --areas $(FILL_ROUND_DIR)/eco_fill_areas.txt --eco-log $(FILL_ROUND_DIR)/eco.log \
	    --nets $(FILL_ROUND_DIR)/eco_nets.txt --min-ports 1

# The same check told of one cleared box less, which must fail
fault-fill-round-check:
	@mkdir -p build/checks/faults
	head -n -1 $(FILL_ROUND_DIR)/eco_fill_areas.txt > build/checks/faults/fill_areas.txt
	@if python3 scripts/fill_round_check.py --before $(FLOW_DIR)/final.def --after $(FILL_ROUND_DIR)/final.def \
	    --areas build/checks/faults/fill_areas.txt --eco-log $(FILL_ROUND_DIR)/eco.log > build/checks/faults/fill_round.log 2>&1; then \
	    cat build/checks/faults/fill_round.log; echo "$@: FAIL the check passed a bad input"; exit 1; \
	fi; \
	grep -E "outside the cleared boxes|FAIL" build/checks/faults/fill_round.log | tail -3; \
	grep -q -E "[1-9][0-9]* outside the cleared boxes" build/checks/faults/fill_round.log || { echo "$@: FAIL the check failed for another reason"; exit 1; }; \
	echo "$@: the check failed as it must"

# The same check told of boxes that stop 1 um inside the west edge, where the trial's port fe_bits[8]
# lies, which must fail on that port; and told of the touched nets without fe_bits[8], which must fail
# for want of a port
fault-fill-round-port:
	@mkdir -p build/checks/faults
	awk '{ if ($$1 < 1000) $$1 = 1000; print }' $(FILL_ROUND_DIR)/eco_fill_areas.txt > build/checks/faults/fill_areas_port.txt
	@if python3 scripts/fill_round_check.py --before $(FLOW_DIR)/final.def --after $(FILL_ROUND_DIR)/final.def \
	    --areas build/checks/faults/fill_areas_port.txt --eco-log $(FILL_ROUND_DIR)/eco.log \
	    --nets $(FILL_ROUND_DIR)/eco_nets.txt --min-ports 1 > build/checks/faults/fill_round_port.log 2>&1; then \
	    cat build/checks/faults/fill_round_port.log; echo "$@: FAIL the check passed a bad input"; exit 1; \
	fi; \
	grep -E "port .* outside the cleared boxes" build/checks/faults/fill_round_port.log || { cat build/checks/faults/fill_round_port.log; echo "$@: FAIL the check failed for another reason"; exit 1; }; \
	grep -v -F "fe_bits[8]" $(FILL_ROUND_DIR)/eco_nets.txt > build/checks/faults/fill_nets_no_port.txt; \
	if python3 scripts/fill_round_check.py --before $(FLOW_DIR)/final.def --after $(FILL_ROUND_DIR)/final.def \
	    --areas $(FILL_ROUND_DIR)/eco_fill_areas.txt --eco-log $(FILL_ROUND_DIR)/eco.log \
	    --nets build/checks/faults/fill_nets_no_port.txt --min-ports 1 > build/checks/faults/fill_round_no_port.log 2>&1; then \
	    cat build/checks/faults/fill_round_no_port.log; echo "$@: FAIL the check passed a round with no port"; exit 1; \
	fi; \
	grep -E "touched 0 block ports" build/checks/faults/fill_round_no_port.log || { cat build/checks/faults/fill_round_no_port.log; echo "$@: FAIL the check failed for another reason"; exit 1; }; \
	echo "$@: the check failed as it must, on the port outside the boxes and on a round with no port"

# The shipped layout
LAYOUT_DIR := $(FLOW_DIR)

# GDS with the cells' and memories' own layouts
gds: $(LAYOUT_DIR)/final.gds
$(LAYOUT_DIR)/final.gds $(ECO_DIR)/final.gds: %/final.gds: %/final.odb flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py --config $*/final.stream --def $*/final.def --top $(DESIGN) --out $@.new
	mv $@.new $@

# Picture of the routed layout, cells coloured by unit
PICTURE_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                $(foreach macro,$(MACROS),$(firstword $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(macro).lef) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef))
picture: doc/layout.png doc/fill.png
doc/layout.png: $(LAYOUT_DIR)/final.odb scripts/unit_picture.py
	python3 scripts/unit_picture.py --def $(LAYOUT_DIR)/final.def $(addprefix --lef ,$(PICTURE_LEFS)) --width 640 --out $@

# Picture of the metal fill, a panel a layer, since over the cells it would hide the units
doc/fill.png: $(LAYOUT_DIR)/final.odb scripts/fill_picture.py
	python3 scripts/fill_picture.py --def $(LAYOUT_DIR)/final.def --out $@

# Density of each layer of the shipped GDS over the kit's windows
density-report: $(LAYOUT_DIR)/final.gds
	$(PYTHON_EXE) scripts/density_report.py $(LAYOUT_DIR)/final.gds --jobs 8 --tsv $(LAYOUT_DIR)/density.tsv

# TopMetal2 is the chip's, and the density variant's pending row on TM2.c rests on the block leaving it
# empty; the fault adds one box to a copy of the GDS, which must fail
check-topmetal2: $(LAYOUT_DIR)/final.gds
	$(PYTHON_EXE) scripts/check_layer_empty.py $(LAYOUT_DIR)/final.gds --layer TopMetal2
fault-check-topmetal2: $(LAYOUT_DIR)/final.gds
	@mkdir -p build/checks/faults
	$(PYTHON_EXE) scripts/check_layer_empty.py $(LAYOUT_DIR)/final.gds --add-box --out build/checks/faults/topmetal2.gds
	@if $(PYTHON_EXE) scripts/check_layer_empty.py build/checks/faults/topmetal2.gds --layer TopMetal2 > build/checks/faults/topmetal2.log 2>&1; then \
	    cat build/checks/faults/topmetal2.log; echo "$@: FAIL the check passed a bad input"; exit 1; \
	fi; \
	grep -E "FAIL 1 shapes on TopMetal2" build/checks/faults/topmetal2.log || { cat build/checks/faults/topmetal2.log; echo "$@: FAIL the check failed for another reason"; exit 1; }; \
	rm -f build/checks/faults/topmetal2.gds; \
	echo "$@: the check failed as it must"

# The kit's density rules, which the density variant adds to the drc check's main rules; the block
# variant leaves them out
DENSITY_RUN := signoff run $(CONFIG) -D variant=density --only drc --out build/signoff/density
signoff-density: $(LAYOUT_DIR)/final.gds
	$(DENSITY_RUN)

# Hand-off views, each corner's timing model in a session of its own, checked once written
VIEWS_DIR := build/views
VIEW_CORNERS := slow fast
VIEW_DEF := $(LAYOUT_DIR)/final.def
include scripts/views.mk
views: $(VIEWS_DIR)/$(DESIGN).gds $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib) $(VIEWS_DIR)/$(DESIGN)_spares.txt
	@$(MAKE) --no-print-directory check-views
$(VIEWS_DIR)/$(DESIGN).views.sdc: $(FUNC_SDC)
	mkdir -p $(VIEWS_DIR)
	grep -v "^set_driving_cell" $< > $@
$(VIEWS_DIR)/$(DESIGN)_%.lib: $(LAYOUT_DIR)/final.odb $(VIEWS_DIR)/$(DESIGN).views.sdc flow/views.tcl
	FLOW_DIR=$(LAYOUT_DIR) VIEW_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC=$(abspath $(VIEWS_DIR)/$(DESIGN).views.sdc) \
	    $(PNR) flow/views.tcl > $(VIEWS_DIR)/views_$*.log 2>&1 || (tail -20 $(VIEWS_DIR)/views_$*.log; exit 1)
$(VIEWS_DIR)/$(DESIGN)_spares.txt: $(LAYOUT_DIR)/final.odb scripts/spare_list.py
	mkdir -p $(VIEWS_DIR)
	python3 scripts/spare_list.py --def $(VIEW_DEF) $(addprefix --lef ,$(PICTURE_LEFS)) --out $@
$(VIEWS_DIR)/$(DESIGN).gds: $(LAYOUT_DIR)/final.gds
	mkdir -p $(VIEWS_DIR)
	cp $(LAYOUT_DIR)/final.gds $@
	cp $(LAYOUT_DIR)/final.v $(VIEWS_DIR)/$(DESIGN).v
	cp $(LAYOUT_DIR)/final.spef $(VIEWS_DIR)/$(DESIGN).spef

# Whole sign-off from the sources: the synthesis of the RTL, the shipped layout, and the sign-off command
# on the block variant, whose verdict is the block's. Beside it the density variant runs the drc check
# with the kit's density rules added (--only drc), and a failure there fails this target too, since the
# block variant's verdict leaves the density rules out. Then the rebuilt release 1.6 (the start of the
# frozen check) against its record, the project's own checks on the bench logs and the routed netlist,
# the metal-only change round on the filled layout, the stage comparison, the power breakdown of the
# sign-off's table, the workload power with the macros priced from their joint pin states, which the
# sign-off's engine takes as independent, and the empty TopMetal2.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the block variant's figures.
signoff: synth gds views $(BASE_FLOW)/final.gds
	@status=0; mkdir -p build/signoff; \
	$(DENSITY_RUN) > build/signoff/density.txt 2>&1 & density=$$!; \
	signoff run $(CONFIG) --out build/signoff/full $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory check-base || status=1; \
	$(MAKE) --no-print-directory own-checks BENCH_DIR=build/signoff/full/bench || status=1; \
	$(MAKE) --no-print-directory bench-halfscale-gates || status=1; \
	$(MAKE) --no-print-directory bench-steps-lanes2-gates || status=1; \
	$(MAKE) --no-print-directory bench-apbresets-gates || status=1; \
	$(MAKE) --no-print-directory check-idle-pins || status=1; \
	$(MAKE) --no-print-directory fill-round || status=1; \
	$(MAKE) --no-print-directory fault-fill-round-check || status=1; \
	$(MAKE) --no-print-directory fault-fill-round-port || status=1; \
	$(MAKE) --no-print-directory stage-compare STAGE_SIGNOFF=build/signoff/full || status=1; \
	$(MAKE) --no-print-directory fault-stage-compare || status=1; \
	$(MAKE) --no-print-directory clock-figures || status=1; \
	$(MAKE) --no-print-directory power-breakdown POWER_RUN=build/signoff/full || status=1; \
	$(MAKE) --no-print-directory fault-power-breakdown POWER_RUN=build/signoff/full || status=1; \
	$(MAKE) --no-print-directory macro-energy ENERGY_SIGNOFF=build/signoff/full/power/instances.tsv \
	    ENERGY_REPORT=build/signoff/full/report.json ENERGY_LIMIT=15.5 || status=1; \
	$(MAKE) --no-print-directory fault-macro-energy || status=1; \
	$(MAKE) --no-print-directory check-topmetal2 || status=1; \
	$(MAKE) --no-print-directory fault-check-topmetal2 || status=1; \
	wait $$density || { status=1; echo "signoff: the density variant's run failed"; }; \
	echo "=== density variant, --only drc"; cat build/signoff/density.txt; \
	echo "=== the density deck's figures"; \
	if grep -q "Density % =" build/signoff/density/drc/density.log; then \
	    grep -h "Density % =" build/signoff/density/drc/density.log | sed 's/^.*) : //'; \
	else echo "no density figures in the deck's log"; fi; \
	exit $$status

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
	python3 model/make_cases.py --bad

# Trial syntheses at one, two and three lanes
trials:
	for lanes in 1 2 3; do $(MAKE) synth MUL_LANES=$$lanes FLOW_DIR=build/flow/lanes$$lanes || exit 1; done
	for lanes in 1 2 3; do echo "lanes $$lanes"; cat build/flow/lanes$$lanes/synth/counts.txt; done

# Every CI step runs, and the last line counts them
CI_STEPS := check-doc-refs model-checks proof-cic-block macro-energy signoff-design check-idle-pins unit-rls unit-apb probe-events bench-halfscale bench-steps-lanes2 bench-apbresets flow route bench-halfscale-gates bench-apbresets-gates equiv early check-floorplan own-checks check-faults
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

-include scripts/checks.mk
-include scripts/power.mk
-include scripts/proofs.mk
-include scripts/energy.mk
-include scripts/unit.mk
-include scripts/probes.mk
-include scripts/bench.mk
-include scripts/idle_pins.mk
