# Floorplan

source [file join [file dirname [info script]] common.tcl]

# Read the synthesized netlist
read_libraries
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design $top
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} { expr {double($value) / $::dbu} }

# Find the macro of each memory wrapper
proc macro_of {wrapper} {
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [string map {\\ ""} [$inst getName]]
        if {$name eq "$wrapper.u_mem" || $name eq "$wrapper/u_mem"} {
            return $inst
        }
    }
    error "no macro found in $wrapper"
}

set wrappers {u_dl_mem0 u_dl_mem1 u_dl_mem2 u_cic_mem0 u_cic_mem1 u_wz_mem u_p_mem0 u_p_mem1}
foreach wrapper $wrappers {
    set macro($wrapper) [macro_of $wrapper]
    set width($wrapper)  [microns [[$macro($wrapper) getMaster] getWidth]]
    set height($wrapper) [microns [[$macro($wrapper) getMaster] getHeight]]
}

# Add up the cell and macro area
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Snap the margins to whole rows and sites
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site_name] ne "NULL"} {
        set site [$lib findSite $site_name]
    }
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]

# Keep the outline frozen with the RTL; it was sized for the starting utilization at 1.5:1
lassign $frozen_die die_width die_height
set core_width  [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, starting utilization %.1f %%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Lay tracks on the cell grid, on the signal layers alone
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# Core corners
set core [$block getCoreArea]
set x0 [microns [$core xMin]]
set y0 [microns [$core yMin]]
set x1 [microns [$core xMax]]
set y1 [microns [$core yMax]]

proc snap {value} { expr {round($value * 200) / 200.0} }

# North strip of delay lines, pins down
set north_width [expr {$width(u_dl_mem0) + $width(u_dl_mem1) + $width(u_dl_mem2) + 2 * $strip_gap}]
set north_y [expr {$y1 - $height(u_dl_mem0)}]
set band_top [expr {$north_y - $macro_halo}]
if {$core_width >= $north_width} {
    set x $x0
    foreach wrapper {u_dl_mem0 u_dl_mem1 u_dl_mem2} {
        set location($wrapper) [list $x $north_y R0]
        set x [expr {$x + $width($wrapper) + $strip_gap}]
    }
    set comb_top [expr {$band_top - $north_channel}]
} else {
    # The core is narrower than the strip, so u_dl_mem0 drops into the band above the comb pair.
    puts "core narrower than the north strip ($north_width um): u_dl_mem0 moves into the band"
    set x [expr {$x1 - $width(u_dl_mem2)}]
    set location(u_dl_mem2) [list $x $north_y R0]
    set x [expr {$x - $strip_gap - $width(u_dl_mem1)}]
    set location(u_dl_mem1) [list $x $north_y R0]
    set dl0_y [expr {$band_top - $north_channel - $height(u_dl_mem0)}]
    set location(u_dl_mem0) [list $x0 $dl0_y R0]
    set comb_top [expr {$dl0_y - $macro_halo - $north_channel}]
}

# Comb-state pair at the west end, pins facing each other
set cic0_y [expr {$comb_top - $height(u_cic_mem0)}]
set cic1_y [expr {$cic0_y - $comb_gap - $height(u_cic_mem1)}]
set location(u_cic_mem0) [list $x0 $cic0_y R0]
set location(u_cic_mem1) [list $x0 $cic1_y MX]

# South strip of P memories in the south-east corner, pins up
set p1_x [expr {$x1 - $width(u_p_mem1)}]
set p0_x [expr {$p1_x - $strip_gap - $width(u_p_mem0)}]
set location(u_p_mem1) [list $p1_x $y0 MX]
set location(u_p_mem0) [list $p0_x $y0 MX]

# Weights memory at the east end of the band, pins down
set south_top [expr {$y0 + $height(u_p_mem0)}]
set wz_y [expr {$south_top + $weights_gap}]
set location(u_wz_mem) [list [expr {$x1 - $width(u_wz_mem)}] $wz_y R0]

if {$cic1_y < $y0 + 2 * $macro_halo} {
    error "the comb pair does not fit in the band ($cic1_y um)"
}

# Move each pin edge just past a global-route grid line, toward the macro, where the core allows.
# A gcell that holds the pins but lies mostly inside the macro has almost no capacity
# across its edge, and global routing overflowed there by one track at u_wz_mem and u_dl_mem2.
foreach wrapper $wrappers {
    lassign $location($wrapper) x y orient
    if {$orient eq "R0"} {
        set edge [expr {floor(($y + $pin_depth) / $gcell_size) * $gcell_size - $pin_edge_inset}]
        set moved $edge
    } else {
        set edge [expr {floor(($y + $height($wrapper) - $pin_depth) / $gcell_size) * $gcell_size + $pin_edge_inset}]
        set moved [expr {$edge - $height($wrapper)}]
    }
    if {$moved >= $y0 && $moved + $height($wrapper) <= $y1} {
        set location($wrapper) [list $x $moved $orient]
    } else {
        puts [format "%-10s pin edge stays off the grid: %.2f um would leave the core" $wrapper $moved]
    }
}

# Place the macros and block their pin sides
foreach wrapper $wrappers {
    lassign $location($wrapper) x y orient
    set x [snap $x]
    set y [snap $y]
    place_macro -macro_name [$macro($wrapper) getName] -location [list $x $y] -orientation $orient -exact
    $macro($wrapper) setPlacementStatus FIRM
    set top_edge [expr {$y + $height($wrapper)}]
    set right_edge [expr {$x + $width($wrapper)}]
    if {$orient eq "R0"} {
        set halo [list $x [expr {$y - $macro_halo}] $right_edge $y]
    } else {
        set halo [list $x $top_edge $right_edge [expr {$top_edge + $macro_halo}]]
    }
    create_blockage -region $halo
    puts [format "%-10s %-34s %8.2f %8.2f %s" $wrapper [[$macro($wrapper) getMaster] getName] $x $y $orient]
}

# Keep cells out of the gaps inside the strips
foreach {left right} {u_p_mem0 u_p_mem1} {
    lassign $location($left) x y
    create_blockage -region [list [expr {$x + $width($left)}] $y [lindex $location($right) 0] [expr {$y + $height($left)}]]
}
if {$core_width >= $north_width} {
    foreach {left right} {u_dl_mem0 u_dl_mem1 u_dl_mem1 u_dl_mem2} {
        lassign $location($left) x y
        create_blockage -region [list [expr {$x + $width($left)}] $y [lindex $location($right) 0] [expr {$y + $height($left)}]]
    }
} else {
    lassign $location(u_dl_mem1) x y
    create_blockage -region [list [expr {$x + $width(u_dl_mem1)}] $y [lindex $location(u_dl_mem2) 0] [expr {$y + $height(u_dl_mem1)}]]
}
# Keep cells out of the mouth of the channel between u_p_mem1 and u_wz_mem, and along u_wz_mem's west edge
# around its north-west corner, where the channel's wires turn north. Cells there carried nets across
# the mouth and left its gcells one track over capacity (specification, section Floorplan, Channel mouth).
lassign $location(u_p_mem1) lower_x lower_y
lassign $location(u_wz_mem) upper_x upper_y
set mouth_x [expr {max($lower_x, $upper_x)}]
set mouth [list [expr {$mouth_x - $mouth_depth}] [expr {$lower_y + $height(u_p_mem1)}] \
    [expr {$mouth_x + $mouth_depth}] [expr {$upper_y + $height(u_wz_mem) + $mouth_depth}]]
create_blockage -region $mouth
puts [format "channel mouth kept free: %.2f %.2f %.2f %.2f" {*}$mouth]

# Keep cells out of the mouths at the east end of the comb-state pair in the same way: the comb gap and
# the band above u_cic_mem0 open only there, and the wires of both turn around the pair's east end.
lassign $location(u_cic_mem1) pair_x0 pair_y0
set pair_x [expr {$pair_x0 + $width(u_cic_mem1)}]
set pair_mouth [list [expr {$pair_x - $mouth_depth}] [expr {$pair_y0 - $mouth_depth}] \
    [expr {$pair_x + $mouth_depth}] [expr {[lindex $location(u_dl_mem0) 1] - $macro_halo}]]
create_blockage -region $pair_mouth
puts [format "comb pair mouth kept free: %.2f %.2f %.2f %.2f" {*}$pair_mouth]

# End the rows short of every memory: wells closer than 5 um at a side, or 2.5 um above or below, break the kit's well rules
cut_rows -halo_width_x $row_halo -halo_width_y $row_halo_y -row_min_width 15

# Place pins along one edge from a start point
proc place_edge_pins {ports layer x y dx dy} {
    foreach port $ports {
        set track_x [expr {round($x / 0.48) * 0.48}]
        set track_y [expr {round($y / 0.42) * 0.42}]
        place_pin -pin_name $port -layer $layer -location [list $track_x $track_y] -force_to_die_boundary
        set x [expr {$x + $dx}]
        set y [expr {$y + $dy}]
    }
}

proc bits {name width} {
    set names {}
    for {set i 0} {$i < $width} {incr i} {
        lappend names "$name\[$i\]"
    }
    return $names
}

# Front-end beats on the west edge between the comb pair, bit 0 at the north end
set beat_ports [concat [bits fe_bits 32] fe_bits_valid [bits fe_bits_beat 2]]
set gap_middle [expr {($cic0_y + $cic1_y + $height(u_cic_mem1)) / 2}]
set y [expr {$gap_middle + $pin_pitch * ([llength $beat_ports] - 1) / 2.0}]
place_edge_pins $beat_ports $pin_hor_layer 0 $y 0 -$pin_pitch

# Impedance port below the comb pair
set impedance_ports [concat [bits fe_imp_data 16] [bits fe_imp_chan 7] fe_imp_valid fe_imp_ready]
place_edge_pins $impedance_ports $pin_hor_layer 0 [expr {$cic1_y - 2 * $macro_halo}] 0 -$pin_pitch

# Sample port and APB on the east edge above the weights memory
set east_ports [concat [bits m_axis_tdata 32] m_axis_tvalid m_axis_tlast m_axis_tready \
    [bits paddr 12] psel penable pwrite [bits pwdata 32] [bits prdata 32] pready pslverr]
place_edge_pins $east_ports $pin_hor_layer $die_width [expr {$band_top - $north_channel}] 0 -$pin_pitch

# Clocks, resets and test pins on the south edge west of u_p_mem0
set south_ports [concat clk rst_n pclk presetn test_mode scan_en [bits scan_in 8] [bits scan_out 8]]
place_edge_pins $south_ports $pin_ver_layer [expr {$x0 + 2 * $macro_halo}] 0 $south_pin_pitch 0

save_stage floorplan
