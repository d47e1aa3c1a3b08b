# Clock trunk power of a clock-tree database

set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
read_liberty $lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $lib_dir/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $lib_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(TREE_DB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold every gated branch idle, so that only the trunk is counted
set_power_activity -pins [get_pins -hierarchical */GCLK] -activity 0 -duty 0

# Add up the tree's buffers
set total 0.0
set count 0
foreach inst [get_cells clkbuf*] {
    set total [expr {$total + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
    incr count
}
puts [format "tree: %d clock buffers, trunk %.3f mW at typical" $count [expr {$total * 1e3}]]
report_clock_skew -digits 3
