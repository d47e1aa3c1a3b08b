# Metal-only change on a routed database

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
set eco_nets {}
set eco_spares {}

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

proc eco_spare_pin {path} {
    set iterm [eco_pin $path]
    set name [[$iterm getInst] getName]
    if {![string match spare_* $name]} {
        error "$path is not on a spare cell"
    }
    lappend ::eco_spares $name

    # Spares are kept from repair by dont_touch, which also bars their pins from a new net
    [$iterm getInst] setDoNotTouch 0
    return $iterm
}

proc eco_driver {path} {
    set net [[eco_pin $path] getNet]
    if {$net eq "NULL"} {
        error "$path is not connected"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    error "no driver for $path"
}

# Take a spare input off its tie net and onto a net, given by name or by a pin on it
proc eco_spare_in {pin source} {
    set iterm [eco_spare_pin $pin]
    if {[string first / $source] >= 0} {
        set net [[eco_pin $source] getNet]
    } else {
        set net [$::block findNet $source]
    }
    if {$net eq "NULL"} {
        error "no net at $source"
    }
    set tie [$iterm getNet]
    if {$tie eq "NULL" || ![string match spare_*_tie* [$tie getName]]} {
        error "$pin is not on a tie net of its group"
    }
    lappend ::eco_nets [$tie getName] [$net getName]
    $tie setDoNotTouch 0
    $iterm disconnect
    # A net kept from repair, such as a port's, takes the spare and keeps its mark
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
    $tie setDoNotTouch 1
}

# Give an open spare output a new net
proc eco_spare_out {pin name} {
    set iterm [eco_spare_pin $pin]
    if {[$iterm getNet] ne "NULL"} {
        error "$pin is not open"
    }
    if {[$::block findNet $name] ne "NULL"} {
        error "net $name exists already"
    }
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    $iterm connect $net
    lappend ::eco_nets $name
}

# Move a pin of the design onto another net
proc eco_move {pin name} {
    set iterm [eco_pin $pin]
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::eco_nets [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::eco_nets $name
}

# Apply the edits inside an incremental global route; no cell is added or moved, so fill stays
set cells_before [llength [$block getInsts]]
global_route -start_incremental
source $::env(ECO_EDITS)
if {[llength [$block getInsts]] != $cells_before} {
    error "the edits changed the number of cells"
}
set eco_spares [lsort -unique $eco_spares]
set eco_nets [lsort -unique $eco_nets]
foreach name $eco_spares {
    [$block findInst $name] setDoNotTouch 1
}
puts "eco: [llength $eco_spares] spare cells used, [llength $eco_nets] nets touched"

# Take the fill out around every touched net, so that the router has the room of the unfilled layout.
# The fill stage afterwards fills the holes again.
set fill_net [$block findNet $fill_net_name]
set fill_removed 0
if {$fill_net ne "NULL"} {
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {round($fill_eco_clear * $dbu)}]
    set areas {}
    foreach name $eco_nets {
        set net [$block findNet $name]
        set x0 {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            if {$x0 eq ""} {
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            } else {
                set x0 [expr {min($x0, [$box xMin])}]
                set y0 [expr {min($y0, [$box yMin])}]
                set x1 [expr {max($x1, [$box xMax])}]
                set y1 [expr {max($y1, [$box yMax])}]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            if {$x0 eq ""} {
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            } else {
                set x0 [expr {min($x0, [$box xMin])}]
                set y0 [expr {min($y0, [$box yMin])}]
                set x1 [expr {max($x1, [$box xMax])}]
                set y1 [expr {max($y1, [$box yMax])}]
            }
        }
        if {$x0 ne ""} {
            lappend areas [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
        }
    }
    set listing [open $flow_dir/eco_fill_areas.txt w]
    puts $listing [join $areas \n]
    close $listing
    foreach swire [$fill_net getSWires] {
        foreach sbox [$swire getWires] {
            foreach area $areas {
                lassign $area x0 y0 x1 y1
                if {[$sbox xMax] > $x0 && [$sbox xMin] < $x1 && [$sbox yMax] > $y0 && [$sbox yMin] < $y1} {
                    odb::dbSBox_destroy $sbox
                    incr fill_removed
                    break
                }
            }
        }
    }
}
puts "eco: $fill_removed fill shapes taken out around [llength $eco_nets] nets"

# Take the old wires off the touched nets, so that the router lays them afresh
foreach name $eco_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
set listing [open $flow_dir/eco_nets.txt w]
puts $listing [join $eco_nets \n]
close $listing
set listing [open $flow_dir/eco_spares.txt w]
puts $listing [join $eco_spares \n]
close $listing

# Route the touched nets and check antennas; a metal-only change can add no diode
detailed_route -bottom_routing_layer [lindex [split $route_layers -] 0] \
    -top_routing_layer [lindex [split $route_layers -] 1] \
    -output_drc $flow_dir/eco_drc.rpt -droute_time_limit $route_time_limit
check_antennas -report_file $flow_dir/antennas_eco.txt
set markers 0
if {[file exists $flow_dir/eco_drc.rpt]} {
    set report [open $flow_dir/eco_drc.rpt]
    foreach line [split [read $report] \n] {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
    }
    close $report
}
puts "router markers left: $markers"
global_connect
check_placement -verbose
save_stage fill
