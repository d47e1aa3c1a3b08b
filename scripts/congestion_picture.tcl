# Congestion picture

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(CONGESTION_DEF)

# Route globally with the flow's layers and adjustments
set_routing_layers -signal $route_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -allow_congestion

# Draw the usage of one direction over the cells (CONGESTION_DIRECTION, vertical unless given)
set direction [expr {[info exists ::env(CONGESTION_DIRECTION)] ? $::env(CONGESTION_DIRECTION) : "VERTICAL"}]
gui::set_heatmap Routing Direction $direction
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing Alpha 230
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
    lappend options -display_option [list $control false]
}
lappend options -display_option [list {Heat Maps/Routing Congestion} true]
save_image -area $::env(CONGESTION_AREA) -width 640 {*}$options $::env(CONGESTION_PNG)
puts "wrote $::env(CONGESTION_PNG)"
