# Global placement

source [file join [file dirname [info script]] common.tcl]

open_stage spares
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -density $place_density -timing_driven -routability_driven

estimate_parasitics -placement
report_worst_slack -max -digits 3
set stage global_place
source [file join [file dirname [info script]] check_stage.tcl]

save_stage global_place
