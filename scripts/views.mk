# Hand-off views: check, committed copies and clock figures

VIEW_LEF  ?= $(VIEWS_DIR)/$(DESIGN).lef
VIEW_SLOW ?= $(VIEWS_DIR)/$(DESIGN)_slow.lib
VIEW_FAST ?= $(VIEWS_DIR)/$(DESIGN)_fast.lib
LAYOUT_DIR ?= $(FLOW_DIR)
VIEW_DEF  ?= $(LAYOUT_DIR)/final.def

VIEWS_FAULT_DIR := $(VIEWS_DIR)/faults
COMMITTED_VIEWS := $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib $(DESIGN).sdc $(DESIGN)_spares.txt
CLOCK_FIGURES   := $(VIEWS_DIR)/clock_figures.txt

.PHONY: check-views fault-check-views views-commit clock-figures

# Die, pins, supplies and timing arcs of the built views
check-views:
	python3 scripts/check_views.py --lef $(VIEW_LEF) --slow $(VIEW_SLOW) --fast $(VIEW_FAST) --def $(VIEW_DEF)

# Copy the built views that are committed
views-commit: views
	@mkdir -p views
	cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) views/
	@echo "views-commit: copied $(COMMITTED_VIEWS) to views/"

# Check a copy with a pin moved to the west edge and a setup arc dropped, which must fail on both
fault-check-views:
	@mkdir -p $(VIEWS_FAULT_DIR)
	python3 scripts/apply_fault.py tests/faults/views_pin_west.fault $(VIEW_LEF) $(VIEWS_FAULT_DIR)/$(DESIGN).lef
	python3 scripts/apply_fault.py tests/faults/views_setup_arc_lost.fault $(VIEW_SLOW) $(VIEWS_FAULT_DIR)/$(DESIGN)_slow.lib
	@log=$(VIEWS_FAULT_DIR)/check.log; \
	if $(MAKE) --no-print-directory check-views VIEW_LEF=$(VIEWS_FAULT_DIR)/$(DESIGN).lef \
	    VIEW_SLOW=$(VIEWS_FAULT_DIR)/$(DESIGN)_slow.lib > $$log 2>&1; then \
	    cat $$log; echo "$@: FAIL the check passed a bad input"; exit 1; \
	fi; \
	grep "FAIL" $$log; \
	grep -q "FAIL m_axis_tvalid output on the east edge, Metal3: 1 on west" $$log \
	    || { echo "$@: FAIL the moved pin was not found"; exit 1; }; \
	grep -q "FAIL slow: psel constrained on pclk: .*arcs missing at psel" $$log \
	    || { echo "$@: FAIL the dropped arc was not found"; exit 1; }; \
	echo "$@: the check failed as it must"

# Insertion delay and clock port capacitance on the routed block, one corner per session
clock-figures: $(LAYOUT_DIR)/final.odb
	@mkdir -p $(VIEWS_DIR)
	@rm -f $(CLOCK_FIGURES)
	@for corner in $(VIEW_CORNERS); do \
	    log=$(VIEWS_DIR)/clock_figures_$$corner.log; \
	    FLOW_DIR=$(LAYOUT_DIR) VIEW_CORNER=$$corner CLOCK_FIGURES=$(CLOCK_FIGURES) $(PNR) scripts/clock_figures.tcl > $$log 2>&1 \
	        || { tail -20 $$log; exit 1; }; \
	    grep "^clocks:" $$log; \
	done
	@cat $(CLOCK_FIGURES)
