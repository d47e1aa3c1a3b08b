# Equivalence commands of the block proofs

THREADS ?= 4

PROOF_LIB     ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
PROOF_TIMEOUT := timeout 600
PROOF_WITNESS := $(abspath tools/proof_witness.py)

# proof_job TOP1,TOP2,GOLDEN,NAME: job text comparing GOLDEN with the netlist, no registers and no clock
proof_job = printf '%s\n' \
    "input_paths:" \
    "  - ['in/$(3).v', 'in/$(3).v.boxes']" \
    "  - ['in/net.v']" \
    "verilog_design1_top: '$(1)'" \
    "verilog_design2_top: '$(2)'" \
    "liberty_files: ['$(PROOF_LIB)']" \
    "mode: strict" \
    "golden_x: free" \
    "coarse_cells: true" \
    "hints: ['in/stages']" \
    "threads: $(THREADS)" \
    "budget_wall_s: 300" \
    "report_json: '$(4).json'" \
    "log_file: '$(4).log'"

# prove_block LABEL,WORK,REFERENCE_TOP,REFERENCE_PARAMETER,REFERENCE_FILES,DESIGN_TOP,DESIGN_FILES
#
# The checker takes RTL only as the golden side, so the design is synthesized and two jobs are run:
# the reference against the netlist, then the design's own RTL against the same netlist. Both passing
# makes the reference equal to the design's RTL, whatever synthesis did.
define prove_block
( \
    test -f "$(PROOF_LIB)" || { echo "$(1): FAIL no cell library at $(PROOF_LIB)"; exit 1; }; \
    mkdir -p $(2) && work=$$(cd $(2) && pwd -P) && rm -rf $$work/in && mkdir -p $$work/in || exit 1; \
    echo "$(1): reading $(3) and $(6)"; \
    gatesyn ref --top $(3) $(if $(4),-G $(4)) -o $$work/in/reference.v $(abspath $(5)) > $$work/reference.log 2>&1 || \
        { tail -20 $$work/reference.log; echo "$(1): FAIL reading $(3)"; exit 1; }; \
    gatesyn ref --top $(6) -o $$work/in/design.v $(abspath $(7)) > $$work/design.log 2>&1 || \
        { tail -20 $$work/design.log; echo "$(1): FAIL reading $(6)"; exit 1; }; \
    echo "$(1): synthesizing $(6)"; \
    gatesyn --top $(6) --lib $(PROOF_LIB) --threads $(THREADS) --same-polarity --stages $$work/in/stages \
        -o $$work/in/net.v $(abspath $(7)) > $$work/synth.log 2>&1 || \
        { tail -20 $$work/synth.log; echo "$(1): FAIL synthesizing $(6)"; exit 1; }; \
    cd $$work; \
    $(call proof_job,$(3),$(6),reference,reference_run) > reference.yaml; \
    $(call proof_job,$(6),$(6),design,design_run) > design.yaml; \
    for side in reference design; do \
        echo "$(1): proving the $$side against the netlist"; \
        $(PROOF_TIMEOUT) eqcheck --config $$side.yaml > $${side}_console.log 2>&1; \
        status=$$?; \
        grep "Found difference for PO" $${side}_console.log | head -4; \
        grep "Verdict" $${side}_console.log; \
        if [ $$status -eq 1 ]; then \
            python3 $(PROOF_WITNESS) $${side}_run.json; \
            echo "$(1): FAIL the $$side differs from the netlist (report $$work/$${side}_run.json)"; \
            exit 1; \
        elif [ $$status -ne 0 ]; then \
            echo "$(1): FAIL no answer for the $$side (exit $$status, log $$work/$${side}_console.log)"; \
            exit 1; \
        fi; \
    done; \
    echo "$(1): PASS" \
)
endef
