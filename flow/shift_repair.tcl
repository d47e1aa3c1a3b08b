# Hold repair in scan shift on the routed wires

source [file join [file dirname [info script]] common.tcl]

# Read the shift constraints alone, as at placement. The reset removal into the CIC read address held 0.069 ns
# there and 0.026 ns at sign-off once routed, under the 0.039 ns of release 1.5.
set ::clock_tree_built 1
open_stage route_repair 0
set_corner_rc
set_dont_use $dont_use
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
read_sdc $shift_sdc
extract_corners shift_repair_start
set_propagated_clock [all_clocks]
report_stage_figures shift_repair_start
set block [ord::get_db_block]

# Mend hold under the margin inside an incremental global route, with the placed cells held
set worst [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "shift hold before the repair %.3f ns" $worst]
if {$worst < $route_hold_margin} {
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    file delete -force $flow_dir/congestion.rpt
    global_route -start_incremental
    repair_hold $route_hold_margin
    detailed_placement
    check_placement -verbose
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental -congestion_report_file $flow_dir/congestion.rpt
    set edges 0
    if {[file exists $flow_dir/congestion.rpt]} {
        set file [open $flow_dir/congestion.rpt]
        set edges [regexp -all -line {^violation type:} [read $file]]
        close $file
    }
    puts "figure overflow shift_repair edges $edges"
    if {$edges > 0} {
        error "the shift repair's global route left $edges gcell edges over capacity"
    }

    # Route the touched nets again and list what the router left
    file delete -force $flow_dir/shift_repair_drc.rpt
    detailed_route -bottom_routing_layer [lindex [split $route_layers -] 0] \
        -top_routing_layer [lindex [split $route_layers -] 1] \
        -output_drc $flow_dir/shift_repair_drc.rpt -droute_time_limit $route_time_limit
    set markers 0
    if {[file exists $flow_dir/shift_repair_drc.rpt]} {
        set report [open $flow_dir/shift_repair_drc.rpt]
        foreach line [split [read $report] \n] {
            if {[string match "violation type:*" $line]} { incr markers }
        }
        close $report
    }
    puts "router markers left: $markers"
    extract_corners shift_repair
}

report_checks -path_delay min -group_path_count 10 -format end -digits 3
report_stage_figures shift_repair

save_stage shift_repair
