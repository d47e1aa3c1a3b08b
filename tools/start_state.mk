# Start state of the two-state programs

# Run options of a program that the verilate function built: a start drawn from seed N
# (append N to start_random) and a start of all ones
start_random := +verilator+rand+reset+2 +verilator+seed+
start_ones   := +verilator+rand+reset+1
