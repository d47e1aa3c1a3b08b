# Repair after the clock tree

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage clock_tree
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read the constraints again with the parasitics in place, so that the port budgets count from the tree's mean arrival
read_sdc $flow_sdc
report_stage_figures clock_tree_start

keep_input_buffers

# Repair setup, then hold with a margin that covers the memory inputs, at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -format end -digits 3
report_checks -path_delay max -digits 3 -fields {slew cap fanout}
report_stage_figures clock_repair

set stage clock_repair
source [file join [file dirname [info script]] check_stage.tcl]

save_stage clock_repair
