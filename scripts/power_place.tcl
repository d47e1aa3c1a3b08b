# Workload power of a placed layout

set run $::env(PLACE_SIGNOFF)
set table_path $::env(PLACE_TABLE)

# Read the typical libraries and the layout that the sign-off run wrote from the placed DEF
foreach lib $::env(PLACE_LIBS) {
    read_liberty $lib
}
read_db $run/layout/final.odb

# Estimate the wires from the placement, since there is no routing to extract
source $::env(PLACE_RC)
estimate_parasitics -placement

# Apply the port drivers and loads of the limits, and the workload's activity
set_cmd_units -time ns -capacitance pF -resistance kOhm
set_load -pin_load $::env(PLACE_PORT_LOAD) [all_inputs]
set_load -pin_load $::env(PLACE_PORT_LOAD) [all_outputs]
set_driving_cell -lib_cell $::env(PLACE_PORT_DRIVER) -pin X -input_transition_rise 0 -input_transition_fall 0 [all_inputs]
namespace eval ::so {}
source $run/activity/activity.tcl

# Find the clock pins, from the clock ports through buffers, inverters and clock gates
set clock_pins {}
set sinks {}
set nets [get_nets $::env(PLACE_CLOCK_PORTS)]
while {[llength $nets]} {
    set next {}
    foreach pin [get_pins -of_objects $nets -filter "direction == input"] {
        lappend clock_pins $pin
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set buffer [regexp {^sg13g2_(buf|inv)_} $master]
        if {!$buffer} {
            lappend sinks $pin
        }
        if {$buffer || ([regexp {^sg13g2_s?lgcp_} $master] && [get_property $pin lib_pin_name] eq "CLK")} {
            lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
    }
    set nets $next
}

# Give the clock pins the slew of a built tree.
# Each unbuffered clock net spans the die, and the power engine caps a pin's toggle rate by its slew,
# which cut the memories' power to under a third.
set_assigned_transition $::env(PLACE_CLOCK_SLEW) $clock_pins
puts "power: [llength $clock_pins] clock pins given a slew of $::env(PLACE_CLOCK_SLEW) ns, [llength $sinks] of them not on buffers"

# Write the table of every instance
set table [open $table_path.new w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pins 0
set defaulted 0
set gate_switching 0.0
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    set name [string map {\\ {}} [get_full_name $inst]]
    set power [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list $name $cell {*}$power] \t]
    if {[regexp {^sg13g2_s?lgcp_} $cell]} {
        set gate_switching [expr {$gate_switching + [lindex $power 1]}]
    }
    if {[$inst liberty_cell] eq "NULL"} {
        puts "power: FAIL no Liberty for $cell"
        exit 1
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        if {[lindex [get_property $pin activity] 2] ne "user"} { incr defaulted }
    }
}
close $table
file rename -force $table_path.new $table_path

# Add the clock tree of a routed layout, scaled by the clock pins.
# Its branches below the clock gates take the place of the gates' unbuffered outputs, so the gates'
# switching power is dropped.
report_power
set placed [expr {[lindex [sta::design_power [sta::cmd_scene]] 3] * 1e3}]
set gate_switching [expr {$gate_switching * 1e3}]
lassign $::env(PLACE_CLOCK_TREE) tree_mw tree_sinks
set allowance [expr {$tree_mw * [llength $sinks] / $tree_sinks}]
puts "power: $pins pins, $defaulted without the workload's activity"
if {$defaulted} {
    puts "power: FAIL the workload's activity does not cover the placed netlist"
    exit 1
}
puts "power: wrote $table_path"
puts [format "power: placed %.3f mW without a clock tree" $placed]
puts [format "power: clock tree %.3f mW, %.3f mW for %d clock pins when routed, scaled to %d" \
    $allowance $tree_mw $tree_sinks [llength $sinks]]
puts [format "power: clock gates' switching %.3f mW dropped" $gate_switching]
puts [format "power: estimate %.3f mW" [expr {$placed - $gate_switching + $allowance}]]
