# Scan chain stitching

source [file join [file dirname [info script]] common.tcl]

open_stage global_place
set block [ord::get_db_block]
set db    [ord::get_db]
set scan_masters [dict values $scan_cells]

# Follow a clock pin back through gates and buffers to its port
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match "sg13g2_*lgcp*" $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match "sg13g2_buf*" $master] || [string match "sg13g2_inv*" $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    error "no clock port found for [[$iterm getInst] getName]"
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

# Collect the scan flops with their domain and place
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    # Spare flip-flops stay out of the chains, with their inputs on tie cells
    if {[string match "$spare_prefix*" [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set domain [clock_port [$inst findITerm CLK]]
    dict set flops $inst [list $domain $x $y]
}
puts "scan flops: [dict size $flops]"

# Source of a data pin: a port, a tie cell, or the flop that drives it through buffers and inverters
proc data_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return port
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return none
        }
        set master [[$driver getMaster] getName]
        if {[string match "sg13g2_tie*" $master]} {
            return constant
        }
        if {![string match "sg13g2_buf*" $master] && ![string match "sg13g2_inv*" $master]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return none
}

# Input pins that a net reaches through buffers
proc sinks {net} {
    if {$net eq "NULL"} {
        return {}
    }
    set found [lrepeat [llength [$net getBTerms]] port]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match "sg13g2_buf*" [[$inst getMaster] getName]]} {
            lappend found {*}[sinks [[$inst findITerm X] getNet]]
        } else {
            lappend found $iterm
        }
    }
    return $found
}

# Keep each synchronizer's first stage right ahead of its second stage, so that no chain ends on it.
# A first stage takes its data from a port, a constant or another domain, and its Q feeds one flop alone.
set follower {}
set leader {}
dict for {inst info} $flops {
    set source [data_source [$inst findITerm D]]
    if {[dict exists $flops $source] && [lindex [dict get $flops $source] 0] eq [lindex $info 0]} continue
    if {$source ni {port constant} && ![dict exists $flops $source]} continue
    set loads [sinks [[$inst findITerm Q] getNet]]
    if {[llength $loads] != 1 || [lindex $loads 0] eq "port" || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
    set next [[lindex $loads 0] getInst]
    if {![dict exists $flops $next] || [lindex [dict get $flops $next] 0] ne [lindex $info 0]} continue
    dict set follower $inst $next
    dict set leader $next $inst
}
puts "synchronizer first stages: [dict size $follower]"

# Group linked flops into units that keep their order
proc units_of {domain} {
    set units {}
    dict for {inst info} $::flops {
        if {[lindex $info 0] ne $domain || [dict exists $::leader $inst]} continue
        set unit [list $inst]
        set seen [dict create $inst 1]
        while {[dict exists $::follower [lindex $unit end]]} {
            set next [dict get $::follower [lindex $unit end]]
            if {[dict exists $seen $next]} break
            dict set seen $next 1
            lappend unit $next
        }
        lassign $info - x y
        lappend units [list $x $y $unit]
    }
    return $units
}

# Order units along serpentine columns across the die
proc serpentine {units columns} {
    set die [$::block getDieArea]
    set column_width [expr {double([$die dx]) / $columns}]
    set keyed {}
    foreach unit $units {
        lassign $unit x y
        set column [expr {min($columns - 1, int(($x - [$die xMin]) / $column_width))}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $key [lindex $unit 2]]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered {*}[lindex $item 2]
    }
    return $ordered
}

# Take the flops of the channel between u_p_mem1 and u_wz_mem out of the columns, and stitch them as one
# loop that leaves and returns at the mouth. In the columns, each chain that passed the channel ran a link
# past u_wz_mem through the 10 um margin east of it, which is the channel's only other way out.
proc macro_box {wrapper} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string map {\\ ""} [$inst getName]] eq "$wrapper.u_mem"} {
            return [$inst getBBox]
        }
    }
    error "no macro found in $wrapper"
}
set p1_box [macro_box u_p_mem1]
set wz_box [macro_box u_wz_mem]
set channel_x0  [$p1_box xMin]
set channel_y0  [$p1_box yMax]
set channel_y1  [$wz_box yMin]
set channel_mid [expr {($channel_y0 + $channel_y1) / 2}]
set main_units  {}
set east_units  {}
set west_units  {}
foreach unit [units_of clk] {
    lassign $unit x y
    if {$x < $channel_x0 || $y < $channel_y0 || $y >= $channel_y1} {
        lappend main_units $unit
    } elseif {$y < $channel_mid} {
        lappend east_units [list $x [lindex $unit 2]]
    } else {
        lappend west_units [list [expr {-$x}] [lindex $unit 2]]
    }
}
set channel_order {}
foreach item [concat [lsort -real -index 0 $east_units] [lsort -real -index 0 $west_units]] {
    lappend channel_order {*}[lindex $item 1]
}
puts "channel flops stitched as one loop: [llength $channel_order]"

set apb_units    [units_of pclk]
set main_order   [serpentine $main_units [expr {2 * $scan_chains}]]

# Join the loop after the flop nearest to the mouth
if {[llength $channel_order]} {
    set best 0
    set best_distance 1e18
    for {set i 0} {$i < [llength $main_order]} {incr i} {
        lassign [lrange [dict get $flops [lindex $main_order $i]] 1 2] x y
        set distance [expr {abs($x - $channel_x0) + abs($y - $channel_mid)}]
        if {$distance < $best_distance} {
            set best $i
            set best_distance $distance
        }
    }
    while {[dict exists $follower [lindex $main_order $best]] &&
           [lindex $main_order $best+1] eq [dict get $follower [lindex $main_order $best]]} {
        incr best
    }
    set main_order [linsert $main_order [expr {$best + 1}] {*}$channel_order]
}
set apb_order    [serpentine $apb_units 2]
set total [expr {[llength $main_order] + [llength $apb_order]}]
if {$total != [dict size $flops]} {
    error "[expr {[dict size $flops] - $total}] scan flops are in neither clock domain"
}

# Cut the order into balanced chains; the last chain ends with the pclk segment.
# Where a cut would part a first stage from its second, the flop ahead of the pair moves behind it.
set base  [expr {$total / $scan_chains}]
set extra [expr {$total % $scan_chains}]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains - 1} {incr chain} {
    set end [expr {$start + $base + ($chain < $extra)}]
    set last [lindex $main_order $end-1]
    if {[dict exists $follower $last] && [lindex $main_order $end] eq [dict get $follower $last]} {
        set before [lindex $main_order $end-2]
        if {[dict exists $leader $before] || [dict exists $follower $before]} {
            error "cannot cut chain $chain between linked flops"
        }
        set main_order [lreplace $main_order $end-2 $end [lindex $main_order $end-1] [lindex $main_order $end] $before]
    }
    lappend chains [lrange $main_order $start $end-1]
    set start $end
}
lappend chains [lrange $main_order $start end]

# Stitch each chain from its scan_in port to its scan_out port
set tie_master    [$db findMaster $tie_high_cell]
set lockup_master [$db findMaster $lockup_cell]
set clock_net     [[$block findBTerm clk] getNet]
set report [open $flow_dir/scan_chains.txt w]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    set count 0
    set order {}
    foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set previous [net_of [$inst findITerm Q] "scan_chain${chain}_$count"]
        lappend order [$inst getName]
        incr count
    }

    if {$chain == $scan_chains - 1 && [llength $apb_order]} {
        # The pclk segment follows a lockup latch that holds the last clk bit through the high phase of clk.
        set last [lindex $members end]
        set latch [odb::dbInst_create $block $lockup_master u_scan_lockup]
        set tie [odb::dbInst_create $block $tie_master u_scan_lockup_tie]
        set tie_net [odb::dbNet_create $block u_scan_lockup_reset_n]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm D] connect $previous
        [$latch findITerm GATE_N] connect $clock_net
        set previous [net_of [$latch findITerm Q] u_scan_lockup_q]
        lassign [$last getLocation] x y
        foreach new [list $latch $tie] {
            $new setLocation $x $y
            $new setPlacementStatus PLACED
        }
        lappend order [$latch getName]
        foreach inst $apb_order {
            [$inst findITerm SCD] connect $previous
            set previous [net_of [$inst findITerm Q] "scan_chain${chain}_$count"]
            lappend order [$inst getName]
            incr count
        }
    }

    # Drive the scan output from the last flop in place of its tie cell
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        if {[llength [$old getBTerms]] == 0} {
            set loads 0
            foreach iterm [$old getITerms] {
                if {![$iterm isOutputSignal]} {
                    incr loads
                }
            }
            if {$loads == 0} {
                foreach iterm [$old getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $old
            }
        }
    }
    $port connect $previous
    lappend lengths $count
    puts $report "chain $chain length $count"
    puts $report "  [join $order "\n  "]"
}
close $report

global_connect

puts "chain lengths: $lengths"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "chains differ by more than one flop"
}

save_stage scan_stitch
