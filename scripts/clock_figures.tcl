# Clock insertion delay and port capacitance

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common.tcl

set corner  $::env(VIEW_CORNER)
set figures $::env(CLOCK_FIGURES)

# Load one corner of the routed block
define_corners $corner
foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner [library_copy $lib]
}
read_db $flow_dir/final.odb
read_spef $flow_dir/final_$corner.spef
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set scene [sta::find_scene $corner]
puts "clocks: $flow_dir/final.odb and final_$corner.spef at $corner"

# Memory pins that a clock reaches
proc memory_clock_pins {clock_name} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {$clock_name in [lmap clock [get_property $pin clocks] { get_name $clock }]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# Count, least, greatest and mean arrival over the pins
proc arrival_figures {pins} {
    set times {}
    foreach pin $pins {
        set time [clock_arrival $pin $::corner]
        if {$time eq ""} {
            error "no clock arrival at [get_full_name $pin]"
        }
        lappend times $time
    }
    if {![llength $times]} {
        return [list 0 - - -]
    }
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list [llength $times] \
        [format %.3f [lindex $times 0]] [format %.3f [lindex $times end]] [format %.3f $mean]]
}

# Measure the insertion delays first, while the ports carry the constraints' loads.
# The flow's register list still holds the memory clock pins, so leave those out here.
set rows {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set memory_pins [memory_clock_pins $name]
    set memory_names [lmap pin $memory_pins { get_full_name $pin }]
    set register_pins {}
    foreach pin [register_clock_pins $name] {
        if {[get_full_name $pin] ni $memory_names} {
            lappend register_pins $pin
        }
    }
    set registers [arrival_figures $register_pins]
    set memories [arrival_figures $memory_pins]
    puts "clocks: $name registers $registers, memories $memories"
    dict set rows $name [concat $registers $memories]
}

# The constraints hang 10 fF of chip wiring on every port. Take it off, so that the net holds the block's own wire and buffer pin alone.
foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [lindex [get_property $clock sources] 0]
    set_load 0 $port
    set net [get_nets -of_objects $port]
    set wire [expr {[$net wire_capacitance $scene max] * 1e15}]
    set buffer [expr {[$net pin_capacitance $scene max] * 1e15}]
    set loads [lmap pin [get_pins -of_objects $net -filter "direction == input"] { get_full_name $pin }]
    puts [format "clocks: %s port net %s, wire %.1f fF, pins %.1f fF (%s)" $name [get_full_name $net] $wire $buffer [join $loads]]
    dict lappend rows $name [format %.1f [expr {$wire + $buffer}]] [format %.1f $wire] [format %.1f $buffer]
}

# Append this corner's rows, after a heading when the table is new
set new [expr {![file exists $figures] || [file size $figures] == 0}]
set table [open $figures a]
set columns "%-6s %-6s %9s %8s %8s %8s %6s %8s %8s %8s %8s %8s %8s"
if {$new} {
    puts $table "Clock insertion delay (ns, rising edge, mean of early and late arrival) and clock port capacitance (fF)"
    puts $table "of $flow_dir/final.odb with final_$corner.spef, in the functional constraints"
    puts $table ""
    puts $table [format $columns corner clock registers min max mean srams min max mean port wire pin]
}
dict for {name values} $rows {
    puts $table [format $columns $corner $name {*}$values]
}
close $table
puts "clocks: $corner rows added to $figures"
