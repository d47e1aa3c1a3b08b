# Filler cells

source [file join [file dirname [info script]] common.tcl]

open_stage shift_repair 0

# Fill the rows, with decap fillers where they fit. After routing the router's Metal1 is only via
# landings inside the cells, and the filled layout passed the kit's M1.b.
filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage fill
