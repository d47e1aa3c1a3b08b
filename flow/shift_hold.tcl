# Hold repair in scan shift

source [file join [file dirname [info script]] common.tcl]

# In shift mode the two clocks run from one source, so the crossings that the functional constraints leave out of hold are timed here.
# Read the shift constraints alone, mend hold, and leave setup to the functional mode.
set ::clock_tree_built 1
open_stage clock_repair 0
set_corner_rc
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
report_stage_figures shift_hold_start

repair_timing -hold -hold_margin $shift_hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay min -group_path_count 10 -format end -digits 3
report_stage_figures shift_hold

save_stage shift_hold
