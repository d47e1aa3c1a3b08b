# Engineering change on the final database

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage final
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
set block [ord::get_db_block]

# Free the rows, then apply the edits inside an incremental route.
# The edits file changes cells and connections with odb or the repair commands, and appends each net whose pins it moved to eco_nets.
remove_fillers
global_route -start_incremental
set eco_nets {}
source $::env(ECO_EDITS)
detailed_placement
check_placement -verbose

# Take the old wires off the touched nets, so that the router lays them afresh
foreach name [lsort -unique $eco_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "edited net $name is not in the design"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin

detailed_route -bottom_routing_layer [lindex [split $route_layers -] 0] \
    -top_routing_layer [lindex [split $route_layers -] 1] \
    -output_drc $flow_dir/eco_drc.rpt -droute_time_limit $route_time_limit

# Fill again and write the patched database beside the final one
filler_placement $filler_cells
global_connect
check_antennas -report_file $flow_dir/antennas_eco.txt
save_stage eco
