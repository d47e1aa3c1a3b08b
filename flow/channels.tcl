# Macro channels

# Gaps under macro_channel_gap between two macros over the same columns or rows, or between a macro
# and the core edge beside it. Each box is x0 y0 x1 y1 in microns.
proc macro_channels {macros core} {
    lassign $core cx0 cy0 cx1 cy1
    set limit $::macro_channel_gap
    set channels {}
    foreach box $macros {
        lassign $box x0 y0 x1 y1
        if {$x0 - $cx0 > 0.01 && $x0 - $cx0 < $limit} { lappend channels [list $cx0 $y0 $x0 $y1] }
        if {$cx1 - $x1 > 0.01 && $cx1 - $x1 < $limit} { lappend channels [list $x1 $y0 $cx1 $y1] }
        if {$y0 - $cy0 > 0.01 && $y0 - $cy0 < $limit} { lappend channels [list $x0 $cy0 $x1 $y0] }
        if {$cy1 - $y1 > 0.01 && $cy1 - $y1 < $limit} { lappend channels [list $x0 $y1 $x1 $cy1] }
    }
    foreach lower $macros {
        foreach upper $macros {
            lassign $lower lx0 ly0 lx1 ly1
            lassign $upper ux0 uy0 ux1 uy1
            set gap [expr {$uy0 - $ly1}]
            set x0 [expr {max($lx0, $ux0)}]
            set x1 [expr {min($lx1, $ux1)}]
            if {$gap > 0 && $gap < $limit && $x1 > $x0} { lappend channels [list $x0 $ly1 $x1 $uy0] }
            set gap [expr {$ux0 - $lx1}]
            set y0 [expr {max($ly0, $uy0)}]
            set y1 [expr {min($ly1, $uy1)}]
            if {$gap > 0 && $gap < $limit && $y1 > $y0} { lappend channels [list $lx1 $y0 $ux0 $y1] }
        }
    }
    return $channels
}

# A point inside a channel or within a macro halo of one, where the spare reach is not held
proc in_channel {x y channels} {
    foreach box $channels {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 - $::macro_halo && $x <= $x1 + $::macro_halo && $y >= $y0 - $::macro_halo && $y <= $y1 + $::macro_halo} {
            return 1
        }
    }
    return 0
}
