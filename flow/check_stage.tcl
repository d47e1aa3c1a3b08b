# Stage checks

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures {}

# Constraints that match nothing
foreach query $unmatched_queries {
    lappend failures "constraint matches nothing: $query"
}

# Macros inside the core, legal orientation, no overlap
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend failures "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend failures "macro $name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[llength $macros] != 8} {
    lappend failures "found [llength $macros] macros, not 8"
}

# Supply pins on the supply nets
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            incr open_supplies
            if {$open_supplies <= 10} {
                puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$open_supplies} {
    lappend failures "$open_supplies supply pins are not on VDD or VSS"
}

# Unconstrained endpoints, leaving out pins tied to a constant and scan inputs not yet stitched
proc tied_off {net} {
    if {$net eq "NULL"} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            return [expr {$driver ne "" && [sta::pin_sim_logic_value $driver] in {0 1}}]
        }
    }
    return 0
}
set endpoints 0
foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < 1e20} continue
    if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {[tied_off [[$inst findITerm [get_property [get_property $pin liberty_port] name]] getNet]]} continue
    incr endpoints
    if {$endpoints <= 10} {
        puts "unconstrained endpoint [get_full_name $pin]"
    }
}
foreach port [all_outputs] {
    set slack [get_property $port slack_max]
    if {$slack ne "INF" && $slack < 1e20} continue
    if {[tied_off [[$block findBTerm [get_full_name $port]] getNet]]} continue
    incr endpoints
    if {$endpoints <= 10} {
        puts "unconstrained output [get_full_name $port]"
    }
}
if {$endpoints} {
    lappend failures "$endpoints unconstrained endpoints"
}

set report [open $flow_dir/checks_$stage.txt w]
foreach failure $failures {
    puts "FAIL: $failure"
    puts $report "FAIL: $failure"
}
close $report
if {[llength $failures]} {
    error "stage checks failed"
}
puts "stage checks passed"
