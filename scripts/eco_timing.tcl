# Paths through the spare cells of the metal-only change

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

set flow_dir $::env(FLOW_DIR)
set reach $::env(SPARE_REACH)
foreach name {final.def final_slow.spef final_fast.spef eco_spares.txt} {
    if {![file exists $flow_dir/$name]} {
        puts "eco timing: FAIL $flow_dir/$name not yet built"
        exit 1
    }
}

# Read the routed change with both corners
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $flow_dir/final.def
set clock_tree_built 1
read_sdc $root/constraints/zapateado_dec.func.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $flow_dir/final_slow.spef
read_spef -corner fast $flow_dir/final_fast.spef
set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Each spare's inputs and output: the farthest cell it meets, and the routed length of its nets
set spares {}
set channel [open $flow_dir/eco_spares.txt]
foreach name [split [string trim [read $channel]] \n] {
    lappend spares $name
}
close $channel
if {![llength $spares]} {
    puts "eco timing: FAIL no spare cell listed in $flow_dir/eco_spares.txt"
    exit 1
}
set failed 0
set farthest_all 0
foreach name $spares {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "eco timing: FAIL $name is not in the layout"
        exit 1
    }
    set here [centre $inst]
    set farthest 0
    set length 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set length [expr {$length + [$wire getLength] / 1000.0}]
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst} continue
            set farthest [expr {max($farthest, [manhattan $here [centre $cell]])}]
        }
    }
    set farthest_all [expr {max($farthest_all, $farthest)}]
    puts [format "eco timing: %-26s farthest cell on its nets %6.1f um, routed length of its nets %7.1f um" $name $farthest $length]
}

# Setup at slow and hold at fast into the registers that the change feeds
set endpoints [get_pins -quiet {u_rls.s1_p_below[*]$_DFF_PP0_/D}]
if {[llength $endpoints] != 6} {
    puts "eco timing: FAIL found [llength $endpoints] of the 6 compare registers"
    exit 1
}
set setup_worst 1e9
set hold_worst 1e9
foreach pin $endpoints {
    set setup [lindex [find_timing_paths -path_delay max -to $pin -corner slow] 0]
    set hold [lindex [find_timing_paths -path_delay min -to $pin -corner fast] 0]
    if {$setup eq "" || $hold eq ""} {
        puts "eco timing: FAIL no timed path to [get_full_name $pin]"
        exit 1
    }
    set setup_slack [get_property $setup slack]
    set hold_slack [get_property $hold slack]
    set setup_worst [expr {min($setup_worst, $setup_slack)}]
    set hold_worst [expr {min($hold_worst, $hold_slack)}]
    puts [format "eco timing: %-32s setup slack %.3f ns from %s, hold slack %.3f ns" [get_full_name $pin] \
        $setup_slack [get_full_name [get_property $setup startpoint]] $hold_slack]
}

# The registers whose outputs the spares now load: their worst setup path anywhere
set sources {}
foreach name $spares {
    foreach iterm [[$block findInst $name] getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match "u_rls.g_entry*" [[$other getInst] getName]]} {
                dict set sources [[$other getInst] getName] 1
            }
        }
    }
}
set source_worst 1e9
foreach name [dict keys $sources] {
    set path [lindex [find_timing_paths -path_delay max -from [get_cells $name] -corner slow] 0]
    if {$path ne ""} {
        set source_worst [expr {min($source_worst, [get_property $path slack])}]
    }
}
puts [format "eco timing: %d registers tapped, their worst setup slack %.3f ns" [dict size $sources] $source_worst]
puts [format "eco timing: worst setup slack %.3f ns, worst hold slack %.3f ns, farthest cell %.1f um (reach %s um)" \
    $setup_worst $hold_worst $farthest_all $reach]
if {$setup_worst < 0 || $hold_worst < 0 || $source_worst < 0} {
    puts "eco timing: FAIL a path through the change misses its clock"
    exit 1
}
puts "eco timing: PASS"
