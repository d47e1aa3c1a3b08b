# Outline and starting utilization

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

set utilization_tolerance 0.01

# The CIC bit banks of release 1.2 took the start from 56% to about 57%; 60% still leaves
# the placer room at the memory channels
set max_start_utilization 0.60
set aspect_tolerance 0.02

set db_file $::env(OUTLINE_DB)
if {![file exists $db_file]} {
    puts "outline: FAIL $db_file not yet built"
    exit 1
}

# Read the floorplan, before any repair buffer
read_db $db_file
puts "outline: read $db_file"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }

set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area [expr {$core_width * $core_height}]
if {$core_area <= 0} {
    puts "outline: FAIL no core in $db_file"
    exit 1
}

# Add up cells and macros
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_ANTENNACELL CORE_SPACER ENDCAP}} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
if {$cells == 0 || $macros == 0} {
    puts "outline: FAIL $cells cells and $macros macros found"
    exit 1
}

set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {$die_width / $die_height}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "outline: die %.2f x %.2f um, ratio %.4f" $die_width $die_height $aspect]
puts [format "outline: core %.2f x %.2f um, %d cells %.0f um2, %d macros %.0f um2" \
    $core_width $core_height $cells $cell_area $macros $macro_area]
puts [format "outline: starting utilization %.2f%%" [expr {100 * $utilization}]]

# Compare with the frozen outline
set failed 0
if {abs($die_width - [lindex $frozen_die 0]) > 0.005 || abs($die_height - [lindex $frozen_die 1]) > 0.005} {
    puts [format "outline: FAIL die %.2f x %.2f um, frozen at %.2f x %.2f um" \
        $die_width $die_height {*}$frozen_die]
    incr failed
}
if {$die_width <= $die_height || abs($aspect - $die_aspect) > $aspect_tolerance} {
    puts [format "outline: FAIL ratio %.4f, target %.2f +- %.2f, wider than tall" $aspect $die_aspect $aspect_tolerance]
    incr failed
}

# The outline was sized at core_utilization, and later netlists fill it further
if {$utilization < $core_utilization - $utilization_tolerance || $utilization > $max_start_utilization} {
    puts [format "outline: FAIL utilization %.2f%%, allowed %.0f%% to %.0f%%" \
        [expr {100 * $utilization}] [expr {100 * ($core_utilization - $utilization_tolerance)}] [expr {100 * $max_start_utilization}]]
    incr failed
}
if {$failed} {
    exit 1
}
puts "outline: PASS"
