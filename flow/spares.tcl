# Spare cells

source [file join [file dirname [info script]] common.tcl]

# Edit the netlist without constraints, as the scan swap does
open_stage power_grid 0
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Rows and their site
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$row getOrient]]
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# Group size from its two rows of cells
set group_width 0.0
foreach row_cells $spare_rows {
    set width 0.0
    foreach master $row_cells {
        set width [expr {$width + [um [[$db findMaster $master] getWidth]]}]
    }
    set group_width [expr {max($group_width, $width)}]
}
set group_height [expr {[llength $spare_rows] * $row_height}]

# Keep-outs: the macros, the floorplan's placement blockages (halos, strip gaps, channel mouths) and the
# macro channels. Each is x0 y0 x1 y1 in microns.
set keepouts {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set macro_box [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    lappend macros $macro_box
    lappend keepouts $macro_box
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
source [file join [file dirname [info script]] channels.tcl]
set channels [macro_channels $macros [list $core_x0 $core_y0 $core_x1 $core_y1]]
foreach box $channels {
    puts [format "macro channel %.2f %.2f %.2f %.2f" {*}$box]
}
lappend keepouts {*}$channels

# A row that holds the span x0..x1 at height y, and its orientation
proc row_at {x0 x1 y} {
    foreach row $::rows {
        lassign $row rx0 ry0 rx1 ry1 orient
        if {abs($ry0 - $y) < 0.001 && $rx0 <= $x0 + 0.001 && $x1 <= $rx1 + 0.001} {
            return $orient
        }
    }
    return ""
}

# Legal group places near a point: on whole sites, over two rows, clear of keep-outs and earlier groups
set groups {}
proc legal_place {cx cy} {
    set search [expr {$::spare_radius / 2}]
    set best ""
    set best_distance 1e9
    set step_x [expr {4 * $::site_width}]
    for {set dy [expr {-$search}]} {$dy <= $search} {set dy [expr {$dy + $::row_height}]} {
        set y [expr {$::core_y0 + round(($cy + $dy - $::group_height / 2 - $::core_y0) / $::row_height) * $::row_height}]
        for {set dx [expr {-$search}]} {$dx <= $search} {set dx [expr {$dx + $step_x}]} {
            set x [expr {$::core_x0 + round(($cx + $dx - $::group_width / 2 - $::core_x0) / $::site_width) * $::site_width}]
            set distance [expr {abs($x + $::group_width / 2 - $cx) + abs($y + $::group_height / 2 - $cy)}]
            if {$distance >= $best_distance} continue
            set box [list $x $y [expr {$x + $::group_width}] [expr {$y + $::group_height}]]
            set clear 1
            for {set r 0} {$r < [llength $::spare_rows]} {incr r} {
                if {[row_at $x [expr {$x + $::group_width}] [expr {$y + $r * $::row_height}]] eq ""} {
                    set clear 0
                    break
                }
            }
            if {!$clear} continue
            foreach keepout [concat $::keepouts $::groups] {
                if {[overlaps $box $keepout]} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                set best $box
                set best_distance $distance
            }
        }
    }
    return $best
}

# Lattice points over the core, each moved to its nearest legal place or dropped
set dropped 0
set j 0
for {set cy [expr {$core_y0 + $spare_radius / 2}]} {$cy < $core_y1} {set cy [expr {$cy + $spare_radius}]} {
    set shift [expr {($j % 2) * $spare_radius}]
    for {set cx [expr {$core_x0 + $spare_radius / 2 + $shift}]} {$cx < $core_x1} {set cx [expr {$cx + 2 * $spare_radius}]} {
        set box [legal_place $cx $cy]
        if {$box eq ""} {
            incr dropped
        } else {
            lappend groups $box
        }
    }
    incr j
}
puts [format "spare groups: %d placed, %d lattice points dropped in keep-outs, %d macro channels" \
    [llength $groups] $dropped [llength $channels]]

# Farthest point of the rows from the centre of its nearest group, leaving out the macro channels and their ends
# (a macro halo around each)
proc farthest_point {} {
    set worst 0.0
    set worst_point {}
    foreach row $::rows {
        lassign $row rx0 ry0 rx1 ry1
        set y [expr {($ry0 + $ry1) / 2}]
        for {set x $rx0} {$x <= $rx1} {set x [expr {$x + 3.6}]} {
            if {[in_channel $x $y $::channels]} continue
            set nearest 1e9
            foreach box $::groups {
                lassign $box gx0 gy0 gx1 gy1
                set nearest [expr {min($nearest, abs(($gx0 + $gx1) / 2 - $x) + abs(($gy0 + $gy1) / 2 - $y))}]
            }
            if {$nearest > $worst} {
                set worst $nearest
                set worst_point [list $x $y]
            }
        }
    }
    return [list $worst {*}$worst_point]
}

# Where a dropped point left a row point farther than the bound, add a group at that point
set added 0
while 1 {
    lassign [farthest_point] worst x y
    if {$worst <= $spare_reach} break
    set box [legal_place $x $y]
    if {$box eq "" || $added >= 20} {
        error [format "a row point at %.1f %.1f lies %.1f um from the nearest spare group, over the bound of %.1f um" $x $y $worst $spare_reach]
    }
    lappend groups $box
    incr added
}
puts [format "spare groups: %d added where keep-outs left a row point over %.0f um from a group" $added $spare_reach]
if {[llength $groups] != $spare_groups} {
    error "the floorplan gives [llength $groups] spare groups, and the plan has $spare_groups"
}
puts [format "spare reach: farthest row point outside the macro channels %.1f um from a group, at %.1f %.1f" $worst $x $y]

# Make each group: its cells abutted in two rows, placed FIXED, every input on a tie cell in its row
set spare_area 0.0
set spare_insts {}
set spare_nets {}
set counts {}
set index 0
foreach box $groups {
    lassign $box gx gy
    set group [format "%sg%02d" $spare_prefix $index]
    for {set r 0} {$r < [llength $spare_rows]} {incr r} {
        set y [expr {$gy + $r * $row_height}]
        set orient [row_at $gx [expr {$gx + $group_width}] $y]
        set x $gx
        set cells {}
        set ties {}
        set position 0
        foreach master_name [lindex $spare_rows $r] {
            set master [$db findMaster $master_name]
            set name [format "%s_r%d_%s_%d" $group $r [string map {sg13g2_ ""} $master_name] $position]
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation [dbu $x] [dbu $y]
            $inst setPlacementStatus FIRM
            lappend spare_insts $inst
            set x [expr {$x + [um [$master getWidth]]}]
            set spare_area [expr {$spare_area + [um [$master getWidth]] * $row_height}]
            dict incr counts $master_name
            if {$master_name eq $spare_tie_cell} {
                set net [odb::dbNet_create $block [format "%s_r%d_tie%d" $group $r $position]]
                [$inst findITerm L_LO] connect $net
                lappend spare_nets $net
                lappend ties [list $position $net 0]
            } else {
                lappend cells [list $position $inst]
            }
            incr position
        }
        # Each input goes to the nearest tie cell with room for all of its cell's inputs
        foreach cell $cells {
            lassign $cell position inst
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
            set choice -1
            set choice_distance 1e9
            for {set t 0} {$t < [llength $ties]} {incr t} {
                lassign [lindex $ties $t] tie_position net load
                set distance [expr {abs($tie_position - $position)}]
                if {$load + [llength $inputs] <= $spare_tie_fanout && $distance < $choice_distance} {
                    set choice $t
                    set choice_distance $distance
                }
            }
            if {$choice < 0} {
                error "$group row $r: no tie cell has room for [$inst getName]"
            }
            lassign [lindex $ties $choice] tie_position net load
            foreach iterm $inputs {
                $iterm connect $net
            }
            lset ties $choice [list $tie_position $net [expr {$load + [llength $inputs]}]]
        }
    }
    incr index
}
global_connect

# Keep the repairs of later stages off the spares and their tie nets
foreach object [concat $spare_insts $spare_nets] {
    $object setDoNotTouch 1
}

# Report the mix, the area against the logic, and the reach over every row
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match "$spare_prefix*" [$inst getName]]} continue
    set logic_area [expr {$logic_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
dict for {master count} $counts {
    puts [format "spare cells: %-18s %4d" $master $count]
}
puts [format "spare area %.0f um2, %.2f %% of the logic-cell area %.0f um2 at this stage" \
    $spare_area [expr {100 * $spare_area / $logic_area}] $logic_area]

save_stage spares
