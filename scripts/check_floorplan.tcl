# Floorplan and scan check of a placed layout

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$flow_dir/place.def"}]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

set failed 0
set passed 0
proc verdict {name problems} {
    if {[llength $problems]} {
        incr ::failed
        puts "FAIL $name"
        foreach problem [lrange $problems 0 9] {
            puts "     $problem"
        }
        if {[llength $problems] > 10} {
            puts "     ... [expr {[llength $problems] - 10}] more"
        }
    } else {
        incr ::passed
        puts "PASS $name"
    }
}
proc near {a b {tolerance 0.01}} { expr {abs($a - $b) <= $tolerance} }

# A DEF has no core box, so rebuild it from the die and the margins that the floorplan snaps to rows and sites
set die  [$block getDieArea]
set row  [lindex [$block getRows] 0]
set site [$row getSite]
set margin_x [expr {ceil($core_margin / [um [$site getWidth]]) * [um [$site getWidth]]}]
set margin_y [expr {ceil($core_margin / [um [$site getHeight]]) * [um [$site getHeight]]}]
set core_x0 [expr {[um [$die xMin]] + $margin_x}]
set core_y0 [expr {[um [$die yMin]] + $margin_y}]
set core_x1 [expr {[um [$die xMax]] - $margin_x}]
set core_y1 [expr {[um [$die yMax]] - $margin_y}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "checking %s: die %.2f x %.2f um" $def_file [um [$die dx]] [um [$die dy]]]

# Outline and utilization. The outline was sized at core_utilization and frozen; the CIC bit banks of
# release 1.2 took the start to about 57.6%, and 60% still leaves the placer room at the memory channels.
set max_start_utilization 0.60
set problems {}
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - $die_aspect) > 0.01 * $die_aspect} {
    lappend problems [format "die aspect %.3f, not %.2f" $aspect $die_aspect]
}
set counts [open $flow_dir/synth/counts.txt]
set synth_area ""
while {[gets $counts line] >= 0} {
    if {[regexp {^cells\s+\d+\s+([\d.]+) um2} $line -> area]} {
        set synth_area $area
    }
}
close $counts
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$synth_area eq ""} {
    lappend problems "no synthesized cell area in $flow_dir/synth/counts.txt"
} else {
    set start [expr {($synth_area + $macro_area) / $core_area}]
    puts [format "     starting utilization %.1f%%, placed %.1f%%" [expr {100 * $start}] [expr {100 * ($cell_area + $macro_area) / $core_area}]]
    if {$start < $core_utilization - 0.01 || $start > $max_start_utilization} {
        lappend problems [format "starting utilization %.3f, not %.2f to %.2f" $start \
            [expr {$core_utilization - 0.01}] $max_start_utilization]
    }
}
if {abs([um [$die dx]] - [lindex $frozen_die 0]) > 0.005 || abs([um [$die dy]] - [lindex $frozen_die 1]) > 0.005} {
    lappend problems [format "die %.2f x %.2f um, not the frozen %.2f x %.2f um" [um [$die dx]] [um [$die dy]] {*}$frozen_die]
}
verdict "frozen outline 1.5:1, starting utilization 55% to 60%" $problems

# Macros, orientations and strips
set problems {}
array set expected {
    u_dl_mem0  {RM_IHPSG13_1P_1024x64_c2_bm_bist R0}
    u_dl_mem1  {RM_IHPSG13_1P_1024x64_c2_bm_bist R0}
    u_dl_mem2  {RM_IHPSG13_1P_1024x64_c2_bm_bist R0}
    u_cic_mem0 {RM_IHPSG13_2P_256x32_c2_bm_bist R0}
    u_cic_mem1 {RM_IHPSG13_2P_256x32_c2_bm_bist MX}
    u_wz_mem   {RM_IHPSG13_1P_512x64_c2_bm_bist R0}
    u_p_mem0   {RM_IHPSG13_1P_1024x64_c2_bm_bist MX}
    u_p_mem1   {RM_IHPSG13_1P_1024x64_c2_bm_bist MX}
}
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macro_count
    }
}
if {$macro_count != 8} {
    lappend problems "$macro_count macros, not 8"
}
foreach wrapper [array names expected] {
    set inst [$block findInst $wrapper.u_mem]
    if {$inst eq "NULL"} {
        set inst [$block findInst "$wrapper/u_mem"]
    }
    if {$inst eq "NULL"} {
        lappend problems "$wrapper.u_mem is missing"
        continue
    }
    lassign $expected($wrapper) master orient
    if {[[$inst getMaster] getName] ne $master} {
        lappend problems "$wrapper holds [[$inst getMaster] getName]"
    }
    if {[$inst getOrient] ne $orient} {
        lappend problems "$wrapper is [$inst getOrient], not $orient"
    }
    set box [$inst getBBox]
    set macro($wrapper) [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient]]
}
if {![llength $problems]} {
    lassign $macro(u_p_mem1) x0 y0 x1 y1
    if {![near $x1 $core_x1] || ![near $y0 $core_y0]} {
        lappend problems "u_p_mem1 is not in the south-east corner"
    }
    if {![near [lindex $macro(u_p_mem0) 2] [expr {$x0 - $strip_gap}]] || ![near [lindex $macro(u_p_mem0) 1] $core_y0]} {
        lappend problems "u_p_mem0 is not $strip_gap um west of u_p_mem1 on the south edge"
    }
    # The strip may stand up to one global-route cell below the edge, which puts its pins on the router's grid
    set north [expr {[near [lindex $macro(u_dl_mem0) 3] $core_y1 7.2] ? {u_dl_mem0 u_dl_mem1 u_dl_mem2} : {u_dl_mem1 u_dl_mem2}}]
    foreach wrapper $north {
        if {![near [lindex $macro($wrapper) 3] $core_y1 7.2]} {
            lappend problems "$wrapper is not within 7.2 um of the north edge"
        }
    }
    foreach left [lrange $north 0 end-1] right [lrange $north 1 end] {
        if {![near [lindex $macro($right) 0] [expr {[lindex $macro($left) 2] + $strip_gap}]]} {
            lappend problems "$left and $right do not stand $strip_gap um apart"
        }
    }
    if {[llength $north] == 2 && [expr {$core_x1 - $core_x0}] >= 3 * 784.48 + 2 * $strip_gap} {
        lappend problems "u_dl_mem0 left the north strip although the core is wide enough"
    }
    foreach wrapper {u_cic_mem0 u_cic_mem1} {
        if {![near [lindex $macro($wrapper) 0] $core_x0]} {
            lappend problems "$wrapper is not at the west edge"
        }
    }
    if {[lindex $macro(u_cic_mem1) 3] >= [lindex $macro(u_cic_mem0) 1]} {
        lappend problems "the comb pair does not face each other with u_cic_mem0 above"
    }
    if {![near [lindex $macro(u_wz_mem) 2] $core_x1] || [lindex $macro(u_wz_mem) 1] <= [lindex $macro(u_p_mem1) 3]} {
        lappend problems "u_wz_mem is not at the east end of the band above u_p_mem1"
    }
}
verdict "macros, orientations and strips" $problems

# Halos on the pin side and nothing placed in them
set problems {}
set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set keep_outs {}
foreach wrapper [array names macro] {
    lassign $macro($wrapper) x0 y0 x1 y1 orient
    set halo [expr {$orient eq "R0" ? [list $x0 [expr {$y0 - $macro_halo}] $x1 $y0] : [list $x0 $y1 $x1 [expr {$y1 + $macro_halo}]]}]
    set covered 0
    foreach box $blockages {
        if {[near [lindex $box 0] [lindex $halo 0]] && [near [lindex $box 1] [lindex $halo 1]] &&
            [near [lindex $box 2] [lindex $halo 2]] && [near [lindex $box 3] [lindex $halo 3]]} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend problems "$wrapper has no $macro_halo um keep-out on its pin side"
    }
    lappend keep_outs [concat $wrapper $halo] [concat $wrapper $x0 $y0 $x1 $y1]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    foreach keep_out $keep_outs {
        lassign $keep_out wrapper kx0 ky0 kx1 ky1
        if {$x0 < $kx1 - 0.001 && $kx0 < $x1 - 0.001 && $y0 < $ky1 - 0.001 && $ky0 < $y1 - 0.001} {
            lappend problems "[$inst getName] lies in the keep-out of $wrapper"
        }
    }
}
verdict "keep-outs on the macros' pin sides" $problems

# Pin sides and order
proc bits {name width} {
    set names {}
    for {set i 0} {$i < $width} {incr i} {
        lappend names "$name\[$i\]"
    }
    return $names
}
set sides(west) [concat [bits fe_bits 32] fe_bits_valid [bits fe_bits_beat 2] [bits fe_imp_data 16] [bits fe_imp_chan 7] fe_imp_valid fe_imp_ready]
set sides(east) [concat [bits m_axis_tdata 32] m_axis_tvalid m_axis_tlast m_axis_tready [bits paddr 12] psel penable pwrite [bits pwdata 32] [bits prdata 32] pready pslverr]
set sides(south) [concat clk rst_n pclk presetn test_mode scan_en [bits scan_in 8] [bits scan_out 8]]
set problems {}
set placed 0
foreach side {west east south} {
    set previous ""
    foreach name $sides($side) {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            lappend problems "port $name is missing"
            continue
        }
        set box [$bterm getBBox]
        set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
        set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
        set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
        if {[$layer getRoutingLevel] > 5} {
            lappend problems "port $name is on [$layer getName]"
        }
        switch $side {
            west  { set on_edge [expr {[$box xMin] == [$die xMin]}]; set position [expr {-$y}] }
            east  { set on_edge [expr {[$box xMax] == [$die xMax]}]; set position [expr {-$y}] }
            south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set position $x }
        }
        if {!$on_edge} {
            lappend problems "port $name is not on the $side edge"
        }
        if {$previous ne "" && $position <= $previous} {
            lappend problems "port $name is out of order on the $side edge"
        }
        if {$side eq "south" && [info exists macro(u_p_mem0)] && $x >= [lindex $macro(u_p_mem0) 0]} {
            lappend problems "port $name is not west of u_p_mem0"
        }
        set previous $position
        incr placed
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    if {[$box yMax] == [$die yMax]} {
        lappend problems "port [$bterm getName] is on the north edge"
    }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
if {$placed != $signal_ports} {
    lappend problems "[expr {$signal_ports - $placed}] ports are on no side"
}
verdict "pin sides and order" $problems

# Scan chains
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach other [$net getITerms] {
            if {![$other isOutputSignal]} continue
            set inst [$other getInst]
            foreach pin {CLK A} {
                if {[$inst findITerm $pin] ne "NULL"} {
                    set next [[$inst findITerm $pin] getNet]
                    break
                }
            }
        }
        set net $next
    }
    return ""
}
# Scan inputs that a net reaches through buffers and inverters, with the number of inversions on the way,
# and whether it reaches the chain's output port
proc scan_loads {net end {inversions 0}} {
    set found {}
    set reaches_end [expr {$net eq $end && $inversions % 2 == 0}]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$pin eq "SCD" || ($master eq $::lockup_cell && $pin eq "D")} {
            lappend found [list $inst $inversions]
        } elseif {[string match "sg13g2_buf*" $master] || [string match "sg13g2_inv*" $master]} {
            set output [expr {[string match "sg13g2_buf*" $master] ? "X" : "Y"}]
            set step [expr {$output eq "Y"}]
            lassign [scan_loads [[$inst findITerm $output] getNet] $end [expr {$inversions + $step}]] more more_end
            lappend found {*}$more
            set reaches_end [expr {$reaches_end || $more_end}]
        }
    }
    return [list $found $reaches_end]
}

set scan_masters [dict values $scan_cells]
set problems {}
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "$spare_prefix*" [$inst getName]]} {
        continue
    } elseif {$master in $scan_masters} {
        dict set flops [$inst getName] 0
    } elseif {[dict exists $scan_cells $master]} {
        lappend problems "[$inst getName] is no scan flop"
    }
}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set count 0
    set after_lockup 0
    set last ""
    set end [[$block findBTerm "scan_out\[$chain\]"] getNet]
    while {$net ne "NULL" && $net ne $end} {
        lassign [scan_loads $net $end] next net_end
        if {$net_end} {
            if {[llength $next]} {
                lappend problems "chain $chain goes on past scan_out\[$chain\]"
            }
            set net $end
            break
        }
        if {[llength $next] != 1} {
            lappend problems "chain $chain splits or stops after $count flops at net [$net getName]"
            break
        }
        lassign [lindex $next 0] inst inversions
        if {$inversions % 2} {
            lappend problems "chain $chain inverts ahead of [$inst getName]"
        }
        if {[[$inst getMaster] getName] eq $lockup_cell} {
            set after_lockup 1
            set reset_net [[$inst findITerm RESET_B] getNet]
            set tied 0
            if {$reset_net ne "NULL"} {
                foreach iterm [$reset_net getITerms] {
                    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $tie_high_cell} {
                        set tied 1
                    }
                }
            }
            if {!$tied} {
                lappend problems "lockup latch [$inst getName] has RESET_B not tied high"
            }
            if {[clock_port [$inst findITerm GATE_N]] ne "clk"} {
                lappend problems "lockup latch [$inst getName] is not gated by clk"
            }
            set net [[$inst findITerm Q] getNet]
            continue
        }
        set name [$inst getName]
        if {![dict exists $flops $name]} {
            lappend problems "chain $chain passes $name, which is no scan flop"
            break
        }
        if {[dict get $flops $name]} {
            lappend problems "$name is in two chains"
            break
        }
        dict set flops $name 1
        set domain [clock_port [$inst findITerm CLK]]
        if {$after_lockup && $domain ne "pclk"} {
            lappend problems "chain $chain has clk flop $name behind the lockup latch"
        }
        if {!$after_lockup && $domain ne "clk"} {
            lappend problems "chain $chain has $domain flop $name ahead of a lockup latch"
        }
        incr count
        set last $name
        set net [[$inst findITerm Q] getNet]
    }
    if {$net ne $end} {
        lappend problems "chain $chain does not reach scan_out\[$chain\]"
    }
    if {[string match $first_stage_pattern $last]} {
        lappend problems "chain $chain ends on the synchronizer stage $last"
    }
    lappend lengths $count
}
set missing 0
dict for {name seen} $flops {
    if {!$seen} {
        incr missing
    }
}
if {$missing} {
    lappend problems "$missing scan flops are in no chain"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend problems "chain lengths $lengths differ by more than one"
}
puts "     chain lengths $lengths"

# Every scan enable pin hangs on a tree of buffers or inverter pairs from scan_en, at most eight loads a net
set fanout_limit 8
foreach inst [$block getInsts] {
    set sce [$inst findITerm SCE]
    if {$sce eq "NULL" || [[$inst getMaster] getName] ni $scan_masters} continue
    if {[string match "$spare_prefix*" [$inst getName]]} continue
    set net [$sce getNet]
    set inversions 0
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && $inversions < 40} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set master [expr {$driver eq "NULL" ? "" : [[$driver getMaster] getName]}]
        if {[string match "sg13g2_inv*" $master]} {
            incr inversions
        } elseif {![string match "sg13g2_buf*" $master]} {
            set net "NULL"
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne "scan_en" || $inversions % 2} {
        lappend problems "[$inst getName]/SCE is not driven from scan_en through buffers"
    }
}
foreach net [$block getNets] {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCE"} {
            incr loads
        }
    }
    if {$loads > $fanout_limit} {
        lappend problems "net [$net getName] drives $loads scan enable pins"
    }
}
verdict "scan chains, lockup latch and scan enable tree" $problems

# Spare cells: the planned groups, each with the full mix, placed FIXED, inputs on its own tie cells,
# outputs open, off every clock net, and within reach of every logic cell outside the macro channels
source $root/flow/channels.tcl
set problems {}
set mix {}
foreach row_cells $spare_rows {
    foreach master $row_cells {
        dict incr mix $master
    }
}
set groups {}
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        dict set clock_nets [$net getName] 1
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "$spare_prefix*" $name]} continue
    if {![regexp "^(${spare_prefix}g\\d+)_r\\d+_" $name - group]} {
        lappend problems "$name has no group in its name"
        continue
    }
    set master [[$inst getMaster] getName]
    dict lappend groups $group $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$master ne $spare_tie_cell && $net ne "NULL"} {
                lappend problems "$name/[[$iterm getMTerm] getName] drives [$net getName]"
            }
            continue
        }
        set tied 0
        if {$net ne "NULL"} {
            if {[dict exists $clock_nets [$net getName]]} {
                lappend problems "$name/[[$iterm getMTerm] getName] loads the clock net [$net getName]"
            }
            foreach other [$net getITerms] {
                set driver [$other getInst]
                if {[$other isOutputSignal] && [[$driver getMaster] getName] eq $spare_tie_cell &&
                    [string match "${group}_*" [$driver getName]]} {
                    set tied 1
                }
            }
        }
        if {!$tied} {
            lappend problems "$name/[[$iterm getMTerm] getName] is not tied by a tie cell of its group"
        }
    }
}
foreach net [$block getNets] {
    if {![string match "$spare_prefix*" [$net getName]]} continue
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > $spare_tie_fanout} {
        lappend problems "tie net [$net getName] has $loads loads, over $spare_tie_fanout"
    }
}
if {[dict size $groups] != $spare_groups} {
    lappend problems "found [dict size $groups] spare groups, not $spare_groups"
}
set centres {}
dict for {group members} $groups {
    set found {}
    set x0 1e9
    set y0 1e9
    set x1 -1e9
    set y1 -1e9
    foreach inst $members {
        dict incr found [[$inst getMaster] getName]
        set box [$inst getBBox]
        set x0 [expr {min($x0, [um [$box xMin]])}]
        set y0 [expr {min($y0, [um [$box yMin]])}]
        set x1 [expr {max($x1, [um [$box xMax]])}]
        set y1 [expr {max($y1, [um [$box yMax]])}]
    }
    foreach master [lsort -unique [concat [dict keys $mix] [dict keys $found]]] {
        set want [expr {[dict exists $mix $master] ? [dict get $mix $master] : 0}]
        set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
        if {$want != $have} {
            lappend problems "$group has $have $master, not $want"
        }
    }
    lappend centres [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Distance from each logic cell to the nearest group centre
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
set channels [macro_channels $macros [list $core_x0 $core_y0 $core_x1 $core_y1]]
set worst 0.0
set worst_cell ""
set channel_cells 0
set channel_worst 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || [string match "$spare_prefix*" $name] || [string match "sg13g2_fill*" [$master getName]] ||
        [string match "sg13g2_decap*" [$master getName]] || [string match "sg13g2_antenna*" [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set nearest 1e9
    foreach centre $centres {
        lassign $centre cx cy
        set nearest [expr {min($nearest, abs($cx - $x) + abs($cy - $y))}]
    }
    if {[in_channel $x $y $channels]} {
        incr channel_cells
        set channel_worst [expr {max($channel_worst, $nearest)}]
    } elseif {$nearest > $worst} {
        set worst $nearest
        set worst_cell $name
    }
}
if {$worst > $spare_reach} {
    lappend problems [format "logic cell %s lies %.1f um from the nearest spare group, over %.1f um" $worst_cell $worst $spare_reach]
}
puts [format "     %d spare groups; farthest logic cell outside the macro channels %.1f um from a group (%s)" \
    [dict size $groups] $worst $worst_cell]
puts [format "     %d logic cells in the macro channels, the farthest %.1f um from a group" $channel_cells $channel_worst]
verdict "spare cells: count, mix, ties, open outputs, no clock load and reach" $problems

# Routing layers
set problems {}
foreach setting [list $signal_layers $clock_layers] {
    lassign [split $setting -] low high
    if {[[[ord::get_db] getTech] findLayer $high] eq "NULL" || [[[[ord::get_db] getTech] findLayer $high] getRoutingLevel] > 5} {
        lappend problems "routing layers $setting reach above Metal5"
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
                    lappend problems "supply net [$net getName] uses TopMetal2"
                    break
                }
            }
        }
        continue
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $top_strap_layer} {
                lappend problems "supply pin [$bterm getName] is on [[$box getTechLayer] getName]"
            }
        }
    }
}
verdict "routing layers" $problems

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
