# Functional change on a routed database

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_START)
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
set block [ord::get_db_block]
set eco_cells {}
set eco_nets {}

# Edit commands of the edits file
proc eco_pin {path} {
    set slash [string last / $path]
    set inst [$::block findInst [string range $path 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "no instance for $path"
    }
    set iterm [$inst findITerm [string range $path [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        error "no pin for $path"
    }
    return $iterm
}

proc eco_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    lappend ::eco_nets $name
    return $net
}

proc eco_cell {name master at} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "no cell $master"
    }
    set inst [odb::dbInst_create $::block $cell $name]
    lassign [[eco_pin $at] getAvgXY] found x y
    if {!$found} {
        set box [[[eco_pin $at] getInst] getBBox]
        set x [$box xMin]
        set y [$box yMin]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::eco_cells $name
}

proc eco_tap {pin source} {
    set net [[eco_pin $source] getNet]
    if {$net eq "NULL"} {
        error "$source is not connected"
    }
    [eco_pin $pin] connect $net
    lappend ::eco_nets [$net getName]
}

proc eco_connect {pin name} {
    [eco_pin $pin] connect [eco_net $name]
}

proc eco_drive {pin name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "net $name exists already"
    }
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    [eco_pin $pin] connect $net
    lappend ::eco_nets $name
}

proc eco_move {pin name} {
    set iterm [eco_pin $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::eco_nets [$old getName]
        $iterm disconnect
    }
    $iterm connect [eco_net $name]
}

# Hold every cell of the start in place, so that legalization moves only the new ones
remove_fillers
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

# Apply the edits inside an incremental global route
global_route -start_incremental
source $::env(ECO_EDITS)
global_connect
detailed_placement
check_placement -verbose
foreach inst $held {
    $inst setPlacementStatus PLACED
}
puts "eco: [llength $eco_cells] cells added, [llength [lsort -unique $eco_nets]] nets touched"

# Take the old wires off the touched nets, so that the router lays them afresh
set eco_nets [lsort -unique $eco_nets]
foreach name $eco_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
set nets_file [open $flow_dir/eco_nets.txt w]
puts $nets_file [join $eco_nets \n]
close $nets_file

# Route, repair antennas on the new wires, fill and save as the fill stage of this folder
detailed_route -bottom_routing_layer [lindex [split $route_layers -] 0] \
    -top_routing_layer [lindex [split $route_layers -] 1] \
    -output_drc $flow_dir/eco_drc.rpt -droute_time_limit $route_time_limit
check_antennas -report_file $flow_dir/antennas_eco.txt
set markers 0
if {[file exists $flow_dir/eco_drc.rpt]} {
    set report [open $flow_dir/eco_drc.rpt]
    foreach line [split [read $report] \n] {
        if {[string match "violation type:*" $line]} { incr markers }
    }
    close $report
}
puts "router markers left: $markers"
filler_placement $filler_cells
global_connect
check_placement -verbose
save_stage fill
