# Detailed route

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage antennas
set_propagated_clock [all_clocks]

# Route on Metal2 to Metal5, with a time limit so that a route that does not converge ends with its count
detailed_route -bottom_routing_layer [lindex [split $route_layers -] 0] \
    -top_routing_layer [lindex [split $route_layers -] 1] \
    -output_drc $flow_dir/route_drc.rpt \
    -droute_time_limit $route_time_limit -verbose 1

# Check antennas on the wires, and list what the router left
check_antennas -report_file $flow_dir/antennas_routed.txt
set markers 0
if {[file exists $flow_dir/route_drc.rpt]} {
    set report [open $flow_dir/route_drc.rpt]
    foreach line [split [read $report] \n] {
        if {[string match "violation type:*" $line]} { incr markers }
    }
    close $report
}
puts "router markers left: $markers"

save_stage detail_route
