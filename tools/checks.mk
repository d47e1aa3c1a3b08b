# Simulator command of the own checks

THREADS ?= 4

# simulate TOP,FILES: four-state run of the given sources with the kit's cell and memory models, no timing
simulate = poppy sim --threads $(THREADS) -nospecify -DFUNCTIONAL --top $(1) --seed 1 $(2)
