# Clock tree

source [file join [file dirname [info script]] common.tcl]

open_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# Take the memory clock pins off clk, so that the tree balances the registers alone
set memory_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK} || [$iterm getNet] ne $clock_net} continue
        $iterm disconnect
        dict lappend memory_pins $inst $iterm
    }
}
puts "memory clock pins taken off clk: [llength [concat {*}[dict values $memory_pins]]]"

# Build both trees from the clock pins on the south edge.
# Every tree net keeps one load free, so that a memory can be hung at any level without passing the fanout limit of 8.
estimate_parasitics -placement
set_max_fanout [expr {$clock_fanout - 1}] [current_design]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_fanout -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set registers [register_clock_pins clk]
set register_mean [mean_arrival $registers slow]
puts [format "clk registers: %d, mean arrival %.3f ns at slow" [llength $registers] $register_mean]

# Clock nets of the clk tree that can take one more load
proc tap_candidates {} {
    set found {}
    foreach inst [$::block getInsts] {
        if {![string match "clkbuf_*_clk" [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {[llength [$net getITerms]] - 1 >= $::clock_fanout} continue
        set time [clock_arrival [get_pins [$inst getName]/X] slow]
        if {$time eq ""} continue
        lassign [$inst getLocation] x y
        lappend found [list $net $time $x $y]
    }
    return $found
}

# Rank the taps by a first guess of the arrival at the memory: the tap's own arrival, 0.3 ns for the memory's buffers and an Elmore delay for the wire
proc tap_estimate {candidate x y} {
    lassign $candidate net time tap_x tap_y
    set millimeters [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($::dbu) / 1000}]
    expr {$time + 0.3 + 0.3 * $millimeters + 0.18 * $millimeters * $millimeters}
}

# Drive the memory through two buffers of its own, one beside the tap and one beside the memory.
# The long wire then loads neither the tree nor the memory's clock edge, whose slew sets the memory's hold time.
proc move_tap {buffer candidate} {
    lassign $candidate net time x y
    set iterm [$buffer findITerm A]
    $iterm disconnect
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

proc memory_advance {inst} {
    estimate_parasitics -placement
    expr {$::register_mean - [clock_arrival [get_pins [$inst getName]/A_CLK] slow]}
}

# Hang each memory on the tree about memory_clock_advance ahead of the registers.
# The memory then samples its inputs before the registers change them, which spares hold cells, and its read data leave earlier.
# The first guess is poor for long wires, so the best few taps and then the buffer sizes are tried and measured.
# A tree net takes memories only while it stays within the fanout limit.
set target [expr {$register_mean - $memory_clock_advance}]
set candidates [tap_candidates]
set memory_buffers {}
set memory_cells {}
set taken_taps {}
dict for {inst iterms} $memory_pins {
    set wrapper [lindex [split [$inst getName] .] 0]
    set box [[lindex $iterms 0] getBBox]
    set x [$box xMin]
    set y [$box yMin]

    # Give each memory a tap of its own. Two memory buffers beside one tap's own buffer made the worst supply
    # drop of a two-lane layout (1.0 mV on VSS, against 0.8 mV elsewhere).
    set ranked {}
    foreach candidate $candidates {
        if {[llength [[lindex $candidate 0] getITerms]] - 1 >= $clock_fanout} continue
        if {[lindex $candidate 0] in $taken_taps} continue
        lappend ranked [list [expr {abs([tap_estimate $candidate $x $y] - $target)}] $candidate]
    }
    set ranked [lmap item [lrange [lsort -real -index 0 $ranked] 0 [expr {$tap_trials - 1}]] { lindex $item 1 }]

    foreach iterm $iterms {
        $iterm connect [lindex $ranked 0 0]
    }
    set pins [lmap iterm $iterms { get_pins [$inst getName]/[[$iterm getMTerm] getName] }]
    set last [insert_buffer -buffer_cell $memory_clock_buffer -load_pins $pins \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 10}]] \
        -buffer_name clkmem_${wrapper}_pin -net_name clknet_mem_${wrapper}_pin]
    set buffer [insert_buffer -buffer_cell $memory_clock_buffer -load_pins [get_pins [get_full_name $last]/A] \
        -buffer_name clkmem_$wrapper -net_name clknet_mem_$wrapper]
    set buffer_inst [$block findInst [get_full_name $buffer]]
    lappend memory_cells $last $buffer

    set best ""
    set best_miss 1e9
    foreach candidate $ranked {
        move_tap $buffer_inst $candidate
        set miss [expr {abs([memory_advance $inst] - $memory_clock_advance)}]
        if {$miss < $best_miss} {
            set best $candidate
            set best_miss $miss
        }
    }
    move_tap $buffer_inst $best

    set best_size $memory_clock_buffer
    foreach size $clock_buffers {
        $buffer_inst swapMaster [[ord::get_db] findMaster $size]
        set miss [expr {abs([memory_advance $inst] - $memory_clock_advance)}]
        if {$miss < $best_miss} {
            set best_size $size
            set best_miss $miss
        }
    }
    $buffer_inst swapMaster [[ord::get_db] findMaster $best_size]

    dict set memory_buffers $inst $buffer
    lappend taken_taps [lindex $best 0]
    puts [format "%s tapped on %s through %s, %.3f ns from the target" $wrapper [[lindex $best 0] getName] $best_size $best_miss]
}

# Keep and legalize the memory buffers
foreach buffer $memory_cells {
    set_dont_touch $buffer
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Memory clock advance at both corners
set report [open $flow_dir/clock_tree.txt w]
set means {}
foreach scene {slow fast} {
    dict set means clk,$scene [mean_arrival $registers $scene]
}
puts $report [format "%-12s %-6s %8s %8s %8s" memory pin slow_adv fast_adv tap]
dict for {inst iterms} $memory_pins {
    foreach iterm $iterms {
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set advances {}
        foreach scene {slow fast} {
            lappend advances [expr {[dict get $means clk,$scene] - [clock_arrival $pin $scene]}]
        }
        set tap [[[[$block findInst [get_full_name [dict get $memory_buffers $inst]]] findITerm A] getNet] getName]
        set line [format "%-12s %-6s %8.3f %8.3f %s" [lindex [split [$inst getName] .] 0] [[$iterm getMTerm] getName] {*}$advances $tap]
        puts $line
        puts $report $line
        if {abs([lindex $advances 0] - $memory_clock_advance) > $memory_advance_window} {
            puts "memory advance at slow outside the window: [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}

# Skew of the registers on port paths against the mean arrival
proc port_registers {port} {
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
        set pins [get_fanin -to $port -startpoints_only -flat]
    }
    set clock_pins {}
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"] {
            lappend clock_pins $clock_pin
        }
    }
    return [lsort -unique $clock_pins]
}

set skipped {clk pclk rst_n presetn scan_en test_mode scan_in scan_out}
set worst 0.0
set worst_port ""
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[regsub {\[.*} $name {}] in $skipped} continue
    foreach clock_pin [port_registers $port] {
        set clock [lindex [get_property $clock_pin clocks] 0]
        if {$clock eq ""} continue
        set clock_name [get_name $clock]
        foreach scene {slow fast} {
            if {![dict exists $means $clock_name,$scene]} {
                dict set means $clock_name,$scene [mean_arrival [register_clock_pins $clock_name] $scene]
            }
            set time [clock_arrival $clock_pin $scene]
            if {$time eq ""} continue
            set gap [expr {abs($time - [dict get $means $clock_name,$scene])}]
            if {$gap > $worst} {
                set worst $gap
                set worst_port "$name ([get_full_name $clock_pin], $scene)"
            }
        }
    }
}
set line [format "port registers: worst distance from the mean %.3f ns at %s, limit %.3f" $worst $worst_port $port_skew_limit]
puts $line
puts $report $line
close $report

# Slack with the port budgets counted from the tree
set ::clock_tree_built 1
read_sdc $flow_sdc
report_clock_skew -digits 3
report_stage_figures clock_tree
save_stage clock_tree
