# Two-state simulator of the unit testbenches

THREADS ?= 4

# verilate TOP,FILES: two-state build of the given sources in the current folder, no timing checks
verilate = poppy verilate --binary --timing -j $(THREADS) -DFUNCTIONAL --top-module $(1) $(2)

# verilated FOLDER,TOP: the program that the build left in the folder
verilated = $(1)/obj_dir/V$(2)
