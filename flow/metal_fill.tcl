# Metal fill

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage fill 0

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# The fill keeps its spacing from every shape on its layer, so keep-outs are drawn as shapes of a
# temporary net and taken out again once the fill stands
set keepout [odb::dbNet_create $block fill_keepout]
$keepout setSpecial
$keepout setSigType GROUND
set keepout_wire [odb::dbSWire_create $keepout ROUTED]

proc keep_out {layer x0 y0 x1 y1} {
    odb::dbSBox_create $::keepout_wire $layer $x0 $y0 $x1 $y1 NONE
}

# Clock wires, on their own layer and the layers next to it, widened by what their clearance adds
# to the rules' spacing. Fill above and below the clock wires added 13 % to the trees' capacitance.
set channel [open $fill_rules]
set rules [read $channel]
close $channel
set clock_extra [dict create]
foreach {- name space} [regexp -all -inline {"(\w+)":\s*\{[^{}]*"non-opc":\s*\{[^{}]*"space_to_non_fill":\s*([0-9.]+)} $rules] {
    dict set clock_extra $name [expr {max(0, round(($fill_clock_space - $space) * $dbu))}]
}
if {[dict size $clock_extra] == 0} {
    error "no layer with a space_to_non_fill in $fill_rules"
}
puts "fill layers: [dict keys $clock_extra]"
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
# A metal-only change's own nets, which its stage lists, get the clock wires' clearance when the holes are
# filled, so that its new wires carry about their unfilled capacitance as the spare reach assumes
set cleared {}
if {[file exists $flow_dir/eco_nets.txt]} {
    set channel [open $flow_dir/eco_nets.txt]
    set cleared [split [string trim [read $channel]] \n]
    close $channel
}
set clock_boxes 0
foreach net [$block getNets] {
    if {([$net getSigType] ne "CLOCK" && [$net getName] ni $cleared) || [$net getWire] eq "NULL"} {
        continue
    }
    $path_itr begin [$net getWire]
    while {[$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                continue
            }
            set layer [$shape getTechLayer]
            set below [$layer getLowerLayer]
            set above [$layer getUpperLayer]
            foreach neighbour [list $layer [expr {$below eq "NULL" ? "NULL" : [$below getLowerLayer]}] \
                                   [expr {$above eq "NULL" ? "NULL" : [$above getUpperLayer]}]] {
                if {$neighbour eq "NULL" || ![dict exists $clock_extra [$neighbour getName]]} {
                    continue
                }
                set extra [dict get $clock_extra [$neighbour getName]]
                keep_out $neighbour [expr {[$shape xMin] - $extra}] [expr {[$shape yMin] - $extra}] \
                    [expr {[$shape xMax] + $extra}] [expr {[$shape yMax] + $extra}]
            }
            incr clock_boxes
        }
    }
}

# Memory pin access and spare groups, on every signal layer
set memory_clear [expr {round($fill_memory_pin_clear * $dbu)}]
set spare_clear [expr {round($fill_spare_clear * $dbu)}]
set access_boxes 0
foreach inst [$block getInsts] {
    set clear -1
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [llength [[$iterm getMTerm] getMPins]] == 0} {
                continue
            }
            set box [$iterm getBBox]
            foreach name $fill_signal_layers {
                keep_out [$tech findLayer $name] [expr {[$box xMin] - $memory_clear}] [expr {[$box yMin] - $memory_clear}] \
                    [expr {[$box xMax] + $memory_clear}] [expr {[$box yMax] + $memory_clear}]
            }
            incr access_boxes
        }
    } elseif {[string match "$spare_prefix*" [$inst getName]]} {
        set box [$inst getBBox]
        foreach name $fill_signal_layers {
            keep_out [$tech findLayer $name] [expr {[$box xMin] - $spare_clear}] [expr {[$box yMin] - $spare_clear}] \
                [expr {[$box xMax] + $spare_clear}] [expr {[$box yMax] + $spare_clear}]
        }
        incr access_boxes
    }
}
puts "fill keep-outs: $clock_boxes clock and changed wire segments ([llength $cleared] changed nets), $access_boxes memory pins and spare cells"

# Fill by the project's rules, then drop the keep-outs. After a metal-only change only the boxes that
# its stage cleared are filled, since a fill of the whole die would also put squares into gaps elsewhere.
if {[file exists $flow_dir/eco_fill_areas.txt]} {
    set channel [open $flow_dir/eco_fill_areas.txt]
    set areas [split [string trim [read $channel]] \n]
    close $channel
    foreach area $areas {
        density_fill -rules $fill_rules -area [lmap value $area { expr {double($value) / $dbu} }]
    }
    puts "fill areas: [llength $areas] boxes of a metal-only change"
} else {
    density_fill -rules $fill_rules
}
odb::dbNet_destroy $keepout

# Move the fill onto a net of its own as special wiring. Extraction reads special wiring and
# skips the database's fill objects, so the timing would not see fill kept as such.
# After a metal-only change, the holes are filled and the rest of the fill stays.
set fill_net [$block findNet $fill_net_name]
if {$fill_net eq "NULL"} {
    set fill_net [odb::dbNet_create $block $fill_net_name]
    $fill_net setSpecial
    $fill_net setSigType GROUND
}
set fill_wire [odb::dbSWire_create $fill_net ROUTED]
set shapes [dict create]
foreach fill [$block getFills] {
    set rect [$fill getRect]
    set layer [$fill getTechLayer]
    odb::dbSBox_create $fill_wire $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] FILLWIRE
    dict incr shapes [$layer getName]
    odb::dbFill_destroy $fill
}
dict for {name count} $shapes {
    puts [format "fill shapes on %s: %d" $name $count]
}

save_stage metal_fill
