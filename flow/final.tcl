# Final database, netlist and parasitics

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage metal_fill 0

# Write the database and DEF first, since extraction drops the router's patches
save_stage final
write_verilog -remove_cells $filler_cells $flow_dir/final.v

# List the kit's files for the GDS merge
set stream [open $flow_dir/final.stream w]
puts $stream "map $layer_map"
foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
    puts $stream "lef $lef"
}
foreach gds [concat [list $cell_gds] $macro_gds] {
    puts $stream "gds $gds"
}
close $stream

# Extract with the kit's one set of rules and time each corner on its own scale of the routed wires
set_corner_rc
set_dont_use $dont_use
extract_corners final $final_rc_correction
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -format end -digits 3
report_checks -path_delay max -digits 3 -fields {slew cap fanout}
report_clock_skew -digits 3
report_design_area
report_stage_figures final
check_antennas -report_file $flow_dir/antennas_final.txt
write_sdc $flow_dir/final.sdc
