# Repair on the routed wires

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage detail_route
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
set block [ord::get_db_block]

# Time the routed wires as the final stage extracts them. A lone driver of a long wire that the
# estimates before routing had passed read 2.59 ns of slew at sign-off against a limit of 2.51 ns.
extract_corners route_repair_start
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

# Hold every placed cell, so that only the repair's buffers and resized cells move
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

# Repair inside an incremental global route, with the slew margin of the earlier repairs but no load
# margin. The wires are extracted now, and a load margin of 11 % or more buffered 12 nets, some on the
# worst setup paths, where the sign-off of the same layout without this stage had found no load over
# its limit.
file delete -force $flow_dir/congestion.rpt
# The test pins are freed for the slew repair alone, since case analysis hides the scan enable and reset
# trees from it while sign-off still holds them to the transition limit.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $route_slew_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
if {[sta::worst_slack_cmd max] * 1e9 < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
}
if {[sta::worst_slack_cmd min] * 1e9 < $route_hold_margin} {
    repair_hold $route_hold_margin
}

# Constant nets (the P memories' write masks, the tie trees of registers without a reset) hang on buffer
# trees that the repair leaves alone, since no edge ever runs there, while the sign-off holds them to the
# slew limits. Release 1.4's layout left 0.645 ns against 0.595 ns on three mask pins behind an inv_1, and
# a first layout of release 1.6 1.63 ns against 1.263 ns on 17 reset pins behind a buf_1. Drive every
# such net from a size-4 cell, free to move a little.
set db [ord::get_db]
set constant_drivers {}
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_(inv|buf)_[12]$} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin ne "" && [sta::pin_sim_logic_value $pin] in {0 1}} {
                lappend constant_drivers [$inst getName]
            }
        }
    }
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} continue
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "" || [sta::pin_sim_logic_value $pin] ni {0 1}} continue
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                lappend constant_drivers [[$other getInst] getName]
            }
        }
    }
}
set resized 0
foreach name [lsort -unique $constant_drivers] {
    set inst [$block findInst $name]
    if {![regexp {^(sg13g2_(inv|buf))_[12]$} [[$inst getMaster] getName] -> base]} continue
    $inst swapMaster [$db findMaster ${base}_4]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    incr resized
}
puts "figure constant memory nets [llength [lsort -unique $constant_drivers]] drivers, $resized resized to size 4"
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
puts "figure overflow route_repair edges $edges"
if {$edges > 0} {
    error "the repair's global route left $edges gcell edges over capacity"
}

# Route the touched nets again and list what the router left
detailed_route -bottom_routing_layer [lindex [split $route_layers -] 0] \
    -top_routing_layer [lindex [split $route_layers -] 1] \
    -output_drc $flow_dir/route_repair_drc.rpt -droute_time_limit $route_time_limit
set markers 0
if {[file exists $flow_dir/route_repair_drc.rpt]} {
    set report [open $flow_dir/route_repair_drc.rpt]
    foreach line [split [read $report] \n] {
        if {[string match "violation type:*" $line]} { incr markers }
    }
    close $report
}
puts "router markers left: $markers"
check_antennas -report_file $flow_dir/antennas_repair.txt

# Time the wires once more as the final stage will
extract_corners route_repair
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
report_stage_figures route_repair

save_stage route_repair
