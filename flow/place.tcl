# Detailed placement

source [file join [file dirname [info script]] common.tcl]

open_stage scan_stitch
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer the ports, the scan enable and the other high-fanout nets, with margin for the routed wires.
# The test pins are freed for this step alone, because case analysis hides their loads from the repair.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports
keep_input_buffers
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Repair setup on the placed wires ahead of the clock tree
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_checks -path_delay max -digits 3 -fields {slew cap fanout}
run_hook post_place

set stage place
source [file join [file dirname [info script]] check_stage.tcl]

write_verilog $flow_dir/place.v
save_stage place
