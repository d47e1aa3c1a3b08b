# Global route

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage shift_hold
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_layers -clock $route_layers

# Leave room on the lower layers for the detailed router
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# Stop here if any gcell edge is left over its capacity, reserve included. The router writes its report
# only when there is congestion, so an old one is removed first.
proc check_overflow {when} {
    set report $::flow_dir/congestion.rpt
    set edges 0
    if {[file exists $report]} {
        set file [open $report]
        set edges [regexp -all -line {^violation type:} [read $file]]
        close $file
    }
    puts "figure overflow $when edges $edges"
    if {$edges > 0} {
        error "global route left $edges gcell edges over capacity $when (see $report)"
    }
}
file delete -force $flow_dir/congestion.rpt
global_route -guide_file $flow_dir/route.guide -congestion_report_file $flow_dir/congestion.rpt -verbose
check_overflow first

# Time on the global routes, with the constraints read again on these parasitics
estimate_parasitics -global_routing
read_sdc $flow_sdc
report_stage_figures global_route_start

# Repair slew and load on the routes, and any timing they broke, then route the touched nets again.
# The placement estimate missed a slow enable net of a clock gate by 0.13 ns after routing.
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $cap_margin
# The estimates on global routes read setup about 0.6 ns worse than the extracted wires, so setup is only
# mended here where it fails, and the margin is sought on the extracted wires after routing. A setup repair
# that runs while setup passes also gives slack away for area.
if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin 0
}
if {[sta::worst_slack_cmd min] < 0} {
    repair_hold $hold_margin
}
detailed_placement
global_route -end_incremental
check_overflow incremental
estimate_parasitics -global_routing

report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -format end -digits 3
report_stage_figures global_route

# Go no further while setup misses by more than detailed routing usually wins back
set worst [expr {[sta::worst_slack_cmd max] * 1e9}]
if {$worst < $route_slack_floor} {
    error [format "worst setup slack %.3f ns at global route is below the floor of %.3f ns" $worst $route_slack_floor]
}

set stage global_route
source [file join [file dirname [info script]] check_stage.tcl]

save_stage global_route
