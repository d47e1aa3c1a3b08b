# Stage set-up

source [file join [file dirname [info script]] settings.tcl]

set top      $::env(DESIGN_TOP)
set flow_dir $::env(FLOW_DIR)
set flow_sdc $::env(FLOW_SDC)
set shift_sdc $::env(FLOW_SHIFT_SDC)

# The memories' Liberty states the output load limit in farads under a picofarad unit, which no load meets.
# Read a run-time copy with the limit in picofarads instead.
proc library_copy {path} {
    if {![string match "RM_IHPSG13_*" [file tail $path]]} {
        return $path
    }
    set copy $::flow_dir/lib/[file tail $path]
    if {![file exists $copy]} {
        file mkdir $::flow_dir/lib
        set source [open $path]
        set text [read $source]
        close $source
        regsub -all {(max_capacitance\s*:\s*)"6\.4e-14"} $text {\10.064} text
        set target [open $copy.new w]
        puts -nonewline $target $text
        close $target
        file rename -force $copy.new $copy
    }
    return $copy
}

proc read_libraries {} {
    define_corners slow fast
    foreach lib $::slow_libs {
        read_liberty -corner slow [library_copy $lib]
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast [library_copy $lib]
    }
}

# Count object queries of the constraints that match nothing
set unmatched_queries {}
foreach query {get_cells get_pins get_ports get_nets get_clocks get_lib_cells} {
    rename $query flow_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [flow_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched_queries "QUERY $args"
        }
        return $found
    }]
}

# Cut resistances in ohms, as the technology LEF states them
proc lef_cut_resistances {} {
    set channel [open $::tech_lef]
    set text [regsub -all -line {#.*$} [read $channel] {}]
    close $channel
    set found {}
    foreach {- layer body} [regexp -all -inline {LAYER\s+(\w+)\s*\n(.*?)END\s+\1\M} $text] {
        if {[regexp {TYPE\s+CUT} $body] && [regexp {RESISTANCE\s+([0-9.eE+-]+)} $body - ohms]} {
            dict set found $layer $ohms
        }
    }
    return $found
}

# Wire values for the estimates at each corner, as sign-off extracts them
proc set_corner_rc {} {
    source $::rc_script
    set channel [open $::rc_script]
    set text [read $channel]
    close $channel
    foreach {corner scale} $::rc_corner_scales {
        foreach {- layer ohms farads} [regexp -all -inline -line {^set_layer_rc -layer (\w+) -resistance (\S+) -capacitance (\S+)} $text] {
            set_layer_rc -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}] -corner $corner
        }
        foreach {- kind ohms farads} [regexp -all -inline -line {^set_wire_rc (-\w+) -resistance (\S+) -capacitance (\S+)} $text] {
            set_wire_rc $kind -resistance $ohms -capacitance [expr {$farads * $scale}] -corner $corner
        }
        dict for {layer ohms} [lef_cut_resistances] {
            if {[regexp -line "^set_layer_rc -via $layer " $text]} {
                set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}] -corner $corner
            }
        }
    }
}

# Extract the routed wires and read them at each corner with sign-off's capacitance scale, times a correction
proc extract_corners {name {correction 1.0}} {
    set tech [ord::get_db_tech]
    dict for {layer ohms} [lef_cut_resistances] {
        [$tech findLayer $layer] setResistance $ohms
    }
    run_hook extraction
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $::flow_dir/$name.spef
    set channel [open $::flow_dir/$name.spef]
    set text [read $channel]
    close $channel
    foreach {corner scale} $::rc_corner_scales {
        if {$correction != 1.0} {
            set scale [format %.4f [expr {$scale * $correction}]]
        }
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
            error "no capacitance unit line in $name.spef"
        }
        set channel [open $::flow_dir/${name}_$corner.spef w]
        puts -nonewline $channel $scaled
        close $channel
        read_spef -corner $corner $::flow_dir/${name}_$corner.spef
    }
}

# Keep the nets of the input ports, other than the clocks, as buffer_ports left them. With release 1.5's netlist
# the setup repair after the tree took out presetn's buffer, and with release 1.6's the one at placement took
# out fe_imp_chan[2]'s, each leaving the port on logic, which the sign-off fails.
proc keep_input_buffers {} {
    foreach port [get_ports -filter "direction == input"] {
        if {[get_full_name $port] ni {clk pclk}} {
            set_dont_touch [get_nets -of_objects $port]
        }
    }
}

# Mend hold where it misses the margin, with the router's own way of leaving the other ends alone where a
# hook gives it
proc repair_hold {margin} {
    set ::hold_repair_margin $margin
    if {[info exists ::env(FLOW_HOOK_HOLD_REPAIR)] && $::env(FLOW_HOOK_HOLD_REPAIR) ne ""} {
        run_hook hold_repair
    } else {
        repair_timing -hold -hold_margin $margin
    }
}

proc read_constraints {} {
    read_sdc $::flow_sdc
    set_corner_rc
    set_dont_use $::dont_use
}

proc open_stage {name {constraints 1}} {
    read_libraries
    read_db $::flow_dir/$name.odb
    if {$constraints} {
        read_constraints
    }
}

proc save_stage {name} {
    write_db $::flow_dir/$name.odb
    write_def $::flow_dir/$name.def
    puts "saved stage $name"
}

proc run_hook {name} {
    set variable FLOW_HOOK_[string toupper $name]
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        puts "hook $name"
        source $::env($variable)
    }
}

# Clock arrival at a pin, midway between early and late, for the rising edge of its clock
proc clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    if {[regexp {\^\) r ([-0-9.e]+):([-0-9.e]+)} $text - early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# Clock pins of the registers that a tree balances: no macros, no clock gates
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        set gate 0
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $out]} { set gate 1 }
        }
        if {!$gate} { lappend pins $pin }
    }
    return $pins
}

proc mean_arrival {pins scene} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set time [clock_arrival $pin $scene]
        if {$time eq ""} continue
        set sum [expr {$sum + $time}]
        incr count
    }
    if {!$count} { error "no clock arrival found for the mean" }
    return [expr {$sum / $count}]
}

# Worst and total slack at each corner, printed and kept for the run table
proc report_stage_figures {stage} {
    set figures [open $::flow_dir/figures_$stage.txt w]
    foreach scene [sta::scenes] {
        foreach {side check} {max setup min hold} {
            set worst [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
            set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
            set line [format "%s %s wns %.3f tns %.3f" [$scene name] $check $worst $total]
            puts "figure $line"
            puts $figures $line
        }
    }
    set area 0.0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [string match "sg13g2_fill*" [$master getName]]} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        incr cells
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set line [format "cells %d area %.0f" $cells [expr {$area / $dbu / $dbu}]]
    puts "figure $line"
    puts $figures $line
    close $figures
}
