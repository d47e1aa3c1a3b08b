# Hold repair of the ends that miss the margin

# Without -hold_missed_only the repair also pads the ends that meet the margin narrowly. On the routed
# wires of the two-lane layout that took 869 buffers for two ends 13 ps short of 0.05 ns.
repair_timing -hold -hold_margin $::hold_repair_margin -hold_missed_only
