# Hand-off views at one corner

source [file join [file dirname [info script]] common.tcl]

set corner    $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)

# Load this corner alone, since a session with several corners gives the fast model the slow clock-to-output
define_corners $corner
foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner [library_copy $lib]
}
read_db $flow_dir/final.odb
read_spef $flow_dir/final.spef

# The views' constraints have no driving cells, which the model would otherwise add to every arc
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

write_timing_model -corner $corner -library_name ${top}_$corner $views_dir/${top}_$corner.lib
puts "wrote $views_dir/${top}_$corner.lib"

# Write the abstract and the constraints once, with the slow corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
    write_sdc $views_dir/$top.sdc
    puts "wrote $views_dir/$top.lef and $views_dir/$top.sdc"
}
