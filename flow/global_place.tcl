# Global placement

source [file join [file dirname [info script]] common.tcl]

open_stage spares
set_routing_layers -signal $signal_layers -clock $clock_layers

# Swell cells for 90 % of the routing capacity, so that the buffers and larger cells of the repairs after
# placement still leave the global route within its reserves
global_placement -density $place_density -timing_driven -routability_driven -routability_target_rc_metric 0.9

estimate_parasitics -placement
report_worst_slack -max -digits 3
set stage global_place
source [file join [file dirname [info script]] check_stage.tcl]

save_stage global_place
