# Stage set-up

source [file join [file dirname [info script]] settings.tcl]

set top      $::env(DESIGN_TOP)
set flow_dir $::env(FLOW_DIR)
set flow_sdc $::env(FLOW_SDC)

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

proc read_constraints {} {
    read_sdc $::flow_sdc
    source $::rc_script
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
