# Power grid

source [file join [file dirname [info script]] common.tcl]

open_stage scan_swap

# Supply nets, with the array supply of the memories on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails and the vertical straps that are the block pins.
# The rails run alike with Metal5, so they drop straight from the TopMetal1 straps.
define_pdn_grid -name core -voltage_domains CORE -pins $top_strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $top_strap_layer -width $top_strap_width \
    -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 4}] -extend_to_boundary
# Keep the rail vias two cuts wide: a via stack as wide as the strap closed every vertical
# Metal2 and Metal4 track under it at each row, and global routing overflowed in those columns.
add_pdn_connect -grid core -layers [list Metal1 $top_strap_layer] -max_columns $rail_via_columns

# Memory grid: straps across the Metal4 supply pins, close enough to cross every pin segment
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid memories -layer $macro_strap_layer -width $macro_strap_width \
    -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid memories -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid memories -layers [list $macro_strap_layer $top_strap_layer]

pdngen

# Report supply pins left off the grid
check_power_grid -net VDD
check_power_grid -net VSS

save_stage power_grid
