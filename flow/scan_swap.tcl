# Scan flop swap

source [file join [file dirname [info script]] common.tcl]

# Edit the netlist without constraints, which would lose the replaced cells
open_stage floorplan 0
set block [ord::get_db_block]
set db    [ord::get_db]

# Find the scan_en net
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
}

# Replace each flip-flop by its scan twin under the same name, held in functional mode
set swapped 0
set left 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_cells $master]} {
        if {[string match "sg13g2_df*" $master]} {
            incr left
        }
        continue
    }
    set name [$inst getName]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_cells $master]] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_en
    if {$status ne "NONE"} {
        $twin setOrient $orient
        $twin setLocation $x $y
        $twin setPlacementStatus $status
    }
    incr swapped
}
puts "swapped $swapped flip-flops, $left left unswapped"
if {$left > 0} {
    error "flip-flops without a scan twin remain"
}

save_stage scan_swap
