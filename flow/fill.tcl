# Filler cells

source [file join [file dirname [info script]] common.tcl]

open_stage shift_repair 0

# Fill the rows with plain filler cells. Decap cells are left out because they break rule M1.b.
filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage fill
