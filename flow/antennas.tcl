# Antenna repair

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage global_route
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# Diodes on the global routes, with a margin under the ratios, then legal places for them
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $flow_dir/antennas_global.txt
detailed_placement
check_placement -verbose

estimate_parasitics -global_routing
report_stage_figures antennas

set stage antennas
source [file join [file dirname [info script]] check_stage.tcl]

save_stage antennas
